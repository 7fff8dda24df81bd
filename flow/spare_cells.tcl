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

# Sample the rows between the cells
# Cells placed later, such as the clock tree's upper buffers, land in the gaps between groups of cells, so a grid
# over the rows is covered as well.
set band {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {fmod($y - $band_y0, $spare_bin) >= $row_height} continue
  for {set x [expr {[ord::dbu_to_microns [$box xMin]] + $spare_bin / 2}]} {$x < [ord::dbu_to_microns [$box xMax]]} \
      {set x [expr {$x + $spare_bin}]} {
    lappend band [list $x $y]
  }
}
puts "spare: [llength $band] points sampled on the rows"

# Find cluster sites
# The points are gathered in bins, and each site is placed on the centre of a bin, where cells already stand. Sites
# are chosen greedily, each reaching the most points still out of reach. A bin counts as reached only when all its
# points are, so the reach holds for every point. The scores are kept in a list sorted by a stale upper bound, and
# only the head is scored again, which keeps the choice exact and fast.
proc greedy_sites {points reach bin} {
  set members [dict create]
  foreach point $points {
    lassign $point x y
    dict lappend members [list [expr {int(floor($x / $bin))}] [expr {int(floor($y / $bin))}]] $point
  }
  set centres [dict create]
  set weights [dict create]
  dict for {key list} $members {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $list {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set cx [expr {$sum_x / [llength $list]}]
    set cy [expr {$sum_y / [llength $list]}]
    set radius 0.0
    foreach point $list {
      set radius [expr {max($radius, hypot([lindex $point 0] - $cx, [lindex $point 1] - $cy))}]
    }
    dict set centres $key [list $cx $cy $radius]
    dict set weights $key [llength $list]
  }

  # List the bins that each candidate reaches
  set span [expr {int(ceil($reach / $bin)) + 1}]
  set reaches [dict create]
  set queue {}
  dict for {key centre} $centres {
    lassign $key column row
    lassign $centre x y
    set list {}
    set score 0
    for {set dx -$span} {$dx <= $span} {incr dx} {
      for {set dy -$span} {$dy <= $span} {incr dy} {
        set other [list [expr {$column + $dx}] [expr {$row + $dy}]]
        if {![dict exists $centres $other]} continue
        lassign [dict get $centres $other] ox oy radius
        if {hypot($ox - $x, $oy - $y) + $radius <= $reach} {
          lappend list $other
          incr score [dict get $weights $other]
        }
      }
    }
    dict set reaches $key $list
    lappend queue [list $score $key]
  }
  set queue [lsort -integer -decreasing -index 0 $queue]

  # Take the best candidate until every bin is reached
  set open [dict create {*}[concat {*}[lmap key [dict keys $centres] {list $key 1}]]]
  set sites {}
  while {[dict size $open] && [llength $queue]} {
    set queue [lassign $queue head]
    set key [lindex $head 1]
    set score 0
    foreach other [dict get $reaches $key] {
      if {[dict exists $open $other]} {
        incr score [dict get $weights $other]
      }
    }
    if {!$score} continue
    if {[llength $queue] && $score < [lindex $queue 0 0]} {
      set at [lsearch -bisect -integer -decreasing -index 0 $queue $score]
      set queue [linsert $queue [expr {$at + 1}] [list $score $key]]
      continue
    }
    lappend sites [lrange [dict get $centres $key] 0 1]
    foreach other [dict get $reaches $key] {
      dict unset open $other
    }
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

set sites [greedy_sites $control $spare_control_site_reach $spare_bin]
puts "spare: [llength $sites] clusters in the control logic"
set sites [concat $sites [greedy_sites [beyond_reach [concat $cells $band] $sites $spare_site_reach] \
  $spare_site_reach $spare_bin]]
puts "spare: [llength $sites] clusters in all"
foreach {points reach what} [list $control $spare_control_site_reach "control registers" $cells $spare_site_reach "cells" \
    $band $spare_site_reach "row points"] {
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
# Each output rests at a known level, and the flop is held in reset. The flop is left free of dont_touch, since
# such a flop stops the clock tree builder.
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
