# ASAP7 views, the slow corner unless a stage asks for more, shared by the OpenROAD stages
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
set sram_masters {fakeram_256x128 fakeregfile_128x64 fakeram7_64x28}

source $platform/liberty_suppressions.tcl

# SS alone by default. A stage that repairs hold sets corners {ss ff} before
# sourcing this file. FF has a second, later SIMPLE library, so the first
# file of each group is taken.
if {![info exists corners]} {
  set corners ss
}
set corner_option {}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  if {[llength $corners] > 1} {
    set corner_option [list -corner $corner]
  }
  set kit_corner [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty {*}$corner_option \
        [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*.lib*]] 0]
    }
  }
  foreach macro $sram_masters {
    read_liberty {*}$corner_option $platform/lib/NLDM/$macro.lib
  }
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
