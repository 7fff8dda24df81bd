# Scan shift mode

source /opt/signoff/sdc.tcl

# Clocks
# The tester drives both clock ports with one 50 ns clock. Declare it once on each port, with the same waveform,
# so that the port skew budget between the two trees can be added to the paths that cross between them.
create_clock -name core_clk -period 50.0 [get_ports core_clk]
create_clock -name cfg_clk -period 50.0 [get_ports cfg_clk]

# Clock uncertainty
set_clock_uncertainty -setup 0.35 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

# The two clock ports are reached on separate branches of the tester's clock tree. Add their 0.15 ns port skew
# budget to every path between them, in both directions.
set_clock_uncertainty -setup 0.50 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -setup 0.50 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 0.19 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.19 -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# Shift enabled and reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Tester budgets on the core_clk ports
set core_edge [at_mean_arrival core_clk]
set core_in [get_ports -filter "direction == input" {s_axis_* m_axis_* scan_in* core_rst_n}]
set core_out [get_ports -filter "direction == output" {s_axis_* m_axis_* scan_out*}]
set_input_delay {*}$core_edge -max 10.0 $core_in
set_input_delay {*}$core_edge -min 0.0 $core_in
set_output_delay {*}$core_edge -max 10.0 $core_out
set_output_delay {*}$core_edge -min 0.0 $core_out

# Tester budgets on the cfg_clk ports
set cfg_edge [at_mean_arrival cfg_clk]
set cfg_in [get_ports -filter "direction == input" {s_axil_* cfg_rst_n}]
set cfg_out [get_ports -filter "direction == output" {s_axil_* irq}]
set_input_delay {*}$cfg_edge -max 10.0 $cfg_in
set_input_delay {*}$cfg_edge -min 0.0 $cfg_in
set_output_delay {*}$cfg_edge -max 10.0 $cfg_out
set_output_delay {*}$cfg_edge -min 0.0 $cfg_out
