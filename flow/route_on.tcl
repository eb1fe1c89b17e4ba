# The detailed router started again on the routed level, in a session of its
# own (flow/route_on.sh starts one a try). The route stage stops after its
# tenth pass and leaves its last markers to this stage.
#
# Started again, the router can stop in its first pass on a pin that the
# kept wires leave without an access point (DRT-1231). flow/route_on.sh then
# adds the pin to ROUTE_ON_PINS, and the next session takes that pin's net
# off before the router starts. On slice run 28, retried inside one session
# instead, the router left 680 markers after its first pass, against 297 in
# a session of its own with the same two nets taken off, whether the stage's
# repair and extraction came before it or not (runs/slice_run_29.rst).
source [file join [file dirname [info script]] platform.tcl]
read_db $build/6_route.odb
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

set handle [open $::env(ROUTE_ON_PINS)]
set pins [split [string trim [read $handle]] "\n"]
close $handle
foreach pin $pins {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "route_on: no cell for $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "route_on: no net on $pin"
  }
  set net [$iterm getNet]
  puts "route_on: $pin has no access point; its net [$net getName] ([llength [$net getITerms]] pins) cleared"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# A trial on run 28 left 4 markers from pass 16 to pass 20 (two at SRAM
# corners, left by the route stage as well), so the router stops after pass
# 24; it ends by itself once no marker is left.
detailed_route -output_drc $reports/route_on_drc.rpt -drc_report_iter_step 2 -droute_end_iter 24 -verbose 1
check_antennas -report_file $reports/antennas_route_on.rpt
write_db $build/6_2_route_on.odb
