# dbf_top, mode shift (times in ps, loads in fF)

# Clock: scan shift at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift mode: every scan flop takes its scan input and the clock gates are open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {pipe*_blk_ready pipe*_side_ready pipe*_line_valid pipe*_line_data*}]
set_load 10 [get_ports {cmd_ready fbw*_valid fbw*_addr* fbw*_data*}]
set_load 4 [get_ports scan_out*]

# 5% on-chip variation; the slice views cover every corner
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Every port at 30% of the period
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set inputs [get_ports {pipe*_blk_valid pipe*_blk_start pipe*_blk_data* pipe*_side_valid pipe*_side_data* pipe*_line_ready
                       cmd_valid cmd_data* fbw*_ready scan_en test_mode scan_in*}]
set outputs [all_outputs]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 3000 $outputs
set_output_delay {*}$outside -min 0 $outputs

# rst_n is asynchronous at the pin and reaches only the two-flop synchroniser
# in top_reset. Its wire is bounded to one functional period, and hold does
# not apply.
set_max_delay 841.7 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
