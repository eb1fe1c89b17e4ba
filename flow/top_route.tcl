# dbf_top routing: M1 to M7, over each slice only the top-owned M6 tracks
# Repair at global route keeps hold at SS and FF, as the tree stage does
set corners {ss ff}
source [file join [file dirname [info script]] top_setup.tcl]
read_db $build/5_cts.odb
platform_setup
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The tree builder gave the upper clock nets double spacing. In the crowded
# spine the global router then takes those rules off one net at a time, with
# a round of congestion passes for each, so they go now.
set ndr_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "non-default rules removed from $ndr_nets clock nets"

top_routing_settings

# The spine overflows, and each pass to remove it takes two to five minutes
# at this size, so global routing stops after three and leaves the rest to
# the detailed router
global_route -congestion_iterations 3 -allow_congestion \
  -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair on global-route parasitics, with the delay cells free for hold as
# at the tree stage, then a fresh global route of the repaired netlist.
# Incremental routing inside repair_timing stopped in run 10 with GRT-0229
# (an edge usage of 65535 on a spine edge), so the repair runs outside it
# and changed nets fall back to placement estimates. ROUTE_REPAIR=0 skips
# the repair.
if {![info exists ::env(ROUTE_REPAIR)] || $::env(ROUTE_REPAIR)} {
  repair_design
  repair_timing -setup -setup_margin 5 -skip_buffer_removal
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
  repair_timing -hold -hold_margin 5 -max_buffer_percent 40
  detailed_placement
  global_connect
  global_route -congestion_iterations 3 -allow_congestion \
    -congestion_report_file $build/reports/congestion_repair.rpt -verbose
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_db $build/6_1_global.odb

# STOP_AFTER_GLOBAL=1 ends the stage here, to judge a floorplan at global route
if {[info exists ::env(STOP_AFTER_GLOBAL)] && $::env(STOP_AFTER_GLOBAL)} {
  exit
}

set end_iteration [expr {[info exists ::env(DROUTE_END_ITER)] ? $::env(DROUTE_END_ITER) : 30}]
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter $end_iteration -verbose 1

write_db $build/6_route.odb

# Timing on extracted parasitics, after the database is written, because
# extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_route.spef
read_spef $build/6_route.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -digits 1 > $build/reports/timing_route_ss.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 >> $build/reports/timing_route_ss.rpt
report_check_types -max_slew -max_capacitance -violators >> $build/reports/timing_route_ss.rpt
