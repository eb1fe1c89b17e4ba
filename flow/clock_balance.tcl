# Clock groups brought to one mean arrival at SS by delay buffers
#
# Sourced by the tree stage once the tree is built, with the gates' CLK
# iterms in gate_loads, and delay_cell and balance_tolerance set. The tree builder balances each listed net on its own
# and none against another, so each group's mean arrival is brought to the
# latest group's by a chain of buffers ahead of its root.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Sinks below a net, through tree buffers, as STA pins. Database names
# already carry their brackets escaped, as the STA patterns want them.
proc sinks_below {net} {
  global sram_masters
  set pins {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue n]
    foreach iterm [$n getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend queue $out
        }
      } elseif {[is_register $master] || $master in $sram_masters} {
        lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $pins
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

# Root buffers of the register and SRAM trees, and any copies of them that
# the tree builder made, are found by name. The registers' delay goes ahead
# of each of them alike.
set root_pins {regs {} mems {}}
set root_sinks {regs {} mems {}}
foreach inst [$block getInsts] {
  if {[regexp {cts_root_(regs|mems)$} [$inst getName] -> kind]} {
    dict lappend root_pins $kind [get_pins [$inst getName]/A]
    dict set root_sinks $kind [concat [dict get $root_sinks $kind] [sinks_below [[$inst findITerm Y] getNet]]]
  }
}
# The SRAM tree came out 320 ps from its first pin to its last, so each SRAM
# clock pin is balanced on its own, with its delay right ahead of it
set groups [list regs [dict get $root_pins regs] [dict get $root_sinks regs]]
foreach pin [dict get $root_sinks mems] {
  lappend groups [get_full_name $pin] $pin [list $pin]
}
foreach iterm $gate_loads {
  set inst [$iterm getInst]
  set sinks [sinks_below [[$inst findITerm GCLK] getNet]]
  if {[llength $sinks] > 0} {
    lappend groups [$inst getName] [get_pins [$inst getName]/CLK] $sinks
  }
}

# Delay chains: one buffer at a time ahead of each of the group's pins (the
# buffer goes beside its load), until the group's mean is within the tolerance of the
# target. A chain takes load off the net above it, which moves the other
# groups on that net, so the groups are measured again on fresh parasitics
# and the pass repeated until none is left behind. The target stays the
# first pass's latest mean, since a chain can overshoot it by a step or so.
proc delay_pin {pin} {
  global delay_cell added
  insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name cts_delay_[incr added]
}

set balance_report $build/reports/cts_balance.rpt
set out [open $balance_report w]
set added 0
set target 0.0
for {set pass 1} {$pass <= 4} {incr pass} {
  estimate_parasitics -placement
  set means {}
  foreach {name pins sinks} $groups {
    dict set means $name [mean_arrival $sinks]
    if {$pass == 1} {
      set target [expr {max($target, [dict get $means $name])}]
    }
  }
  puts $out [format "Pass %d: target %.1f ps, mean arrival at SS (ps), sinks, delay buffers added" $pass $target]
  set behind 0
  foreach {name pins sinks} $groups {
    set mean [dict get $means $name]
    set count 0
    while {$target - $mean > $balance_tolerance && $count < 40} {
      foreach pin $pins {
        delay_pin $pin
      }
      incr count
      set mean [mean_arrival $sinks]
    }
    if {$count > 0} {
      incr behind
    }
    puts $out [format "  %-50s %7.1f %6d %3d" $name [dict get $means $name] [llength $sinks] $count]
  }
  if {$behind == 0} {
    break
  }
}
estimate_parasitics -placement
puts $out "delay buffers: $added"
close $out
puts "clock balance: $added delay buffers in $pass passes, target [format %.1f $target] ps"
