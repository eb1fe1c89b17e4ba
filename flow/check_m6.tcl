# M6 ownership: no slice shape on the top's M6 tracks (every third, from
# y = 0.016 um), and every slice M6 shape inside the bands that the slice's
# abstract obstructs (flow/slice_views.tcl): one over each pair of slice
# tracks, from half a wire below the first to half a wire above the second.
# The abstract is drawn from the floorplan, so a shape outside a band would
# be a slice shape that the top's router cannot see.
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set m6 [[[ord::get_db] getTech] findLayer M6]
set half [expr {[$m6 getWidth] / 2}]
set first [ord::microns_to_dbu 0.016]
set pitch [ord::microns_to_dbu 0.064]
set period [ord::microns_to_dbu 0.192]
set band_first [expr {$first + $pitch - $half}]
set band_width [expr {$pitch + 2 * $half}]
set found {}
set outside {}

# A shape from y_low to y_high covers an owned track if the track's wire
# would overlap it, and leaves its band if it reaches past the band's top
proc check {what y_low y_high} {
  global half first period found outside band_first band_width
  set track [expr {int(floor(double($y_low - $half - $first) / $period)) + 1}]
  set centre [expr {$first + $track * $period}]
  if {$centre - $half < $y_high} {
    lappend found [format "%s at y %.3f-%.3f um" $what [ord::dbu_to_microns $y_low] [ord::dbu_to_microns $y_high]]
  }
  set band [expr {int(floor(double($y_low - $band_first) / $period))}]
  set band_low [expr {$band_first + $band * $period}]
  if {$y_low < $band_low || $y_high > $band_low + $band_width} {
    lappend outside [format "%s at y %.3f-%.3f um" $what [ord::dbu_to_microns $y_low] [ord::dbu_to_microns $y_high]]
  }
}

# Via shapes on M6, from a via's own boxes placed at its origin
proc check_via {what via x y} {
  global m6
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $m6} {
      check "$what via" [expr {$y + [$box yMin]}] [expr {$y + [$box yMax]}]
    }
  }
}

# Pins
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $m6} {
        check "pin [$bterm getName]" [$box yMin] [$box yMax]
      }
    }
  }
}

# Supply and other special wiring
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        check_via "net [$net getName]" $via $x $y
      } elseif {[$box getTechLayer] eq $m6} {
        check "net [$net getName]" [$box yMin] [$box yMax]
      }
    }
  }
}

# Signal routing, path by path
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via ne "NULL"} {
          set origin [$shape cget -point]
          check_via "net [$net getName]" $via [$origin getX] [$origin getY]
        }
      } elseif {[$box getTechLayer] eq $m6} {
        check "net [$net getName]" [$box yMin] [$box yMax]
      }
    }
  }
}

# Routing obstructions on M6 count as shapes too
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} {
    check "obstruction" [$box yMin] [$box yMax]
  }
}

foreach line [lrange $found 0 19] {
  puts "M6 on a top track: $line"
}
foreach line [lrange $outside 0 19] {
  puts "M6 outside the abstract's bands: $line"
}
puts "M6 shapes outside the abstract's bands: [llength $outside]"
puts "M6 shapes on top-owned tracks: [llength $found]"
if {[llength $found] > 0 || [llength $outside] > 0} {
  exit 1
}
