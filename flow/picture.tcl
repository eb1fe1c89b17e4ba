# Placement density picture of a placed level, for the run records
if {[catch {
  read_db $::env(BUILD_DIR)/4_place.odb
  set die [[ord::get_db_block] getDieArea]
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  save_image -resolution 0.5 -area $area [file normalize $::env(BUILD_DIR)/reports/$::env(LEVEL)_place.png]
} message]} {
  puts "Error: $message"
  exit 1
}
exit
