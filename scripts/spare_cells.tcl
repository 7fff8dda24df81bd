# Spare cell report

source flow/settings.tcl
set database $::env(CHECK_DB)
puts "spare_cells: reading $database"
read_db $database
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
# Every spare input must hang on a tie cell of its own cluster at the planned level, and no spare output may drive
# anything yet.
set wanted [lsort $spare_masters]
set sites [dict create]
set rows {}
dict for {cluster insts} $clusters {
  set spares {}
  set ties 0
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
    set level [expr {$master in $spare_tied_high ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        if {[$iterm getNet] eq "NULL"} {
          lappend problems "[$inst getName]/[[$iterm getMTerm] getName] unconnected"
        }
        continue
      }
      set net [$iterm getNet]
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
  check [expr {$complete && ![llength $problems]}] [format "%s at (%.1f, %.1f): %d spares, %d ties %s" \
    $cluster $x $y [llength $spares] $ties [join $problems ", "]]
}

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
