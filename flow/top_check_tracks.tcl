# Top routing over the slices: no M5 and no M6 off the top-owned tracks (one in three)
source [file join [file dirname [info script]] top_setup.tcl]
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[info exists ::env(M6_PHASE)]} {
  set m6_owned_phase $::env(M6_PHASE)
}
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set m6_pitch [dbu 0.064]
set m6_offset [dbu 0.016]

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slices $inst
  }
}
if {[llength $slices] != 8} {
  puts "FAIL: [llength $slices] slice instances in $::env(CHECK_ODB), expected 8"
  exit 1
}

# A horizontal M6 shape is on an owned track if its centre line is one,
# counted in the slice's own frame
proc owned {inst y_low y_high} {
  global m6_pitch m6_offset m6_owned_phase
  set box [$inst getBBox]
  set centre [expr {($y_low + $y_high) / 2}]
  set local [expr {[$inst getOrient] eq "MX" ? [$box yMax] - $centre : $centre - [$box yMin]}]
  set offset [expr {$local - $m6_offset}]
  if {$offset % $m6_pitch != 0} {
    return 0
  }
  return [expr {(($offset / $m6_pitch) - $m6_owned_phase) % 3 == 0}]
}

proc over {inst x_low y_low x_high y_high} {
  set slice [$inst getBBox]
  expr {$x_high > [$slice xMin] && $x_low < [$slice xMax] && $y_high > [$slice yMin] && $y_low < [$slice yMax]}
}

proc check {net layer x_low y_low x_high y_high} {
  global slices m5 found shapes
  foreach inst $slices {
    if {![over $inst $x_low $y_low $x_high $y_high]} continue
    incr shapes
    if {$layer eq $m5 || ![owned $inst $y_low $y_high]} {
      lappend found [format "%s %s at %.3f %.3f over %s" [$net getName] [$layer getName] \
        [um $x_low] [um $y_low] [$inst getName]]
    }
  }
}

# Signal wires and the M5 and M6 boxes of their vias, path by path
set found {}
set shapes 0
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} continue
        set origin [$shape cget -point]
        foreach cut [$via getBoxes] {
          set layer [$cut getTechLayer]
          if {$layer ne $m5 && $layer ne $m6} continue
          check $net $layer [expr {[$origin getX] + [$cut xMin]}] [expr {[$origin getY] + [$cut yMin]}] \
            [expr {[$origin getX] + [$cut xMax]}] [expr {[$origin getY] + [$cut yMax]}]
        }
      } else {
        set layer [$box getTechLayer]
        if {$layer ne $m5 && $layer ne $m6} continue
        check $net $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

if {!$routed} {
  puts "FAIL: no routed signal net in $::env(CHECK_ODB)"
  exit 1
}
puts "routed nets: $routed"
puts "top M5 and M6 shapes over the slices: $shapes, off the owned tracks: [llength $found]"
foreach line [lrange $found 0 19] {
  puts "  $line"
}
if {[llength $found]} {
  puts "FAIL: top routing on slice-owned M5 or M6"
  exit 1
}
puts "PASS"
