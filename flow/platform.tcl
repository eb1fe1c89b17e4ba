# ASAP7 views at the slow corner, shared by the OpenROAD stages
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
set sram_masters {fakeram_256x128 fakeregfile_128x64 fakeram7_64x28}

source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach macro $sram_masters {
  read_liberty $platform/lib/NLDM/$macro.lib
}

proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {um} { ord::microns_to_dbu $um }

# The floorplan starts from the netlist, later stages from a database
proc read_views {} {
  global platform sram_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $sram_masters {
    read_lef $platform/lef/$macro.lef
  }
}

# Wire RC and the cells that repair may use, once a design is loaded. The thin
# cells congest M1, and the flops without a scan twin must not come back.
proc platform_setup {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQNx* DFFASRHQNx1_* DFFLQ* DHL* DLL*}]
}
