# Clock latency procedures for the top's tree stage and its clock check

proc mean {values} {
  if {![llength $values]} {
    error "mean of an empty list"
  }
  return [expr {[tcl::mathfunc::sum {*}$values] / double([llength $values])}]
}
proc tcl::mathfunc::sum {args} {
  set total 0.0
  foreach value $args {
    set total [expr {$total + $value}]
  }
  return $total
}

# The slices' insertion delay in ps, from the clock-tree path arcs of the
# Liberty view. A view written before the slice's tree has a minimum of zero
# and arcs that assume an ideal clock inside the slice, so its insertion is
# taken as zero, whatever its maximum says.
proc slice_insertion {{lib_file ""}} {
  if {$lib_file eq ""} {
    set lib_file $::env(SLICE_LIB)
  }
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  if {![regexp {pin\("clk"\) \{(.*?)\n    \}\n} $text -> body]} {
    error "$lib_file: no clk pin"
  }
  set found {}
  foreach kind {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.eE+-]+)"\)} $kind]
    if {![regexp $pattern $body -> value]} {
      error "$lib_file: no ${kind}_clock_tree_path arc on clk"
    }
    dict set found $kind $value
  }
  dict with found {
    if {$min == 0} {
      puts [format "slice view has no built tree (clock-tree path %.1f to %.1f ps): insertion taken as 0" $min $max]
      return 0.0
    }
    return [expr {($min + $max) / 2.0}]
  }
}

# Late rising arrival at a clock pin, in ps
proc pin_latency {pin} {
  set latest ""
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      set arrival [$path arrival]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
    $paths finish
  }
  if {$latest eq ""} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {$latest * 1e12}]
}

proc slice_pin_latencies {} {
  sta::worst_slack_cmd max
  set found {}
  foreach cell [lsort -dictionary [lmap cell [get_cells u_slice*] {get_full_name $cell}]] {
    dict set found $cell [pin_latency [get_pins $cell/clk]]
  }
  return $found
}

# Registers below a clock pin, through the tree's buffers and clock gates
proc registers_below {inst pin} {
  set found {}
  set pending {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend pending [$iterm getNet]
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set sink [$iterm getInst]
      set master [$sink getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        lappend found "[$sink getName]/[[$iterm getMTerm] getName]"
      } else {
        foreach next [$sink getITerms] {
          if {[$next isOutputSignal] && [$next getNet] ne "NULL"} {
            lappend pending [$next getNet]
          }
        }
      }
    }
  }
  return $found
}

proc group_latencies {inst pin} {
  sta::worst_slack_cmd max
  return [lmap name [registers_below $inst $pin] {pin_latency [get_pins $name]}]
}

# Delay buffers, one after the other, ahead of an instance's clock input.
# Buffer and net take different names, since Verilog gives instances and
# wires one name space (run 11's netlist could not be read back).
proc pad_input {inst pin count} {
  global delay_cell
  lassign [[$inst findITerm $pin] getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    set net [[$inst findITerm $pin] getNet]
    set serial 0
    while {[[ord::get_db_block] findInst clk_delay_$serial] ne "NULL"} {
      incr serial
    }
    insert_buffer -buffer_cell $delay_cell -net [get_nets [$net getName]] \
      -load_pins [get_pins [$inst getName]/$pin] -location [list [um $x] [um $y]] \
      -buffer_name clk_delay_$serial -net_name clk_delay_net_$serial
  }
}

# Latency at each slice pin, their skew, and the top's registers against
# the slices' own registers; returns {skew balance}
proc report_clock_balance {file {insertion ""}} {
  if {$insertion eq ""} {
    set insertion [slice_insertion]
  }
  set pins [slice_pin_latencies]
  set registers {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] eq "dbf_slice"} continue
    lappend registers [pin_latency $pin]
  }
  set skew [expr {[tcl::mathfunc::max {*}[dict values $pins]] - [tcl::mathfunc::min {*}[dict values $pins]]}]
  set slice_mean [mean [dict values $pins]]
  set top_mean [mean $registers]
  set balance [expr {$top_mean - ($slice_mean + $insertion)}]
  set handle [open $file w]
  puts $handle "slice clock pin    latency (ps)"
  dict for {name value} $pins {
    puts $handle [format "%-18s %8.1f" $name $value]
  }
  puts $handle [format "skew at the slice pins       %8.1f ps" $skew]
  puts $handle [format "slice insertion (view)       %8.1f ps" $insertion]
  puts $handle [format "slice registers, mean        %8.1f ps" [expr {$slice_mean + $insertion}]]
  puts $handle [format "top registers, mean          %8.1f ps (%d, from %.1f to %.1f)" $top_mean [llength $registers] \
    [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers]]
  puts $handle [format "top minus slice registers    %8.1f ps" $balance]
  close $handle
  puts [exec cat $file]
  return [list $skew $balance]
}
