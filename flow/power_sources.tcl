# IR drop feed points

source flow/settings.tcl
read_db $build/grid.odb
set block [ord::get_db_block]
set output signoff/ife.sources.toml

# Find the TopMetal1 straps of each net
# Only the straps across the whole core count, since the SoC's straps cross nothing else.
set core [$block getCoreArea]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      if {[$box getDY] < [$core dy] / 2} continue
      lappend straps($net) [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  set straps($net) [lsort -real -unique $straps($net)]
  puts "sources: $net has [llength $straps($net)] TopMetal1 straps"
}

# Put a feed point where each SoC strap of the same net crosses
set stream [open $output w]
puts $stream "# Feed points where the SoC's TopMetal2 straps cross the block's TopMetal1 straps"
puts $stream "# Written by flow/power_sources.tcl from $soc_strap_pitch um pitch, VDD at $soc_strap_offset um"
puts $stream ""
foreach net {VDD VSS} offset [list $soc_strap_offset [expr {$soc_strap_offset + $soc_strap_pitch / 2}]] {
  set points {}
  for {set y $offset} {$y < $core_y1} {set y [expr {$y + $soc_strap_pitch}]} {
    if {$y <= $core_y0} continue
    foreach x $straps($net) {
      lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y]
    }
  }
  puts $stream "power.sources.$net = \["
  foreach point $points {
    puts $stream "  $point,"
  }
  puts $stream "\]"
  puts "sources: $net fed at [llength $points] points"
}
close $stream
puts "sources: wrote $output"
