# Floorplan and scan check

source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/placed.odb"}]
puts "check: reading $database"
read_db $database

set block [ord::get_db_block]
set failures 0

# Print one result and count misses
proc check {passed message} {
  global failures
  if {$passed} {
    puts "check: PASS $message"
  } else {
    puts "check: FAIL $message"
    incr failures
  }
}

proc microns {value} {
  return [format %.2f [ord::dbu_to_microns $value]]
}

# Core and band
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
check [expr {abs($core_x1 - $core_x0 - $core_width) < 0.01 && abs($core_y1 - $core_y0 - $core_height) < 0.01}] \
  "core is [expr {$core_x1 - $core_x0}] x [expr {$core_y1 - $core_y0}] um (settings $core_width x $core_height)"

# Sort instances into macros and cells
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}

# Utilization
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
check [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
  [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2; target %.0f +- %.0f)" \
    $utilization $cell_area $macro_area $utilization_target $utilization_tolerance]

# Macro legality
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {![$inst isFixed] || $x % $grid || $y % $grid
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal [$inst getName]
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
        && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
check [expr {[llength $macros] == 10 && [llength $illegal] == 0}] \
  "[llength $macros] macros fixed, on the grid, inside the core, without overlap $illegal"

# Macro rows, columns and pin edges
foreach row {north south} names [list $north_row $south_row] orientation {R0 MX} {
  set previous ""
  foreach name $names {
    set matches [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] "*.${name}.*"]
    if {[llength $matches] != 1} {
      check 0 "$row row: macro $name found [llength $matches] times"
      continue
    }
    set inst [$block findInst [lindex $matches 0]]
    set box [$inst getBBox]
    set flush [expr {$row eq "north" ? [$box yMax] == [$core yMax] : [$box yMin] == [$core yMin]}]

    # Find the edge that holds the signal pins
    set pin_y 0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
      set pin_y [expr {$pin_y + [[$iterm getBBox] yMin]}]
      incr pins
    }
    set pin_y [expr {$pin_y / max(1, $pins)}]
    set facing [expr {$pin_y < ([$box yMin] + [$box yMax]) / 2 ? "south" : "north"}]
    set wanted [expr {$row eq "north" ? "south" : "north"}]
    set column_ok [expr {$previous eq "" || [$box xMin] > [[$previous getBBox] xMax]}]
    check [expr {[$inst getOrient] eq $orientation && $flush && $facing eq $wanted && $column_ok}] \
      "$row row: $name [$inst getOrient] at x [microns [$box xMin]], flush with the core edge, pins facing $facing"
    set previous $inst
  }
}

# Gaps and the pin channel
set south_insts [lmap name $south_row {$block findInst [lindex [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] "*.${name}.*"] 0]}]
set channel_x0 [microns [[[lindex $south_insts 1] getBBox] xMax]]
set channel_x1 [microns [[[lindex $south_insts 2] getBBox] xMin]]
set channel [format %.2f [expr {$channel_x1 - $channel_x0}]]
check [expr {abs($channel - $channel_width) < 1.0}] "pin channel from x $channel_x0 to $channel_x1 um ($channel um, settings $channel_width)"
foreach names [list $north_row $south_row] {
  for {set i 1} {$i < [llength $names]} {incr i} {
    if {$names eq $south_row && $i == 2} continue
    set west [$block findInst [lindex [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] "*.[lindex $names [expr {$i - 1}]].*"] 0]]
    set east [$block findInst [lindex [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] "*.[lindex $names $i].*"] 0]]
    set gap [format %.2f [expr {[microns [[$east getBBox] xMin]] - [microns [[$west getBBox] xMax]]}]]
    check [expr {abs($gap - $macro_gap) < 1.0}] "gap of $gap um between [lindex $names [expr {$i - 1}]] and [lindex $names $i]"
  }
}

# Keep-outs
# No cell may lie in a macro row, its gaps, end strips or channel, or within one halo of the band's edge.
set macro_height [microns [[[lindex $macros 0] getMaster] getHeight]]
set band_y0 [expr {$core_y0 + $macro_height + $macro_halo}]
set band_y1 [expr {$core_y1 - $macro_height - $macro_halo}]
set intruders {}
foreach inst $cells {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[microns [$box yMin]] < $band_y0 - 0.005 || [microns [$box yMax]] > $band_y1 + 0.005} {
    lappend intruders [$inst getName]
  }
}
check [expr {[llength $intruders] == 0}] \
  "no cell outside the band from y $band_y0 to $band_y1 um ([llength $intruders] found [lrange $intruders 0 4])"

# Pin sides and layers
set misplaced {}
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[string match s_axis_* $name]} {
    set ok [expr {[$box xMin] == [$die xMin] && [microns $y] > $band_y0 && [microns $y] < $band_y1 && $layer eq "Metal3"}]
  } elseif {[string match m_axis_* $name]} {
    set ok [expr {[$box xMax] == [$die xMax] && [microns $y] > $band_y0 && [microns $y] < $band_y1 && $layer eq "Metal3"}]
  } else {
    set ok [expr {[$box yMin] == [$die yMin] && [microns $x] > $channel_x0 && [microns $x] < $channel_x1 && $layer in {Metal2 Metal4}}]
  }
  if {!$ok} {
    lappend misplaced "$name $layer ([microns $x], [microns $y])"
  }
}
check [expr {[llength $misplaced] == 0}] \
  "video in on the west, video out on the east, all other pins in the south channel ([llength $misplaced] misplaced [lrange $misplaced 0 4])"

# Routing layers
set top_signal [lindex [split $signal_layers -] end]
set high_shapes 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal2"} {
        incr high_shapes
      }
    }
  }
}
set supply_pins {}
foreach net {VDD VSS} {
  foreach bpin [[[$block findNet $net] get1stBTerm] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_pins [[$box getTechLayer] getName]
    }
  }
}
check [expr {$top_signal eq "Metal5" && [$block getMaxRoutingLayer] <= [[[[ord::get_db] getTech] findLayer Metal5] getRoutingLevel]}] \
  "signal layers $signal_layers, block limit [[[[ord::get_db] getTech] findRoutingLayer [$block getMaxRoutingLayer]] getName]"
check [expr {$high_shapes == 0 && [llength $supply_pins] > 0 && [lsort -unique $supply_pins] eq "TopMetal1"}] \
  "supply pins on [lsort -unique $supply_pins] ([llength $supply_pins] shapes), $high_shapes supply shapes on TopMetal2"

# Scan chains
# Follow a scan net through the buffers that placement added, to the next scan input, latch or scan output
proc scan_successor {net lockup_latch} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD"} {
        return [list flop $inst]
      } elseif {$pin eq "D" && $master eq $lockup_latch} {
        return [list latch $inst]
      } elseif {[string match sg13g2_buf_* $master]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return [list none {}]
}

set chain_lengths {}
set on_chain 0
set latches 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while 1 {
    lassign [scan_successor $net $lockup_latch] kind inst
    if {$kind eq "flop"} {
      incr length
    } elseif {$kind eq "latch"} {
      incr latches
    } else {
      break
    }
    set net [[$inst findITerm Q] getNet]
    if {$length > [llength $cells]} break
  }
  lappend chain_lengths [expr {$kind eq "port" ? $length : -1}]
  incr on_chain $length
}
set scan_flops [llength [lsearch -all [lmap inst $cells {string match sg13g2_sdf* [[$inst getMaster] getName]}] 1]]
set complete [expr {[llength $chain_lengths] == $scan_chains && -1 ni $chain_lengths}]
set balanced [expr {$complete && [tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths] <= 1}]
check [expr {$complete && $balanced && $on_chain == $scan_flops && $latches <= 1}] \
  "[llength $chain_lengths] scan chains of $chain_lengths flops, $on_chain of $scan_flops scan flops stitched, $latches lockup latch"

# Verdict
if {$failures} {
  puts "check: $failures checks failed"
  exit 1
}
puts "check: all checks passed"
