# dbf_slice constraints in ps and fF. Sign-off reads this file once a mode
# (SIGNOFF_MODE func or shift). The flow reads it with sdc_mode flow: the func
# clock with scan_en and test_mode left free, so that shift paths get hold repair.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::sdc_mode]} {
  set mode $::sdc_mode
}
if {$mode ni {func shift flow}} {
  error "dbf_slice.sdc: unknown mode $mode"
}

# Clock
set period [expr {$mode eq "shift" ? 10000.0 : 841.7}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their own delays get 10%
set srams [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# Test pins per mode: scan_en selects the scan path, test_mode opens the clock gates
if {$mode eq "func"} {
  # Functional mode holds both test pins low
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} elseif {$mode eq "shift"} {
  # Shift mode holds both test pins high
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Boundary electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Pipe ports: the pipes abut the cluster and the top passes these pins through
# its port buffer with about 6 um of wire. The top's 340 ps budget plus 30 ps
# for that buffer and wire leaves the slice 471.7 ps of the cycle.
set pipe_in [get_ports {blk_valid blk_start blk_data[*] side_valid side_data[*] line_ready}]
set pipe_out [get_ports {blk_ready side_ready line_valid line_data[*]}]

# Spine ports: the top registers them at its spine taps and keeps 40% of the
# cycle for its register, its buffers and up to 100 um of wire to the tap.
set spine_in [get_ports {cfg_valid cfg_data[*] out_ready rst_n}]
set spine_out [get_ports {cfg_ready out_valid out_data[*] out_addr[*]}]

# Test ports: 30% of the cycle, as at the top's own test pins
set test_in [get_ports {scan_en test_mode scan_in[*]}]
set test_out [get_ports {scan_out[*]}]

if {$mode eq "shift"} {
  set pipe_budget [expr {0.30 * $period}]
  set spine_budget [expr {0.30 * $period}]
} else {
  set pipe_budget 370.0
  set spine_budget [expr {0.40 * $period}]
}
set test_budget [expr {0.30 * $period}]

set_input_delay {*}$outside -max $pipe_budget $pipe_in
set_input_delay {*}$outside -min 0 $pipe_in
set_output_delay {*}$outside -max $pipe_budget $pipe_out
set_output_delay {*}$outside -min 0 $pipe_out

set_input_delay {*}$outside -max $spine_budget $spine_in
set_input_delay {*}$outside -min 0 $spine_in
set_output_delay {*}$outside -max $spine_budget $spine_out
set_output_delay {*}$outside -min 0 $spine_out

set_input_delay {*}$outside -max $test_budget $test_in
set_input_delay {*}$outside -min 0 $test_in
set_output_delay {*}$outside -max $test_budget $test_out
set_output_delay {*}$outside -min 0 $test_out

if {$mode eq "flow"} {
  # Flow only: scan_en and test_mode change between shift and capture with
  # idle cycles around the change, and both sign-off modes hold them
  # constant. Four cycles keep their 19,000-load nets from steering placement.
  set_multicycle_path -setup 4 -from [get_ports {scan_en test_mode}]
  set_multicycle_path -hold 3 -from [get_ports {scan_en test_mode}]
}
