# Routed layout picture of a finished level, for the run records
if {[catch {
  read_db $::env(BUILD_DIR)/7_final.odb
  set die [[ord::get_db_block] getDieArea]
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  save_image -resolution 0.25 -area $area [file normalize $::env(BUILD_DIR)/reports/$::env(LEVEL)_route.png]
} message]} {
  puts "Error: $message"
  exit 1
}
exit
