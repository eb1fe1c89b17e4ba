# dbf_slice supply grid: M1 and M2 rails, M5 straps as the slice's supply pins, no M6
source [file join [file dirname [info script]] platform.tcl]
read_db $build/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top joins the M5 straps from its own M7 straps above them, with vias
# whose M6 pads stand on the top's own M6 tracks, so the slice needs no M6.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Run 11 dropped 2.21% on VDD at a clock buffer, against the slice's 1%,
# with the rails fed by a via stack every 5.4 um: straps every 2.7 um halve
# both the current of each stack and the rail length to the nearest one.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM supply pins are M4 bars across the macro; the M5 straps that cross
# it take them, so the macro grids only add the vias
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo {2.0 0.27 2.0 0.27}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

write_db $build/3_pdn.odb
