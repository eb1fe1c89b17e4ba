# Slice views and settings that the dbf_top stages add to the platform's
source [file join [file dirname [info script]] platform.tcl]

# The slice's timing view of each corner that the stage loads: SLICE_LIB is
# the SS view, and the others lie beside it (dbf_slice_ff.lib)
if {[llength $corners] > 1} {
  foreach corner $corners {
    read_liberty -corner $corner [string map [list _ss.lib _$corner.lib] $::env(SLICE_LIB)]
  }
} else {
  read_liberty $::env(SLICE_LIB)
}

proc read_top_views {} {
  read_views
  read_lef $::env(SLICE_LEF)
}

# Top-owned M6 tracks over a slice: every third track, counted in the slice's
# own frame from its first M6 track (y = 0.016 um), starting with track 0
set m6_owned_phase 0

# Routing layers and capacity, for global and detailed routing and the ECO.
# M8 and M9 carry the bump mesh alone. Over a slice, its abstract obstructs
# M1 to M5 whole and, on M6, each pair of slice tracks between two top-owned
# ones (flow/slice_views.tcl), so the detailed router keeps to the owned
# tracks (run 11, routed on an abstract of the slice's own shapes, put 42 M5
# shapes inside slices 3 and 7). Global routing gets the same: no M5
# capacity over a slice, and a third of M6.
proc top_routing_settings {} {
  set block [ord::get_db_block]
  set_routing_layers -signal M2-M7 -clock M2-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  foreach cell [get_cells u_slice*] {
    set box [[$block findInst [get_full_name $cell]] getBBox]
    set region [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    set_global_routing_region_adjustment $region -layer M5 -adjustment 1.0
    set_global_routing_region_adjustment $region -layer M6 -adjustment 0.67
  }
}
