# Spare cell report

source flow/settings.tcl
source scripts/spare_use.tcl
puts "spare_cells: reading $::env(CHECK_NAME)"
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0

proc check {passed message} {
  global failures
  if {$passed} {
    puts "spare_cells: ok   $message"
  } else {
    puts "spare_cells: FAIL $message"
    incr failures
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc area {master} {
  return [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Sort the instances
set clusters [dict create]
set others {}
set control {}
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} continue
  set name [$inst getName]
  set cell_area [expr {$cell_area + [area $master]}]
  if {[regexp {^(spare_[0-9]+)_} $name -> cluster]} {
    dict lappend clusters $cluster $inst
    set spare_area [expr {$spare_area + [area $master]}]
    continue
  }
  lappend others [centre $inst]

  # Count only the registers of the control logic
  # The SRAM clock branch buffers carry the name of their port controller, but they are clock cells.
  if {![string match sg13g2_*df* [$master getName]] && ![string match sg13g2_dl* [$master getName]]} continue
  foreach pattern $spare_control {
    if {[string match $pattern $name]} {
      lappend control [centre $inst]
      break
    }
  }
}
puts "spare_cells: [dict size $clusters] clusters, [llength $others] other standard cells"
puts "spare_cells: each cluster holds [join $spare_masters {, }]"
puts "spare_cells: inputs of [join $spare_tied_high { and }] are tied high, all others low, from the cluster's own ties"
check [expr {[dict size $clusters] > 0}] "the database holds spare clusters"

# Check each cluster
# Every input of an idle spare must hang on a tie cell of its own cluster at the planned level, and no idle spare
# output may drive anything. A spare in use has left its ties, and each of its inputs must have a driver.
set wanted [lsort $spare_masters]
set sites [dict create]
set rows {}
set in_use [dict create]
dict for {cluster insts} $clusters {
  set spares {}
  set ties 0
  set used 0
  set x 0.0
  set y 0.0
  set problems {}
  foreach inst $insts {
    lassign [centre $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
    set master [[$inst getMaster] getName]
    if {$master in {sg13g2_tiehi sg13g2_tielo}} {
      incr ties
      continue
    }
    lappend spares $master
    if {$master ne "sg13g2_dfrbp_1" && ![$inst isDoNotTouch]} {
      lappend problems "[$inst getName] not dont_touch"
    }
    set idle [expr {![spare_in_use $inst]}]
    if {!$idle} {
      dict lappend in_use $cluster $inst
      incr used
    }
    set level [expr {$master in $spare_tied_high ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        if {[$iterm getNet] eq "NULL"} {
          lappend problems "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
        }
        continue
      }
      set net [$iterm getNet]
      if {!$idle} {
        if {[$iterm isInputSignal] && ($net eq "NULL" || ([$net getFirstOutput] eq "NULL" && ![$net getBTermCount]))} {
          lappend problems "[$inst getName]/[[$iterm getMTerm] getName] in use but not driven"
        }
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL"} {
          lappend problems "[$inst getName]/[[$iterm getMTerm] getName] drives [$net getName]"
        }
        continue
      }
      set driver ""
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [$other getInst]
          }
        }
      }
      if {$driver eq "" || [[$driver getMaster] getName] ne $level || ![string match ${cluster}_* [$driver getName]]} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] not tied by its cluster's $level"
      }
    }
  }
  set count [llength $insts]
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  dict set sites $cluster [list $x $y]
  set complete [expr {[lsort $spares] eq $wanted && $ties >= 2}]
  set usage [expr {$used ? ", $used in use" : ""}]
  check [expr {$complete && ![llength $problems]}] [format "%s at (%.1f, %.1f): %d spares, %d ties%s %s" \
    $cluster $x $y [llength $spares] $ties $usage [join $problems ", "]]
}

# Count the spares used and left
set totals [dict create]
set used_counts [dict create]
foreach master $spare_masters {
  dict set totals $master 0
  dict set used_counts $master 0
}
dict for {cluster insts} $clusters {
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    if {$master in {sg13g2_tiehi sg13g2_tielo}} continue
    dict incr totals $master
    dict incr used_counts $master 0
  }
}
dict for {cluster insts} $in_use {
  foreach inst $insts {
    dict incr used_counts [[$inst getMaster] getName]
  }
}
puts [format "spare_cells: %-16s %6s %6s %6s" master total used left]
foreach master [dict keys $totals] {
  set total [dict get $totals $master]
  set used [dict get $used_counts $master]
  puts [format "spare_cells: %-16s %6d %6d %6d" $master $total $used [expr {$total - $used}]]
}
set total [tcl::mathop::+ 0 {*}[dict values $totals]]
set used [tcl::mathop::+ 0 {*}[dict values $used_counts]]
puts [format "spare_cells: %-16s %6d %6d %6d" all $total $used [expr {$total - $used}]]
foreach cluster [lsort [dict keys $in_use]] {
  set names [lsort [lmap inst [dict get $in_use $cluster] {string range [$inst getName] [string length ${cluster}_] end}]]
  puts "spare_cells: $cluster uses [join $names {, }]"
}
puts "spare_cells: $used of $total spares in use, in [dict size $in_use] of [dict size $clusters] clusters"

# Measure the reach
# The distance from each cell to the centre of the nearest cluster
proc farthest {points sites} {
  set worst 0.0
  set where {0 0}
  foreach point $points {
    lassign $point x y
    set nearest Inf
    foreach site $sites {
      set nearest [expr {min($nearest, hypot([lindex $site 0] - $x, [lindex $site 1] - $y))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set where $point
    }
  }
  return [list $worst {*}$where]
}
set site_list [dict values $sites]
lassign [farthest $others $site_list] worst x y
check [expr {$worst <= $spare_reach}] \
  [format "every standard cell within %.1f um of a cluster, farthest at (%.1f, %.1f) (limit %.0f um)" \
    $worst $x $y $spare_reach]
lassign [farthest $control $site_list] worst x y
check [expr {[llength $control] > 0 && $worst <= $spare_control_reach}] \
  [format "every one of %d control registers within %.1f um of a cluster, farthest at (%.1f, %.1f) (limit %.0f um)" \
    [llength $control] $worst $x $y $spare_control_reach]

# Report the share of cell area
set share [expr {100.0 * $spare_area / max($cell_area, 1.0)}]
check [expr {$share >= 1.0 && $share <= 2.0}] \
  [format "spare cells %.0f um2, %.2f%% of %.0f um2 of standard cells (1%% to 2%% wanted)" $spare_area $share $cell_area]

if {$failures} {
  puts "spare_cells: $failures checks failed"
  puts "spare_cells: FAIL"
  exit 1
}
puts "spare_cells: PASS"
