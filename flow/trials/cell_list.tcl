# Trial script, outside the flow and CI: lists every instance of a slice
# database with its master, box (um) and count of signal pins, for the cell
# density bins of flow/trials/map_bins.py (slice run 28's record):
#
#   CHECK_ODB=build/dbf_slice/5_cts.odb OUT=cells.txt openroad -no_init -no_splash -exit flow/trials/cell_list.tcl
read_db $::env(CHECK_ODB)
set out [open $::env(OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  set box [$inst getBBox]
  set pins 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      incr pins
    }
  }
  puts $out [list [$inst getName] [[$inst getMaster] getName] [[$inst getMaster] isBlock] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] $pins]
}
close $out
