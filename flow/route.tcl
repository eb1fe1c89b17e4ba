# Routing on M1 to M6: global route, hold repair on its parasitics, antennas, detailed route
set corners {ss ff}
source [file join [file dirname [info script]] platform.tcl]
read_db $build/5_cts.odb
platform_setup
set ::clock_tree_built 1
set sdc_mode flow
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set reports $build/reports
file mkdir $reports

# The overflow lies over the middle column of memories, which only M6 crosses
# horizontally, so M4 and M6 keep their full capacity. M2 keeps some room
# for pin access.
set_routing_layers -signal M2-M6 -clock M4-M6
foreach {layer adjustment} {M2 0.15 M3 0.10 M4 0 M5 0.10 M6 0} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# Slew and load on the routed estimates first, since the tree stage's setup
# repair can leave a driver with its whole fanout, then hold only. With both
# corners loaded, setup repair here made no progress in 17 minutes on this
# slice, so it waits for a placement that is near timing.
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
global_connect

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1

# The kit's technology LEF has no antenna rules, so both calls find nothing
repair_antennas
check_antennas -report_file $reports/antennas_global.rpt

detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1
check_antennas -report_file $reports/antennas.rpt
write_db $build/6_route.odb
