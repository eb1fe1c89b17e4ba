# Clock tree from the clk pin, built as balanced groups, and hold repair at SS and FF
#
# The stock tree builder treats each clock gate's CLK pin as a sink of the
# register tree and builds the gated branch below it on its own, so the
# registers behind the 106 gates came out 211 to 237 ps after the ungated
# registers (runs dbf_slice_route_1 and dbf_slice_place_6). Here the clock
# pin drives one root buffer for each group of sinks:
#   cts_root_gates  the clock gates' CLK pins, fed first, since each gate
#                   still has its own branch below it
#   cts_root_regs   the ungated registers
#   cts_root_mems   the ten SRAM clock pins (the builder would otherwise make
#                   them a macro tree of its own, clocked apart from the rest)
# The builder makes a tree for each group net and each gate's output net.
# Each group's mean arrival at SS is then brought to the latest group's by a
# chain of buffers ahead of its root (a gate's CLK pin, or a root buffer).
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

set tree_buffers {BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set root_cell BUFx12_ASAP7_75t_SL
set delay_cell BUFx2_ASAP7_75t_L
# Balance tolerance: a group within this of the target gets no delay
set balance_tolerance 6.0

proc is_register {master} {
  expr {[string match *DFF* $master] || [string match SDF* $master]}
}

set clk_net [[$block findBTerm clk] getNet]
set clk_rect [[$block findBTerm clk] getBBox]
set root_x [expr {([$clk_rect xMin] + [$clk_rect xMax]) / 2}]
set root_y [expr {[$clk_rect yMin] - [dbu 4.0]}]

# Clock gates. A gate ahead of many registers has a deep branch below it,
# so its CLK pin must be clocked that much earlier than the registers, and
# the enable loses the same time (-211 ps into u_dec.u_left's gate, with
# 1,376 registers, in the first balanced tree of run 8). Each gate with more
# than max_gated registers is copied, its registers split by location
# between the copies, so that every branch stays shallow. Gates become the
# stronger SLVT cell as well.
set gate_cell ICGx2_ASAP7_75t_SL
set max_gated 160

# Recursive halving of a list of iterms at the median of its wider side
proc split_by_location {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set points {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $iterm $x $y]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 1}]]
  set ys [lsort -integer [lmap point $points {lindex $point 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lmap point [lsort -integer -index $axis $points] {lindex $point 0}]
  set half [expr {[llength $sorted] / 2}]
  concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_by_location [lrange $sorted $half end] $limit]
}

set gate_master [[ord::get_db] findMaster $gate_cell]
set copies 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  $inst swapMaster $gate_master
  set gated [[$inst findITerm GCLK] getNet]
  set loads [lmap iterm [$gated getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set iterm
  }]
  set parts [split_by_location $loads $max_gated]
  if {[llength $parts] == 1} {
    continue
  }
  foreach part $parts {
    if {$part eq [lindex $parts 0]} {
      set gate $inst
    } else {
      incr copies
      set gate [odb::dbInst_create $block $gate_master [$inst getName]_copy$copies]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gated getName]_copy$copies]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach iterm $part {
        $iterm disconnect
        $iterm connect $net
      }
    }
    set x 0
    set y 0
    foreach iterm $part {
      lassign [[$iterm getInst] getLocation] load_x load_y
      incr x $load_x
      incr y $load_y
    }
    $gate setLocation [expr {$x / [llength $part]}] [expr {$y / [llength $part]}]
    $gate setPlacementStatus PLACED
  }
}
puts "clock gates: $copies copies made for gates over $max_gated registers"

# Each enable now drives every copy of its gate. Repair needs the wires'
# estimate, which this session has not made yet.
estimate_parasitics -placement
repair_design

# Sinks of the clock pin's net, by kind
set gate_loads {}
set reg_loads {}
set mem_loads {}
foreach iterm [$clk_net getITerms] {
  if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
    continue
  }
  set master [[[$iterm getInst] getMaster] getName]
  if {[string match ICG* $master]} {
    lappend gate_loads $iterm
  } elseif {$master in $sram_masters} {
    lappend mem_loads $iterm
  } elseif {[is_register $master]} {
    lappend reg_loads $iterm
  } else {
    error "clock pin net drives [[$iterm getInst] getName] ($master), not a gate, register or SRAM"
  }
}
puts "clock sinks: [llength $gate_loads] gates, [llength $reg_loads] registers, [llength $mem_loads] SRAM pins"

proc make_root {name loads offset} {
  global block clk_net root_cell root_x root_y
  set master [[ord::get_db] findMaster $root_cell]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $clk_net
  [$inst findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  $inst setLocation [expr {$root_x + [dbu $offset]}] $root_y
  $inst setPlacementStatus PLACED
  return $net
}
set gate_root [make_root cts_root_gates $gate_loads -3.0]
set reg_root [make_root cts_root_regs $reg_loads 0.0]
set mem_root [make_root cts_root_mems $mem_loads 3.0]

# Each gate's output net, which gets a tree only when listed
set gated_nets {}
foreach iterm $gate_loads {
  set out [[$iterm getInst] findITerm GCLK]
  if {[$out getNet] eq "NULL"} {
    error "clock gate [[$iterm getInst] getName] drives nothing"
  }
  lappend gated_nets [[$out getNet] getName]
}
set tree_nets [concat [list [$gate_root getName] [$reg_root getName] [$mem_root getName]] $gated_nets]
detailed_placement

# Not obstruction-aware: in slice run 17's tree, the register tree's branch
# to the south-east ran through levels 3 to 7 all at x 92 um on the west
# edge of banks 4 and 5 (the builder moves a branch point off a macro) and
# then through 200 um of wire, clocking the large-block terms there 103 ps
# after lane 1's allow registers. Built without it on slice run 18's
# placement, the tree's skew fell from 145.1 to 111.9 ps and global-route
# setup went from -97.4 to -62.9 ps (TNS -20.8 to -12.7 ns), and the
# detailed placement below left the trial's tree legal (check_placement).
clock_tree_synthesis -root_buf $root_cell -buf_list $tree_buffers \
  -clk_nets [join $tree_nets] -sink_clustering_enable -repair_clock_nets -apply_ndr none -no_obstruction_aware

write_db $build/5_0_tree.odb
source [file join [file dirname [info script]] clock_balance.tcl]

detailed_placement
write_db $build/5_1_tree.odb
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

# Setup, bounded, then hold with margin at both corners. Setup repair keeps
# every buffer: removing them left an SRAM output's inverter at the end of
# 300 um of wire (458 ps in run 8, 497 ps in run 10, where the worst slack
# went from -168 to -199 ps). Slew and load are repaired around it. Hold
# repair may use the HB delay cells, which take about a third of the BUFx2
# count.
repair_design
repair_timing -setup -repair_tns 20 -max_passes 4 -skip_buffer_removal
source [file join [file dirname [info script]] useful_skew.tcl]
repair_design
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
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
