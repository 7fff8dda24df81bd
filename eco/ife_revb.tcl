# Rev B hold and transition ECO

source flow/settings.tcl
source flow/load.tcl

# Pick the pass
# The repair pass starts from rev A's routed and filled database. Each repeat starts from the routed database of
# the pass before it, with that database's own extraction, so that it sees what the last routing did to nets that
# it never changed (in run signoff-5 one grew from 18 to 28 fF). Fill is placed once, after the last repeat.
set pass $::env(ECO_PASS)
set start $::env(ECO_FROM)
set result $::env(ECO_RESULT)
read_db $build/$start.odb
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]

# Read the extracted wires of each RC corner
foreach corner [dict keys $extraction_scale] {
  read_spef -corner $corner $build/${start}_$corner.spef
}

# Read rev B's constraints
set ::clock_tree_built 1
read_constraints eco/ife_revb_flow.sdc
set_propagated_clock [all_clocks]

# Report slack and transitions
proc report_stage {stage} {
  puts "eco: $stage, setup"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  foreach corner {slow fast} {
    puts "eco: $stage, hold at the $corner corner"
    report_checks -path_delay min -scenes $corner -group_path_count 3 -format end -digits 3
  }
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  puts "eco: $stage, transition and capacitance"
  report_check_types -max_slew -max_capacitance -max_count 10 -violators -digits 3
}

report_stage "$result, start"

# Record each cell's master and place, and the pins of each routed net
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
set routed_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set routed_pins [$net getName] [net_pins $net]
  }
}
puts "eco: $start.odb has [dict size $masters] instances besides fill"

# Hold the spare cells
# Spare cells (spare_*) are dont_touch, and no pass may remove, resize or move one. They stay locked for the whole
# pass, past the legalizer and the antenna repair, and the repairs below skip them.
source eco/spare_hold.tcl
set spares [hold_spares $block]

# Take out the fill
# The filled rows leave no room to legalize new or larger cells.
if {$pass eq "repair"} {
  remove_fillers
}
global_route -start_incremental

# Keep the registers
# The resizer would otherwise upsize a register to drive a long net, and rev B keeps every flop of rev A. The
# register masters are barred rather than the instances, since a dont_touch register also refuses a hold buffer at
# its input.
set_dont_use [concat $dont_use {sg13g2_dfrbp* sg13g2_dlh* sg13g2_dll* sg13g2_sdf*}]

# Find the next size of a cell
proc next_size {cell} {
  if {![regexp {^(.*_)([0-9]+)$} $cell -> family size]} {
    return ""
  }
  foreach larger {2 4 8 16} {
    if {$larger > $size && [[ord::get_db] findMaster $family$larger] ne "NULL"} {
      return $family$larger
    }
  }
  return ""
}

# Upsize clock buffers whose nets break the limit
# repair_design leaves clock nets alone. A clock buffer that drives a pin over the limit (less the margin) takes
# the next size up, so the tree keeps its topology. A net that a clock gate or a largest buffer drives is only
# reported.
set transition_limit [sta::max_slew_check_limit]
set clock_target [expr {$transition_limit * (1 - $post_route_margin / 100.0)}]
puts "eco: clock nets, limit $transition_limit ns, target [format %.3f $clock_target] ns"
set clock_resized 0
for {set sweep 1} {$sweep <= 3} {incr sweep} {
  set changed 0
  foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp)_} $cell] || [string match spare_* [get_full_name $inst]]} continue
    set output [get_pins -quiet -of_objects $inst -filter "direction == output"]
    if {[llength $output] != 1 || ![llength [get_property $output clocks]]} continue
    set net [get_nets -quiet -of_objects $output]
    if {$net in {"" NULL}} continue
    set worst 0.0
    foreach pin [get_pins -of_objects $net] {
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $clock_target} continue
    set larger ""
    if {[regexp {^sg13g2_(buf|inv)_} $cell]} {
      set larger [next_size $cell]
    }
    if {$larger eq ""} {
      puts "eco: [get_full_name $net] reaches [format %.3f $worst] ns behind [get_full_name $inst] ($cell), left as it is"
      continue
    }
    puts "eco: [get_full_name $inst] $cell to $larger, [get_full_name $net] at [format %.3f $worst] ns"
    replace_cell $inst $larger
    incr changed
  }
  incr clock_resized $changed
  if {!$changed} break
}
puts "eco: $clock_resized clock buffers upsized"

# Repair transitions by their drivers
# Every wire is extracted here, so drivers are upsized, or buffered where the kit has one size of the cell or the
# driver is a register. repair_design is not used: it builds new nets on wire-load models, and its fanout repair,
# which counts the antenna diodes, split the scan-enable tree with its smallest buffer, which then drove 2.5 mm of
# routed wire at 2.6 ns. A pin with a limit of its own (an SRAM input) counts too.
set signal_target [expr {$transition_limit * (1 - $post_route_margin / 100.0)}]
set buffered 0
set buffered_drivers {}
set clock_left {}
for {set round 1} {$round <= 3} {incr round} {
  set_max_transition $signal_target [current_design]
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -violators -digits 3
  set violations [utl::teeStringEnd]
  set_max_transition $transition_limit [current_design]
  set drivers {}
  foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $violations] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name $driver] $driver
    }
  }
  set upsized 0
  set buffered_before $buffered
  foreach driver [dict values $drivers] {
    set inst [get_cells -of_objects $driver]
    if {[string match spare_* [get_full_name $inst]]} {
      puts "eco: spare cell [get_full_name $inst] drives a net over the target, left as it is"
      continue
    }

    # Leave clock nets to the clock stage above
    # Rev B keeps rev A's clock tree: its cells may be resized there, but a buffer here would add a clock cell.
    if {[llength [get_property $driver clocks]]} {
      dict set clock_left [get_full_name $driver] 1
      continue
    }
    set larger [next_size [get_property $inst ref_name]]
    if {$larger ne "" && ![regexp {^sg13g2_(s?df|dl[lh])} $larger]} {
      replace_cell $inst $larger
      incr upsized
      continue
    }

    # Buffer the net at the driver
    # The new net keeps the old net's extracted wire until it is routed, so a buffered net is not visited again.
    if {[dict exists $buffered_drivers [get_full_name $driver]]} continue
    dict set buffered_drivers [get_full_name $driver] 1
    lassign [[sta::sta_to_db_inst $inst] getLocation] x y
    incr buffered
    insert_buffer -buffer_cell $slew_buffer -net [get_full_name [get_nets -of_objects $driver]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_${result}_slew_$buffered -net_name eco_${result}_slew_net_$buffered
  }
  puts "eco: transition round $round, [dict size $drivers] drivers over [format %.3f $signal_target] ns,\
    $upsized upsized, [expr {$buffered - $buffered_before}] buffered"
  if {!$upsized && $buffered == $buffered_before} break
}
foreach driver [dict keys $clock_left] {
  puts "eco: clock net of $driver over the target, left to the clock stage"
}

# Repair hold at both corners
# New nets carry no wire until they are routed and extracted, so the margin is twice the one of rev A's post-route
# stage.
set eco_hold_margin [expr {2 * $post_route_hold_margin}]
puts "eco: repairing hold with a margin of $eco_hold_margin ns"
repair_timing -hold -hold_margin $eco_hold_margin

report_stage "after repair, new wires estimated"

# Diodes at the SRAMs
# A buffer that the repair put before an SRAM input or after an SRAM output leaves that pin on a new net, which gets
# a diode of its own, as rev A gave one to each before global routing.
source flow/macro_diodes.tcl
insert_macro_diodes $block $sram $antenna_cell $tie_masters

# Legalize only new and resized cells
# Unchanged cells are locked, so the routed wires around them stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Unroute each net whose pins changed
# Besides new and resized cells, this takes in pins that the repair moved to another net.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set name [$net getName]
  if {[dict exists $routed_pins $name] && [dict get $routed_pins $name] eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr unrouted
}
puts "eco: $unrouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_${result}_congestion.rpt
global_connect

# Route the changed nets
# Rerouted long nets can break the antenna rule again, so diodes are added and routed for a few rounds.
# A pass that changed no net leaves the routing as it is.
if {$unrouted} {
  puts "eco: detailed routing"
  detailed_route -output_drc $reports/eco_${result}_drc.rpt -verbose 1
  for {set round 1} {$round <= $antenna_rounds && [check_antennas]} {incr round} {
    puts "eco: antenna repair, round $round"
    repair_antennas $antenna_cell
    detailed_route -output_drc $reports/eco_${result}_drc.rpt -verbose 1
  }
} else {
  puts "eco: no net changed, so nothing is routed"
  file delete $reports/eco_${result}_drc.rpt
}
check_antennas -report_file $reports/eco_${result}_antennas.rpt
check_placement -verbose

# Check and release the spare cells
release_spares $block $spares

write_db $build/$result.odb
puts "eco: wrote $build/$result.odb"

# Count the changes of the pass
set added 0
set resized 0
set moved 0
set hold_cells 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
    if {[string match hold* $name]} {
      incr hold_cells
      set hold_area [expr {$hold_area + $area}]
    }
    continue
  }
  if {[dict get $masters $name] ne [$master getName]} {
    incr resized
  }
  if {[dict get $places $name] ne [list [$inst getLocation] [$inst getOrient]]} {
    incr moved
  }
}
set removed [expr {[dict size $masters] + $added - [llength [$block getInsts]]}]
set total [dict size $masters]
set summary [open $reports/eco_${result}_changes.rpt w]
foreach {label count} [list added $added resized $resized moved $moved removed $removed] {
  puts $summary [format "eco: %s, cells %-8s %6d, %.2f%% of the %d instances of %s.odb" $result $label $count \
    [expr {100.0 * $count / $total}] $total $start]
}
puts $summary [format "eco: clock buffers upsized %d" $clock_resized]
puts $summary [format "eco: hold buffers %d, %.0f of %.0f um2 of cells, %.2f%%" $hold_cells $hold_area $cell_area \
  [expr {100.0 * $hold_area / $cell_area}]]
set markers 0
if {[file exists $reports/eco_${result}_drc.rpt]} {
  set stream [open $reports/eco_${result}_drc.rpt]
  while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $stream
}
puts $summary "eco: $markers DRC markers left by the router, [check_antennas] antenna violations, $unrouted nets rerouted"
puts $summary "eco: spare cells [dict size $spares], none changed"
close $summary
puts [exec cat $reports/eco_${result}_changes.rpt]
report_design_area
