# dbf_slice floorplan: outline, tracks, SRAMs, rows and taps, pins
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] scan.tcl]
read_views
read_verilog $build/1_synth.v
link_design dbf_slice
platform_setup
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

swap_scan_flops

# Areas after the swap, since scan flops are a quarter wider
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set um2 [expr {double([dbu 1.0]) * [dbu 1.0]}]
puts [format "cells %.0f um2, SRAMs %.0f um2" [expr {$cell_area / $um2}] [expr {$macro_area / $um2}]]

# Core at 54% utilization in the 150:172 shape of the die plan, but never
# lower than two banks stacked with a row between them
set site_w [dbu 0.054]
set row_h [dbu 0.270]
set bank_w [dbu 16.720]
set bank_h [dbu 84.000]
set core_area [expr {($cell_area + $macro_area) / 0.54}]
set core_h [expr {max(sqrt($core_area * 172.0 / 150.0), 2 * $bank_h + $row_h)}]
set core_w [expr {$core_area / $core_h}]
set rows [expr {int(ceil($core_h / $row_h))}]
set sites [expr {int(ceil($core_w / $site_w))}]
set core_h [expr {$rows * $row_h}]
set core_w [expr {$sites * $site_w}]

# Die on the M5 and site grid in x. Its height is 0.032 um above a multiple of
# three M6 pitches, so that the slice's own M6 tracks, and the top's share of
# them, land on the top's tracks in both orientations of the slice.
set inset [expr {4 * $row_h}]
set x_grid [dbu 0.432]
set m6_pitch [dbu 0.064]
set die_w [expr {(($core_w + 2 * $inset + $x_grid - 1) / $x_grid) * $x_grid}]
set die_h [expr {$core_h + 2 * $inset}]
set m6_period [expr {3 * $m6_pitch}]
set die_h [expr {$die_h + (($m6_period + [dbu 0.032] - ($die_h % $m6_period)) % $m6_period)}]
set x0 $inset
set y0 $inset
set x1 [expr {$x0 + $core_w}]
set y1 [expr {$y0 + $core_h}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [um $die_w] [um $die_h]] \
  -core_area [list [um $x0] [um $y0] [um $x1] [um $y1]]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" [um $die_w] [um $die_h] [um $core_w] [um $core_h]]

# Tracks of the kit, except M6: the top owns every third M6 track over the
# slice (index 0, 3, 6 ... from y = 0.016 um), so the slice gets only the
# other two in each group of three and the router cannot use the top's.
source $platform/openRoad/make_tracks.tcl
set m6 [$tech findLayer M6]
odb::dbTrackGrid_destroy [$block findTrackGrid $m6]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.080 -y_pitch 0.192
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.144 -y_pitch 0.192

# One SRAM by instance name; the RTL's hierarchy gives u_tile.u_bank0 and so on
proc find_sram {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one SRAM matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc snap {value grid} {
  expr {(($value + $grid / 2) / $grid) * $grid}
}

# Lower-left corner, orientation; firm so that placement leaves it
#
# Every SRAM pin is an M4 square whose centre lies 0.060 um plus whole
# 0.048 um pitches above the macro's origin, and the kit's M4 tracks start at
# 0.012 um, so the origin goes down to a multiple of 0.048 um (up at the core
# edge). Stacked banks differ by a whole number of pitches and move alike. Off
# by half a pitch, the detailed router found no path out of the decision
# memories' pins (DRT-0255 in the first detailed route).
proc put_sram {inst x y orientation} {
  global y0
  set pitch [dbu 0.048]
  set y [expr {($y / $pitch) * $pitch}]
  if {$y < $y0} {
    incr y $pitch
  }
  place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Banks. The pins of every SRAM are on its west edge in R0, so R0 faces west
# and MY faces east. Two banks stand stacked at each side edge facing the
# middle, and two back to back in the middle column on the pipe (south) side,
# so every bank's pins face a channel of logic that runs north to the array.
# The side stacks sit at the spine end, beside the array, because the array's
# reads from these banks and its write-backs to them are among the slice's
# longest wires.
set x_mid [snap [expr {($x0 + $x1) / 2}] $site_w]
set stack_y [expr {$y1 - 2 * $bank_h}]
put_sram [find_sram *u_bank0*] $x0 $stack_y MY
put_sram [find_sram *u_bank1*] $x0 [expr {$y1 - $bank_h}] MY
put_sram [find_sram *u_bank2*] [expr {$x1 - $bank_w}] $stack_y R0
put_sram [find_sram *u_bank3*] [expr {$x1 - $bank_w}] [expr {$y1 - $bank_h}] R0

# Decision memories: the two edge memories and the program memory stand
# stacked at the west edge below the bank stack, facing east into the
# decision stage at the side-information pins. In the middle column the
# decision stage sat west of them while u_hedge faced east, so all its nets
# crossed the column on M6, and global routing of run 4's placement
# overflowed there (11,867 overflows at x 90 to 120 um, y 0 to 50 um).
set edge_w [dbu 8.360]
set edge_h [dbu 33.600]
set edge_rows [expr {(($edge_h + $row_h - 1) / $row_h) * $row_h}]
put_sram [find_sram *u_vedge*] $x0 $y0 MY
put_sram [find_sram *u_hedge*] $x0 [expr {$y0 + $edge_rows}] MY
set ucode [find_sram *u_ucode*]
set ucode_h [[$ucode getMaster] getHeight]
set ucode_y [expr {$y0 + 2 * $edge_rows}]
put_sram $ucode $x0 $ucode_y MY
set ucode_top [expr {$ucode_y + $ucode_h}]

# Middle column: the last two banks back to back, at the height they had
# above the decision memories, so that they stay near the array and logic
# runs under them between the two groups of pipe pins
set pair_y [expr {$y0 + (($ucode_h + $row_h - 1) / $row_h) * $row_h + $edge_rows}]
put_sram [find_sram *u_bank4*] [expr {$x_mid - $bank_w}] $pair_y R0
put_sram [find_sram *u_bank5*] $x_mid $pair_y MY

# Held right band: at the spine edge beside the array, facing it across a
# 14 um channel from the east banks' pins
set channel [dbu 14.0]
set rband_x [snap [expr {$x1 - $bank_w - $channel - $edge_w}] $site_w]
put_sram [find_sram *u_rband*] $rband_x [expr {$y1 - $edge_h}] R0

# Rows and taps. Rows stop 2 um from an SRAM's sides and a row above and
# below it; any piece shorter than 14 um would have no tap and is dropped.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2.0 -halo_width_y 0.27 -row_min_width 14.0

# Gaps under 14 um between stacked SRAMs get no tap, so they stay empty. The
# gap between the program memory and bank 0 is left open: its rows run on
# east from the core edge with their end caps and taps, and a blockage there
# took the end caps out of their rows (DPL-0033 in run 6).
proc block_gap {x_low y_low x_high y_high} {
  if {$y_high > $y_low && $y_high - $y_low < [dbu 14.0]} {
    odb::dbBlockage_create [ord::get_db_block] $x_low $y_low $x_high $y_high
  }
}
block_gap [expr {$x1 - $bank_w}] $y0 $x1 $stack_y

# Pins on M3 over the logic channels, where M3 is free of SRAMs. Pipe ports
# on the south edge: side information and blocks west of the middle column
# near the decision stage, the line store east of it. Spine ports on the
# north edge between the corner banks and the band memory: configuration
# west, clock and test in the middle, filtered blocks east.
proc bus {name width} {
  set pins {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend pins "$name\[$bit\]"
  }
  return $pins
}
proc pin_group {edge x_low x_high pins} {
  set_io_pin_constraint -region $edge:[um $x_low]-[um $x_high] -pin_names $pins
  set_io_pin_constraint -group -order -pin_names $pins
}

set margin [dbu 3.0]
set west_low [expr {$x0 + $bank_w + $margin}]
set west_high [expr {$x_mid - $bank_w - $margin}]
set east_low [expr {$x_mid + $bank_w + $margin}]
set east_high [expr {$x1 - $bank_w - $margin}]
set north_high [expr {$rband_x - $margin}]
set north_test [expr {$west_low + ($north_high - $west_low) / 4}]
set north_out [expr {$north_test + [dbu 6.0]}]

pin_group bottom $west_low $west_high [concat side_valid side_ready [bus side_data 64] \
  blk_valid blk_ready blk_start [bus blk_data 160]]
pin_group bottom $east_low $east_high [concat line_valid line_ready [bus line_data 160]]
pin_group top $west_low $north_test [concat cfg_valid cfg_ready [bus cfg_data 64]]
pin_group top $north_test $north_out [concat rst_n scan_en test_mode [bus scan_in 4] clk [bus scan_out 4]]
pin_group top $north_out $north_high [concat out_valid out_ready [bus out_addr 36] [bus out_data 160]]
place_pins -hor_layers M4 -ver_layers M3 -min_distance 2 -min_distance_in_tracks

write_db $build/2_floorplan.odb
