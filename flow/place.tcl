# Placement: timing-driven global placement, scan chains, repair, detailed placement
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] scan.tcl]
# PLACE_FROM_GLOBAL in the environment starts the stage again from its own
# checkpoint after global placement and scan stitching (4_1_global.odb),
# for a run that stopped in the repair below; the rest is the same.
set from_global [info exists ::env(PLACE_FROM_GLOBAL)]
read_db $build/[expr {$from_global ? "4_1_global.odb" : "3_pdn.odb"}]
platform_setup
set sdc_mode flow
read_sdc $::env(SDC_FILE)
set_routing_layers -signal M2-M6 -clock M2-M6

if {!$from_global} {
  # Partial blockages, found from the SRAMs' boxes.
  #
  # The transpose array's select logic lies north-east of the middle bank pair
  # and west of the east bank stack. Run 20's detailed route left 3,981 of its
  # 4,518 markers in x 120 to 200, y 120 to 200 um, where the global route
  # showed no overflow but the cells' pins and the wires through the region
  # take all of M2 and M3. At 75% the placer fills the region to 45% of its
  # area instead of 60% and moves the rest west, where there is room. With the
  # region ending 20 um below the band memory (run 23), the router left the
  # region nearly clean and 711 markers in the strip between its north edge
  # and the band memory (x 170 to 185, y 201 to 222 um), so it now reaches the
  # band memory's south edge.
  #
  # Run 23's other cluster, 664 markers at x 147 to 182, y 45 to 73 um, lies
  # south-east of the middle banks, between their south end and the east bank
  # stack, where the cells that the first region moved out had gathered. That
  # area gets a milder cap of 85%, so that they go west of the middle banks
  # rather than south.
  proc macro_box {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
        set box [$inst getBBox]
        return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
          [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
    error "no SRAM matches $pattern"
  }
  set middle [macro_box *u_bank5*]
  set east [macro_box *u_bank2*]
  set band [macro_box *u_rband*]
  set select_region [list [expr {[lindex $middle 2] - 8.0}] [expr {[lindex $middle 3] - 5.0}] \
    [expr {[lindex $east 0] - 4.0}] [lindex $band 1]]
  create_blockage -region $select_region -max_density 75
  puts "select logic region $select_region at 75%"
  # Runs 25 to 27 left their last markers in one cluster at the select
  # region's west edge (run 27: 284 of 325 at x 100 to 140, y 160 to 180 um),
  # where the cells that the region's cap moves out gather against it at the
  # full density. A milder cap over a 26 um strip west of the region, as
  # tall as the region, spreads them further west, where the area between the
  # west bank stack and the middle column has room.
  set select_west_region [list [expr {[lindex $select_region 0] - 26.0}] [lindex $select_region 1] \
    [lindex $select_region 0] [lindex $select_region 3]]
  create_blockage -region $select_west_region -max_density 80
  puts "strip west of the select region $select_west_region at 80%"
  set south_east_region [list [expr {[lindex $middle 2] - 8.0}] [lindex $middle 1] \
    [expr {[lindex $east 0] - 4.0}] [lindex $east 1]]
  create_blockage -region $south_east_region -max_density 85
  puts "south-east region $south_east_region at 85%"

  global_placement -timing_driven -density 0.60 -pad_left 1 -pad_right 1

  # The legaliser treats a partial blockage as a full one and would empty the
  # region, so it goes once the global placement has spread the cells.
  foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] < 100} {
      odb::dbBlockage_destroy $blockage
    }
  }

  # Chains follow the placement, then every port gets its own buffer
  set lengths [stitch_scan_chains 4]
  file mkdir $build/reports
  set handle [open $build/reports/scan_chains.rpt w]
  for {set chain 0} {$chain < 4} {incr chain} {
    puts $handle "chain $chain scan_in\[$chain\] -> scan_out\[$chain\] [lindex $lengths $chain] flops"
  }
  close $handle

  # Buffers that timing-driven placement added need their supply pins
  global_connect
  write_db $build/4_1_global.odb
  if {[info exists ::env(STOP_AFTER_GLOBAL)]} {
    exit
  }
}

estimate_parasitics -placement
buffer_ports
repair_design

# Setup repair on the worst half of the failing endpoints. Run 4 stopped at
# four passes on a fifth of them with the worst slack still improving and
# 2,339 endpoints failing; the tree stage repairs again with clocks built.
repair_timing -setup -repair_tns 50 -max_passes 8

# A second repair over every failing endpoint. In slice run 18 the scan
# enable pins of u_out came out of global placement at -574.7 ps and took
# the first repair's effort, which stopped at -49.4 ps with 546 endpoints
# failing; a second repair on that database reached -45.0 ps with 29.
repair_timing -setup -repair_tns 100 -max_passes 8

# A third repair over what is left. On slice run 20's placed database (the
# same as run 18's) it took the worst slack from -46.0 ps to -42.8 ps and the
# failing endpoints from 113 to 29, all in lane 1's copies of the chroma
# long and strong decisions (trial with up to 30 passes, on the legalized
# placement; here it runs before legalization).
repair_timing -setup -repair_tns 100 -max_passes 30

# The repair swaps the threshold voltage of gates on a path, not of the
# register that ends it. Each register that still ends a failing path takes
# the super-low threshold version of its own cell, with the same footprint
# and pins and a setup time about 3.5 ps shorter at SS: on the same trial
# database 27 registers took -42.8 ps to -39.5 ps.
proc swap_failing_registers {} {
  set db [ord::get_db]
  set swapped 0
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set inst [[get_property $path endpoint] instance]
    set cell [[$inst liberty_cell] name]
    if {![regexp {^(S?DF\w+)_ASAP7_75t_(L|R)$} $cell -> base vt]} continue
    if {[$db findMaster ${base}_ASAP7_75t_SL] eq "NULL"} continue
    replace_cell [get_full_name $inst] ${base}_ASAP7_75t_SL
    incr swapped
  }
  puts "registers on failing paths swapped to super-low threshold: $swapped"
}
swap_failing_registers
global_connect

detailed_placement
optimize_mirroring
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $build/4_place.odb
