# Abstract of the routed block

set build $::env(HANDOFF_BUILD)
set views $::env(HANDOFF_VIEWS)
set lef $views/ife_top.lef
read_db $build/final.odb
set block [ord::get_db_block]
puts "handoff: read $build/final.odb"

# Write the abstract as the tool gives it
# Its obstructions cover the bounding box of the shapes rather than the outline, and lie over every pin, so they
# are replaced below.
write_abstract_lef -bloat_occupied_layers $lef.raw
puts "handoff: wrote $lef.raw"

# Cut each pin out of the obstruction on its layer
# Every pin keeps one spacing of clear metal around it. The SoC's router then reaches a signal pin from outside the
# outline on its own layer, and a supply strap from TopMetal2, without touching an obstruction.
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set cuts [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set space [$layer getSpacing]
      dict lappend cuts [$layer getName] [list \
        [expr {max([$box xMin] - $space, [lindex $die_box 0])}] \
        [expr {max([$box yMin] - $space, [lindex $die_box 1])}] \
        [expr {min([$box xMax] + $space, [lindex $die_box 2])}] \
        [expr {min([$box yMax] + $space, [lindex $die_box 3])}]]
    }
  }
}

# Remove one box from a list of boxes
proc subtract {boxes cut} {
  lassign $cut cx0 cy0 cx1 cy1
  set kept {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
      lappend kept $box
      continue
    }
    set mx0 [expr {max($x0, $cx0)}]
    set mx1 [expr {min($x1, $cx1)}]
    if {$cx0 > $x0} { lappend kept [list $x0 $y0 $cx0 $y1] }
    if {$cx1 < $x1} { lappend kept [list $cx1 $y0 $x1 $y1] }
    if {$cy0 > $y0} { lappend kept [list $mx0 $y0 $mx1 $cy0] }
    if {$cy1 < $y1} { lappend kept [list $mx0 $cy1 $mx1 $y1] }
  }
  return $kept
}

# Start from the outline, split into a centre and four edge strips
# The strips are deeper than any edge pin and its spacing, so the cuts of the edge pins break only the strips.
lassign $die_box x0 y0 x1 y1
set strip [ord::microns_to_dbu 4.0]
set pieces [list \
  [list [expr {$x0 + $strip}] [expr {$y0 + $strip}] [expr {$x1 - $strip}] [expr {$y1 - $strip}]] \
  [list $x0 $y0 $x1 [expr {$y0 + $strip}]] \
  [list $x0 [expr {$y1 - $strip}] $x1 $y1] \
  [list $x0 [expr {$y0 + $strip}] [expr {$x0 + $strip}] [expr {$y1 - $strip}]] \
  [list [expr {$x1 - $strip}] [expr {$y0 + $strip}] $x1 [expr {$y1 - $strip}]]]

# Tell whether every cut lies within the edge strips
proc edge_only {cuts} {
  lassign $::die_box x0 y0 x1 y1
  foreach cut $cuts {
    lassign $cut cx0 cy0 cx1 cy1
    if {$cy1 > $y0 + $::strip && $cy0 < $y1 - $::strip && $cx1 > $x0 + $::strip && $cx0 < $x1 - $::strip} {
      return 0
    }
  }
  return 1
}

# Write the obstructions of Metal1 to Metal5 and TopMetal1
# TopMetal2 stays free for the SoC's supply straps.
set obstruction "  OBS\n"
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set layer_cuts [expr {[dict exists $cuts $name] ? [dict get $cuts $name] : {}}]
  set boxes [list $die_box]
  if {[llength $layer_cuts] && [edge_only $layer_cuts]} {
    set boxes $pieces
  }
  foreach cut $layer_cuts {
    set boxes [subtract $boxes $cut]
  }
  append obstruction "    LAYER $name ;\n"
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    append obstruction [format "     RECT %.3f %.3f %.3f %.3f ;\n" \
      [ord::dbu_to_microns $bx0] [ord::dbu_to_microns $by0] [ord::dbu_to_microns $bx1] [ord::dbu_to_microns $by1]]
  }
  puts "handoff: $name obstructed by [llength $boxes] rectangles"
}
append obstruction "  END\n"

# Splice the obstructions into the abstract
set stream [open $lef.raw]
set text [read $stream]
close $stream
if {![regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstruction" text]} {
  error "handoff: $lef.raw has no obstruction section"
}
set stream [open $lef w]
puts -nonewline $stream $text
close $stream
file delete $lef.raw
puts "handoff: wrote $lef"
