# Rev B fill

source flow/settings.tcl
source flow/load.tcl
read_db $build/route.odb

# Fill the rows again
# Plain fill only, as in rev A, since decap cells break Metal1 spacing (M1.b) beside the routed wires.
filler_placement $fill_cells
check_placement -verbose
global_connect

# Every SRAM load that rev A gave a diode still has it
source flow/macro_diodes.tcl
check_macro_diodes [ord::get_db_block] $sram $antenna_cell $tie_masters

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v
puts "eco: wrote $build/final.odb, final.def and final.v"
report_design_area
