# Tree balance of the top on routed wires: the trials of runs/dbf_top_clock_trials_17.rst, not used by the flow
#
# Sourced after flow/top_clock.tcl. The global-route trial called
#   balance_tree $build/reports/clock_balance_global.rpt [slice_insertion]
# in flow/top_route.tcl after its first global route, followed by
# detailed_placement, with the repair's fresh global route always made; its
# first version padded each slice leaf's input and shifted by the median
# group. The ECO trial called it in flow/eco.tcl ahead of the repair, after
# the SDC, for dbf_top only, with the slices padded at their own pins and
# the shift to the latest group, as below.

# Each slice clock pin is padded to the latest slice pin, at the pin, where
# its leaf net is 1.5 um long and a new route moves nothing else. Every
# slice then moves by the latest register group's lateness in whole delay
# stages (at most max_shift), and each group (plain-register tap or
# first-level clock gate) that is then early by half a stage or more is
# padded to the slices' registers. Buffers can only be added, and on top
# run 17's global route 17 of the 59 groups came 60 to 90 ps after the
# rest, so the whole tree moves to the latest group. Returns the buffers
# added.
proc balance_tree {report_file insertion} {
  global delay_cell
  set delay_cell BUFx2_ASAP7_75t_L
  set stage_delay 19.0
  set block [ord::get_db_block]

  # insert_buffer legalises each new buffer with the detailed placer, which
  # stops with SIGFPE (dpl::Opendp::pointOffMacro) unless it has run in
  # this session; on a legal placement it moves nothing
  detailed_placement

  set pins [slice_pin_latencies]
  set latest [tcl::mathfunc::max {*}[dict values $pins]]
  set target [expr {$latest + $insertion}]
  set groups {}
  foreach inst [$block getInsts] {
    if {[string match clk_tap_* [$inst getName]]} {
      lappend groups [list $inst A]
    }
  }
  foreach inst [first_level_gates] {
    lappend groups [list $inst CLK]
  }
  set lateness {}
  foreach group $groups {
    dict set lateness $group [expr {[mean [group_latencies {*}$group]] - $target}]
  }
  set max_shift 6
  set latest_group [tcl::mathfunc::max {*}[dict values $lateness]]
  set shift [expr {min($max_shift, max(0, int(round($latest_group / $stage_delay))))}]

  set handle [open $report_file w]
  puts $handle [format "slice pins up to %.1f ps, insertion %.1f ps, latest group %.1f ps late, every slice %d stages more" \
    $latest $insertion $latest_group $shift]
  set padded 0
  dict for {name latency} $pins {
    set count [expr {int(round(($latest - $latency) / $stage_delay)) + $shift}]
    puts $handle [format "%-40s %8.1f ps  %d stages" $name $latency $count]
    if {$count > 0} {
      pad_tree_input [$block findInst $name] clk $count
      incr padded $count
    }
  }
  set late_groups 0
  dict for {group late} $lateness {
    set early [expr {$shift * $stage_delay - $late}]
    set count [expr {int(round($early / $stage_delay))}]
    puts $handle [format "%-40s %8.1f ps  %d stages" [[lindex $group 0] getName] [expr {$late + $target}] $count]
    if {$count > 0} {
      pad_tree_input {*}$group $count
      incr padded $count
    } elseif {$early < -$stage_delay / 2} {
      incr late_groups
    }
  }
  close $handle
  puts [format "tree balance: %d delay buffers, target %.1f ps, %d groups, %d of them late" \
    $padded [expr {$target + $shift * $stage_delay}] [llength $groups] $late_groups]
  return $padded
}

proc pad_tree_input {inst pin count} {
  set touch [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  pad_input $inst $pin $count
  $inst setDoNotTouch $touch
}

# First-level clock gates: the tree above them leads back to a clk_gates_
# tap through buffers only
proc first_level_gates {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    while {1} {
      if {[string match clk_gates_* [$net getName]]} {
        lappend found $inst
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
  }
  return $found
}
