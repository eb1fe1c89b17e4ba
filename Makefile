# Kumamoto-DBF physical flow: Yosys and OpenROAD, one script a stage
#
#   make LEVEL=dbf_slice synth       netlist build/LEVEL/1_synth.v and the cell count per unit
#   make LEVEL=dbf_slice floorplan   outline, rows, tracks, macros, pins, taps, scan flops (2_floorplan.odb)
#   make LEVEL=dbf_slice pdn         supply grid (3_pdn.odb)
#   make LEVEL=dbf_slice global      global placement and scan chains only (4_1_global.odb, for CI)
#   make LEVEL=dbf_slice place       global placement, scan chains, repair, detailed placement (4_place.odb)
#   make LEVEL=dbf_slice report      timing at SS in mode func, utilization, layout picture
#   make LEVEL=dbf_slice cts         clock tree, SRAM clocks on register leaves, hold repair (5_cts.odb)
#   make LEVEL=dbf_slice groute      global route and repair on its parasitics (6_1_global.odb)
#   make LEVEL=dbf_slice route       detailed route (6_route.odb)
#   make LEVEL=dbf_slice eco         repair on extracted parasitics, incremental route (6_3_eco.odb), both levels
#   make LEVEL=dbf_slice finish      filler, final database and netlist, GDS (7_final.odb, LEVEL.gds);
#                                    with dbf_slice_ECO= on the command line it finishes 6_route.odb
#   make LEVEL=dbf_slice views       abstract LEF, Liberty at SS, TT and FF, GDS and netlist for the top
#   make LEVEL=dbf_slice check-m6    fails if a slice M6 shape lies on a top-owned M6 track
#   make LEVEL=dbf_slice check-stage2 fails if stage 2's threshold paths keep under 150 ps at SS
#   make LEVEL=dbf_slice check-floorplan  fails on a floorplan or scan target missed (either level)
#   make LEVEL=dbf_slice check-vt    fails if SLVT cells are over 35% of the level's cells (either level)
#   make LEVEL=dbf_slice check-drc   fails on a design-rule marker over the whole die of the level's GDS
#                                    (own deck: M1 to M3 gaps under 18 nm; kit deck: M2 to M9, V1 to V9)
#   make check-clock                 fails on skew at the top's slice clock pins or on the top's balance
#   make check-tracks                fails on top routing on a slice's M5 or off its top-owned M6 tracks
#   make flat-timing                 fails on negative setup (SS) or hold (SS, FF) slack of the flat
#                                    top in mode func or shift, from both levels' sign-off results
#   make LEVEL=dbf_slice clean       removes build/LEVEL
#   make signoff                     both levels from RTL to GDS, the sign-off runs and the project's own checks
#
# Each stage reads the previous stage's file and writes its own under
# build/LEVEL. A stage runs again only when the sha1 of its inputs (scripts,
# previous file, settings, tool versions) differs from its stamp file, so
# build/ can come back with new file dates without a rebuild.
#
# A level's own settings live in flow/LEVEL.mk-style files included below:
# flow/slice.mk for dbf_slice, flow/top.mk for dbf_top when present. Each sets,
# for its LEVEL, the per-level variables that the stage rules read:
#   $(LEVEL)_RTL        RTL files in read order
#   $(LEVEL)_UNITS      modules kept as hierarchy for the cell count (may be empty)
#   $(LEVEL)_FLOORPLAN  $(LEVEL)_PDN  $(LEVEL)_PLACE  $(LEVEL)_REPORT   stage scripts
#   $(LEVEL)_INPUTS     files that every OpenROAD stage reads besides its script
#   $(LEVEL)_SDC        the flow's SDC, read with sdc_mode flow (test pins free)
#   $(LEVEL)_PARAMS     -G NAME=VALUE parameters for synthesis (may be empty)
#   $(LEVEL)_CTS  $(LEVEL)_ROUTE  $(LEVEL)_FINISH   back-end stage scripts
#   $(LEVEL)_ECO        repair of the routed database (may be empty: finish
#                       then reads 6_route.odb)
#   $(LEVEL)_ROUTE_ON   router run on from the route stage's markers ahead of
#                       the ECO stage (may be empty: the ECO reads 6_route.odb)
#   $(LEVEL)_GROUTE     global-route stage script (may be empty: the route
#                       script then routes both ways in one stage)
#   $(LEVEL)_CTS_INPUTS further files of the tree stage (may be empty)
#   $(LEVEL)_FINISH_INPUTS  further files of the finish stage; the GDS and LEF
#                       files among them go into the level's GDS (macros' layouts)
#   $(LEVEL)_VIEWS      script that writes the level's views, one corner a session
#                       (VIEW_CORNER, VIEWS_DIR, SLICE_ODB and SLICE_SDC in the environment)

LEVEL       ?= dbf_slice
THREADS     ?= 8

# Detailed routing, the longest stage, may take more threads than the rest.
# The count is part of the routing stages' stamps, since their results
# depend on it.
ROUTE_THREADS ?= $(THREADS)
TIMEOUT     ?= 7200
ROUTE_TIMEOUT ?= 28800

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
YOSYS        ?= yosys
OPENROAD     ?= openroad

BUILD := build/$(LEVEL)
LOGS  := $(BUILD)/logs

include flow/slice.mk
-include flow/top.mk

export LEVEL THREADS PLATFORM_DIR
export BUILD_DIR := $(BUILD)

TOOLS := $(shell $(YOSYS) -V 2>/dev/null; $(OPENROAD) -version 2>/dev/null)

SETTINGS = LEVEL=$(LEVEL) THREADS=$(THREADS) PARAMS=$($(LEVEL)_PARAMS) TOOLS=$(TOOLS)

# $(call run_stage,OUTPUT,INPUT FILES,COMMAND[,MORE SETTINGS]): runs COMMAND
# unless OUTPUT and its stamp exist and the stamp holds the sha1 of the
# inputs and settings.
define run_stage
	@mkdir -p $(BUILD) $(LOGS)
	@hash=$$( { sha1sum $(2); echo '$(SETTINGS)$(if $(4), $(4))'; } | sha1sum | cut -c1-40 ); \
	if [ -f $(1) ] && [ -f $(1).sha1 ] && [ "$$hash" = "$$(cat $(1).sha1)" ]; then \
	  echo "$(1) is up to date"; \
	else \
	  rm -f $(1).sha1; \
	  echo "making $(1)"; \
	  $(3) || exit 1; \
	  [ -f $(1) ] || { echo "error: $(1) was not written"; exit 1; }; \
	  echo $$hash > $(1).sha1; \
	fi
endef

.PHONY: synth floorplan pdn global place report cts groute route route_on eco finish views check-m6 check-stage2 \
  check-floorplan check-vt check-drc clean signoff

synth:
	$(call run_stage,$(BUILD)/1_synth.v,$($(LEVEL)_RTL) flow/synth.tcl $(wildcard flow/cells/*.v),\
	  DESIGN=$(LEVEL) RTL_FILES="$($(LEVEL)_RTL)" UNITS="$($(LEVEL)_UNITS)" PARAMS="$($(LEVEL)_PARAMS)" \
	  timeout $(TIMEOUT) $(YOSYS) -q -l $(LOGS)/1_synth.log -c flow/synth.tcl)

floorplan: synth
	$(call run_stage,$(BUILD)/2_floorplan.odb,$(BUILD)/1_synth.v $($(LEVEL)_INPUTS) $($(LEVEL)_FLOORPLAN),\
	  timeout $(TIMEOUT) $(OPENROAD) -no_init -no_splash -exit $($(LEVEL)_FLOORPLAN) > $(LOGS)/2_floorplan.log 2>&1 \
	  || { tail -20 $(LOGS)/2_floorplan.log; exit 1; })

pdn: floorplan
	$(call run_stage,$(BUILD)/3_pdn.odb,$(BUILD)/2_floorplan.odb $($(LEVEL)_INPUTS) $($(LEVEL)_PDN),\
	  timeout $(TIMEOUT) $(OPENROAD) -no_init -no_splash -exit $($(LEVEL)_PDN) > $(LOGS)/3_pdn.log 2>&1 \
	  || { tail -20 $(LOGS)/3_pdn.log; exit 1; })

place: pdn
	$(call run_stage,$(BUILD)/4_place.odb,$(BUILD)/3_pdn.odb $($(LEVEL)_INPUTS) $($(LEVEL)_PLACE) $($(LEVEL)_SDC),\
	  SDC_FILE=$($(LEVEL)_SDC) timeout $(TIMEOUT) $(OPENROAD) -no_init -no_splash -exit $($(LEVEL)_PLACE) > $(LOGS)/4_place.log 2>&1 \
	  || { tail -20 $(LOGS)/4_place.log; exit 1; })

# Global placement alone, for CI: the place script stops after writing it
global: pdn
	$(call run_stage,$(BUILD)/4_1_global.odb,$(BUILD)/3_pdn.odb $($(LEVEL)_INPUTS) $($(LEVEL)_PLACE) $($(LEVEL)_SDC),\
	  STOP_AFTER_GLOBAL=1 SDC_FILE=$($(LEVEL)_SDC) timeout $(TIMEOUT) $(OPENROAD) -no_init -no_splash -exit $($(LEVEL)_PLACE) > $(LOGS)/4_1_global.log 2>&1 \
	  || { tail -20 $(LOGS)/4_1_global.log; exit 1; })

report: place
	$(call run_stage,$(BUILD)/reports/timing_func_ss.rpt,$(BUILD)/4_place.odb $($(LEVEL)_INPUTS) $($(LEVEL)_REPORT) flow/picture.tcl $($(LEVEL)_SDC),\
	  SDC_FILE=$($(LEVEL)_SDC) timeout $(TIMEOUT) $(OPENROAD) -no_init -no_splash -exit $($(LEVEL)_REPORT) > $(LOGS)/5_report.log 2>&1 \
	  || { tail -20 $(LOGS)/5_report.log; exit 1; }; \
	  QT_QPA_PLATFORM=offscreen timeout 300 $(OPENROAD) -gui -no_init -no_splash flow/picture.tcl > $(LOGS)/5_picture.log 2>&1 \
	  || { tail -20 $(LOGS)/5_picture.log; exit 1; })

cts: place
	$(call run_stage,$(BUILD)/5_cts.odb,$(BUILD)/4_place.odb $($(LEVEL)_INPUTS) $($(LEVEL)_CTS) $($(LEVEL)_CTS_INPUTS) $($(LEVEL)_SDC),\
	  SDC_FILE=$($(LEVEL)_SDC) timeout $(TIMEOUT) $(OPENROAD) -no_init -no_splash -exit $($(LEVEL)_CTS) > $(LOGS)/5_cts.log 2>&1 \
	  || { tail -20 $(LOGS)/5_cts.log; exit 1; })

# A level without a global-route script of its own routes in one stage
ifneq ($($(LEVEL)_GROUTE),)
groute: cts
	$(call run_stage,$(BUILD)/6_1_global.odb,$(BUILD)/5_cts.odb $($(LEVEL)_INPUTS) $($(LEVEL)_GROUTE) $($(LEVEL)_SDC),\
	  SDC_FILE=$($(LEVEL)_SDC) timeout $(TIMEOUT) $(OPENROAD) -no_init -no_splash -exit $($(LEVEL)_GROUTE) > $(LOGS)/6_1_global.log 2>&1 \
	  || { tail -20 $(LOGS)/6_1_global.log; exit 1; })

route: groute
	$(call run_stage,$(BUILD)/6_route.odb,$(BUILD)/6_1_global.odb $($(LEVEL)_INPUTS) $($(LEVEL)_ROUTE),\
	  THREADS=$(ROUTE_THREADS) timeout $(ROUTE_TIMEOUT) $(OPENROAD) -no_init -no_splash -exit $($(LEVEL)_ROUTE) > $(LOGS)/6_route.log 2>&1 \
	  || { tail -20 $(LOGS)/6_route.log; exit 1; },ROUTE_THREADS=$(ROUTE_THREADS))
else
route: cts
	$(call run_stage,$(BUILD)/6_route.odb,$(BUILD)/5_cts.odb $($(LEVEL)_INPUTS) $($(LEVEL)_ROUTE) $($(LEVEL)_SDC),\
	  SDC_FILE=$($(LEVEL)_SDC) timeout $(ROUTE_TIMEOUT) $(OPENROAD) -no_init -no_splash -exit $($(LEVEL)_ROUTE) > $(LOGS)/6_route.log 2>&1 \
	  || { tail -20 $(LOGS)/6_route.log; exit 1; })
endif

# The final database, DEF and netlist, then the GDS streamed from that DEF by
# KLayout with the kit's layer map, each under its own stamp
GDS_MERGE := $(filter %.gds %.gds.gz,$($(LEVEL)_FINISH_INPUTS))
GDS_LEFS  := $(filter %.lef,$($(LEVEL)_FINISH_INPUTS))
PYTHON_EXE ?= python3

# A level with a route-on script routes on from the route stage's markers
# in sessions of its own (6_2_route_on.odb, flow/route_on.sh), and its ECO
# stage repairs that database
ifneq ($($(LEVEL)_ROUTE_ON),)
ECO_FROM := $(BUILD)/6_2_route_on.odb
route_on: route
	$(call run_stage,$(BUILD)/6_2_route_on.odb,$(BUILD)/6_route.odb $($(LEVEL)_INPUTS) $($(LEVEL)_ROUTE_ON) flow/route_on.sh,\
	  THREADS=$(ROUTE_THREADS) OPENROAD=$(OPENROAD) timeout $(ROUTE_TIMEOUT) bash flow/route_on.sh $($(LEVEL)_ROUTE_ON) > $(LOGS)/6_2_route_on.log 2>&1 \
	  || { tail -20 $(LOGS)/6_2_route_on.log; exit 1; },ROUTE_THREADS=$(ROUTE_THREADS))
eco: route_on
else
ECO_FROM := $(BUILD)/6_route.odb
eco: route
endif

# A level with an ECO script repairs the routed database and routes the
# touched nets again (6_3_eco.odb), and its finish stage reads that
ifneq ($($(LEVEL)_ECO),)
FINISH_FROM := $(BUILD)/6_3_eco.odb
eco:
	$(call run_stage,$(BUILD)/6_3_eco.odb,$(ECO_FROM) $($(LEVEL)_INPUTS) $($(LEVEL)_ECO) $($(LEVEL)_SDC),\
	  ECO_ODB=$(ECO_FROM) THREADS=$(ROUTE_THREADS) SDC_FILE=$($(LEVEL)_SDC) timeout $(ROUTE_TIMEOUT) $(OPENROAD) -no_init -no_splash -exit $($(LEVEL)_ECO) > $(LOGS)/6_3_eco.log 2>&1 \
	  || { tail -20 $(LOGS)/6_3_eco.log; exit 1; },ROUTE_THREADS=$(ROUTE_THREADS))
finish: eco
else
FINISH_FROM := $(BUILD)/6_route.odb
finish: route
endif

finish:
	$(call run_stage,$(BUILD)/7_final.odb,$(FINISH_FROM) $($(LEVEL)_INPUTS) $($(LEVEL)_FINISH) $($(LEVEL)_FINISH_INPUTS) $($(LEVEL)_SDC),\
	  FINISH_ODB=$(FINISH_FROM) SDC_FILE=$($(LEVEL)_SDC) timeout $(TIMEOUT) $(OPENROAD) -no_init -no_splash -exit $($(LEVEL)_FINISH) > $(LOGS)/7_finish.log 2>&1 \
	  || { tail -20 $(LOGS)/7_finish.log; exit 1; })
	$(call run_stage,$(BUILD)/$(LEVEL).gds,$(BUILD)/7_final.odb flow/gds.py $(GDS_MERGE) $(GDS_LEFS),\
	  GDS_MERGE="$(GDS_MERGE)" GDS_LEFS="$(GDS_LEFS)" timeout $(TIMEOUT) $(PYTHON_EXE) flow/gds.py $(BUILD)/7_final.def $(BUILD)/$(LEVEL).gds \
	  > $(LOGS)/7_gds.log 2>&1 || { tail -20 $(LOGS)/7_gds.log; exit 1; })
	$(call run_stage,$(BUILD)/reports/$(LEVEL)_route.png,$(BUILD)/7_final.odb flow/route_picture.tcl,\
	  QT_QPA_PLATFORM=offscreen timeout 600 $(OPENROAD) -gui -no_init -no_splash flow/route_picture.tcl > $(LOGS)/7_picture.log 2>&1 \
	  || { tail -20 $(LOGS)/7_picture.log; exit 1; })

# Views of the finished level, one OpenROAD session a corner, since with
# several corners loaded every model takes the slow corner's clock-to-output.
# The SS session also writes the abstract LEF.
VIEWS := $(BUILD)/views

views: finish
	@for corner in ss tt ff; do \
	  $(MAKE) --no-print-directory view-$$corner || exit 1; \
	done
	cp $(BUILD)/$(LEVEL).gds $(VIEWS)/$(LEVEL).gds
	cp $(BUILD)/7_final.v $(VIEWS)/$(LEVEL).v

view-%:
	$(call run_stage,$(VIEWS)/$(LEVEL)_$*.lib,$(BUILD)/7_final.odb $($(LEVEL)_VIEWS) $($(LEVEL)_SDC),\
	  mkdir -p $(VIEWS) && VIEW_CORNER=$* VIEWS_DIR=$(VIEWS) SLICE_ODB=$(BUILD)/7_final.odb SLICE_SDC=$($(LEVEL)_SDC) \
	  timeout $(TIMEOUT) $(OPENROAD) -no_init -no_splash -exit $($(LEVEL)_VIEWS) > $(LOGS)/views_$*.log 2>&1 \
	  || { tail -20 $(LOGS)/views_$*.log; exit 1; })

# Checks on the newest database of a level, in flow order from the stage that
# a check needs: $(call newest_odb,DIR,FIRST) with FIRST counted in ODB_ORDER.
# A routed database is timed on the SPEF that its stage wrote.
ODB_ORDER := 4_1_global 4_place 5_cts 6_1_global 6_route 6_3_eco 7_final
newest_odb = $(lastword $(foreach stage,$(wordlist $(2),7,$(ODB_ORDER)),$(wildcard $(1)/$(stage).odb)))
spef_of = $(firstword $(wildcard $(basename $(1)).spef $(basename $(1))_after.spef))
define need_odb
	@test -n "$(1)" || { echo "error: no database for this check under $(BUILD)"; exit 1; }
endef

check-m6: place
	$(call need_odb,$(call newest_odb,$(BUILD),1))
	CHECK_ODB=$(call newest_odb,$(BUILD),1) timeout 600 $(OPENROAD) -no_init -no_splash -exit flow/check_m6.tcl

# Stage 2 slack at SS for the late change, on the newest slice database
check-stage2: place
	$(call need_odb,$(call newest_odb,$(BUILD),1))
	CHECK_ODB=$(call newest_odb,$(BUILD),1) CHECK_SPEF=$(call spef_of,$(call newest_odb,$(BUILD),1)) \
	  SDC_FILE=$($(LEVEL)_SDC) timeout 900 $(OPENROAD) -no_init -no_splash -exit flow/check_stage2.tcl

# Floorplan and scan targets of either level, on its newest database from
# placement on, with utilization from the grid stage's
check-floorplan:
	$(call need_odb,$(call newest_odb,$(BUILD),1))
	CHECK_ODB=$(call newest_odb,$(BUILD),1) CHECK_START_ODB=$(BUILD)/3_pdn.odb \
	  timeout 900 $(OPENROAD) -no_init -no_splash -exit flow/check_floorplan.tcl

# SLVT share of the level's standard cells, on its newest database
check-vt:
	$(call need_odb,$(call newest_odb,$(BUILD),1))
	CHECK_ODB=$(call newest_odb,$(BUILD),1) timeout 600 $(OPENROAD) -no_init -no_splash -exit flow/check_vt.tcl

# Design rules over the whole die of the level's GDS, where the sign-off
# command's drc check reads sampled windows (flow/check_drc.py)
check-drc:
	@test -f $(BUILD)/$(LEVEL).gds || { echo "error: no GDS $(BUILD)/$(LEVEL).gds"; exit 1; }
	timeout 14400 python3 flow/check_drc.py $(BUILD)/$(LEVEL).gds $(LEVEL) $(BUILD)/reports/drc

clean:
	rm -rf $(BUILD)

# Every level from the RTL to GDS, then the sign-off command on each level and
# the project's own checks. Hours long, so it is not part of CI. A failing
# step does not stop the others; the target fails at the end if any failed,
# and build/signoff_time.txt keeps the run time.
SIGNOFF_STEPS = \
  "$(MAKE) LEVEL=dbf_slice synth floorplan pdn place report cts route eco finish views" \
  "$(MAKE) LEVEL=dbf_slice check-floorplan" \
  "$(MAKE) LEVEL=dbf_slice check-m6" \
  "$(MAKE) LEVEL=dbf_slice check-stage2" \
  "$(MAKE) LEVEL=dbf_slice check-vt" \
  "$(MAKE) LEVEL=dbf_slice check-drc" \
  "signoff run signoff/dbf_slice.toml --out build/signoff/dbf_slice" \
  "python3 scripts/scan_shift.py --level dbf_slice --odb build/dbf_slice/7_final.odb" \
  "python3 scripts/four_state.py --level dbf_slice --odb build/dbf_slice/7_final.odb" \
  "$(MAKE) LEVEL=dbf_top synth floorplan pdn place report cts route eco finish" \
  "$(MAKE) LEVEL=dbf_top check-floorplan" \
  "$(MAKE) LEVEL=dbf_top check-clock" \
  "$(MAKE) LEVEL=dbf_top check-tracks" \
  "$(MAKE) LEVEL=dbf_top check-vt" \
  "$(MAKE) LEVEL=dbf_top check-drc" \
  "signoff run signoff/dbf_top.toml --out build/signoff/dbf_top" \
  "python3 scripts/scan_shift.py --level dbf_top --odb build/dbf_top/7_final.odb --slice-odb build/dbf_slice/7_final.odb" \
  "python3 scripts/four_state.py --level dbf_top --odb build/dbf_top/7_final.odb --slice-odb build/dbf_slice/7_final.odb" \
  "$(MAKE) flat-timing"

signoff:
	@mkdir -p build
	@start=$$(date +%s); failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "=== $$step"; \
	  sh -c "$$step" || { echo "signoff step failed: $$step"; failed=$$((failed + 1)); }; \
	done; \
	echo "make signoff: $$(( ($$(date +%s) - start) / 60 )) minutes, $$failed steps failed" | tee build/signoff_time.txt; \
	[ $$failed -eq 0 ]
