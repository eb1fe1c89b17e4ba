# Clock tree from the clk pin, SRAM clocks on register leaves, hold repair at SS and FF
set corners {ss ff}
source [file join [file dirname [info script]] platform.tcl]
read_db $build/4_place.odb
platform_setup
set sdc_mode flow
read_sdc $::env(SDC_FILE)
set_routing_layers -signal M2-M6 -clock M4-M6
set block [ord::get_db_block]
file mkdir $build/reports

# The tree's wires run on M5, at 19 ohm/um against the platform's 51
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree. The tree builder would give the SRAMs a
# macro tree of their own, clocked well apart from the registers, so each
# pin is hung on the nearest register leaf once the tree stands.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend sram_clocks $iterm [$net getName]
      $iterm disconnect
    }
  }
}
puts "SRAM clock pins taken off the tree: [expr {[llength $sram_clocks] / 2}]"

# Levels balanced across the clock gates: without it the gated branches of
# the first tree came out 211 ps from the register tree at SS
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -repair_clock_nets

# Register leaves of a root: nets below it through tree buffers that clock at
# least one flop. Gated branches stop at their clock gate, so none is found.
proc register_leaves {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        foreach output [$inst getITerms] {
          if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Each SRAM pin joins the register leaf of its own root whose driver is nearest
foreach {iterm root} $sram_clocks {
  set leaves [register_leaves [$block findNet $root]]
  lassign [$iterm getAvgXY] - pin_x pin_y
  set best ""
  set best_distance -1
  foreach net $leaves {
    foreach driver [$net getITerms] {
      if {[[$driver getMTerm] getIoType] eq "OUTPUT"} {
        lassign [$driver getAvgXY] - x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "no register leaf below $root for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts [format "%s/%s on %s of %d leaves, %.1f um from its driver" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$best getName] [llength $leaves] [um $best_distance]]
}

detailed_placement
write_db $build/5_1_tree.odb

# Port budgets count from the mean register arrival, so the SDC is read again
# on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc report_tree {file} {
  foreach scene {ss ff} {
    report_clock_skew -scenes $scene -digits 1 >> $file
    report_clock_latency -scenes $scene -digits 1 >> $file
  }
}
set tree_report $build/reports/cts_tree.rpt
file delete $tree_report
report_tree $tree_report
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Hold only, with margin at both corners. Setup repair is left out: with
# both corners loaded its first pass showed no progress in 17 minutes, and
# bounded by -max_iterations it stopped in an ODB journal assertion.
repair_timing -hold -hold_margin 10
global_connect

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tree $tree_report
foreach scene {ss ff} {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -digits 1 > $build/reports/cts_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -digits 1 > $build/reports/cts_hold_$scene.rpt
}
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
write_db $build/5_cts.odb
