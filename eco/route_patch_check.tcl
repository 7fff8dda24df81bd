# Read-back of a spliced DEF

source flow/settings.tcl
source flow/load.tcl
source eco/wire_shapes.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram.lef
puts "check: reading $::env(PATCH_SPLICED)"
read_def $::env(PATCH_SPLICED)
set block [ord::get_db_block]

# Union-find over shape indices
proc find {index} {
  upvar parent parent
  while {$parent($index) != $index} {
    set parent($index) $parent($parent($index))
    set index $parent($index)
  }
  return $index
}

# Count the pieces of a net that its wires and pins make
# Shapes on one layer join where they touch or overlap, and the boxes of one via join each other. Each pin is
# one group of shapes. The result is the number of separate pieces holding a pin and the number holding none.
proc net_pieces {net} {
  set shapes {}
  set groups {}
  foreach shape [wire_shapes [$net getWire]] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind via x y
      set group {}
      foreach box [$via getBoxes] {
        lappend group [llength $shapes]
        lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}] wire]
      }
      lappend groups $group
    } else {
      lassign $shape kind layer x1 y1 x2 y2
      lappend shapes [list [$layer getName] $x1 $y1 $x2 $y2 wire]
    }
  }
  set terminals {}
  foreach iterm [$net getITerms] {
    set group {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend group [llength $shapes]
      lappend shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] pin]
    }
    lappend groups $group
    lappend terminals [lindex $group 0]
  }
  foreach bterm [$net getBTerms] {
    set group {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend group [llength $shapes]
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] pin]
      }
    }
    lappend groups $group
    lappend terminals [lindex $group 0]
  }

  for {set index 0} {$index < [llength $shapes]} {incr index} {
    set parent($index) $index
  }
  foreach group $groups {
    foreach member [lrange $group 1 end] {
      set parent([find $member]) [find [lindex $group 0]]
    }
  }
  for {set first 0} {$first < [llength $shapes]} {incr first} {
    lassign [lindex $shapes $first] layer x1 y1 x2 y2
    for {set second [expr {$first + 1}]} {$second < [llength $shapes]} {incr second} {
      lassign [lindex $shapes $second] other ox1 oy1 ox2 oy2
      if {$layer eq $other && $x1 <= $ox2 && $ox1 <= $x2 && $y1 <= $oy2 && $oy1 <= $y2} {
        set parent([find $second]) [find $first]
      }
    }
  }

  set with_pins [lsort -unique [lmap terminal $terminals {find $terminal}]]
  set floating {}
  for {set index 0} {$index < [llength $shapes]} {incr index} {
    set root [find $index]
    if {$root ni $with_pins} {
      lappend floating $root
    }
  }
  return [list [llength $terminals] [llength $with_pins] [llength [lsort -unique $floating]]]
}

# Check each patch net
set stream [open $::env(PATCH_NETS)]
set names [lmap line [split [read $stream] \n] {string trim $line}]
close $stream
set failures 0
foreach name $names {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "check: FAIL net $name is missing"
    incr failures
    continue
  }

  # Accept a net left with one pin and no wire
  # A patch that cuts an old driver off leaves its output net with the driver alone.
  if {[$net getWire] eq "NULL"} {
    set terminals [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$terminals > 1} {
      puts "check: FAIL net $name has $terminals pins and no wire"
      incr failures
    } else {
      puts "check: ok net $name, $terminals pin(s), no wire needed"
    }
    continue
  }
  lassign [net_pieces $net] pins pieces floating
  set antenna [check_antennas -net $name]
  set verdict [expr {$pieces == 1 && $floating == 0 && $antenna == 0 ? "ok" : "FAIL"}]
  if {$verdict ne "ok"} {
    incr failures
  }
  puts "check: $verdict net $name, $pins pins in $pieces piece(s), $floating floating piece(s), $antenna antenna violation(s)"
  report_wire_length -net $name -detailed_route
}
if {$failures} {
  error "check: $failures patch nets failed the read-back"
}
puts "check: every patch net is connected and free of antenna violations"
