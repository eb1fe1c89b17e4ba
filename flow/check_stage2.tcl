# Stage 2 setup slack at SS: the threshold registers keep at least 150 ps
#
# The late change puts a luma level compare and a qP offset in front of the
# threshold lookup, so the paths into u_thresh.t0 to t2 must keep the room.
# The gradient registers, also stage 2, sit beside the lookup and are reported
# only. A routed database is timed on its SPEF (CHECK_SPEF), an earlier one
# on placement estimates.
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef eq "" && [regexp {^(6_route|6_3_eco|7_final)} [file tail $::env(CHECK_ODB)]]} {
  puts "FAIL: no SPEF for the routed database $::env(CHECK_ODB)"
  exit 1
}
source [file join [file dirname [info script]] platform.tcl]
read_db $::env(CHECK_ODB)
platform_setup
set ::clock_tree_built [string match {[5-9]_*} [file tail $::env(CHECK_ODB)]]
set sdc_mode flow
read_sdc $::env(SDC_FILE)
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}
puts "timed [file tail $::env(CHECK_ODB)] on [expr {$spef ne "" ? $spef : "placement estimates"}]"
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set required 150.0
set groups {
  thresholds {u_thresh.t0* u_thresh.t1* u_thresh.t2*}
  gradients  {u_filter.dp* u_filter.dq* u_filter.flat_* u_filter.step* u_filter.signs*}
}

# Only registers carry unit names in the flat netlist, so a name pattern
# finds registers alone
proc worst_into {patterns} {
  set pins {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      lappend pins {*}[get_pins -quiet -of_objects $cell -filter "direction == input && name == D"]
    }
  }
  if {[llength $pins] == 0} {
    error "no register matches $patterns"
  }
  set path [lindex [find_timing_paths -to $pins -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    error "no timed path into $patterns"
  }
  list [get_property $path slack] [llength $pins] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

set failed 0
foreach {name patterns} $groups {
  lassign [worst_into $patterns] slack count from to
  puts [format "%-10s %8.1f ps over %4d endpoints, from %s to %s" $name $slack $count $from $to]
  if {$name eq "thresholds" && $slack < $required} {
    puts [format "FAIL: stage 2 thresholds keep %.1f ps, at least %.1f ps required" $slack $required]
    set failed 1
  }
}
if {$failed} {
  exit 1
}
puts "PASS: stage 2 thresholds keep at least $required ps"
