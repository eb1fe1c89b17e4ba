# Global-routing layers and capacity of the slice, shared by its global-route
# and ECO stages (and the congestion picture), so that each global route
# sees the same capacity.
#
# The overflow lies over the middle column of memories, which only M6 crosses
# horizontally, so M4 and M6 keep their full capacity. M2 keeps some room
# for pin access.
#
# The band between the west and east bank stacks' seams (the south edges of
# u_bank1 and u_bank3), from the middle column's west edge to 25 um short of
# the east stack and from 5 um below the seams to 20 um above them, carries
# the slice's heaviest east-west traffic. Run 28's global route used 86 to
# 91% of its capacity on average in 10 um bins at x 100 to 170, y 170 to 190
# um, against 66 to 82% in the bins north and south of it, and its detailed
# route left 175 of its 268 markers at x 120 to 140, y 160 to 180 um, mostly
# on M2 and M3 (shorts, end-of-line and spacing), where the cells stand at
# only 35 to 45% of the area. Less capacity in the band on M2 to M5 makes the
# global router take part of that traffic north and south of it.
proc slice_routing_settings {} {
  set_routing_layers -signal M2-M6 -clock M4-M6
  foreach {layer adjustment} {M2 0.15 M3 0.10 M4 0 M5 0.10 M6 0} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  set band [slice_seam_band]
  foreach {layer adjustment} {M2 0.35 M3 0.30 M4 0.15 M5 0.25} {
    set_global_routing_region_adjustment $band -layer $layer -adjustment $adjustment
  }
}

# The seam band's box in microns, found from the memories' boxes
proc slice_seam_band {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set boxes [$inst getName] [$inst getBBox]
    }
  }
  foreach name {u_tile.u_bank1.u_macro u_tile.u_bank3.u_macro u_tile.u_bank4.u_macro u_tile.u_bank2.u_macro} {
    if {![dict exists $boxes $name]} {
      error "slice_seam_band: no memory $name"
    }
  }
  set seam_west [ord::dbu_to_microns [[dict get $boxes u_tile.u_bank1.u_macro] yMin]]
  set seam_east [ord::dbu_to_microns [[dict get $boxes u_tile.u_bank3.u_macro] yMin]]
  if {$seam_west != $seam_east} {
    error "slice_seam_band: the bank stacks' seams differ ($seam_west, $seam_east)"
  }
  set west [ord::dbu_to_microns [[dict get $boxes u_tile.u_bank4.u_macro] xMin]]
  set east [expr {[ord::dbu_to_microns [[dict get $boxes u_tile.u_bank2.u_macro] xMin]] - 25.0}]
  return [list $west [expr {$seam_west - 5.0}] $east [expr {$seam_west + 20.0}]]
}
