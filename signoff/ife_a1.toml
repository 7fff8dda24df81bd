include = ["signoff/ife.limits.toml", "signoff/ife.sources.toml"]
design = "designs/ife_a1.json"
patience = 4

# Rev A1 is rev A's routed database with the line-error change in metal alone, and it is proved equal to the
# synthesized netlist of the patched RTL
[files]
synth = "build/stepping/synth/synth.v"
odb = "build/a1/final.odb"
gds = "build/a1/final.gds"

# What the change keeps of rev A
# Only the spares' connections change, so every cell and fill stays where it is, and only the routing layers
# that the patch nets use may change.
[frozen]
start = "build/flow/final.odb"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change on the spare cells: no cell added, removed, moved or resized, filler included"

# Size of the change
# No cell is added, and the rerouted nets are the patch nets alone.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "patch_nets_rerouted"
value = "nets_rerouted"

# The platform's copy of this Liberty writes max_capacitance as a string, which
# reads as zero, so the kit's own views are named.
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# Scan ports in functional mode, held by case analysis, get the tester's budget
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[mode]]
name = "func"
sdc = ["constraints/ife_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ife_shift.sdc"]

# resets in functional mode
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through ife_reset_sync on each clock"

# resets in shift mode
[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the synchronizers, so the tester drives the resets directly"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement; the RTL ties scan_out low"

# DRC decks
# The extra rule decks are left out, as at a release of over 10,000 cells. On the 11.6 mm2 core of the first
# sign-off run, decks 1, 2, 3 and 5 were clean and decks 0 and 4 had not finished after an hour.
[decks]
extra_rules = false

[power]
mode = "func"
workload = "test=workload"

# Scan lockup latch
[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch where the one scan chain that crosses from the core_clk tree to the cfg_clk tree changes clock; it holds the last core_clk bit for half a cycle, and RESET_B is tied high"

# Outputs fixed by the interface
[[allow]]
what = "constant_output"
names = ["m_axis_tdata[18]", "m_axis_tdata[19]", "m_axis_tdata[20]", "m_axis_tdata[21]", "m_axis_tdata[22]", "m_axis_tdata[23]"]
reason = "the output pixel uses bits 17:0, and bits 23:18 of the 24-bit beat are zero"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the block answers OKAY or SLVERR only, so the low response bit is always 0"

[[allow]]
what = "constant_output"
names = ["s_axil_rdata[16]", "s_axil_rdata[17]", "s_axil_rdata[29]", "s_axil_rdata[30]", "s_axil_rdata[31]"]
reason = "no register has a set bit there: HEIGHT is stored as a multiple of 4 in bits 26:16, INFO reads 0x1FE0 in bits 31:16, and bits 31:29 are unused"

# Inputs ignored by the interface
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "registers are word aligned and address bits 1:0 are ignored"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "only field bits are stored: HEIGHT is rounded down to a multiple of 4 from bits 26:16, and no register has a field above bit 26"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[28]", "s_axis_tdata[29]", "s_axis_tdata[30]", "s_axis_tdata[31]"]
reason = "the input pixel uses bits 27:0 of the 32-bit beat"
