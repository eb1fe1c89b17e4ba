# dbf_top floorplan: die, rows, slices, pins and keep-outs
source [file join [file dirname [info script]] top_setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
read_top_views

# OpenSTA's reader takes no parameters on an instance, and synthesis keeps the
# slice's LINES on each black box: drop them from a copy of the netlist
set handle [open $build/1_synth.v]
set netlist [read $handle]
close $handle
regsub -all {dbf_slice\s+#\(\s*\.\w+\([^)]*\)\s*\)} $netlist dbf_slice netlist
set handle [open $build/1_synth.flat.v w]
puts -nonewline $handle $netlist
close $handle
read_verilog $build/1_synth.flat.v
link_design dbf_top
set block [ord::get_db_block]

# Where synthesis has merged the equal branch flops of top_reset into one,
# that flop drives all eight slices and the top's own logic across the die,
# and the slice's reset reaches its ready outputs within the cycle. Each slice
# then gets its own flop again, named as in the RTL, so that it can sit at the
# slice's pins. Synthesis now keeps equal flops apart (opt -keepdc), so the
# split normally finds nothing to do.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driver"
}

set slices [lsort -dictionary [lmap cell [get_cells u_slice*] {get_full_name $cell}]]
set reset_flops {}
foreach name $slices {
    set pin [[$block findInst $name] findITerm rst_n]
    set inverted 0
    set driver [[driver_of [$pin getNet]] getInst]
    while {![[$driver getMaster] isSequential]} {
        set cell [[$driver getMaster] getName]
        if {![regexp {^(BUF|INV)} $cell -> kind]} {
            error "$name/rst_n is driven through $cell, not a buffer or inverter"
        }
        if {$kind eq "INV"} {
            incr inverted
        }
        set driver [[driver_of [[$driver findITerm A] getNet]] getInst]
    }
    dict lappend reset_flops [$driver getName] [list $name $pin $inverted]
}
dict for {shared users} $reset_flops {
    if {[llength $users] < 2} continue
    set driver [$block findInst $shared]
    foreach user $users {
        lassign $user name pin inverted
        regexp {u_slice(\d+)} $name -> index
        set flop [odb::dbInst_create $block [$driver getMaster] "u_reset.slice_rst_n\\\[$index\\\]\$_DFF_P_"]
        [$flop findITerm D] connect [[$driver findITerm D] getNet]
        [$flop findITerm CLK] connect [[$driver findITerm CLK] getNet]
        set net [$pin getNet]
        $pin disconnect
        remove_dead_driver $net
        set out_name "slice_rst_n\\\[$index\\\]"
        if {[$block findNet $out_name] ne "NULL"} {
            set out_name "u_reset.slice_rst_n\\\[$index\\\]"
        }
        set out [odb::dbNet_create $block $out_name]
        if {$inverted % 2} {
            set state [odb::dbNet_create $block "u_reset.slice_rst_n_n\\\[$index\\\]"]
            [$flop findITerm QN] connect $state
            set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_L] "u_reset.slice_rst_n_inv\\\[$index\\\]"]
            [$inverter findITerm A] connect $state
            [$inverter findITerm Y] connect $out
        } else {
            [$flop findITerm QN] connect $out
        }
        $pin connect $out
    }
    puts "reset: $shared split into [llength $users] slice flops"
}

swap_scan_flops

# The two registers that end each slice chain (top_scan) take their D net on
# SI too, so that they shift as the last stages of the slice chain. Stitching
# passes over a flop whose SI is already driven. An exit register's D comes
# from its slice, the end register's from the exit register.
set chain_exits {}
set chain_ends {}
foreach inst [$block getInsts] {
    if {![string match u_scan.* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} continue
    set data [[$inst findITerm D] getNet]
    [$inst findITerm SI] connect $data
    set source [[driver_of $data] getInst]
    if {[[$source getMaster] isBlock]} {
        dict lappend chain_exits [$source getName] $inst
    } else {
        lappend chain_ends $inst
    }
}
set exit_count [tcl::mathop::+ {*}[lmap {name flops} $chain_exits {llength $flops}]]
if {$exit_count != 32 || [llength $chain_ends] != 32} {
    error "expected 32 exit and 32 end registers on the slice chains, found $exit_count and [llength $chain_ends]"
}

# Outline of one slice, from its view
if {[llength $slices] != 8} { error "expected 8 slices, found [llength $slices]" }
set master [[$block findInst [lindex $slices 0]] getMaster]
set slice_w [$master getWidth]
set slice_h [$master getHeight]
puts [format "slice outline %.3f x %.3f um" [um $slice_w] [um $slice_h]]

# Die from the slice grid: margins, channels, spine and east strip. At its
# east end the spine carries both merge chains and the taps of slices 3 and 7
# into the strip (784 bits), the command word and the test lines, about 920
# nets side by side, and over the slices the top has only a third of M6 for
# them. At 24 um global routing overflowed there on M4 and M6, and 40 um
# leaves those nets under two thirds of the spine's horizontal tracks.
set margin [dbu 6.0]
set channel [dbu 12.0]
set spine [dbu 40.0]
set strip [dbu 20.0]

# Slice x on a common multiple of the M3, M5 and M7 pitches, so that pins and
# supply straps of every slice land on the top's tracks.
set x_grid [dbu 0.576]
set pitch_x [expr {(($slice_w + $channel) / $x_grid) * $x_grid}]
set x0 [expr {(($margin + $x_grid - 1) / $x_grid) * $x_grid}]

# The south row sits on the M6 track grid. The north row is mirrored, so its
# top edge must sit half a track off the grid for the slice's own M6 tracks to
# fall on the top's tracks again. The spine gives up that fraction.
set m6_pitch [dbu 0.064]
set y_south [expr {(($margin + $m6_pitch - 1) / $m6_pitch) * $m6_pitch}]
set y_north [expr {$y_south + $slice_h + $spine}]
set y_north [expr {$y_north - (($y_north + $slice_h - $m6_pitch / 2) % $m6_pitch)}]

set strip_x [expr {$x0 + 3 * $pitch_x + $slice_w}]
set die_w [expr {$strip_x + $strip + $margin}]
set die_h [expr {$y_north + $slice_h + $margin}]
set die_w [expr {(($die_w + $x_grid - 1) / $x_grid) * $x_grid}]

# Rows cover the margins too, where the port buffers go
set row_h [dbu 0.270]
set inset [expr {4 * $row_h}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [um $die_w] [um $die_h]] \
    -core_area [list [um $inset] [um $inset] [um [expr {$die_w - $inset}]] [um [expr {$die_h - $inset}]]]
source $platform/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, aspect %.2f" [um $die_w] [um $die_h] [expr {double($die_w) / $die_h}]]

# Slices: pipe p < 4 in the south row, west to east; the north row mirrored
# about the x axis so that its pipe edge faces north
foreach name $slices {
    regexp {u_slice(\d+)} $name -> index
    set column [expr {$index % 4}]
    set x [expr {$x0 + $column * $pitch_x}]
    if {$index < 4} {
        place_macro -macro_name $name -location [list [um $x] [um $y_south]] -orientation R0 -exact
    } else {
        place_macro -macro_name $name -location [list [um $x] [um $y_north]] -orientation MX -exact
    }
    [$block findInst $name] setPlacementStatus FIRM
}
foreach name $slices {
    set box [[$block findInst $name] getBBox]
    puts [format "%-9s %-3s %8.3f %8.3f %8.3f %8.3f" $name [[$block findInst $name] getOrient] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Keep-outs: no rows under the slices or in the channels and the west margin,
# and none for two rows above and below each slice, so that cells keep off
# its pin edge. Rows are cut rather than blocked, because the placer takes
# every placement blockage off a region's free area.
proc keep_out {left bottom right top} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $top || [$box yMax] <= $bottom} continue
        if {[$box xMin] >= $right || [$box xMax] <= $left} continue
        set site [$row getSite]
        set site_w [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        lassign [$row getOrigin] x y
        set end [$box xMax]
        odb::dbRow_destroy $row
        set west_sites [expr {($left - $x) / $site_w}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_w $site $x $y $orient HORIZONTAL $west_sites $site_w
        }
        set east_x [expr {$x + (($right - $x + $site_w - 1) / $site_w) * $site_w}]
        set east_sites [expr {($end - $east_x) / $site_w}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_e $site $east_x $y $orient HORIZONTAL $east_sites $site_w
        }
    }
}

set halo [expr {2 * $row_h}]
set south_top [expr {$y_south + $slice_h}]
set north_top [expr {$y_north + $slice_h}]
keep_out 0 0 $x0 $die_h
for {set column 0} {$column < 4} {incr column} {
    set left [expr {$x0 + $column * $pitch_x}]
    set right [expr {$left + $slice_w}]
    keep_out $left [expr {$y_south - $halo}] $right [expr {$south_top + $halo}]
    keep_out $left [expr {$y_north - $halo}] $right [expr {$north_top + $halo}]
    if {$column < 3} {
        set next [expr {$left + $pitch_x}]
        keep_out $right 0 $next [expr {$south_top + $halo}]
        keep_out $right [expr {$y_north - $halo}] $next $die_h
    }
}

# Each write channel's last merge stage and output registers are steered into
# the east strip beside its row, next to the channel's pins, so that the
# output budget covers only the short wire to the pin. The end registers of
# the slice scan chains go to the part of the strip that faces the spine,
# beside the test pins, and each slice's exit registers beside its scan pins.
# The taps and command FIFOs need no region, since their nets pull them to
# their own slice's pins.
#
# Only the registers keep their RTL names. A region of registers alone left
# the merge stage's multiplexers in the spine, and every bit then crossed into
# the strip two or three times, so each region also takes the gates that
# serve its members alone: those whose every load is a member, and those
# whose every input comes from one. The search repeats until nothing joins.
proc private_logic {members} {
    set inside [dict create]
    foreach inst $members {
        dict set inside $inst 1
    }
    set pending $members
    while {[llength $pending]} {
        set next {}
        foreach inst $pending {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
                foreach other [$net getITerms] {
                    set cell [$other getInst]
                    if {[dict exists $inside $cell]} continue
                    set master [$cell getMaster]
                    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
                    if {[serves_only $cell $inside]} {
                        dict set inside $cell 1
                        lappend next $cell
                    }
                }
            }
        }
        set pending $next
    }
    return [dict keys $inside]
}

proc serves_only {cell inside} {
    set loads_inside 1
    set drivers_inside 1
    set inputs 0
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getBTerms]]} {
                set loads_inside 0
            }
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![dict exists $inside [$load getInst]]} {
                    set loads_inside 0
                }
            }
        } elseif {[$iterm isInputSignal]} {
            incr inputs
            if {[llength [$net getBTerms]]} {
                set drivers_inside 0
            }
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal] && ![dict exists $inside [$driver getInst]]} {
                    set drivers_inside 0
                }
            }
        }
    }
    expr {$inputs > 0 && ($loads_inside || $drivers_inside)}
}

proc steer {name box members} {
    set members [private_logic $members]
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    puts "region $name: [llength $members] cells"
}

set strip_right [expr {$die_w - $inset}]
foreach channel {0 1} bottom [list $inset $y_north] top [list $south_top [expr {$die_h - $inset}]] {
    set members [lmap inst [$block getInsts] {
        if {![string match "u_fbw$channel.*" [$inst getName]]} continue
        set inst
    }]
    steer fbw$channel [list $strip_x $bottom $strip_right $top] $members
}
steer scan_end [list $strip_x $south_top $strip_right $y_north] $chain_ends

set reach [dbu 8.0]
dict for {name flops} $chain_exits {
    set inst [$block findInst $name]
    lassign [[$inst findITerm "scan_out\[0\]"] getAvgXY] found x y
    if {[$inst getOrient] eq "MX"} {
        set box [list [expr {$x - $reach}] [expr {$y_north - $halo - $reach}] [expr {$x + $reach}] [expr {$y_north - $halo}]]
    } else {
        set box [list [expr {$x - $reach}] [expr {$south_top + $halo}] [expr {$x + $reach}] [expr {$south_top + $halo + $reach}]]
    }
    regexp {u_slice(\d+)} $name -> index
    steer scan_exit$index $box $flops
}

# Taps in the rows that are left
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L

# Pins. Each pipe enters under or over its own slice. Clock, reset, command and
# test stay at the spine, and each write channel runs up the east edge beside
# its row, because 726 pins do not fit on the spine's edge.
proc edge_range {low high} { return "[format %.3f [um $low]]-[format %.3f [um $high]]" }
for {set pipe 0} {$pipe < 8} {incr pipe} {
    set box [[$block findInst u_slice$pipe] getBBox]
    set side [expr {$pipe < 4 ? "bottom" : "top"}]
    set_io_pin_constraint -region $side:[edge_range [$box xMin] [$box xMax]] \
        -pin_names [get_ports pipe${pipe}_*]
}
set_io_pin_constraint -region right:[edge_range $south_top $y_north] \
    -pin_names [get_ports {clk rst_n cmd_* scan_* test_mode}]
set_io_pin_constraint -region right:[edge_range $y_south $south_top] -pin_names [get_ports fbw0_*]
set_io_pin_constraint -region right:[edge_range $y_north $north_top] -pin_names [get_ports fbw1_*]
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 2 -min_distance_in_tracks

write_db $build/2_floorplan.odb
