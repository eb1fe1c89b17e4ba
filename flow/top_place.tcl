# dbf_top placement: timing-driven global placement, the top's own scan chains, repair, detailed placement
source [file join [file dirname [info script]] top_setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
read_db $build/3_pdn.odb
platform_setup

# Mode func, test pins held. With them free, each slice's view times scan_en
# against the slice's whole scan-enable tree (1.7 ns of setup), and that one
# arc swamps every real path in the timing-driven steps.
read_sdc $::env(SDC_FILE)
set_routing_layers -signal M2-M7 -clock M2-M7

global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

# Chains 0 and 1 are the top's own; the slices' chains pass through the RTL
set lengths [stitch_scan_chains 2]
file mkdir $build/reports
set handle [open $build/reports/scan_chains.rpt w]
for {set chain 0} {$chain < 2} {incr chain} {
  puts $handle "chain $chain scan_in\[$chain\] -> scan_out\[$chain\] [lindex $lengths $chain] flops"
}
close $handle
write_db $build/4_1_global.odb

estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -setup_margin 10

# The write-channel regions have steered global placement. The legaliser takes
# any region as a fence against every other cell, port buffers included, so
# they go before it. Legalisation then moves cells 0.3 um on average.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose

# Port and repair buffers join the supply nets
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $build/4_place.odb
