# Flat timing of dbf_top with its eight slices, from both levels' sign-off results, one mode and corner a session.
# Usage: TOP_OUT=build/signoff/dbf_top SLICE_OUT=build/signoff/dbf_slice MODE=func|shift CORNER=SS|FF [REPORT_DIR=DIR]
#        sta -exit scripts/flat_timing.tcl
# SS gives setup and hold, FF hold. The run fails on negative slack, and when a file is missing, a slice is
# left unlinked, a net goes without parasitics or a check finds no path.
proc fail {message} {
  puts "Error: $message"
  exit 1
}

foreach name {TOP_OUT SLICE_OUT MODE CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(MODE)
if {$mode ni {func shift}} {
  fail "MODE must be func or shift, not $mode"
}
set corner $::env(CORNER)
if {$corner ni {SS FF}} {
  fail "CORNER must be SS or FF, not $corner"
}
set checks [dict get {SS {max min} FF min} $corner]
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set root [file dirname [file dirname [file normalize [info script]]]]
set report_dir [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : $::env(TOP_OUT)}]
set report $report_dir/flat_timing_${mode}_$corner.rpt
if {[info exists ::env(THREADS)]} {
  sta::set_thread_count $::env(THREADS)
}

# Every input first, so that a missing one stops the run before any work
set top_netlist $::env(TOP_OUT)/layout/final.v
set slice_netlist $::env(SLICE_OUT)/layout/final.v
set top_spef $::env(TOP_OUT)/parasitics/$corner.spef
set slice_spef $::env(SLICE_OUT)/parasitics/$corner.spef
set sdc $root/flow/dbf_top.$mode.sdc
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

# Parasitics: the top's whole, then one copy of the slice's under each
# instance, with the divider that each file declares. The slice's networks
# are reduced to their pi and Elmore models as they are read, since eight
# full copies do not fit in the machine's memory beside other runs. The
# top's stays whole because a reduced network ends at the slice pin and
# would drop the top's wire of every net that crosses the boundary, the
# clock's among them.
file mkdir $report_dir
proc read_parasitics {file args} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  sta::set_path_divider $divider
  read_spef {*}$args $file
  sta::set_path_divider /
}
read_parasitics $top_spef

# The annotation report as {unannotated {DRIVER ...} partial {DRIVER {LOAD ...}}}
proc annotation {file} {
  report_parasitic_annotation -report_unannotated > $file
  set handle [open $file]
  set lines [split [string trimright [read $handle]] "\n"]
  close $handle
  set found {unannotated {} partial {}}
  set counts {}
  set section ""
  foreach line $lines {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
      set section [lindex $kind 0]
      dict set counts $section $count
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
      dict lappend found unannotated $name
    } elseif {$section eq "partially" && [regexp {^ (\S+)$} $line -> name]} {
      dict set found partial $name {}
    } elseif {$section eq "partially" && [regexp {^  (\S+)$} $line -> load]} {
      dict set found partial $name [concat [dict get $found partial $name] [list $load]]
    } else {
      fail "unread line in the parasitic annotation report $file: '$line'"
    }
  }
  if {[dict size $counts] != 2 || [dict get $counts unannotated] != [llength [dict get $found unannotated]]
      || [dict get $counts partially] != [dict size [dict get $found partial]]} {
    fail "unread parasitic annotation report $file"
  }
  return $found
}

# Whether a driver reaches a load: an input pin or an output port
proc loaded {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    # A port's net carries the port's name
    set net [get_nets -quiet $name]
  } else {
    fail "unannotated driver '$name' not found in the netlist"
  }
  # An unconnected pin gives the net NULL
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0}
}

proc in_slice {name} {
  regexp {^u_slice\d+/} $name
}

# The top's part first: every top driver with a load is annotated, and only
# loads inside the slices are left. A slice's SPEF read later would annotate
# a crossing net alone, so a net missing from the top's would go unseen.
set found [annotation $report_dir/flat_timing_${mode}_${corner}_top.annotation]
set missing {}
foreach name [dict get $found unannotated] {
  if {![in_slice $name] && [loaded $name]} {
    lappend missing $name
  }
}
dict for {name loads} [dict get $found partial] {
  if {![in_slice $name] && [llength [lmap load $loads {expr {[in_slice $load] ? [continue] : $load}}]]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail "[llength $missing] top drivers without parasitics in the top's SPEF: [lrange $missing 0 4]"
}

foreach slice $slices {
  read_parasitics $slice_spef -reduce -path $slice
}

# Then the whole: a driver without parasitics fails the run unless it drives
# nothing (the tree's dummy loads clkload* and unused SRAM outputs have no
# net to extract), and a driver with some loads unannotated fails it too
set found [annotation $report_dir/flat_timing_${mode}_$corner.annotation]
set drivers [dict get $found unannotated]
set missing [lmap name $drivers {expr {[loaded $name] ? $name : [continue]}}]
set partial [dict keys [dict get $found partial]]
puts "parasitics: [llength $drivers] drivers unannotated, [expr {[llength $drivers] - [llength $missing]}] of them\
  drive no load; [llength $partial] partly annotated"
if {[llength $missing] || [llength $partial]} {
  fail "drivers without parasitics on some load: [lrange [concat $missing $partial] 0 4]"
}

# The mode's constraints of the top with the tree built. The slice's SRAMs
# have a typical view only, so they keep the slice's 10% derate.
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

# Each search's paths give the table's slack and go to the report, so that
# no search runs twice: ten paths a group through the slice pins each way,
# and the worst path of each group over the whole design. A search's paths
# are freed by the next search, so each is written out at once.
set report_options {-digits 1}
sta::parse_report_path_options flat_timing report_options full 0
set paths_file $report.paths
file delete $paths_file
set failed {}
set tables {}
foreach check $checks {
  set name [dict get {max setup min hold} $check]
  set lines [list "flat timing, mode $mode, corner $corner, $name" [format "%-28s %10s" "paths" "slack (ps)"]]
  foreach {label count through} [list "top into slices" 10 $inputs "slices into top" 10 $outputs "all" 1 {}] {
    set ends [find_timing_paths -path_delay $check -group_path_count $count \
      {*}[expr {[llength $through] ? [list -through $through] : {}}]]
    if {[llength $ends]} {
      set slack [format %.1f [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]]
    } else {
      set slack none
    }
    lappend lines [format "%-28s %10s" $label $slack]
    if {$slack eq "none"} {
      lappend failed "no $name path ($label)"
    } elseif {$slack < 0} {
      lappend failed "$name $slack ps ($label)"
    }
    if {$count > 1 && [llength $ends]} {
      sta::redirect_file_append_begin $paths_file
      sta::report_path_ends $ends
      sta::redirect_file_end
    }
  }
  foreach line $lines {
    puts $line
  }
  lappend tables [join $lines "\n"]
}
sta::redirect_file_append_begin $paths_file
foreach check $checks {
  report_tns -$check -digits 1
}
sta::redirect_file_end

# Tables first, then the paths
set handle [open $report w]
foreach table $tables {
  puts $handle "$table\n"
}
set paths [open $paths_file]
fcopy $paths $handle
close $paths
close $handle
file delete $paths_file
if {[llength $failed]} {
  fail "mode $mode, corner $corner: [join $failed {; }]"
}
puts "PASS: flat timing, mode $mode, corner $corner"
