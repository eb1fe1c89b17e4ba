# dbf_top, mode func (times in ps, loads in fF)

# Clock
create_clock -name clk -period 841.7 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Functional mode holds both test pins low
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {pipe*_blk_ready pipe*_side_ready pipe*_line_valid pipe*_line_data*}]
set_load 10 [get_ports {cmd_ready fbw*_valid fbw*_addr* fbw*_data*}]
set_load 4 [get_ports scan_out*]

# 5% on-chip variation. The slices come with a view for every corner, so no
# instance here needs the 10% of a typical-only model.
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Pipes: 340 ps each way, since the pipes abut the cluster
set pipe_in [get_ports {pipe*_blk_valid pipe*_blk_start pipe*_blk_data* pipe*_side_valid pipe*_side_data* pipe*_line_ready}]
set pipe_out [get_ports {pipe*_blk_ready pipe*_side_ready pipe*_line_valid pipe*_line_data*}]
set_input_delay {*}$outside -max 340 $pipe_in
set_input_delay {*}$outside -min 0 $pipe_in
set_output_delay {*}$outside -max 340 $pipe_out
set_output_delay {*}$outside -min 0 $pipe_out

# Command channel: 420 ps, from the fabric across the die
set cmd_in [get_ports {cmd_valid cmd_data*}]
set_input_delay {*}$outside -max 420 $cmd_in
set_input_delay {*}$outside -min 0 $cmd_in
set_output_delay {*}$outside -max 420 [get_ports cmd_ready]
set_output_delay {*}$outside -min 0 [get_ports cmd_ready]

# Write channels: 460 ps
set fbw_out [get_ports {fbw*_valid fbw*_addr* fbw*_data*}]
set_input_delay {*}$outside -max 460 [get_ports fbw*_ready]
set_input_delay {*}$outside -min 0 [get_ports fbw*_ready]
set_output_delay {*}$outside -max 460 $fbw_out
set_output_delay {*}$outside -min 0 $fbw_out

# Test ports: 30% of the period
set test_in [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -max 252.5 $test_in
set_input_delay {*}$outside -min 0 $test_in
set_output_delay {*}$outside -max 252.5 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# rst_n is asynchronous at the pin and reaches only the two-flop synchroniser
# in top_reset. Its wire is bounded to one period, and hold does not apply.
set_max_delay 841.7 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# scan_en is held low in this mode, so scan_in reaches only the unselected SI
# leg of each chain's first scan flop
set_false_path -from [get_ports scan_in*]
