# Finish of the routed slice: filler, final database, DEF and netlist, then
# timing on extracted parasitics. FINISH_ODB names the database that make
# hands over: the ECO's 6_3_eco.odb, or 6_route.odb when the ECO stage is
# left out (make dbf_slice_ECO= finish).
set corners {ss ff}
source [file join [file dirname [info script]] platform.tcl]
if {![info exists ::env(FINISH_ODB)]} {
  error "finish: FINISH_ODB is not set"
}
read_db $::env(FINISH_ODB)
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

# Plain filler of each Vt: the placer fills a gap with the Vt of the cells
# beside it (DPL-0050 without). Decap cells put in after routing can break
# spacing to wires.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
# global_connect skips cells marked do-not-touch, which the clock tree's
# buffers are, and left 4,654 supply pins of top run 11 on no net. The mark
# is lifted for the connection and put back.
set untouchable {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend untouchable $inst
  }
}
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}
check_placement -verbose

# The router's patches are lost once parasitics are extracted, so the
# database and DEF are written first
write_db $build/7_final.odb
write_def $build/7_final.def
write_verilog -remove_cells $fillers $build/7_final.v

# Timing in mode func on extracted parasitics, read for each corner ahead of
# the SDC, whose port budgets measure the tree
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build/7_final.spef
}
set ::clock_tree_built 1
set sdc_mode func
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
file delete $reports/final_clock.rpt
foreach scene {ss ff} {
  report_clock_skew -scenes $scene -digits 1 >> $reports/final_clock.rpt
  report_clock_latency -scenes $scene -digits 1 >> $reports/final_clock.rpt
}
report_checks -path_delay max -scenes ss -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/final_setup_ss.rpt
report_checks -path_delay min -scenes ff -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/final_hold_ff.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Cell area without filler and taps
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
puts [format "cell area %.0f um2" [expr {$area / double([dbu 1.0]) / [dbu 1.0]}]]
