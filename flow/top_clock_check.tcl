# Clock at the slice pins: skew between the eight and balance against the top's registers
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef eq "" && [regexp {^(6_route|6_3_eco|7_final)} [file tail $::env(CHECK_ODB)]]} {
  puts "FAIL: no SPEF for the routed database $::env(CHECK_ODB)"
  exit 1
}
source [file join [file dirname [info script]] top_setup.tcl]
source [file join [file dirname [info script]] top_clock.tcl]
read_db $::env(CHECK_ODB)
platform_setup
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Limits: the H-tree is symmetric, so the pins may part by little more than
# its placement steps, and the registers of both levels stay within signoff's
# ASAP7 window for registers on port paths
set skew_limit [expr {[info exists ::env(SLICE_SKEW_PS)] ? $::env(SLICE_SKEW_PS) : 10.0}]
set balance_limit [expr {[info exists ::env(CLOCK_BALANCE_PS)] ? $::env(CLOCK_BALANCE_PS) : 30.0}]

set report [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : "$build/reports/clock_slices.rpt"}]
file mkdir [file dirname $report]
lassign [report_clock_balance $report] skew balance

set failed 0
if {$skew > $skew_limit} {
  puts [format "FAIL: skew at the slice clock pins %.1f ps, limit %.1f ps" $skew $skew_limit]
  incr failed
}
if {abs($balance) > $balance_limit} {
  puts [format "FAIL: top registers %+.1f ps from the slices' registers, limit %.1f ps" $balance $balance_limit]
  incr failed
}
if {$failed} {
  exit 1
}
puts [format "PASS: skew %.1f ps (limit %.1f), balance %+.1f ps (limit %.1f)" $skew $skew_limit $balance $balance_limit]
