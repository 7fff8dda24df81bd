# Detailed placement

source flow/settings.tcl
source flow/load.tcl
read_db $build/stitched.odb
read_constraints constraints/ife_flow.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# Move cells from the pin channel to its mouth
# Cells that drive or load the south pins are pulled into the channel, which has no rows, and the legalizer
# would search for a site up to 600 um away. Moved to the edge of the band, they stay near their pins.
set band_y0 [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]
set band_y1 [tcl::mathfunc::max {*}[lmap row [$block getRows] {[$row getBBox] yMax}]]
proc pull_into_band {block band_y0 band_y1} {
  set moved 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || ![$inst isPlaced]} continue
    lassign [$inst getLocation] x y
    set height [[$inst getMaster] getHeight]
    if {$y < $band_y0 || $y + $height > $band_y1} {
      $inst setLocation $x [expr {min(max($y, $band_y0), $band_y1 - $height)}]
      incr moved
    }
  }
  puts "place: moved $moved cells to the edge of the band"
}

# Legalize the global placement
pull_into_band $block $band_y0 $band_y1
puts "place: legalizing [llength [get_cells *]] instances"
detailed_placement

# Buffer the ports
# The buffers of the south pins go to the mouth of the channel, from where they drive the 630 um to the pins. The
# smallest buffer gave those outputs 1.2 ns of slew once routed, so outputs get a stronger one.
buffer_ports -inputs
buffer_ports -outputs -buffer_cell $output_buffer
pull_into_band $block $band_y0 $band_y1

# Repair slew, capacitance and fanout
# The synthesis buffers were removed at the floorplan, so the resets, the enables and scan_en are buffered here.
# test_mode runs from the south channel to all ten macros, but repair leaves a net under case analysis alone, so
# the case is lifted while the nets are repaired.
puts "place: repairing the design"
estimate_parasitics -placement
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
report_design_area

# Legalize the repair buffers
pull_into_band $block $band_y0 $band_y1
detailed_placement
optimize_mirroring
check_placement -verbose

# Check that every supply pin reaches the grid
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
  puts "place: $net passes check_power_grid"
}

write_db $build/placed.odb
puts "place: wrote $build/placed.odb"
