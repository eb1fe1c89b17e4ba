# dbf_top clock tree: spine trunk, H-tree to the slice clock pins, tap trees for the top's registers
#
# Hold is repaired at SS and FF: top run 14, repaired at SS alone, missed
# hold at FF by 53.8 ps on 1,230 endpoints in its sign-off run.
set corners {ss ff}
source [file join [file dirname [info script]] top_setup.tcl]
read_db $build/4_place.odb
platform_setup
read_sdc $::env(SDC_FILE)
set_routing_layers -signal M2-M7 -clock M2-M7
set block [ord::get_db_block]

# The tree runs on M5 and above, not at the platform's 51 ohm/um
set_wire_rc -clock -layer M5

set tree_cell BUFx12f_ASAP7_75t_L
set tree_master [[ord::get_db] findMaster $tree_cell]
set buffers 0

proc place_buffer {name x y input output} {
  global block tree_master buffers
  set inst [odb::dbInst_create $block $tree_master $name]
  $inst setLocation [expr {$x - [$tree_master getWidth] / 2}] [expr {$y - [$tree_master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  incr buffers
  return $inst
}

# Each net takes its buffer's name with a suffix. With one name for both,
# the SPEF's node names (clk_trunk_5:20) read as pins of the buffer, and the
# route stage of run 14 timed these nets without parasitics (STA-1652).
proc new_net {name} {
  global block
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  return $net
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# Slice clock pins, all on the spine edges
set slices [lsort -dictionary [lmap cell [get_cells u_slice*] {get_full_name $cell}]]
set slice_pins {}
foreach name $slices {
  dict set slice_pins $name [[$block findInst $name] findITerm clk]
}
set columns {}
foreach name [lrange $slices 0 3] {
  lappend columns [lindex [pin_xy [dict get $slice_pins $name]] 0]
}
set south_y [lindex [pin_xy [dict get $slice_pins u_slice0]] 1]
set north_y [lindex [pin_xy [dict get $slice_pins u_slice4]] 1]
set spine_y [expr {($south_y + $north_y) / 2}]
set pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]
set center_x [expr {([lindex $columns 1] + [lindex $columns 2]) / 2}]
puts [format "slice clock pins at x %s, spine y %.3f um" [join [lmap x $columns {format %.3f [um $x]}] ", "] [um $spine_y]]

# Every other sink of clk goes to a tap
set clk [$block findNet clk]
set sinks {}
foreach iterm [$clk getITerms] {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    lappend sinks $iterm
  }
}

# Trunk from the east-edge pin along the spine to its middle, a repeater
# about every 110 um
set port [$block findBTerm clk]
set port_x [[$port getBBox] xMin]
set span [dbu 110.0]
set stages [expr {int(ceil(double($port_x - $center_x) / $span))}]
set input $clk
for {set stage $stages} {$stage > 0} {incr stage -1} {
  set x [expr {$center_x + ($port_x - $center_x) * $stage / ($stages + 1)}]
  set output [new_net clk_trunk_$stage]
  place_buffer clk_trunk_$stage $x $spine_y $input $output
  set input $output
}

# H-tree: the root at the spine's middle, a repeater halfway to each half's
# centre, a branch buffer there, and one buffer at each column that drives a
# leaf for each of its two slices. The taps of the top's registers hang on a
# second branch buffer beside the first, one stage ahead of the column
# buffers, because their own trees are deeper than a leaf, and apart from
# them, so that the column nets stay symmetric.
set root_net [new_net clk_h0]
place_buffer clk_root $center_x $spine_y $input $root_net
set column_nets {}
set column_buffers {}
set branch_nets {}
foreach side {w e} sign {-1 1} {
  set half_net [new_net clk_h1_$side]
  place_buffer clk_h1_$side [expr {$center_x + $sign * $pitch / 2}] $spine_y $root_net $half_net
  set branch_net [new_net clk_h2_$side]
  place_buffer clk_h2_$side [expr {$center_x + $sign * $pitch}] $spine_y $half_net $branch_net
  set tap_net [new_net clk_h2_taps_$side]
  place_buffer clk_h2_taps_$side [expr {$center_x + $sign * $pitch}] [expr {$spine_y + [dbu 2.0]}] $half_net $tap_net
  foreach column [expr {$side eq "w" ? {0 1} : {2 3}}] {
    set net [new_net clk_h3_$column]
    lappend column_buffers [place_buffer clk_h3_$column [lindex $columns $column] $spine_y $branch_net $net]
    lappend column_nets $net
    lappend branch_nets $tap_net
  }
}

# Leaves sit two rows into the spine from each pin
set leaves {}
foreach name $slices {
  regexp {u_slice(\d+)} $name -> index
  set column [expr {$index % 4}]
  set pin [dict get $slice_pins $name]
  lassign [pin_xy $pin] x y
  set y [expr {$index < 4 ? $y + [dbu 1.5] : $y - [dbu 1.5]}]
  $pin disconnect
  set net [new_net clk_leaf_$index]
  lappend leaves [place_buffer clk_leaf_$index $x $y [lindex $column_nets $column] $net]
  $pin connect $net
}

# Taps: each register or clock gate goes to the column nearest in x. Plain
# registers and clock gates get taps of their own, so that the two can be
# delayed apart. A tap buffer sits at the middle of its sinks.
set tap_sinks {}
foreach iterm $sinks {
  lassign [pin_xy $iterm] x y
  set best 0
  for {set column 1} {$column < 4} {incr column} {
    if {abs($x - [lindex $columns $column]) < abs($x - [lindex $columns $best])} {
      set best $column
    }
  }
  set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gates" : "tap"}]
  dict lappend tap_sinks clk_${kind}_$best $iterm
}
set taps {}
set tap_nets {}
foreach name [lsort [dict keys $tap_sinks]] {
  set members [dict get $tap_sinks $name]
  set sum_x 0
  set sum_y 0
  foreach iterm $members {
    lassign [pin_xy $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $members]
  set net [new_net $name]
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  regexp {(\d+)$} $name -> column
  lappend taps [place_buffer $name $x $y [lindex $branch_nets $column] $net]
  foreach iterm $members {
    $iterm disconnect
    $iterm connect $net
  }
  lappend tap_nets [$net getName]
  puts [format "%s: %d sinks around x %.1f y %.1f um" $name $count [um $x] [um $y]]
}
puts "spine and H-tree: $buffers buffers"

# Gated branches need their own trees, and only listed nets get one
set gated {}
set gates {}
set pending $tap_nets
while {[llength $pending]} {
  set next {}
  foreach name $pending {
    foreach iterm [[$block findNet $name] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match ICG* [[$inst getMaster] getName]]} {
        set out [[$inst findITerm GCLK] getNet]
        if {$out ne "NULL" && [$out getName] ni $gated} {
          lappend gated [$out getName]
          lappend next [$out getName]
          if {[string match clk_gates_* $name]} {
            lappend gates $inst
          }
        }
      }
    }
  }
  set pending $next
}
puts "gated clock nets: [llength $gated]"

detailed_placement
clock_tree_synthesis -clk_nets [join [concat $tap_nets $gated]] \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance: the top's registers must see the slice pins' latency plus the
# slices' own insertion delay from their timing view
source [file join [file dirname [info script]] top_clock.tcl]
set insertion [slice_insertion]
puts [format "slice insertion from the view: %.1f ps" $insertion]

# Whichever side is early gets delay buffers at its input: the column
# buffers all alike, so the slices stay together, and each plain-register
# tap and each clock gate by its own lateness, because the tree builder
# balances none of the listed nets against another. Buffers can only be
# added, so each round pads the nearest whole number of stages and learns
# the stage delay from the last round. That leaves each group within half a
# stage. The columns take only whole stages of the latest group's lateness:
# rounded there as well, a group left 10 ps late by its own rounding moved
# every slice one stage later in each round, and the six rounds added about
# 100 ps to the whole tree.
set groups {}
foreach tap $taps {
  if {[string match clk_tap_* [$tap getName]]} {
    lappend groups [list $tap A]
  }
}
foreach gate $gates {
  lappend groups [list $gate CLK]
}
set delay_cell BUFx2_ASAP7_75t_L
set stage_delay 19.0
set padded_leaves 0
for {set round 1} {$round <= 6} {incr round} {
  set slice_mean [mean [dict values [slice_pin_latencies]]]
  if {$padded_leaves} {
    set stage_delay [expr {max(5.0, ($slice_mean - $last_slice_mean) / $padded_leaves)}]
  }
  set target [expr {$slice_mean + $insertion}]
  set early {}
  foreach group $groups {
    lassign $group inst pin
    dict set early $group [expr {$target - [mean [group_latencies $inst $pin]]}]
  }
  set values [dict values $early]
  puts [format "round %d: slice pins %.1f ps, target %.1f ps, stage %.1f ps, %d groups early by %.1f to %.1f ps" \
    $round $slice_mean $target $stage_delay [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  set late [expr {-[tcl::mathfunc::min {*}$values]}]
  set padded_leaves [expr {max(0, int(floor($late / $stage_delay)))}]
  foreach column $column_buffers {
    if {$padded_leaves} {
      pad_input $column A $padded_leaves
    }
  }
  set shift [expr {$padded_leaves * $stage_delay}]
  set padded 0
  dict for {group value} $early {
    set short [expr {$value + $shift}]
    set count [expr {int(round($short / $stage_delay))}]
    if {$count > 0} {
      pad_input {*}$group $count
      incr padded
    }
  }
  puts "  $padded_leaves delay buffers ahead of each column, $padded groups padded"
  if {!$padded_leaves && !$padded} break
  set last_slice_mean $slice_mean
  detailed_placement
  estimate_parasitics -placement
}
write_db $build/5_1_tree.odb

# Timing from here on counts from the built tree. Repair must not size or
# swap the tree's cells, since each slice pin and register group has been
# balanced to a few ps.
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^(clk_|clkbuf_|clkload)} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# scan_en and test_mode are held by case analysis, so buffer_ports and
# repair_design leave them alone, and scan_en reaches over 6,000 scan flops
# unbuffered. Each gets a buffer at its pin, then two levels of buffers by
# grid square: one for each 30 um square of loads, one for each 150 um
# square of those.
proc buffer_by_grid {net_name size cell prefix} {
  set block [ord::get_db_block]
  set squares {}
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend squares "[expr {$x / $size}],[expr {$y / $size}]" $iterm
  }
  set index 0
  dict for {square members} $squares {
    set sum_x 0
    set sum_y 0
    foreach iterm $members {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    set pins [lmap iterm $members {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
    insert_buffer -buffer_cell $cell -net [get_nets $net_name] -load_pins $pins \
      -location [list [um [expr {$sum_x / $count}]] [um [expr {$sum_y / $count}]]] \
      -buffer_name ${prefix}_$index -net_name ${prefix}_$index
    incr index
  }
  return $index
}

foreach port {scan_en test_mode} {
  set box [[$block findBTerm $port] getBBox]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -net [get_nets $port] \
    -location [list [um [expr {[$box xMin] - [dbu 3.0]}]] [um [$box yMin]]] \
    -buffer_name ${port}_root -net_name ${port}_tree
  # insert_buffer appends a number to the names, so the tree's net is found
  # from the pin
  set root [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
  set tree [[$root findITerm Y] getNet]
  set leaves [buffer_by_grid [$tree getName] [dbu 30.0] BUFx4_ASAP7_75t_R ${port}_leaf]
  set branches [buffer_by_grid [$tree getName] [dbu 150.0] BUFx12f_ASAP7_75t_R ${port}_branch]
  puts "$port: $branches branch and $leaves leaf buffers"
}
detailed_placement
estimate_parasitics -placement

# repair_design sees no slew on a net held by case analysis, so in top run
# 14 the root net of each of these trees ran unbuffered from its pin to the
# branch buffers across the die (2.75 ns at their inputs in the sign-off
# run). The case analysis is lifted while repair_design buffers them, and
# set again as the SDC has it.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Hold repair mostly pads the pipe inputs into the slices, about 1,800 of
# them, by up to 90 ps at SS, because 5% derates on 500 ps of clock path
# that a slice pin shares with no top register open that much. The delay
# cells take a third of the buffers that BUFx2 would.
repair_timing -setup -setup_margin 10
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
repair_timing -hold -hold_margin 0 -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect
write_db $build/5_cts.odb

estimate_parasitics -placement
file mkdir $build/reports
report_clock_balance $build/reports/clock_cts.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
