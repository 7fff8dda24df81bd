# Detailed route

source flow/settings.tcl
source flow/load.tcl
read_db $build/grt.odb
set ::clock_tree_built 1
read_constraints constraints/ife_flow.sdc
source $platform/setRC.tcl
set reports $build/reports
file mkdir $reports
set_routing_layers -signal $signal_layers

# Route
puts "route: detailed routing"
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1

# Repair antennas that the detailed wires made
# Each round reroutes only around the new diodes.
for {set round 1} {$round <= $antenna_rounds && [check_antennas]} {incr round} {
  puts "route: antenna repair, round $round"
  repair_antennas $antenna_cell
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
}
check_antennas -report_file $reports/route_antennas.rpt

write_db $build/route.odb
puts "route: wrote $build/route.odb"

# Report
report_design_area
set markers 0
if {[file exists $reports/route_drc.rpt]} {
  set stream [open $reports/route_drc.rpt]
  while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $stream
}
puts "route: $markers DRC markers left by the router, antennas: [check_antennas]"
