# Post-route repair

source flow/settings.tcl
source flow/load.tcl
read_db $build/route.odb
set ::clock_tree_built 1
read_constraints constraints/ife_flow.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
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
  read_spef -corner $corner $build/route_$corner.spef
}

# Report slack and electrical limits
proc report_routed {stage} {
  puts "post-route: $stage, setup at the slow corner"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  foreach corner {slow fast} {
    puts "post-route: $stage, hold at the $corner corner"
    report_checks -path_delay min -scenes $corner -group_path_count 3 -format end -digits 3
  }
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3
}

report_routed "before repair"

# Record each cell's master and the pins of each signal net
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
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set routed_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set routed_pins [$net getName] [net_pins $net]
  }
}

# Upsize the drivers of nets near the slew limit
# Only drivers are resized here, or buffered where the kit has one size of the cell. The resizer builds new nets on wire-load models once wires are extracted, and
# its fanout repair, which counts the antenna diodes, split a scan-enable net with its smallest buffer, which
# then drove 2.5 mm of routed wire at 2.8 ns.
proc slew_violators {limit} {
  set_max_transition $limit [current_design]
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set report [utl::teeStringEnd]
  set pins {}
  foreach {match pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
    lappend pins $pin
  }
  return [lsort -unique $pins]
}
proc next_size {master} {
  if {![regexp {^(.*_)([0-9]+)$} $master match base size]} {
    return ""
  }
  foreach larger {2 4 8 16} {
    if {$larger > $size && [[ord::get_db] findMaster $base$larger] ne "NULL"} {
      return $base$larger
    }
  }
  return ""
}
set slew_target [expr {$max_transition * (1 - $post_route_margin / 100.0)}]
global_route -start_incremental
set buffered 0
set buffered_drivers {}
set buffered_before 0
for {set round 1} {$round <= 3} {incr round} {
  set drivers {}
  foreach name [slew_violators $slew_target] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name $driver] $driver
    }
  }
  set upsized 0
  foreach driver [dict values $drivers] {
    set inst [get_cells -of_objects $driver]
    set larger [next_size [get_property $inst ref_name]]
    if {$larger ne ""} {
      replace_cell $inst $larger
      incr upsized
      continue
    }

    # Buffer the net at a driver that comes in one size only
    # The new net keeps the old net's extracted wire until it is routed, so a buffered net is not visited again.
    if {[dict exists $buffered_drivers [get_full_name $driver]]} continue
    dict set buffered_drivers [get_full_name $driver] 1
    lassign [[sta::sta_to_db_inst $inst] getLocation] x y
    incr buffered
    insert_buffer -buffer_cell $slew_buffer -net [get_full_name [get_nets -of_objects $driver]] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name post_route_slew_$buffered -net_name post_route_slew_net_$buffered
  }
  puts "post-route: slew round $round, $upsized drivers upsized, $buffered nets buffered so far"
  if {!$upsized && $buffered == $buffered_before} break
  set buffered_before $buffered
}
set_max_transition $max_transition [current_design]

puts "post-route: repairing hold"
repair_timing -hold -hold_margin $post_route_hold_margin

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

# Unroute each net whose pins changed, and each net whose extraction left a pin apart
# Besides new and resized cells, this takes in pins that the repair moved to another net. The extraction can drop a
# branch of a whole wire (spare_080_high0 in signoff-10, LVS clean), which sign-off fails as partial parasitics, so
# such a net is routed afresh.
set opens {}
set stream [open $reports/route_opens.txt]
foreach name [split [string trim [read $stream]] "\n"] {
  if {$name ne ""} {
    dict set opens $name 1
  }
}
close $stream
puts "post-route: [dict size $opens] nets with a pin apart in the extraction, routed again: [dict keys $opens]"
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set name [$net getName]
  if {![dict exists $opens $name] && [dict exists $routed_pins $name]
      && [dict get $routed_pins $name] eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr unrouted
}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "post-route: $added cells added, $resized resized, $unrouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/post_route_congestion.rpt
global_connect

# Route the changed nets
puts "post-route: detailed routing"
detailed_route -output_drc $reports/post_route_drc.rpt -verbose 1
for {set round 1} {$round <= $antenna_rounds && [check_antennas]} {incr round} {
  puts "post-route: antenna repair, round $round"
  repair_antennas $antenna_cell
  detailed_route -output_drc $reports/post_route_drc.rpt -verbose 1
}
check_antennas -report_file $reports/post_route_antennas.rpt
check_placement -verbose

write_db $build/repaired.odb
puts "post-route: wrote $build/repaired.odb"

# Report
set markers 0
if {[file exists $reports/post_route_drc.rpt]} {
  set stream [open $reports/post_route_drc.rpt]
  while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $stream
}
puts "post-route: $markers DRC markers left by the router, antennas: [check_antennas]"
report_design_area

# Extract the repaired wires
# The database is saved by now, so the reordered wires of the extraction go nowhere.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/repaired.spef
foreach {corner scale} $extraction_scale {
  exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $build/repaired.spef > $build/repaired_$corner.spef
  read_spef -corner $corner $build/repaired_$corner.spef
}
report_routed "after repair"
source flow/report_sram.tcl
report_sram_timing repaired
