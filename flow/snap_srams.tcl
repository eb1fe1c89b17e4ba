# SRAMs of a database made before the floorplan put them on the M4 track
# grid are moved down (up at the core edge) by under one pitch, and the supply
# grid is taken out, so that the pdn stage builds it again on them. Used on
# the tree of run dbf_slice_place_8, whose floorplan came before the fix.
source [file join [file dirname [info script]] platform.tcl]
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set core_low [[$block getCoreArea] yMin]
set pitch [dbu 0.048]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $sram_masters} {
    continue
  }
  lassign [$inst getLocation] x y
  set snapped [expr {($y / $pitch) * $pitch}]
  if {$snapped < $core_low} {
    incr snapped $pitch
  }
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x $snapped
  $inst setPlacementStatus $status
  puts [format "%s moved %+.3f um" [$inst getName] [um [expr {$snapped - $y}]]]
}

pdngen -ripup
check_placement -verbose
write_db $::env(OUT_ODB)
