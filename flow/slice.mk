# dbf_slice settings for the stage rules of the Makefile

# RTL in read order from the design file, else the package first and then rtl/
dbf_slice_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/dbf_slice.json"))["files"]))' 2>/dev/null)
ifeq ($(strip $(dbf_slice_RTL)),)
dbf_slice_RTL := rtl/dbf_pkg.sv $(filter-out rtl/dbf_pkg.sv rtl/dbf_top.sv rtl/top_%.sv,$(wildcard rtl/*.sv))
endif

dbf_slice_UNITS     := slice_*
dbf_slice_FLOORPLAN := flow/slice_floorplan.tcl
dbf_slice_PDN       := flow/slice_pdn.tcl
dbf_slice_PLACE     := flow/place.tcl
dbf_slice_REPORT    := flow/report.tcl
dbf_slice_CTS       := flow/cts.tcl
dbf_slice_CTS_INPUTS := flow/clock_balance.tcl flow/useful_skew.tcl
dbf_slice_GROUTE    := flow/global_route.tcl
dbf_slice_ROUTE     := flow/route.tcl
dbf_slice_ROUTE_ON  := flow/route_on.tcl
dbf_slice_ECO       := flow/eco.tcl
dbf_slice_FINISH    := flow/finish.tcl
dbf_slice_VIEWS     := flow/slice_views.tcl
dbf_slice_INPUTS    := flow/platform.tcl flow/scan.tcl
dbf_slice_SDC       := flow/dbf_slice.sdc

# Array lines a cycle (1 to 4), set from the first synthesis
LINES ?= 2
dbf_slice_PARAMS := -G LINES=$(LINES)

# The kit's fakerams have no layout, so the slice's GDS merges nothing
dbf_slice_FINISH_INPUTS :=

# Global-route congestion picture of the newest routed or globally routed slice
.PHONY: congestion-picture
congestion-picture:
	CHECK_ODB=$(lastword $(sort $(wildcard build/dbf_slice/6_*.odb))) PICTURE=build/dbf_slice/reports/dbf_slice_congestion.png \
	  BUILD_DIR=build/dbf_slice THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) QT_QPA_PLATFORM=offscreen \
	  timeout 1800 $(OPENROAD) -gui -no_init -no_splash flow/congestion_picture.tcl
