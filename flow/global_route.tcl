# Global route

source flow/settings.tcl
source flow/load.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints constraints/ife_flow.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set reports $build/reports
file mkdir $reports

# Antenna diodes at the SRAMs
source flow/macro_diodes.tcl
set block [ord::get_db_block]
insert_macro_diodes $block $sram $antenna_cell $tie_masters
detailed_placement
check_placement -verbose
global_connect
check_macro_diodes $block $sram $antenna_cell $tie_masters

# Routing layers and capacity
# Metal2 and Metal3 keep most of their tracks for the detailed router, which runs far faster when they are not
# filled to the brim. Metal4 and Metal5 are nearly free in the band.
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route
puts "route: global routing"
pin_access
global_route -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# Repair with global-route parasitics
# Extracted wires gave up to 12% more slew than the global-route estimate, so slew and capacitance are repaired
# with a margin. As at placement, test_mode is released from its case analysis while its net is repaired.
puts "route: repairing the design"
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
set_case_analysis 0 [get_ports test_mode]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_repair.rpt
estimate_parasitics -global_routing
puts "route: repairing setup and hold"
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_timing.rpt

# Repair antennas
puts "route: repairing antennas"
repair_antennas $antenna_cell -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $reports/grt_antennas.rpt
global_connect

write_db $build/grt.odb
puts "route: wrote $build/grt.odb"

# Report
estimate_parasitics -global_routing
report_design_area
puts "route: setup at the slow corner"
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  > $reports/grt_timing.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3
foreach corner {slow fast} {
  puts "route: hold at the $corner corner"
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end -digits 3
}
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
source flow/report_sram.tcl
report_sram_timing grt
