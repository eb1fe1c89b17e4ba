# dbf_top settings for the stage rules of the Makefile, and the slice views

# RTL in read order from the design file. The slices stay in the RTL for
# simulation, and synthesis takes dbf_slice as a black box.
dbf_top_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
dbf_top_UNITS     := top_*
dbf_top_PARAMS    := --blackboxed-module dbf_slice
dbf_top_FLOORPLAN := flow/top_floorplan.tcl
dbf_top_PDN       := flow/top_pdn.tcl
dbf_top_PLACE     := flow/top_place.tcl
dbf_top_REPORT    := flow/top_report.tcl
dbf_top_CTS       := flow/top_cts.tcl
dbf_top_ROUTE     := flow/top_route.tcl
dbf_top_ECO       := flow/eco.tcl
dbf_top_FINISH    := flow/top_finish.tcl
dbf_top_SDC       := flow/dbf_top.func.sdc

# Slice views read by every dbf_top stage from the floorplan on: those of the
# placed slice once they exist, else the provisional stub
SLICE_VIEWS := build/dbf_slice/views
ifneq ($(wildcard $(SLICE_VIEWS)/dbf_slice.lef),)
SLICE_LEF := $(SLICE_VIEWS)/dbf_slice.lef
SLICE_LIB := $(SLICE_VIEWS)/dbf_slice_ss.lib
SLICE_LIB_FF := $(SLICE_VIEWS)/dbf_slice_ff.lib
else
SLICE_LEF := build/dbf_top/stub/dbf_slice.lef
SLICE_LIB := build/dbf_top/stub/dbf_slice.lib
SLICE_LIB_FF :=
endif
export SLICE_LEF SLICE_LIB

# Files that every dbf_top stage reads besides its own script and input; the
# stages that repair hold read the FF view beside the SS one
dbf_top_INPUTS := flow/platform.tcl flow/scan.tcl flow/top_setup.tcl flow/top_clock.tcl $(SLICE_LEF) $(SLICE_LIB) $(SLICE_LIB_FF)

# The final stage merges the slice's own GDS, so it waits for the routed slice
SLICE_GDS := build/dbf_slice/dbf_slice.gds
export SLICE_GDS
dbf_top_FINISH_INPUTS := $(SLICE_GDS) $(SLICE_LEF)

ifeq ($(LEVEL),dbf_top)
floorplan: $(SLICE_LEF)
endif

.PHONY: slice-stub slice-views check-clock check-tracks bumps

# Provisional slice abstract of the first floorplan estimate (150 x 172 um)
slice-stub: build/dbf_top/stub/dbf_slice.lef

build/dbf_top/stub/dbf_slice.lef build/dbf_top/stub/dbf_slice.lib: scripts/slice_stub.tcl
	tclsh scripts/slice_stub.tcl build/dbf_top/stub

# Abstract and timing views of the placed slice, one session a corner. Run
# after the slice's place stage: make LEVEL=dbf_slice place && make slice-views
SLICE_VIEW_SDC ?= $(dbf_slice_SDC)
SLICE_VIEW_ODB ?= build/dbf_slice/4_place.odb

slice-views:
	@test -f $(SLICE_VIEW_ODB) || { echo "error: no placed slice; run make LEVEL=dbf_slice place"; exit 1; }
	@mkdir -p $(SLICE_VIEWS) build/dbf_slice/logs
	@for corner in ss tt ff; do \
	  out=$(SLICE_VIEWS)/dbf_slice_$$corner.lib; \
	  hash=$$( { sha1sum $(SLICE_VIEW_ODB) flow/slice_views.tcl $(SLICE_VIEW_SDC); echo $$corner; } | sha1sum | cut -c1-40 ); \
	  if [ -f $$out ] && [ "$$hash" = "$$(cat $$out.sha1 2>/dev/null)" ]; then \
	    echo "$$out is up to date"; continue; \
	  fi; \
	  echo "making $$out"; \
	  VIEW_CORNER=$$corner VIEWS_DIR=$(SLICE_VIEWS) SLICE_ODB=$(SLICE_VIEW_ODB) SLICE_SDC=$(SLICE_VIEW_SDC) \
	    THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) timeout $(TIMEOUT) $(OPENROAD) -no_init -no_splash -exit \
	    flow/slice_views.tcl > build/dbf_slice/logs/views_$$corner.log 2>&1 \
	    || { tail -20 build/dbf_slice/logs/views_$$corner.log; exit 1; }; \
	  echo $$hash > $$out.sha1; \
	done

# Skew at the eight slice clock pins and the balance of the top's registers
# against the slices', on the newest database from the tree on (a routed one
# on its SPEF)
TOP_CLOCK_ODB = $(call newest_odb,build/dbf_top,3)
check-clock:
	@test -n "$(TOP_CLOCK_ODB)" || { echo "error: no dbf_top database from the tree on"; exit 1; }
	CHECK_ODB=$(TOP_CLOCK_ODB) CHECK_SPEF=$(call spef_of,$(TOP_CLOCK_ODB)) SDC_FILE=$(dbf_top_SDC) BUILD_DIR=build/dbf_top \
	  THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) timeout 900 $(OPENROAD) -no_init -no_splash -exit flow/top_clock_check.tcl

# No top routing on a slice's M5 or on its M6 tracks, on the newest routed database
TOP_TRACKS_ODB = $(call newest_odb,build/dbf_top,5)
check-tracks:
	@test -n "$(TOP_TRACKS_ODB)" || { echo "error: no routed dbf_top database"; exit 1; }
	CHECK_ODB=$(TOP_TRACKS_ODB) BUILD_DIR=build/dbf_top \
	  THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) timeout 900 $(OPENROAD) -no_init -no_splash -exit flow/top_check_tracks.tcl

# Bump source points for the IR check, from the supply grid
bumps: signoff/dbf_top.bumps.toml

signoff/dbf_top.bumps.toml: build/dbf_top/3_pdn.odb scripts/top_bumps.tcl
	BUMPS_ODB=$< BUMPS_OUT=$@ timeout 600 $(OPENROAD) -no_init -no_splash -exit scripts/top_bumps.tcl


# Flat timing of the top with its eight slices from both levels' sign-off
# results: setup at SS and hold at SS and FF, in both modes, one mode and
# corner a session. Every session runs, and the target fails if any failed.
FLAT_TOP_OUT   ?= build/signoff/dbf_top
FLAT_SLICE_OUT ?= build/signoff/dbf_slice
FLAT_REPORTS   ?= $(FLAT_TOP_OUT)

.PHONY: flat-timing
flat-timing:
	@failed=0; \
	for session in func:SS func:FF shift:SS shift:FF; do \
	  TOP_OUT=$(FLAT_TOP_OUT) SLICE_OUT=$(FLAT_SLICE_OUT) REPORT_DIR=$(FLAT_REPORTS) \
	    MODE=$${session%:*} CORNER=$${session#*:} THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	    timeout 1800 sta -no_splash -exit scripts/flat_timing.tcl || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ] || { echo "flat timing: $$failed of 4 sessions failed"; exit 1; }
