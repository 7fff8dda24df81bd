# Constraints of one mode, as read on the routed design

set build $::env(HANDOFF_BUILD)
set views $::env(HANDOFF_VIEWS)
set mode $::env(HANDOFF_MODE)
set sram RM_IHPSG13_1P_2048x64_c2_bm_bist
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Read the routed design at both corners
# The port budgets then count from the register nearest the mean clock arrival at both corners together.
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_views/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_views/lib/${sram}_fast_1p32V_m55C.lib
read_db $build/final.odb
read_spef -corner slow $::env(HANDOFF_PARASITICS)/slow_1p08V_125C.spef
read_spef -corner fast $::env(HANDOFF_PARASITICS)/fast_1p32V_m40C.spef
puts "handoff: read $build/final.odb and its parasitics at both corners"

# Read the constraints with the clock tree built
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
puts "handoff: read $::env(HANDOFF_SDC)"

# Write them out with every budget resolved
# The written file names the reference register of each port budget, so it reads without the sign-off procedures.
write_sdc -no_timestamp -digits 4 $views/ife_top_$mode.sdc
puts "handoff: wrote $views/ife_top_$mode.sdc"
