# dbf_top supply grid: spine and strip grid, M8 and M9 over the die, M7 over each slice
source [file join [file dirname [info script]] top_setup.tcl]
read_db $build/2_floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The spine and strip straps on M6 and M7 must stop at the slices, whose
# abstracts leave those layers open. Temporary obstructions over the slices
# make pdngen cut them there; they go again once the grid is drawn.
set slices [lsort -dictionary [lmap cell [get_cells u_slice*] {get_full_name $cell}]]
set covers {}
foreach name $slices {
    set box [[$block findInst $name] getBBox]
    foreach layer {M6 M7} {
        lappend covers [odb::dbObstruction_create $block [$tech findLayer $layer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Logic grid in the spine, strip and margins, and the bump mesh: each rail's
# M8 and M9 straps 40 um apart, the other rail's halfway between
define_pdn_grid -name logic -voltage_domains CORE
add_pdn_stripe -grid logic -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid logic -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid logic -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid logic -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid logic -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid logic -layer M8 -width 1.6 -spacing 18.4 -pitch 40 -offset 10
add_pdn_stripe -grid logic -layer M9 -width 1.6 -spacing 18.4 -pitch 40 -offset 10
add_pdn_connect -grid logic -layers {M1 M2}
add_pdn_connect -grid logic -layers {M2 M5}
add_pdn_connect -grid logic -layers {M5 M6}
add_pdn_connect -grid logic -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid logic -layers {M7 M8}
add_pdn_connect -grid logic -layers {M8 M9} -cut_pitch 0.114
pdngen

foreach cover $covers {
    odb::dbObstruction_destroy $cover
}

# Over each slice: M7 straps above its M5 supply straps, joined by stacked
# V5 and V6 cuts through M6 pads. A pad is one track wide and sits on a
# top-owned track, every 28th of them, so the slice's own tracks stay free.
# The slice's VDD and VSS straps come in pairs 0.192 um apart, so an M7
# strap 0.544 um wide over each of them overlapped its partner's: top run
# 15's routing check found VDD shorted to VSS on M7 at 7.812, 132.511 um,
# over the first pair of u_slice0. Each net now takes every other pair:
# VDD the even pairs and VSS the odd ones, counted from the slice's west
# edge, so two M7 straps stand 2.7 um apart less or more the pair's 0.192.
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
set via56 [$tech findVia VIA56]
set via67 [$tech findVia VIA67]
set m6_pitch [ord::microns_to_dbu 0.064]
set m6_offset [ord::microns_to_dbu 0.016]
set pad_step [expr {3 * 28}]
set strap_half [ord::microns_to_dbu 0.272]
set cut_offset [ord::microns_to_dbu 0.033]
# The V6 cuts stand 0.078 um apart, as the M6-M7 connections of the logic
# grid: at 0.066 um (0.033 either side) top run 16's drc found 4,563 V6
# spacing markers (0.034 um between cuts against 0.045 um)
set cut_offset_v6 [ord::microns_to_dbu 0.039]
set pads 0
foreach name $slices {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set mirrored [expr {[$inst getOrient] eq "MX"}]
    foreach net {VDD VSS} {
        set swire [lindex [[$block findNet $net] getSWires] 0]
        set shapes {}
        foreach mpin [[[$inst getMaster] findMTerm $net] getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] eq "M5"} {
                    lappend shapes [list [$shape xMin] $shape]
                }
            }
        }
        set parity [expr {$net eq "VDD" ? 0 : 1}]
        set index 0
        foreach entry [lsort -integer -index 0 $shapes] {
            set shape [lindex $entry 1]
            if {[incr index] % 2 != [expr {1 - $parity}]} continue
            set left [expr {[$box xMin] + [$shape xMin]}]
            set right [expr {[$box xMin] + [$shape xMax]}]
            if {$mirrored} {
                set bottom [expr {[$box yMax] - [$shape yMax]}]
                set top [expr {[$box yMax] - [$shape yMin]}]
            } else {
                set bottom [expr {[$box yMin] + [$shape yMin]}]
                set top [expr {[$box yMin] + [$shape yMax]}]
            }
            set center [expr {($left + $right) / 2}]
            odb::dbSBox_create $swire $m7 [expr {$center - $strap_half}] $bottom \
                [expr {$center + $strap_half}] $top STRIPE
            for {set track $m6_owned_phase} {1} {incr track $pad_step} {
                set local [expr {$m6_offset + $track * $m6_pitch}]
                if {$local >= [$box getDY]} break
                set y [expr {$mirrored ? [$box yMax] - $local : [$box yMin] + $local}]
                if {$y - 100 < $bottom || $y + 100 > $top} continue
                odb::dbSBox_create $swire $m6 [expr {$left - 20}] [expr {$y - $m6_offset}] \
                    [expr {$right + 20}] [expr {$y + $m6_offset}] STRIPE
                foreach side {-1 1} {
                    odb::dbSBox_create $swire $via56 [expr {$center + $side * $cut_offset}] $y STRIPE
                    odb::dbSBox_create $swire $via67 [expr {$center + $side * $cut_offset_v6}] $y STRIPE
                }
                incr pads
            }
        }
    }
}
puts "slice pads: $pads"

# The new M7 straps meet the M8 mesh
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name slices -existing
add_pdn_connect -grid slices -layers {M7 M8}
pdngen

write_db $build/3_pdn.odb
