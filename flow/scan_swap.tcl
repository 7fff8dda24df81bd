# Scan flop swap

source flow/settings.tcl
source flow/load.tcl
read_db $build/floorplan.odb
read_constraints constraints/ife_func.sdc

# Swap every flop for its scan twin
# This must run before the power grid is built, since scan_replace crashes on a database that has one.
set flops [get_cells -filter "ref_name =~ sg13g2_df*" *]
puts "scan: [llength $flops] flops before the swap"
scan_replace
set scan_flops [get_cells -filter "ref_name =~ sg13g2_sdf*" *]
puts "scan: [llength $scan_flops] scan flops after the swap"

# Hold every scan enable on scan_en
# The chains are stitched after global placement. Until then the data inputs stay open and the enables follow
# scan_en, so that the functional mode sees the flops as it will after stitching.
set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm scan_en] getNet]
foreach flop $scan_flops {
  [[sta::sta_to_db_inst $flop] findITerm SCE] connect $scan_enable_net
}
puts "scan: [llength $scan_flops] scan enables on [$scan_enable_net getName]"

write_db $build/scan.odb
puts "scan: wrote $build/scan.odb"
