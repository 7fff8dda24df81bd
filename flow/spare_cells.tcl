# Spare cells

source flow/settings.tcl
source flow/load.tcl
read_db $build/global.odb
set db [ord::get_db]
set block [ord::get_db_block]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set band_y0 [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap row [$block getRows] {[$row getBBox] yMin}]]]

# Collect the placed standard cells
# Control logic is found by its registers, since only they keep their module's name in the flat netlist.
set cells {}
set control {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  set point [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  lappend cells $point
  foreach pattern $spare_control {
    if {[string match $pattern [$inst getName]]} {
      lappend control $point
      break
    }
  }
}
puts "spare: [llength $cells] placed cells, [llength $control] control registers"

# Find cluster sites
# Each tile that holds cells gets a site at its centre, pulled into the box of those cells so that it stays where
# cells can be placed. No cell of the tile is then farther from the site than from the centre.
proc tile_sites {points pitch} {
  set boxes [dict create]
  foreach point $points {
    lassign $point x y
    set key [list [expr {int(floor($x / $pitch))}] [expr {int(floor($y / $pitch))}]]
    if {[dict exists $boxes $key]} {
      lassign [dict get $boxes $key] x0 y0 x1 y1
      dict set boxes $key [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
    } else {
      dict set boxes $key [list $x $y $x $y]
    }
  }
  set sites {}
  dict for {key box} $boxes {
    lassign $key column row
    lassign $box x0 y0 x1 y1
    set x [expr {min(max(($column + 0.5) * $pitch, $x0), $x1)}]
    set y [expr {min(max(($row + 0.5) * $pitch, $y0), $y1)}]
    lappend sites [list $x $y]
  }
  return $sites
}

# Keep the points that no site reaches
proc beyond_reach {points sites reach} {
  set buckets [dict create]
  foreach site $sites {
    lassign $site x y
    dict lappend buckets [list [expr {int(floor($x / $reach))}] [expr {int(floor($y / $reach))}]] $site
  }
  set left {}
  foreach point $points {
    lassign $point x y
    set column [expr {int(floor($x / $reach))}]
    set row [expr {int(floor($y / $reach))}]
    set reached 0
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
        if {![dict exists $buckets $key]} continue
        foreach site [dict get $buckets $key] {
          if {hypot([lindex $site 0] - $x, [lindex $site 1] - $y) <= $reach} {
            set reached 1
            break
          }
        }
      }
    }
    if {!$reached} {
      lappend left $point
    }
  }
  return $left
}

# Add sites until every point is in reach
# Legalization moves a cluster by up to a few tens of um, so the reach here is short of the one checked at the end
# by a margin.
proc cover {points sites reach pitch} {
  for {set round 0} {$round < 4} {incr round} {
    set left [beyond_reach $points $sites $reach]
    if {![llength $left]} break
    set sites [concat $sites [tile_sites $left $pitch]]
  }
  return $sites
}

set sites [cover $control {} [expr {$spare_control_reach - $spare_margin}] $spare_control_pitch]
puts "spare: [llength $sites] clusters in the control logic"
set sites [cover $cells $sites [expr {$spare_reach - $spare_margin}] $spare_pitch]
puts "spare: [llength $sites] clusters in all"
foreach {points reach what} [list $control $spare_control_reach "control registers" $cells $spare_reach "cells"] {
  set reach [expr {$reach - $spare_margin}]
  set left [llength [beyond_reach $points $sites $reach]]
  if {$left} {
    error "spare: $left $what lie beyond $reach um of a cluster site"
  }
  puts "spare: every one of the [llength $points] $what lies within $reach um of a cluster site"
}

# Tie a group of input pins to one tie cell
# Each tie cell drives at most the fanout limit, as every other net does.
proc tie_pins {block prefix level pins limit} {
  set master [[ord::get_db] findMaster [expr {$level eq "high" ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
  set output [expr {$level eq "high" ? "L_HI" : "L_LO"}]
  set ties {}
  for {set first 0} {$first < [llength $pins]} {incr first $limit} {
    set index [expr {$first / $limit}]
    set tie [odb::dbInst_create $block $master ${prefix}_tie_${level}_$index]
    set net [odb::dbNet_create $block ${prefix}_$level$index]
    [$tie findITerm $output] connect $net
    foreach iterm [lrange $pins $first [expr {$first + $limit - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend ties $tie
  }
  return $ties
}

# Build the clusters
# Inputs of NAND and AND-OR gates are tied high and every other input low, so each output rests at a known level.
# The flop is held in reset. It is left free of dont_touch, since such a flop stops the clock tree builder.
set spare_area 0.0
set count 0
foreach site $sites {
  set prefix [format "spare_%03d" $count]
  set insts {}
  set pins [dict create high {} low {}]
  set index 0
  foreach name $spare_masters {
    set master [$db findMaster $name]
    set inst [odb::dbInst_create $block $master ${prefix}_[string range $name 7 end]_$index]
    incr index
    lappend insts $inst
    set level [expr {$name in $spare_tied_high ? "high" : "low"}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
        dict lappend pins $level [$inst findITerm [$mterm getName]]
      }
    }
  }
  set ties {}
  foreach level {high low} {
    set ties [concat $ties [tie_pins $block $prefix $level [dict get $pins $level] $fanout_limit]]
  }

  # Place the cluster in two rows at its site
  lassign $site x y
  set row [expr {max(0, round(($y - $band_y0) / $row_height))}]
  set rows [list [lrange $insts 0 end-1] [concat [lrange $insts end end] $ties]]
  foreach members $rows {
    set width [::tcl::mathop::+ {*}[lmap inst $members {ord::dbu_to_microns [[$inst getMaster] getWidth]}]]
    set left [expr {$x - $width / 2}]
    foreach inst $members {
      $inst setLocation [ord::microns_to_dbu $left] [ord::microns_to_dbu [expr {$band_y0 + $row * $row_height}]]
      $inst setPlacementStatus PLACED
      set left [expr {$left + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
      set master [$inst getMaster]
      set spare_area [expr {$spare_area + [ord::dbu_to_microns [$master getWidth]] * \
        [ord::dbu_to_microns [$master getHeight]]}]
    }
    incr row
  }
  incr count
}

# Connect the supplies, then protect the spares
# global_connect skips a dont_touch instance, so the supply pins are joined first.
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] ne "sg13g2_dfrbp_1"} {
    $inst setDoNotTouch 1
  }
}

# Report the share of cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![string match spare_* [$inst getName]]} {
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
puts [format "spare: %d clusters of %d cells and their ties, %.0f um2, %.2f%% of %.0f um2 of standard cells" \
  $count [llength $spare_masters] $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]

write_db $build/spares.odb
puts "spare: wrote $build/spares.odb"
