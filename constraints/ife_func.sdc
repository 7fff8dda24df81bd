# Functional mode

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 11.764 [get_ports core_clk]
create_clock -name cfg_clk -period 23.528 [get_ports cfg_clk]

# Clock uncertainty
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

# The SoC brings core_clk and cfg_clk to the block on separate branches of its tree. Add their 0.15 ns port
# skew budget to every path between the two clocks, in both directions.
set_clock_uncertainty -setup 0.50 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 0.50 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 0.19 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.19 -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# Scan held off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Transition limit
set_max_transition 1.2 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Video input
set core_edge [at_mean_arrival core_clk]
set video_in [get_ports -filter "direction == input" s_axis_*]
set video_in_ready [get_ports -filter "direction == output" s_axis_*]
set_input_delay {*}$core_edge -max 4.7 $video_in
set_input_delay {*}$core_edge -min 0.0 $video_in
set_output_delay {*}$core_edge -max 4.7 $video_in_ready
set_output_delay {*}$core_edge -min 0.0 $video_in_ready

# Video output
set video_out [get_ports -filter "direction == output" m_axis_*]
set video_out_ready [get_ports -filter "direction == input" m_axis_*]
set_input_delay {*}$core_edge -max 5.9 $video_out_ready
set_input_delay {*}$core_edge -min 0.0 $video_out_ready
set_output_delay {*}$core_edge -max 5.9 $video_out
set_output_delay {*}$core_edge -min 0.0 $video_out

# Register port and interrupt
set cfg_edge [at_mean_arrival cfg_clk]
set register_in [get_ports -filter "direction == input" s_axil_*]
set register_out [get_ports -filter "direction == output" {s_axil_* irq}]
set_input_delay {*}$cfg_edge -max 10.6 $register_in
set_input_delay {*}$cfg_edge -min 0.0 $register_in
set_output_delay {*}$cfg_edge -max 10.6 $register_out
set_output_delay {*}$cfg_edge -min 0.0 $register_out

# Scan ports at the tester budget
set scan_data_in [get_ports scan_in*]
set scan_data_out [get_ports scan_out*]
set_input_delay {*}$core_edge -max 2.353 $scan_data_in
set_input_delay {*}$core_edge -min 0.0 $scan_data_in
set_output_delay {*}$core_edge -max 2.353 $scan_data_out
set_output_delay {*}$core_edge -min 0.0 $scan_data_out

# Resets
# Both resets are asserted asynchronously and, while test_mode is 0, clear both flops of their synchronizers
# directly from the pin. Bound the port to the clear pins of both stages at 5 ns, within half a core_clk cycle,
# and drop the hold check, which an asynchronous input cannot meet by construction.
set_max_delay 5.0 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
