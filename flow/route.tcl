# Detailed route of the globally routed slice, on the guides saved with it
source [file join [file dirname [info script]] platform.tcl]
read_db $build/6_1_global.odb
set reports $build/reports
file mkdir $reports

detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 -verbose 1
check_antennas -report_file $reports/antennas.rpt
write_db $build/6_route.odb
