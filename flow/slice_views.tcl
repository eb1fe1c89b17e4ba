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

# One abstract serves every corner. M1 to M4 are the slice's alone, so they
# are obstructed whole. M5 and M6 keep the slice's own shapes only: the top
# lands its vias on the M5 supply pins and its pads on the top-owned M6 tracks.
proc obstructions {file} {
    set handle [open $file]
    set text [read $handle]
    close $handle
    regexp -indices {\n  OBS\n.*?\n  END\n} $text section
    set layers {}
    set layer ""
    foreach line [split [string range $text {*}$section] "\n"] {
        if {[regexp {^    LAYER (\S+) ;} $line -> layer]} {
            dict set layers $layer ""
        } elseif {[regexp {^\s+RECT} $line]} {
            dict append layers $layer "$line\n"
        }
    }
    return [list $text $section $layers]
}

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/dbf_slice.whole.lef
    write_abstract_lef $views/dbf_slice.shapes.lef
    lassign [obstructions $views/dbf_slice.whole.lef] text section whole
    lassign [obstructions $views/dbf_slice.shapes.lef] - - shapes
    set merged "\n  OBS\n"
    foreach layer [lsort -unique [concat [dict keys $whole] [dict keys $shapes]]] {
        set source [expr {$layer in {M5 M6 M7 M8 M9} ? $shapes : $whole}]
        set rects [expr {[dict exists $source $layer] ? [dict get $source $layer] : ""}]
        if {$rects ne ""} {
            append merged "    LAYER $layer ;\n$rects"
        }
    }
    append merged "  END\n"
    set handle [open $views/dbf_slice.lef w]
    puts -nonewline $handle [string replace $text {*}$section $merged]
    close $handle
    file delete $views/dbf_slice.whole.lef $views/dbf_slice.shapes.lef
}
