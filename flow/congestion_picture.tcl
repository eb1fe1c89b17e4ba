# Global-route congestion picture of a slice database (CHECK_ODB), for the run records
if {[catch {
  source [file join [file dirname [info script]] platform.tcl]
  read_db $::env(CHECK_ODB)

  # The saved guides are not read back, so the nets are routed again with
  # the global-route stage's layers and adjustments
  set_routing_layers -signal M2-M6 -clock M4-M6
  foreach {layer adjustment} {M2 0.15 M3 0.10 M4 0 M5 0.10 M6 0} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 50 -allow_congestion

  set die [[ord::get_db_block] getDieArea]
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
  gui::fit
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -resolution 0.25 -area $area [file normalize $::env(PICTURE)]
} message]} {
  puts "Error: $message"
  exit 1
}
exit
