# Power grid

source flow/settings.tcl
source flow/load.tcl
read_db $build/scan.odb

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails reach TopMetal1 through via stacks two cuts wide, to leave Metal2 to Metal4 free under the straps.
# The band has no Metal5 straps, since a strap joined to the rail under it along its whole length walls off
# Metal2 to Metal4 for every signal that crosses it.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -spacing [expr {$top_strap_pitch / 2 - $top_strap_width}] -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# SRAM grid
# Metal5 straps cross the macro's Metal4 supply pins. VDD! only reaches 38.8 um in from the pin edge, so the
# pitch of 20 um puts at least one VDD strap over it in either orientation.
define_pdn_grid -name sram -macro -cells $sram -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -spacing [expr {$macro_strap_pitch / 2 - $macro_strap_width}] -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Build the grid
puts "grid: building the power grid"
pdngen

# Check the grid of both nets
# Cells are not placed yet, so only the straps, rails and macro pins are checked here.
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
  puts "grid: $net passes check_power_grid"
}

write_db $build/grid.odb
puts "grid: wrote $build/grid.odb"
