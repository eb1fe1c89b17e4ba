# Mux-D scan: flop swap before placement, chains stitched by location after global placement

# Every DFFHQNxN becomes SDFHxN of its Vt, with SE on scan_en
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> size vt]} {
      continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      error "no scan twin for [$inst getName] ($name)"
    }

    # swapMaster needs equal pin lists, so the flop is made anew under its name
    set flop [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $flop]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$inst findITerm $pin] connect $net
      }
    }
    [$inst findITerm SE] connect $enable
    incr swapped
  }

  # A flop left without a twin would break a chain
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![$master isBlock]
        && ![string match ICG* [$master getName]]} {
      error "flop [$inst getName] ([$master getName]) has no scan twin"
    }
  }
  puts "scan: $swapped flops swapped to SDFH"
}

# Location of an instance's centre
proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops in serpentine order: bands of band_dbu in y, x alternating each band.
# Direction is south for north_first 1, else north.
proc serpentine {items band_dbu north_first} {
  set keyed {}
  foreach item $items {
    lassign [inst_center [lindex $item 0]] x y
    lappend keyed [list [expr {$y / $band_dbu}] $x $item]
  }
  set order {}
  set rows [lsort -integer -unique [lmap entry $keyed {lindex $entry 0}]]
  if {$north_first} {
    set rows [lreverse $rows]
  }
  set flip 0
  foreach row $rows {
    set members [lsort -integer -index 1 [lsearch -all -inline -index 0 $keyed $row]]
    if {$flip} {
      set members [lreverse $members]
    }
    foreach entry $members {
      lappend order [lindex $entry 2]
    }
    set flip [expr {!$flip}]
  }
  return $order
}

# Four chains of equal length, scan_in[c] to scan_out[c]. The flops are cut
# into vertical strips, one a chain, and each chain runs south down the west
# half of its strip and back north up the east half, so that both of its ends
# lie near the ports on the north edge. SDFH has only QN, so every chain
# inverts at each flop.
proc stitch_scan_chains {chains} {
  set block [ord::get_db_block]

  # Units of the order: a synchroniser's stages stay together, last stage
  # last, so that no first stage ends a chain or feeds anything else
  set flops {}
  set synchronisers {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    # A flop whose scan input the netlist already drives belongs to a chain
    # of the design's own (the top's chain-end registers)
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      continue
    }
    set name [$inst getName]
    if {[regexp {^(.*)\.second$} $name -> prefix]} {
      continue
    }
    if {[regexp {^(.*)\.first$} $name -> prefix]} {
      set second [$block findInst $prefix.second]
      if {$second ne "NULL"} {
        lappend flops [list $inst $second]
        continue
      }
    }
    lappend flops [list $inst]
  }
  set count 0
  foreach unit $flops {
    incr count [llength $unit]
  }

  # Strips by x, each with an equal share of flops
  set by_x [lsort -integer -index 1 [lmap unit $flops {list $unit [lindex [inst_center [lindex $unit 0]] 0]}]]
  set share [expr {double($count) / $chains}]
  set band [dbu 5.0]
  set lengths {}
  set placed 0
  set index 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set strip {}
    set limit [expr {round(($chain + 1) * $share)}]
    while {$index < [llength $by_x] && ($placed < $limit || $chain == $chains - 1)} {
      set unit [lindex $by_x $index 0]
      lappend strip $unit
      incr placed [llength $unit]
      incr index
    }
    set half [expr {[llength $strip] / 2}]
    set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] $band 1] \
                      [serpentine [lrange $strip $half end] $band 0]]

    # scan_in feeds the first SI, each QN the next SI, the last QN scan_out
    set from [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    foreach unit $order {
      foreach flop $unit {
        [$flop findITerm SI] connect $from
        set from [[$flop findITerm QN] getNet]
        if {$from eq "NULL"} {
          set from [odb::dbNet_create $block [$flop getName]_scan]
          [$flop findITerm QN] connect $from
        }
        incr length
      }
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie [$port getNet]
    $port disconnect
    $port connect $from
    remove_dead_driver $tie
    lappend lengths $length
  }
  puts "scan: chain lengths $lengths"
  return $lengths
}

# The RTL's tie-low of a scan output and its buffer, now driving nothing
proc remove_dead_driver {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set loads [lsearch -all -inline -exact [lmap iterm [$net getITerms] {$iterm isInputSignal}] 1]
  if {[llength $loads] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set inputs [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? [$pin getNet] : "NULL"}}]
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_driver $input
    }
  }
  odb::dbNet_destroy $net
}
