# Image fusion engine, rev A: limits of the specification

kind = "block"
kit = "ihp-sg13g2"

# planned size 32,000 cells, ceiling at twice that; the first synthesis gave 67,752 logic cells at LEVELS = 2
cells = 64000

related_clocks = [["core_clk", "cfg_clk"]]

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 1.2

# periods by mode
[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 23.528

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 11.764

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0

# uncertainty in every mode, [hold, setup]
[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.04, 0.35]

# port budgets in func
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 5.9]
output_ns = [0.0, 5.9]

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 10.6]
output_ns = [0.0, 10.6]

# tester budgets in shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 15.0

# ten 2048x64 macros at full size
[[goal]]
figure = "macro_area_um2"
min = 4916000

# one pixel per clock in active lines
[[goal]]
figure = "bench_pixels_per_clock"
min = 1.0

# output latency within 20 input lines plus 40 cycles
[[goal]]
figure = "latency_margin_cycles"
value = "20 * bench_line_cycles + 40 - bench_latency_cycles"
min = 0

# outline fixed at RTL freeze: 56% utilization at 1.5:1, die 4226.40 x 2816.10 um
[[goal]]
figure = "die_area_um2"
min = 11900000
max = 11902000
