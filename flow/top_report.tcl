# dbf_top report: timing at SS in mode func, checks, utilization and Vt mix
source [file join [file dirname [info script]] top_setup.tcl]
read_db $build/4_place.odb
platform_setup
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports

report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/timing_func_ss.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $reports/timing_func_ss.rpt
report_worst_slack -max -digits 1 >> $reports/timing_func_ss.rpt
report_tns -digits 1 >> $reports/timing_func_ss.rpt
check_setup -verbose > $reports/check_setup.rpt

# Cell area, utilization and Vt mix
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set macro_area 0.0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP" || [$master isFiller]} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set handle [open $reports/area.rpt w]
puts $handle [format "cells %d, cell area %.1f um2, slice area %.1f um2, core %.1f um2" $cells $cell_area $macro_area $core_area]
puts $handle [format "utilization %.1f%% (cells and slices over the core), top cells alone %.1f%% of the rest" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
puts $handle [format "SLVT %.1f%% of cells" [expr {100.0 * $slvt / $cells}]]
puts $handle [format "func SS: wns %.1f ps, tns %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
close $handle
puts [exec cat $reports/area.rpt]
