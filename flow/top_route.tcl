# dbf_top routing: M1 to M7, over each slice only the top-owned M6 tracks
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

# M8 and M9 carry the bump mesh alone
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Over a slice the abstract closes M1 to M4. M5 is the slice's own, so global
# routing gets no capacity there, and M6 keeps one track in three. Detailed
# routing could still step onto a slice's M6 track inside a guide, so each
# pair of slice tracks between two owned ones is obstructed.
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set m6_pitch [dbu 0.064]
set m6_offset [dbu 0.016]
set m6_half [expr {[$m6 getWidth] / 2}]
set obstructions 0
foreach cell [get_cells u_slice*] {
  set inst [$block findInst [get_full_name $cell]]
  set box [$inst getBBox]
  set region [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  set_global_routing_region_adjustment $region -layer M5 -adjustment 1.0
  set_global_routing_region_adjustment $region -layer M6 -adjustment 0.67
  # The global-route adjustment leaves the detailed router free to turn a
  # wire on M5 just inside a slice's edge, which run 11 did with 42 shapes
  # of 18 nets inside slices 3 and 7 (make check-tracks), so M5 is
  # obstructed over the whole outline for the router too
  odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  incr obstructions
  set mirrored [expr {[$inst getOrient] eq "MX"}]
  for {set track [expr {$m6_owned_phase + 1}]} {1} {incr track 3} {
    set low [expr {$m6_offset + $track * $m6_pitch - $m6_half}]
    set high [expr {$m6_offset + ($track + 1) * $m6_pitch + $m6_half}]
    if {$low >= [$box getDY]} break
    set high [expr {min($high, [$box getDY])}]
    if {$mirrored} {
      lassign [list [expr {[$box yMax] - $high}] [expr {[$box yMax] - $low}]] bottom top
    } else {
      lassign [list [expr {[$box yMin] + $low}] [expr {[$box yMin] + $high}]] bottom top
    }
    odb::dbObstruction_create $block $m6 [$box xMin] $bottom [$box xMax] $top
    incr obstructions
  }
}
puts "M5 and M6 obstructions over the slices: $obstructions"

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

# The obstructions were for the router alone
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] in {M5 M6}} {
    odb::dbObstruction_destroy $obstruction
  }
}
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
