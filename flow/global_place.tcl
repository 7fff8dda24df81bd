# Global placement

source flow/settings.tcl
source flow/load.tcl
read_db $build/grid.odb
read_constraints constraints/ife_flow.sdc
source $platform/setRC.tcl

# Routing layers for the congestion estimate
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

# Place the cells
# Routability mode is left off. The band holds cells at about 18% of its area, and its congestion estimate never
# came below 1.02, so it spent two thirds of the run inflating and reverting.
puts "global: placing [llength [get_cells *]] instances at a density of $place_density"
global_placement -density $place_density -timing_driven

write_db $build/global.odb
puts "global: wrote $build/global.odb"

# Report
report_design_area
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -max -digits 3
