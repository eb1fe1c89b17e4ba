# Flat timing of dbf_top with its eight slices, from both levels' sign-off results, one corner a session.
# Usage: TOP_OUT=build/signoff/dbf_top SLICE_OUT=build/signoff/dbf_slice CORNER=SS|FF [REPORT=FILE] sta -exit scripts/flat_timing.tcl
# SS gives setup and FF hold. The run fails when a file is missing, a slice is left unlinked
# or a net goes without parasitics.
proc fail {message} {
  puts "Error: $message"
  exit 1
}

foreach name {TOP_OUT SLICE_OUT CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CORNER)
if {$corner ni {SS FF}} {
  fail "CORNER must be SS (setup) or FF (hold), not $corner"
}
set check [dict get {SS max FF min} $corner]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set root [file dirname [file dirname [file normalize [info script]]]]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "$::env(TOP_OUT)/flat_timing_$corner.rpt"}]
if {[info exists ::env(THREADS)]} {
  sta::set_thread_count $::env(THREADS)
}

# Every input first, so that a missing one stops the run before any work
set top_netlist $::env(TOP_OUT)/layout/final.v
set slice_netlist $::env(SLICE_OUT)/layout/final.v
set top_spef $::env(TOP_OUT)/parasitics/$corner.spef
set slice_spef $::env(SLICE_OUT)/parasitics/$corner.spef
set sdc $root/flow/dbf_top.func.sdc
set libs {}
foreach vt {LVT RVT SLVT} {
  foreach family {AO INVBUF OA SIMPLE SEQ} {
    # FF has a second, later SIMPLE library; the flow's set is the first
    set found [lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib*]]
    if {![llength $found]} {
      fail "no $family $vt library at $corner under $platform"
    }
    lappend libs [lindex $found 0]
  }
}
set srams {fakeram_256x128 fakeregfile_128x64 fakeram7_64x28}
foreach macro $srams {
  lappend libs $platform/lib/NLDM/$macro.lib
}
foreach file [concat $libs [list $top_netlist $slice_netlist $top_spef $slice_spef $sdc]] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}

# Netlists: the slice's module takes the place of the black box
suppress_msg 1212
foreach lib $libs {
  read_liberty $lib
}
read_verilog $slice_netlist
read_verilog $top_netlist
link_design dbf_top
set slices [lsort -dictionary [lmap cell [get_cells u_slice*] {get_full_name $cell}]]
if {[llength $slices] != 8} {
  fail "expected 8 slice instances, found [llength $slices]"
}
foreach slice $slices {
  if {[llength [get_cells -quiet $slice/*]] == 0} {
    fail "$slice is not linked to the slice netlist"
  }
}

# Parasitics: the top's, then one copy of the slice's under each instance,
# with the divider that each file declares. Each network is reduced to its
# pi and Elmore model as it is read, which is what the default delay
# calculator uses anyway; eight full copies of the slice's did not fit in
# the machine's memory beside other runs.
proc read_parasitics {file args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  sta::set_path_divider $divider
  read_spef -reduce {*}$args $file
  sta::set_path_divider /
}
read_parasitics $top_spef
foreach slice $slices {
  read_parasitics $slice_spef -path $slice
}

# A driver without parasitics fails the run unless its pin drives nothing:
# the tree's dummy loads (clkload*) and unused SRAM outputs have no net
# to extract.
set annotation $report.annotation
report_parasitic_annotation -report_unannotated > $annotation
set handle [open $annotation]
set lines [split [read $handle] "\n"]
close $handle
if {![regexp {Found (\d+) unannotated drivers} [lindex $lines 0] -> listed]} {
  fail "unread parasitic annotation report $annotation"
}
set missing 0
set unloaded 0
foreach line [lrange $lines 1 $listed] {
  set pin [get_pins -quiet [string trim $line]]
  if {$pin eq ""} {
    fail "unannotated driver '[string trim $line]' not found in the netlist"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    incr missing
  } else {
    incr unloaded
  }
}
puts "parasitics: $listed drivers unannotated, $unloaded of them drive no load"
if {$missing > 0} {
  fail "$missing drivers without parasitics"
}


# The top's constraints with the tree built. The slice's SRAMs have a typical
# view only, so they keep the slice's 10% derate.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set sram_cells [get_lib_cells [lmap macro $srams {string cat */ $macro}]]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Paths across the boundary, each way, and the worst of all
set inputs [get_pins -quiet [lmap slice $slices {string cat $slice /*}] -filter "direction == input"]
set outputs [get_pins -quiet [lmap slice $slices {string cat $slice /*}] -filter "direction == output"]
if {![llength $inputs] || ![llength $outputs]} {
  fail "no slice boundary pins found"
}

proc worst {args} {
  global check
  set ends [find_timing_paths -path_delay $check -group_path_count 1 {*}$args]
  if {![llength $ends]} {
    return "none"
  }
  # One path a group comes back, the groups in no order of slack
  set slacks [lmap end $ends {get_property $end slack}]
  return [format %.1f [tcl::mathfunc::min {*}$slacks]]
}

set handle [open $report w]
puts $handle "flat timing, corner $corner, [dict get {max setup min hold} $check]"
puts $handle [format "%-28s %10s" "paths" "slack (ps)"]
puts $handle [format "%-28s %10s" "top into slices" [worst -through $inputs]]
puts $handle [format "%-28s %10s" "slices into top" [worst -through $outputs]]
puts $handle [format "%-28s %10s" "all" [worst]]
close $handle
report_checks -path_delay $check -through $inputs -group_path_count 10 -digits 1 >> $report
report_checks -path_delay $check -through $outputs -group_path_count 10 -digits 1 >> $report
report_tns -digits 1 >> $report
puts [exec head -6 $report]
