# Reports on the placed database: timing at SS in mode func, area, Vt mix, picture
source [file join [file dirname [info script]] platform.tcl]
read_db $build/4_place.odb
platform_setup
set sdc_mode func
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]

# Timing
set fields {input_pin slew cap fanout}
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields $fields -digits 1 \
  > $reports/timing_func_ss.rpt
report_checks -path_delay min -group_path_count 5 -fields $fields -digits 1 > $reports/hold_func_ss.rpt
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end -slack_max 0 \
  > $reports/endpoints_func_ss.rpt
set handle [open $reports/summary.rpt w]
puts $handle [format "setup WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $handle [format "hold WNS %.1f ps (placement parasitics, before repair)" [sta::worst_slack -min]]

# Failing endpoints by unit, for the RTL owners
set failing [dict create]
set endpoints [open $reports/endpoints_func_ss.rpt]
while {[gets $endpoints line] >= 0} {
  if {[regexp {^(\S+) \(\S+\)\s+\S+\s+\S+\s+(-[0-9.]+) \(VIOLATED\)} $line -> pin slack]} {
    regsub {[.\[/].*} $pin {} unit
    dict lappend failing $unit $slack
  }
}
close $endpoints
foreach unit [lsort [dict keys $failing]] {
  set slacks [dict get $failing $unit]
  puts $handle [format "  %-12s %6d failing endpoints, worst %7.1f ps, TNS %10.1f ps" $unit [llength $slacks] \
    [tcl::mathfunc::min {*}$slacks] [tcl::mathop::+ {*}$slacks]]
}

# Utilization as the die plan counts it: cells, taps and SRAMs over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set macro_area 0.0
set counts [dict create L 0 R 0 SL 0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt] && ![string match TAPCELL* [$master getName]]} {
    dict incr counts $vt
    incr cells
  }
}
set um2 [expr {double([dbu 1.0]) * [dbu 1.0]}]
puts $handle [format "core %.1f x %.1f um, cells %.0f um2, SRAMs %.0f um2, utilization %.1f%%" \
  [um [$core dx]] [um [$core dy]] [expr {$cell_area / $um2}] [expr {$macro_area / $um2}] \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $handle [format "cells %d: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cells \
  [expr {100.0 * [dict get $counts L] / $cells}] [expr {100.0 * [dict get $counts R] / $cells}] \
  [expr {100.0 * [dict get $counts SL] / $cells}]]
close $handle

# Pin positions for the top's floorplan
set handle [open $reports/pins.rpt w]
foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  foreach pin [[$block findBTerm $name] getBPins] {
    set box [$pin getBBox]
    set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
    puts $handle [format "%-16s %-3s x %8.3f y %8.3f" $name $layer \
      [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}
close $handle

