# dbf_top final: filler, final database, DEF and netlist, then timing at SS on extracted parasitics
source [file join [file dirname [info script]] top_setup.tcl]
if {![info exists ::env(FINISH_ODB)]} {
  error "top finish: FINISH_ODB is not set"
}
read_db $::env(FINISH_ODB)
platform_setup
set reports $build/reports
file mkdir $reports

# Plain filler only, because decap cells placed after routing can break
# spacing to wires. The placer wants a filler of each Vt's implant.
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

# Verilog gives instances and wires of a module one name space, and
# insert_buffer numbers a buffer and its output net alike, so the tree's
# delay buffers (clk_delay_*) shared their names with their nets and the
# netlist could not be read back (run 11). Such nets take a suffix.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "nets renamed apart from instances: $renamed"

# The router's patches are lost once parasitics are extracted, so the
# database and DEF are written first. The GDS is streamed from this DEF.
write_db $build/7_final.odb
write_def $build/7_final.def
write_verilog $build/7_final.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_final.spef
read_spef $build/7_final.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/final_setup_ss.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $reports/final_hold_ss.rpt
report_check_types -max_slew -max_capacitance -violators -digits 1 > $reports/final_electrical_ss.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

source [file join [file dirname [info script]] top_clock.tcl]
report_clock_balance $reports/clock_final.rpt
