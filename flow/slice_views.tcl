# dbf_slice views for the top: abstract LEF and a timing model of one corner.
# Run once per corner (VIEW_CORNER = ss, tt or ff), since with several corners
# loaded every model takes the slow corner's clock-to-output.
set platform $::env(PLATFORM_DIR)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set_thread_count $::env(THREADS)
file mkdir $views

source $platform/liberty_suppressions.tcl
set kit_corner [dict get {ss SS tt TT ff FF} $corner]
foreach vt {LVT RVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
        # FF has a second, later SIMPLE library; the flow's set is the first
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${kit_corner}_nldm_*.lib*]] 0]
    }
}

# The SRAMs have a typical view only; the slice's SDC derates them
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeram7_64x28} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(SLICE_ODB)
source $platform/setRC.tcl

# A finished slice is timed on its built tree and the finish stage's
# extracted parasitics, so the model carries the tree's insertion delay. The
# SPEF goes in ahead of the SDC, whose port budgets measure the tree.
set spef [file rootname $::env(SLICE_ODB)].spef
set routed [file exists $spef]
set tree_built [expr {$routed || [string match {[5-7]_*} [file tail $::env(SLICE_ODB)]]}]
if {$tree_built} {
    set ::clock_tree_built 1
}
if {$routed} {
    read_spef $spef
}

# The slice's SDC as the flow reads it, test pins free, so that the model
# carries the arcs of both modes. Its input drivers are left out, because
# write_timing_model would count the driving cell into every arc.
set sdc_mode flow
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SLICE_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

if {!$routed} {
    estimate_parasitics -placement
}
if {$tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name dbf_slice_$corner -cell_name dbf_slice $views/dbf_slice_$corner.lib

# One abstract serves every corner, and it is drawn from the floorplan alone,
# so that routing the slice again leaves it unchanged and a top placed and
# routed on it stays valid (the top's macros check compares the abstract that
# its layout was made with). Pins come from write_abstract_lef. The
# obstructions follow the slice's ownership of the layers:
#   implants, M1 to M5  the whole outline: M1 to M4 and M5 are the slice's
#                       alone; the top lands its supply vias on the M5 pins
#   M6                  one band over each pair of slice tracks between two
#                       top-owned ones (top tracks every third from
#                       y = 0.016 um), a wire's half width beyond their
#                       centres, so a top wire on an owned track keeps the
#                       layer's spacing; make check-m6 fails on any slice M6
#                       shape outside these bands
proc abstract_obstructions {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set width [ord::dbu_to_microns [$die dx]]
    set height [ord::dbu_to_microns [$die dy]]
    set text "\n  OBS\n"
    foreach layer {LVTN LVTP M1 M2 M3 M4 M5 RVTN RVTP SLVTN SLVTP} {
        append text "    LAYER $layer ;\n"
        append text [format "      RECT  0 0 %.4f %.4f ;\n" $width $height]
    }
    append text "    LAYER M6 ;\n"
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    # in database units, so that the bands fall exactly on the track grid
    set pitch [expr {64 * $dbu / 1000}]
    set first [expr {16 * $dbu / 1000}]
    set half [expr {[[[ord::get_db_tech] findLayer M6] getWidth] / 2}]
    for {set owned 0} {1} {incr owned} {
        set low [expr {$first + (3 * $owned + 1) * $pitch - $half}]
        set high [expr {$first + (3 * $owned + 2) * $pitch + $half}]
        if {$low >= [$die dy]} break
        set high [expr {min($high, [$die dy])}]
        append text [format "      RECT  0 %.4f %.4f %.4f ;\n" \
            [expr {double($low) / $dbu}] $width [expr {double($high) / $dbu}]]
    }
    append text "  END\n"
    return $text
}

if {$corner eq "ss"} {
    write_abstract_lef $views/dbf_slice.pins.lef
    set handle [open $views/dbf_slice.pins.lef]
    set text [read $handle]
    close $handle
    if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text section]} {
        error "no OBS section in the abstract that write_abstract_lef wrote"
    }
    set handle [open $views/dbf_slice.lef w]
    puts -nonewline $handle [string replace $text {*}$section [abstract_obstructions]]
    close $handle
    file delete $views/dbf_slice.pins.lef
}
