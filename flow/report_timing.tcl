# Timing after placement

source flow/settings.tcl
source flow/load.tcl
read_db $build/placed.odb
read_constraints constraints/ife_func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

set reports $build/reports
file mkdir $reports

# Worst setup paths at the slow corner
puts "timing: setup at the slow corner"
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 3 \
  > $reports/placed_timing.rpt
report_worst_slack -max -digits 3
report_tns -max -digits 3

# SRAM read paths
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram" *]]
set sram_outputs [get_pins -filter "direction == output" $sram_pins]
set sram_inputs [get_pins -filter "direction == input && name =~ A_* && name !~ A_BIST* && name != A_CLK" $sram_pins]
report_checks -path_delay max -scenes slow -through $sram_outputs -group_path_count 10 -digits 3 \
  > $reports/placed_sram_read.rpt
report_checks -path_delay max -scenes slow -through $sram_outputs -format end -group_path_count 10 -digits 3

# Hold at the SRAM inputs at both corners
foreach corner {slow fast} {
  puts "timing: hold at the SRAM inputs, $corner corner"
  report_checks -path_delay min -scenes $corner -to $sram_inputs -format end -group_path_count 2000 -digits 3 \
    > $reports/placed_sram_hold_$corner.rpt
  report_checks -path_delay min -scenes $corner -to $sram_inputs -group_path_count 1 -digits 3
}

# Hold everywhere
foreach corner {slow fast} {
  puts "timing: hold, $corner corner"
  report_checks -path_delay min -scenes $corner -group_path_count 1 -format end -digits 3
}

# Design figures
report_design_area
report_check_types -max_slew -max_capacitance -violators
puts "timing: wrote $reports/placed_timing.rpt"
