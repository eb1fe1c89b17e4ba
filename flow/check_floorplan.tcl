# Floorplan and scan targets of a placed dbf_slice or dbf_top; exits 1 on a miss
# Usage: CHECK_ODB=build/LEVEL/4_place.odb [CHECK_START_ODB=build/LEVEL/3_pdn.odb] openroad -exit flow/check_floorplan.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set level [$block getName]
if {$level ni {dbf_slice dbf_top}} {
    puts "MISS level                 $::env(CHECK_ODB) holds $level, not dbf_slice or dbf_top"
    exit 1
}
set misses 0

proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {um} { ord::microns_to_dbu $um }

proc judge {name ok figure} {
    global misses
    if {$ok} {
        puts [format "PASS %-22s %s" $name $figure]
    } else {
        puts [format "MISS %-22s %s" $name $figure]
        incr misses
    }
}

proc kind {inst} {
    set master [$inst getMaster]
    if {[$master isBlock]} { return macro }
    if {[$master getType] eq "CORE_WELLTAP" || [$master isFiller]} { return tap }
    return cell
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] {expr {[kind $inst] eq "macro" ? $inst : [continue]}}]]

# Utilization at the start of placement: cells and macros over the core, on
# CHECK_START_ODB (the grid stage's database) when given, so that placement's
# own buffers do not count
proc utilization {block} {
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        switch [kind $inst] {
            macro { set macro_area [expr {$macro_area + $area}] }
            cell { set cell_area [expr {$cell_area + $area}] }
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    return [list [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
        [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
}
lassign [utilization $block] placed_utilization top_cells
set utilization $placed_utilization
if {[info exists ::env(CHECK_START_ODB)]} {
    set start [odb::dbDatabase_create]
    odb::read_db $start $::env(CHECK_START_ODB)
    lassign [utilization [[$start getChip] getBlock]] utilization
    puts [format "INFO %-22s %.1f%% after placement's buffering" utilization $placed_utilization]
}
if {$level eq "dbf_slice"} {
    # 54% at the start of placement, within 3 points either way
    judge utilization [expr {abs($utilization - 54.0) <= 3.0}] [format "%.1f%% (target 54 +/- 3)" $utilization]
} else {
    puts [format "INFO %-22s %.1f%% of the core, the top's cells %.1f%% of the area left by the slices" utilization \
        $utilization $top_cells]
}

# Edge of the die that a pin lies on
proc pin_edge {bterm} {
    global die
    set edges {}
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set found ""
            if {[$box xMin] <= [$die xMin]} { set found west }
            if {[$box xMax] >= [$die xMax]} { set found east }
            if {[$box yMin] <= [$die yMin]} { set found south }
            if {[$box yMax] >= [$die yMax]} { set found north }
            lappend edges $found [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
                [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    return [lrange $edges 0 3]
}

# Side of a macro's master that holds its signal pins, after its orientation
proc pin_side {inst} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set votes [dict create west 0 east 0 south 0 north 0]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set distances [list west [$box xMin] east [expr {$width - [$box xMax]}] \
                    south [$box yMin] north [expr {$height - [$box yMax]}]]
                set nearest [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
                dict incr votes $nearest
            }
        }
    }
    set side [lindex [lsort -integer -decreasing -stride 2 -index 1 $votes] 0]
    set orient [$inst getOrient]
    if {$orient in {MY R180} && $side in {west east}} {
        set side [dict get {west east east west} $side]
    }
    if {$orient in {MX R180} && $side in {south north}} {
        set side [dict get {south north north south} $side]
    }
    return $side
}

if {$level eq "dbf_slice"} {
    # Pins: the pipe channels on the south edge, the rest at the spine (north)
    set wrong {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set want [expr {[regexp {^(blk|side|line)_} [$bterm getName]] ? "south" : "north"}]
        lassign [pin_edge $bterm] edge layer
        if {$edge ne $want} { lappend wrong "[$bterm getName] on $edge" }
    }
    judge pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] of [llength [$block getBTerms]] ports off their edge [lrange $wrong 0 4]"

    # SRAMs: flush with the core edge or 14 um from it and from each other
    # along the rows, and each pin edge facing open core
    set short {}
    set facing {}
    foreach inst $macros {
        set box [$inst getBBox]
        foreach side {west east} {
            set gap [expr {$side eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
            foreach other $macros {
                if {$other eq $inst} continue
                set near [$other getBBox]
                if {[$near yMin] >= [$box yMax] || [$near yMax] <= [$box yMin]} continue
                if {$side eq "west" && [$near xMax] <= [$box xMin]} {
                    set gap [expr {min($gap, [$box xMin] - [$near xMax])}]
                }
                if {$side eq "east" && [$near xMin] >= [$box xMax]} {
                    set gap [expr {min($gap, [$near xMin] - [$box xMax])}]
                }
            }
            if {$gap > [dbu 0.5] && $gap < [dbu 14.0]} {
                lappend short [format "%s %s %.2f um" [$inst getName] $side [um $gap]]
            }
        }
        set side [pin_side $inst]
        set reach [dbu 5.0]
        switch $side {
            west { set front [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]] }
            east { set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]] }
            south { set front [list [$box xMin] [expr {[$box yMin] - $reach}] [$box xMax] [$box yMin]] }
            north { set front [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $reach}]] }
        }
        lassign $front x0 y0 x1 y1
        set blocked [expr {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]}]
        foreach other $macros {
            set near [$other getBBox]
            if {$other ne $inst && [$near xMin] < $x1 && [$near xMax] > $x0 && [$near yMin] < $y1 && [$near yMax] > $y0} {
                set blocked 1
            }
        }
        if {$blocked} { lappend facing "[$inst getName] faces $side into a wall" }
    }
    judge sram_channels [expr {[llength $short] == 0}] "[llength $macros] SRAMs, [llength $short] row gaps under 14 um [lrange $short 0 3]"
    judge sram_pin_edges [expr {[llength $facing] == 0}] "[llength $facing] pin edges blocked within 5 um [lrange $facing 0 3]"
} else {
    # Slices: south row R0 west to east, north row MX over it
    set slices [lsort -dictionary [lmap inst $macros {$inst getName}]]
    set wrong {}
    foreach name $slices {
        set inst [$block findInst $name]
        regexp {(\d+)$} $name -> index
        set want [expr {$index < 4 ? "R0" : "MX"}]
        if {[$inst getOrient] ne $want} { lappend wrong "$name [$inst getOrient]" }
        set south [$block findInst u_slice[expr {$index % 4}]]
        if {$index >= 4 && [[$inst getBBox] xMin] != [[$south getBBox] xMin]} { lappend wrong "$name off its column" }
        if {$index % 4 > 0} {
            set west [$block findInst u_slice[expr {$index - 1}]]
            if {[[$west getBBox] xMax] >= [[$inst getBBox] xMin]} { lappend wrong "$name not east of u_slice[expr {$index - 1}]" }
        }
    }
    judge slice_orientation [expr {[llength $slices] == 8 && [llength $wrong] == 0}] \
        "[llength $slices] slices, south row R0, north row MX [lrange $wrong 0 3]"
    if {[llength $slices] != 8} {
        puts "$level: the rest needs the eight slices u_slice0 to u_slice7"
        exit 1
    }

    # Plain channels of at most 12 um between the slices of a row, 6 um margins
    set widest 0
    set narrowest_margin [dbu 1000]
    foreach name $slices {
        set box [[$block findInst $name] getBBox]
        regexp {(\d+)$} $name -> index
        if {$index % 4 < 3} {
            set east [[$block findInst u_slice[expr {$index + 1}]] getBBox]
            set widest [expr {max($widest, [$east xMin] - [$box xMax])}]
        }
        if {$index % 4 == 0} { set narrowest_margin [expr {min($narrowest_margin, [$box xMin] - [$die xMin])}] }
        set edge_gap [expr {$index < 4 ? [$box yMin] - [$die yMin] : [$die yMax] - [$box yMax]}]
        set narrowest_margin [expr {min($narrowest_margin, $edge_gap)}]
    }
    judge channels [expr {$widest <= [dbu 12.0]}] [format "widest %.3f um (at most 12)" [um $widest]]
    judge margins [expr {$narrowest_margin >= [dbu 5.9]}] [format "narrowest %.3f um (about 6)" [um $narrowest_margin]]

    # No cell in a channel, the west margin, or within two rows of a slice
    set halo [dbu 0.54]
    set column_edges {}
    set intruders {}
    foreach inst [$block getInsts] {
        if {[kind $inst] ne "cell"} continue
        set box [$inst getBBox]
        foreach name $slices {
            set slice [[$block findInst $name] getBBox]
            if {[$box xMax] > [$slice xMin] && [$box xMin] < [$slice xMax] &&
                [$box yMax] > [$slice yMin] - $halo && [$box yMin] < [$slice yMax] + $halo} {
                lappend intruders "[$inst getName] at $name"
            }
            regexp {(\d+)$} $name -> index
            if {$index % 4 < 3} {
                set east [[$block findInst u_slice[expr {$index + 1}]] getBBox]
                if {[$box xMax] > [$slice xMax] && [$box xMin] < [$east xMin] &&
                    [$box yMax] > [$slice yMin] - $halo && [$box yMin] < [$slice yMax] + $halo} {
                    lappend intruders "[$inst getName] in the channel east of $name"
                }
            }
        }
        if {[$box xMin] < [[[$block findInst u_slice0] getBBox] xMin]} { lappend intruders "[$inst getName] in the west margin" }
    }
    judge keep_outs [expr {[llength $intruders] == 0}] "[llength $intruders] cells in channels, halos or the west margin [lrange $intruders 0 2]"

    # Pins: each pipe at its own slice, the rest on the east edge, at the
    # spine or beside the write channel's row, on M4 or M6
    set south_top [[[$block findInst u_slice0] getBBox] yMax]
    set north_bottom [[[$block findInst u_slice4] getBBox] yMin]
    set wrong {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        lassign [pin_edge $bterm] edge layer x y
        if {[regexp {^pipe(\d)_} $name -> pipe]} {
            set slice [[$block findInst u_slice$pipe] getBBox]
            set ok [expr {$edge eq ($pipe < 4 ? "south" : "north") && $x >= [$slice xMin] && $x <= [$slice xMax]}]
        } elseif {[regexp {^fbw(\d)_} $name -> channel]} {
            set row [[$block findInst u_slice[expr {4 * $channel}]] getBBox]
            set ok [expr {$edge eq "east" && $layer in {M4 M6} && $y >= [$row yMin] && $y <= [$row yMax]}]
        } else {
            set ok [expr {$edge eq "east" && $layer in {M4 M6} && $y >= $south_top && $y <= $north_bottom}]
        }
        if {!$ok} { lappend wrong "$name on $edge $layer" }
    }
    judge pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] of [llength [$block getBTerms]] ports off their place [lrange $wrong 0 4]"

    # Top M6 over a slice only on top-owned tracks: every third track of the
    # slice's own frame, from y = 0.016 um
    set first [dbu 0.016]
    set period [dbu 0.192]
    set off_track 0
    set over 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
                foreach name $slices {
                    set inst [$block findInst $name]
                    set slice [$inst getBBox]
                    if {[$box xMax] <= [$slice xMin] || [$box xMin] >= [$slice xMax] ||
                        [$box yMax] <= [$slice yMin] || [$box yMin] >= [$slice yMax]} continue
                    incr over
                    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                    set local [expr {[$inst getOrient] eq "MX" ? [$slice yMax] - $centre : $centre - [$slice yMin]}]
                    if {($local - $first) % $period != 0 || [$box getDY] > [dbu 0.032]} { incr off_track }
                }
            }
        }
    }
    judge top_m6_tracks [expr {$off_track == 0}] "$over top M6 shapes over the slices, $off_track off the top-owned tracks"
}

# Scan chains: scan_in[c] through scan flops to scan_out[c]
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# Where a net leads through buffers and inverters: scan inputs, slice pins, ports
proc chain_next {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
        }
        foreach iterm [net_loads $net] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set cell [[$inst getMaster] getName]
            # Buffers, inverters and the hold repair's delay cells pass the chain on
            if {[regexp {^(BUF|INV|HB\d)} $cell] && $pin eq "A"} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
                }
            } elseif {$pin eq "SI" || [[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
                lappend found [list pin $iterm]
            }
        }
    }
    return $found
}

set chains [expr {$level eq "dbf_slice" ? 4 : 34}]
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
set lengths {}
set through_slices 0
set broken {}
set on_chain 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend broken "scan_in\[$chain\] missing"
        continue
    }
    set net [$port getNet]
    set length 0
    set through ""
    while {1} {
        set next [chain_next $net]
        if {[llength $next] != 1} {
            lappend broken "chain $chain splits or ends after $length flops at [$net getName] ([llength $next] ways)"
            break
        }
        lassign [lindex $next 0] what item
        if {$what eq "port"} {
            if {$item ne "scan_out\[$chain\]"} { lappend broken "chain $chain ends at $item" }
            break
        }
        set inst [$item getInst]
        if {[[$inst getMaster] isBlock]} {
            set pin [[$item getMTerm] getName]
            set through "through [$inst getName]/$pin"
            regsub {scan_in} $pin scan_out out_pin
            set net [[$inst findITerm $out_pin] getNet]
            continue
        }
        incr length
        incr on_chain
        set net [[$inst findITerm QN] getNet]
        if {$length > $scan_flops} {
            lappend broken "chain $chain loops"
            break
        }
    }
    if {$through eq ""} {
        lappend lengths $length
    } else {
        incr through_slices
    }
}
judge scan_chains [expr {[llength $broken] == 0 && $on_chain == $scan_flops}] \
    "$chains chains, $on_chain of $scan_flops scan flops on them [lrange $broken 0 3]"
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
judge chain_lengths [expr {$spread <= 2}] "own chains of $lengths flops (within 2), $through_slices through the slices"

# Routing layers: the level's top signal layer in its placement script, no
# pin or wire above it
set top_layer [dict get {dbf_slice M6 dbf_top M7} $level]
set script [dict get {dbf_slice flow/place.tcl dbf_top flow/top_place.tcl} $level]
set handle [open $script]
set text [read $handle]
close $handle
set setting [expr {[regexp {set_routing_layers -signal M\d-(M\d)} $text -> layer] ? $layer : "none"}]
set tech [ord::get_db_tech]
set limit [[$tech findLayer $top_layer] getRoutingLevel]
set above 0
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $limit} { incr above }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    # The wire's paths and their shapes, by the path iterator that this
    # OpenROAD's Tcl interface provides (it has no shape iterator)
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            set layer [odb::dbWirePathShape_layer_get $shape]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $limit} { incr above }
        }
    }
}
judge routing_layers [expr {$setting eq $top_layer && $above == 0}] \
    "$script routes signals up to $setting (target $top_layer), $above pin or wire shapes above it"

# M6 ownership inside the slice, by the slice flow's own check
if {$level eq "dbf_slice"} {
    set status [catch {exec env CHECK_ODB=$::env(CHECK_ODB) openroad -no_init -no_splash -exit \
        [file join [file dirname [info script]] check_m6.tcl] 2>@1} result]
    if {![regexp {M6 shapes on top-owned tracks: (\d+)} $result -> count]} {
        judge m6_ownership 0 "flow/check_m6.tcl gave no count"
    } else {
        judge m6_ownership [expr {$status == 0 && $count == 0}] "$count slice M6 shapes on top-owned tracks"
    }
}

puts "$level: $misses misses"
exit [expr {$misses > 0}]
