# Useful skew: later clocks for the capture registers and SRAMs of failing setup paths
#
# Sourced by the tree stage after its bounded setup repair and ahead of hold
# repair, with delay_cell set and the clock propagated. The register tree
# balances its groups by mean arrival only and leaves up to about 85 ps
# between two of its leaves:
# in slice run 24 lane 1's slot registers were clocked at 548 ps and lane 1's
# sum and normal-filter registers, which they feed, at 463 ps, and the worst
# paths failed by that skew with a data path that fits the cycle (-65.4 ps at
# the tree, -85.4 ps at global route). The tree builder does not take
# set_clock_latency on pins, so each such capture register gets a delay buffer
# right ahead of its own clock pin, one at a time, while the paths that the
# register launches keep a margin over the delay that it takes. Hold repair
# follows in the tree stage. On slice run 24's tree database (placement
# estimates) a trial put 870 buffers ahead of 667 registers in six minutes
# and took setup TNS from -11.7 to -4.1 ns; the worst path, an SRAM's write
# data, stayed at -51.8 ps.
#
# SRAMs take the same step on the clock pin of the failing input, weighed
# against the read data that the pin launches (none for a register file's
# write clock). In slice run 25 the writes into banks 0 and 1 failed by the
# 80 ps between the bank's clock pin (424.9 ps at finish) and the registers
# that launch its write data (507.7 ps).

# Slack (ps) that the paths a register launches must keep after a step
set skew_margin 15.0
# Delay buffers at most ahead of one register
set skew_max_steps 4

proc launch_slack {inst_name {outputs Q*}} {
  set worst 1e9
  if {$outputs eq ""} {
    return $worst
  }
  foreach pin [get_pins -quiet $inst_name/$outputs] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set skew_report $build/reports/cts_useful_skew.rpt
set out [open $skew_report w]
puts $out "Useful skew: delay buffers ahead of capture registers' clock pins (slacks at SS, placement estimates, ps)"
set skew_steps [dict create]
set skew_added 0
for {set pass 1} {$pass <= $skew_max_steps} {incr pass} {
  estimate_parasitics -placement
  set taken 0
  # Path objects do not outlive a netlist change: take names and slacks first
  set candidates {}
  foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack] {
    set inst [[get_property $path endpoint] instance]
    if {$inst eq "NULL" || $inst eq ""} {
      continue
    }
    # Database names carry their brackets escaped, as the STA patterns want them
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst eq "NULL"} {
      continue
    }
    set master [[$db_inst getMaster] getName]
    if {[is_register $master]} {
      lappend candidates [$db_inst getName] CLK Q* [get_property $path slack]
    } elseif {$master in $sram_masters} {
      # Clock pin of the failing input, and the outputs that it launches
      set port [get_property [get_property $path endpoint] lib_pin_name]
      if {[string match w* $port] && [get_pins -quiet [$db_inst getName]/wclk] ne ""} {
        lappend candidates [$db_inst getName] wclk "" [get_property $path slack]
      } elseif {[get_pins -quiet [$db_inst getName]/rclk] ne ""} {
        lappend candidates [$db_inst getName] rclk rdata_out* [get_property $path slack]
      } else {
        lappend candidates [$db_inst getName] clk rd_out* [get_property $path slack]
      }
    }
  }
  # One step a pass for each clock pin, however many of its inputs fail
  set stepped [dict create]
  foreach {inst_name clock outputs end_slack} $candidates {
    set key $inst_name/$clock
    if {[dict exists $stepped $key]} {
      continue
    }
    dict set stepped $key 1
    set steps [expr {[dict exists $skew_steps $key] ? [dict get $skew_steps $key] : 0}]
    if {$steps >= $skew_max_steps} {
      continue
    }
    set own [launch_slack $inst_name $outputs]
    # A step costs about 20 ps at SS: the launched paths must still hold the margin
    if {$own < 20.0 + $skew_margin} {
      continue
    }
    set clk_pin [get_pins $key]
    insert_buffer -buffer_cell $delay_cell -load_pins $clk_pin -buffer_name cts_skew_[incr skew_added]
    dict set skew_steps $key [incr steps]
    incr taken
    puts $out [format "  pass %d %-60s end %7.1f launch %7.1f step %d" $pass $key $end_slack $own $steps]
  }
  puts $out "pass $pass: $taken delay buffers"
  if {$taken == 0} {
    break
  }
}
estimate_parasitics -placement
puts $out "delay buffers: $skew_added on [dict size $skew_steps] clock pins"
close $out
puts "useful skew: $skew_added delay buffers on [dict size $skew_steps] clock pins"
