# Timing model of one mode and corner

set build $::env(HANDOFF_BUILD)
set views $::env(HANDOFF_VIEWS)
set revision $::env(HANDOFF_REVISION)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sram RM_IHPSG13_1P_2048x64_c2_bm_bist
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Read the routed design at one corner
# Each corner gets an OpenROAD run of its own, because with several loaded the fast model takes the slow
# clock-to-output.
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
read_liberty $sram_views/lib/${sram}_$sram_corner($corner).lib
read_db $build/final.odb
puts "handoff: read $build/final.odb at the $corner corner"

# Read the parasitics that sign-off extracted
set spef $::env(HANDOFF_PARASITICS)/$cell_corner($corner).spef
read_spef $spef
puts "handoff: read $spef"

# Read the constraints without the input drivers
# The model would count the driving cell into every input arc, so set_driving_cell is skipped while the SDC is read.
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {
  puts "handoff: skipped set_driving_cell on [llength [lindex $args end]] ports"
}
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
puts "handoff: read $::env(HANDOFF_SDC)"

# Read the parasitics again
# The timer reduces the port nets while the SDC computes its clock arrivals, with the output loads in place, and
# write_timing_model then adds the load again from the driver's table. Read before the SDC alone, the outputs of
# release 1.0's models were 14 to 24 ps late at the slow corner.
read_spef $spef
puts "handoff: read $spef again"

# Write the model
set library ife_top_${revision}_${mode}_$corner
write_timing_model -library_name $library -cell_name ife_top $views/ife_top_${mode}_$corner.lib
puts "handoff: wrote $views/ife_top_${mode}_$corner.lib"
