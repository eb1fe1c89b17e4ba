# Trial, outside the flow and CI: threshold-voltage swaps alone on a finished
# slice database, timed on its SPEF at SS and FF; no cell moves, no wire changes.
# Run from the root of a copy of the repository (it sources flow/platform.tcl):
#   BUILD_DIR=build/dbf_slice PLATFORM_DIR=$FLOW_HOME/platforms/asap7 THREADS=4 \
#   ODB=build/dbf_slice/7_final.odb SPEF=build/dbf_slice/7_final.spef \
#   SDC_FILE=flow/dbf_slice.sdc openroad -no_init -exit flow/trials/slice_vt_swap.tcl
# Writes vtswap.odb, setup_after.rpt and hold_after.rpt in the working folder.
# Slice run 26's trial ran this script with another header comment
# (runs/slice_run_26.rst, ECO trials).
set corners {ss ff}
source flow/platform.tcl
read_db $::env(ODB)
platform_setup
set block [ord::get_db_block]
foreach corner {ss ff} { read_spef -corner $corner $::env(SPEF) }
set ::clock_tree_built 1
set sdc_mode flow
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
proc summary {tag} {
  puts "== $tag"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}
summary before
# The resizer's swaps call back into the global router, which must hold a
# route (signal 11 in addDirtyNet without one): route globally as the ECO
# stage does and open an incremental session, which is never closed
set_routing_layers -signal M2-M6 -clock M4-M6
foreach {layer adjustment} {M2 0.15 M3 0.10 M4 0 M5 0.10 M6 0} {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -allow_congestion
global_route -start_incremental
array set before {}
foreach inst [$block getInsts] { set before([$inst getName]) [[$inst getMaster] getName] }
repair_timing -setup -repair_tns 100 -max_passes 10 -skip_buffer_removal -skip_pin_swap -skip_last_gasp -sequence vt_swap
set swapped 0; set other 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists before($name)]} { incr other; puts "new $name"; continue }
  set m [[$inst getMaster] getName]
  if {$m eq $before($name)} continue
  regsub {_ASAP7_75t_(R|L|SL)$} $m {} a; regsub {_ASAP7_75t_(R|L|SL)$} $before($name) {} b
  if {$a eq $b} { incr swapped } else { incr other; puts "resized $name $before($name) -> $m" }
}
puts "swapped $swapped, other changes $other"
summary after
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 > setup_after.rpt
report_checks -path_delay min -scenes ff -group_path_count 10 -endpoint_path_count 1 -digits 1 > hold_after.rpt
write_db vtswap.odb
