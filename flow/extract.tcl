# Extraction at each RC corner

source flow/settings.tcl
source flow/load.tcl
set stage $::env(FLOW_EXTRACT)
read_db $build/$stage.odb

# Extract the routed wires
# Extraction reorders each net's wire into long paths, and the detailed router can't read some of those back
# (DRT-1010 on the jogs onto SRAM pins), so it runs in a session of its own and the database is not saved.
# The kit's rules give one typical extraction, whose capacitance is scaled to the minimum and maximum RC corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/$stage.spef
foreach {corner scale} $extraction_scale {
  exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $build/$stage.spef > $build/${stage}_$corner.spef
  puts "extract: wrote $build/${stage}_$corner.spef"
}
