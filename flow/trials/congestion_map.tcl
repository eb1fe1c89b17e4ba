# Trial script, outside the flow and CI: routes a slice database globally
# again with the global-route stage's layers and adjustments and writes the
# router's congestion heat map (0.57 um gcells, use in percent of capacity)
# as CSV, for flow/trials/map_bins.py. The slice run 28 record's congestion
# figures come from it. Run with the GUI offscreen:
#
#   CHECK_ODB=build/dbf_slice/6_1_global.odb OUT=heat.csv BUILD_DIR=build/dbf_slice \
#   PLATFORM_DIR=$FLOW_HOME/platforms/asap7 QT_QPA_PLATFORM=offscreen \
#   openroad -gui -no_init -no_splash flow/trials/congestion_map.tcl
if {[catch {
  source [file join [file dirname [info script]] .. platform.tcl]
  read_db $::env(CHECK_ODB)
  set_routing_layers -signal M2-M6 -clock M4-M6
  foreach {layer adjustment} {M2 0.15 M3 0.10 M4 0 M5 0.10 M6 0} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 50 -allow_congestion
  gui::dump_heatmap Routing $::env(OUT)
} message]} {
  puts "Error: $message"
  exit 1
}
exit
