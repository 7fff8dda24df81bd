# Functional mode, rev B

source constraints/ife_func.sdc

# Hold uncertainty
# Rev B's qualification adds an aging guard, which raises the hold uncertainty from 0.04 to 0.06 ns in each clock.
set_clock_uncertainty -hold 0.06 [all_clocks]

# The SoC brings core_clk and cfg_clk to the block on separate branches of its tree. Their 0.15 ns port skew
# budget stays on top of the 0.06 ns on every path between the two clocks, in both directions.
set_clock_uncertainty -hold 0.21 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_clock_uncertainty -hold 0.21 -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# Transition limit
# The limit holds on clock nets too, so it is also set on the clock paths, where the clock tree report reads it.
set_max_transition 0.75 [current_design]
set_max_transition -clock_path 0.75 [all_clocks]
