# Abstract check

set build $::env(HANDOFF_BUILD)
set lef $::env(HANDOFF_LEF)
read_db $build/final.odb
set block [ord::get_db_block]
read_lef -library $lef
puts "handoff: read $lef against $build/final.odb"

set faults 0

# Count a fault and print the first twenty
proc fault {message} {
  incr ::faults
  if {$::faults <= 20} { puts "handoff: FAULT $message" }
}

# Give the corners of a box
proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Tell whether two boxes share some area
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Give the area of a box
proc area {box} {
  lassign $box x0 y0 x1 y1
  return [expr {double($x1 - $x0) * ($y1 - $y0)}]
}

# Find the block's abstract
set master ""
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster ife_top]
  if {$found ne "NULL"} { set master $found }
}
if {$master eq ""} {
  error "handoff: $lef has no macro ife_top"
}
set die [box_list [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
if {[$master getType] ne "BLOCK"} { fault "class is [$master getType], not BLOCK" }
if {[$master getWidth] != $die_x1 - $die_x0 || [$master getHeight] != $die_y1 - $die_y0} {
  fault "size [$master getWidth] x [$master getHeight] differs from the outline"
}

# Compare the pins with the routed block's
set pins [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fault "pin $name is not a port of the block"
    continue
  }
  if {[$mterm getSigType] ne [$bterm getSigType] || [$mterm getIoType] ne [$bterm getIoType]} {
    fault "pin $name is [$mterm getSigType] [$mterm getIoType], the port [$bterm getSigType] [$bterm getIoType]"
  }
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      lappend shapes [list $layer {*}[box_list $box]]
      dict lappend pins $layer [box_list $box]
    }
  }
  set ports {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend ports [list [[$box getTechLayer] getName] {*}[box_list $box]]
    }
  }
  if {[lsort $shapes] ne [lsort $ports]} {
    fault "pin $name has shapes ($shapes) where the port has ($ports)"
  }

  # Hold supplies to TopMetal1 and signals to their edge on Metal2 to Metal5
  foreach shape $shapes {
    lassign $shape layer x0 y0 x1 y1
    if {[$mterm getSigType] in {POWER GROUND}} {
      if {$layer ne "TopMetal1"} { fault "supply pin $name has a shape on $layer" }
      continue
    }
    if {$layer ni {Metal2 Metal3 Metal4 Metal5}} { fault "pin $name lies on $layer" }
    switch -glob $name {
      s_axis_* { set edge west; set on_edge [expr {$x0 == $die_x0}] }
      m_axis_* { set edge east; set on_edge [expr {$x1 == $die_x1}] }
      default  { set edge south; set on_edge [expr {$y0 == $die_y0}] }
    }
    if {!$on_edge} { fault "pin $name at ($x0 $y0 $x1 $y1) is not on the $edge edge" }
  }
}
foreach bterm [$block getBTerms] {
  if {[$master findMTerm [$bterm getName]] eq "NULL"} { fault "port [$bterm getName] has no pin" }
}
foreach supply {VDD VSS} {
  if {[$master findMTerm $supply] eq "NULL"} { fault "no $supply pin" }
}
puts "handoff: compared [llength [$master getMTerms]] pins"

# Check the obstructions
# Metal1 to TopMetal1 must be covered up to the outline, except one spacing around each pin. TopMetal2 stays free.
set obstructions [dict create]
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} continue
  dict lappend obstructions [$layer getName] [box_list $box]
}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  set space [[[ord::get_db_tech] findLayer $name] getSpacing]
  set boxes [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
  set layer_pins [expr {[dict exists $pins $name] ? [dict get $pins $name] : {}}]
  set covered 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} { fault "$name obstruction ($box) leaves the outline" }
    set covered [expr {$covered + [area $box]}]
    foreach pin $layer_pins {
      if {[overlap $box $pin]} { fault "$name obstruction ($box) lies over the pin at ($pin)" }
    }
  }
  set count [llength $boxes]
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[overlap [lindex $boxes $i] [lindex $boxes $j]]} { fault "$name obstructions ([lindex $boxes $i]) and ([lindex $boxes $j]) overlap" }
    }
  }
  set allowed 0.0
  foreach pin $layer_pins {
    lassign $pin x0 y0 x1 y1
    set allowed [expr {$allowed + double($x1 - $x0 + 2 * $space) * ($y1 - $y0 + 2 * $space)}]
  }
  set uncovered [expr {[area $die] - $covered}]
  if {$uncovered > $allowed} {
    fault [format "%s leaves %.1f um2 open, more than the %.1f um2 around its pins" $name \
      [expr {$uncovered / 1e6}] [expr {$allowed / 1e6}]]
  }
  puts [format "handoff: %s has %d obstructions and %d pin shapes, %.1f um2 open" $name $count [llength $layer_pins] [expr {$uncovered / 1e6}]]
}
if {[dict exists $obstructions TopMetal2] || [dict exists $pins TopMetal2]} { fault "the abstract uses TopMetal2" }

# Give the verdict
if {$faults} {
  puts "handoff: $lef FAIL with $faults faults"
  exit 1
}
puts "handoff: $lef PASS"
