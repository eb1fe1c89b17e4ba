# Global route on M2 to M6, then slew, setup and hold repair on its parasitics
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
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/groute_setup_before.rpt

# Slew and load first, since the tree stage's setup repair can leave a
# driver with its whole fanout. Setup repair is bounded as at the tree stage,
# because unbounded it made no progress in 17 minutes with both corners
# loaded, and keeps every buffer, as at the tree stage. Hold last, with the
# delay cells free.
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 20 -max_passes 4 -skip_buffer_removal
repair_design
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
global_connect

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/groute_setup.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/groute_hold.rpt

# The kit's technology LEF has no antenna rules, so both calls find nothing
repair_antennas
check_antennas -report_file $reports/antennas_global.rpt
write_db $build/6_1_global.odb
