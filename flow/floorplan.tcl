# Floorplan

source flow/settings.tcl
source flow/load.tcl

# Read the netlist
puts "floorplan: reading $build/synth.v"
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram.lef
read_verilog $build/synth.v
link_design ife_top
read_constraints constraints/ife_func.sdc

# Give every tied pin its own tie cell
# Synthesis leaves one tie cell of each kind for the whole design, whose nets carry the 640 A_BM pins of the SRAMs.
foreach tie {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
  set library [get_name [get_property [lindex [get_lib_cells */[lindex [split $tie /] 0]] 0] library]]
  repair_tie_fanout -separation 0 $library/$tie
}
puts "floorplan: [llength [get_cells -filter "ref_name =~ sg13g2_tie*"]] tie cells"

# Remove the mapper's buffers
# ABC adds about one buffer for every logic cell. Placement repair sizes and buffers the nets again later.
set buffers_before [llength [get_cells -filter "ref_name =~ sg13g2_buf_*"]]
remove_buffers
set buffers_after [llength [get_cells -filter "ref_name =~ sg13g2_buf_*"]]
puts "floorplan: removed [expr {$buffers_before - $buffers_after}] synthesis buffers"

# Size the die and the core
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin_x}]
set die_y1 [expr {$core_y1 + $core_margin_y}]
initialize_floorplan -site CoreSite -die_area "0 0 $die_x1 $die_y1" -core_area "$core_x0 $core_y0 $core_x1 $core_y1"
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_x1 $die_y1 $core_width $core_height]

# Put the routing tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x -y_offset 0 -y_pitch $track_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Find the macros
set macro_width [ord::dbu_to_microns [[[ord::get_db] findMaster $sram] getWidth]]
set macro_height [ord::dbu_to_microns [[[ord::get_db] findMaster $sram] getHeight]]
set macros [get_cells -filter "ref_name == $sram" *]
puts "floorplan: [llength $macros] macros of $macro_width x $macro_height um"

# Place the north row, pins facing south
set row_length [expr {5 * $macro_width + 4 * $macro_gap}]
set x [expr {$core_x0 + ($core_width - $row_length) / 2}]
set y [expr {$core_y1 - $macro_height}]
foreach name $north_row {
  set macro [get_full_name [get_cells -filter "ref_name == $sram" *.${name}.*]]
  place_macro -macro_name $macro -location [list $x $y] -orientation R0
  set x [expr {$x + $macro_width + $macro_gap}]
}

# Place the south row, pins facing north, with the pin channel after the second macro
set x [expr {$core_x0 + $south_start}]
set y $core_y0
foreach name $south_row {
  set macro [get_full_name [get_cells -filter "ref_name == $sram" *.${name}.*]]
  place_macro -macro_name $macro -location [list $x $y] -orientation MX
  if {$name eq [lindex $south_row 1]} {
    set channel_x0 [ord::dbu_to_microns [[[[ord::get_db_block] findInst $macro] getBBox] xMax]]
    set x [expr {$channel_x0 + $channel_width}]
  } else {
    set x [expr {$x + $macro_width + $macro_gap}]
  }
}

# Keep cells out of the macro rows
# One blockage over each row, reaching one halo into the band, covers the gaps, the end strips and the channel.
set band_y0 [expr {$core_y0 + $macro_height + $macro_halo}]
set band_y1 [expr {$core_y1 - $macro_height - $macro_halo}]
create_blockage -region [list $core_x0 $core_y0 $core_x1 $band_y0]
create_blockage -region [list $core_x0 $band_y1 $core_x1 $core_y1]
puts "floorplan: placement band from y = $band_y0 to $band_y1 um"

# Keep rows in the band only
# IHP needs no well taps. Rows in the channel and the end strips would carry rails that no strap reaches.
set kept 0
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  if {[ord::dbu_to_microns [$box yMin]] < $band_y0 || [ord::dbu_to_microns [$box yMax]] > $band_y1} {
    odb::dbRow_destroy $row
  } else {
    incr kept
  }
}
puts "floorplan: $kept rows in the band"

# Video input on the west edge
set video_in [get_ports s_axis_*]
set_io_pin_constraint -pin_names $video_in -region left:$band_y0-$band_y1

# Video output on the east edge
set video_out [get_ports m_axis_*]
set_io_pin_constraint -pin_names $video_out -region right:$band_y0-$band_y1

# Everything else in the south channel
set channel_ports [get_ports -filter "name !~ s_axis_* && name !~ m_axis_*" *]
set pin_x0 [expr {$channel_x0 + $channel_pin_margin}]
set pin_x1 [expr {$channel_x0 + $channel_width - $channel_pin_margin}]
set_io_pin_constraint -pin_names $channel_ports -region bottom:$pin_x0-$pin_x1
puts "floorplan: [llength $video_in] west, [llength $video_out] east and [llength $channel_ports] south pins"

# Place the pins
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance $pin_spacing_tracks -min_distance_in_tracks

# Report the area
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set macro_area [expr {[llength $macros] * $macro_width * $macro_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: %d instances, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  [llength [[ord::get_db_block] getInsts]] $cell_area $macro_area $utilization]

write_db $build/floorplan.odb
puts "floorplan: wrote $build/floorplan.odb"
