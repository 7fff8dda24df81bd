# Flat port timing for the model comparison

set netlist $::env(COMPARE_NETLIST)
set spef $::env(COMPARE_SPEF)
set sdc $::env(COMPARE_SDC)
set corner $::env(COMPARE_CORNER)
set results $::env(COMPARE_RESULTS)
set sram RM_IHPSG13_1P_2048x64_c2_bm_bist
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
source flow/model_compare_ports.tcl

# Read the routed netlist at one corner
# The macros are read as LEF blocks too, because the mean register arrival leaves out the sinks of block masters.
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram.lef
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
read_liberty $sram_views/lib/${sram}_$sram_corner($corner).lib
read_verilog $netlist
link_design ife_top
puts "model_compare: read $netlist at the $corner corner"

# Read sign-off's parasitics
read_spef $spef
puts "model_compare: read $spef"

# Read the constraints
set drivers $::env(COMPARE_DRIVERS)
read_block_sdc $sdc $drivers
puts "model_compare: read $sdc, input drivers: $drivers"

# Read the parasitics again
# The SDC asks for clock arrivals after its loads are set, but the timer keeps each net's reduced model from then on,
# so the parasitics are read once more before any figure is taken.
read_spef $spef

# Remove the derates
# write_timing_model moves every derate aside while it builds a model, so the flat design is timed without them.
unset_timing_derate
puts "model_compare: derates removed, as in the timing models"

set out [open $results w]

# Record the mean register arrival and the reference registers
foreach clock [all_clocks] {
  set name [get_name $clock]
  set mean [mean_clock_arrival $name]
  puts $out [join [list mean $name [format %.4f $mean]] \t]
  puts "model_compare: $name mean register arrival [format %.4f $mean] ns"
}
foreach key [array names ::clock_arrival::chosen] {
  lassign [split $key ,] name pin
  set arrival [::clock_arrival::at_vertex [lindex [$::clock_arrival::chosen($key) vertices] 0] rise 1]
  set time [sta::time_sta_ui [dict get $arrival $name [lindex [dict keys [dict get $arrival $name]] 0]]]
  puts $out [join [list reference $name $pin [format %.4f $time]] \t]
  puts "model_compare: $name reference register $pin at [format %.4f $time] ns"
}

# Report the clock latency of every sink, macros included
report_clock_latency -digits 4

# Record the worst slack at every port
write_port_slacks $out
close $out
puts "model_compare: wrote $results"
