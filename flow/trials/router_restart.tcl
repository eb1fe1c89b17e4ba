# Trial script, outside the flow and CI: runs the detailed router again on a
# routed slice database, with no repair. Before it starts, the net of each
# pin listed in CLEAR_PINS (one pin a line, as DRT-1231 names it, for
# example u_xpose.d1\[92\]$_DFF_P_/SE) loses its wire. The router's figures
# in flow/route_on.tcl, flow/eco.tcl and the slice run 29 record come from
# it, on run 28's 6_route.odb with the two scan-enable pins of that record,
# at 14 threads:
#
#   ROUTED_ODB=build/dbf_slice/6_route.odb CLEAR_PINS=pins.txt END_ITER=20 OUT=restart \
#   BUILD_DIR=build/dbf_slice PLATFORM_DIR=$FLOW_HOME/platforms/asap7 THREADS=14 LEVEL=dbf_slice \
#   openroad -no_init -no_splash -exit flow/trials/router_restart.tcl
#
# It stops with DRT-1231 if another pin has no access point; add that pin
# to the list and run it again. The figures come from a first copy of this
# script with its paths written in and the same steps (2026-12-28); this
# copy, which takes them from the environment, has not been run itself.
source [file join [file dirname [info script]] .. platform.tcl]
read_db $::env(ROUTED_ODB)
set block [ord::get_db_block]
set handle [open $::env(CLEAR_PINS)]
set pins [split [string trim [read $handle]] "\n"]
close $handle
foreach pin $pins {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "router_restart: no cell for $pin"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "router_restart: no net on $pin"
  }
  set net [$iterm getNet]
  puts "router_restart: clearing [$net getName] ([llength [$net getITerms]] pins) for $pin"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
file mkdir $::env(OUT)
detailed_route -output_drc $::env(OUT)/restart_drc.rpt -drc_report_iter_step 1 -droute_end_iter $::env(END_ITER) -verbose 1
write_db $::env(OUT)/6_route_restart.odb
