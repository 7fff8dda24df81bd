# Rev A1's GDS through the kit's main and extra DRC decks
# ife.toml leaves the extra decks out, as a release of this size does, and an including file cannot turn them back
# on. This file takes the limits and sources alone, so that chip integration gets the full deck on the released GDS.
include = ["signoff/ife.limits.toml", "signoff/ife.sources.toml"]
design = "designs/ife_a1.json"
patience = 12

[files]
synth = "build/stepping/synth/synth.v"
odb = "build/a1/final.odb"
gds = "build/a1/final.gds"

# The platform's copy of this Liberty writes max_capacitance as a string, which
# reads as zero, so the kit's own views are named.
[[macro]]
name = "RM_IHPSG13_1P_2048x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[decks]
extra_rules = true
