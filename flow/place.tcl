# Placement: timing-driven global placement, scan chains, repair, detailed placement
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] scan.tcl]
read_db $build/3_pdn.odb
platform_setup
set sdc_mode flow
read_sdc $::env(SDC_FILE)
set_routing_layers -signal M2-M6 -clock M2-M6

global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# Chains follow the placement, then every port gets its own buffer
set lengths [stitch_scan_chains 4]
file mkdir $build/reports
set handle [open $build/reports/scan_chains.rpt w]
for {set chain 0} {$chain < 4} {incr chain} {
  puts $handle "chain $chain scan_in\[$chain\] -> scan_out\[$chain\] [lindex $lengths $chain] flops"
}
close $handle

# Buffers that timing-driven placement added need their supply pins
global_connect
write_db $build/4_1_global.odb
if {[info exists ::env(STOP_AFTER_GLOBAL)]} {
  exit
}

estimate_parasitics -placement
buffer_ports
repair_design

# Setup repair on the worst half of the failing endpoints. Run 4 stopped at
# four passes on a fifth of them with the worst slack still improving and
# 2,339 endpoints failing; the tree stage repairs again with clocks built.
repair_timing -setup -repair_tns 50 -max_passes 8
global_connect

# Pin density. Run 11's detailed route left 399 of its 410 markers in one
# 40 x 20 um window of u_xpose select logic (OA22x2, OAI22x1, OA222x2),
# whose cells covered only 45% of the window: the router could not reach
# their pins, so pin density, not area, is what binds there. Signal pins
# are counted in 10 um bins clear of the memories; cells in bins above
# 1.35 times the mean get two sites of padding on each side, which the
# legaliser opens around them.
proc pad_pin_dense_cells {bin_um ratio sites} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x0 [$core xMin]
  set y0 [$core yMin]
  set step [expr {round($bin_um * $dbu)}]
  set columns [expr {int(ceil(double([$core xMax] - $x0) / $step))}]
  set rows [expr {int(ceil(double([$core yMax] - $y0) / $step))}]
  set blocked {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      # every bin that a memory touches is left out
      for {set c [expr {([$box xMin] - $x0) / $step}]} {$c <= ([$box xMax] - $x0) / $step} {incr c} {
        for {set r [expr {([$box yMin] - $y0) / $step}]} {$r <= ([$box yMax] - $y0) / $step} {incr r} {
          dict set blocked "$c,$r" 1
        }
      }
      continue
    }
    if {![$master isCore]} {
      continue
    }
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        incr pins
      }
    }
    set c [expr {(([$box xMin] + [$box xMax]) / 2 - $x0) / $step}]
    set r [expr {(([$box yMin] + [$box yMax]) / 2 - $y0) / $step}]
    dict lappend cells "$c,$r" $inst
    dict incr count "$c,$r" $pins
  }
  set total 0
  set bins 0
  dict for {key pins} $count {
    if {![dict exists $blocked $key]} {
      incr total $pins
      incr bins
    }
  }
  set mean [expr {double($total) / $bins}]
  set limit [expr {$ratio * $mean}]
  set dense {}
  dict for {key pins} $count {
    if {![dict exists $blocked $key] && $pins > $limit} {
      lappend dense [list $key $pins]
    }
  }
  set padded 0
  foreach entry [lsort -integer -decreasing -index 1 $dense] {
    lassign $entry key pins
    lassign [split $key ,] c r
    puts [format "pin-dense bin at (%.0f, %.0f) um: %d signal pins, %.2f times the mean" \
      [expr {($x0 + $c * $step) / double($dbu)}] [expr {($y0 + $r * $step) / double($dbu)}] $pins [expr {$pins / $mean}]]
    foreach inst [dict get $cells $key] {
      dpl::set_padding_inst $inst $sites $sites
      incr padded
    }
  }
  puts [format "pin density: mean %.0f signal pins a %g um bin over %d bins, %d bins above %.2f times it, %d cells padded by %d sites" \
    $mean $bin_um $bins [llength $dense] $ratio $padded $sites]
}
pad_pin_dense_cells 10 1.35 2

detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $build/4_place.odb
