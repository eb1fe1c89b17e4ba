# Slice views and settings that the dbf_top stages add to the platform's
source [file join [file dirname [info script]] platform.tcl]
read_liberty $::env(SLICE_LIB)

proc read_top_views {} {
  read_views
  read_lef $::env(SLICE_LEF)
}

# Top-owned M6 tracks over a slice: every third track, counted in the slice's
# own frame from its first M6 track (y = 0.016 um), starting with track 0
set m6_owned_phase 0
