# Detailed route of the globally routed slice, on the guides saved with it
source [file join [file dirname [info script]] platform.tcl]
read_db $build/6_1_global.odb
set reports $build/reports
file mkdir $reports

# The first passes do the bulk of the work, and the last few hundred
# markers took longer each pass (run 11). The stage stops after ten passes
# so that a database is saved, and the ECO stage's router, which keeps these
# wires, takes the rest.
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -droute_end_iter 10 -verbose 1
check_antennas -report_file $reports/antennas.rpt
write_db $build/6_route.odb
