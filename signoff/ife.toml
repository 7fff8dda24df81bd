include = "signoff/ife.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ife/synth.v"
odb = "build/ife/final.odb"
gds = "build/ife/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"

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

[power]
mode = "func"
workload = "test=workload"
