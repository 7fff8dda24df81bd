# Repair on extracted wires

source flow/settings.tcl
source flow/load.tcl
read_db $build/route.odb
set ::clock_tree_built 1
read_constraints constraints/ife_flow.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set reports $build/reports
file mkdir $reports
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Extract the routed wires
# Global-route estimates read 0.11 ns more hold slack than extraction on the core_clk to cfg_clk paths at the
# fast corner, and up to 12% less slew, so the last repair works from the kit's extraction rules. Each corner
# gets its own copy with the capacitance scaled to its RC corner.
proc extract_routed {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
  write_spef $::build/$name.spef
  foreach {corner scale} $::extraction_scale {
    set spef $::build/${name}_$corner.spef
    exec sed "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $::build/$name.spef > $spef
    read_spef -corner $corner $spef
  }
}

# Report slack and electrical limits
proc report_routed {stage} {
  puts "route repair: $stage, setup at the slow corner"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  foreach corner {slow fast} {
    puts "route repair: $stage, hold at the $corner corner"
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format end -digits 3
  }
  report_tns -min -digits 3
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

puts "route repair: extracting the routed wires"
extract_routed route
report_routed "before repair"

# Record the routed cells and the pins of every net
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient]]
  }
  return [lsort $pins]
}
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set routed_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    dict set routed_pins [$net getName] [net_pins $net]
  }
}

# Repair slew, capacitance and hold
# As at global route, test_mode is released from its case analysis while its net is repaired.
puts "route repair: repairing the design"
global_route -start_incremental
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $route_repair_margin -cap_margin $route_repair_margin
set_case_analysis 0 [get_ports test_mode]
puts "route repair: repairing hold"
repair_timing -hold -hold_margin $route_hold_margin

# Legalize only new and resized cells
# Unchanged cells are locked, so the routed wires around them stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Unroute every net whose pins changed
# Besides new and resized cells, this catches pins that the repair swapped or moved to another net.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set name [$net getName]
  if {[dict exists $routed_pins $name] && [dict get $routed_pins $name] eq [net_pins $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr unrouted
}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    incr changed
  }
}
puts "route repair: $changed cells added or resized, $unrouted nets to route again"
global_route -end_incremental -congestion_report_file $reports/route_repair_congestion.rpt

# Route the changed nets
# The router cannot read back some of its own jogs onto the off-grid SRAM pins (DRT-1010). Those nets lose
# their wires and are routed again.
proc route_changed {} {
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $::reports/route_repair_drc.rpt -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set names {}
    foreach {match name} [regexp -all -inline -line {DRT-1010.* on net (\S+)$} $log] {
      lappend names $name
    }
    set names [lsort -unique $names]
    if {[llength $names] == 0} {
      error $message
    }
    puts "route repair: [llength $names] nets with unreadable wires are routed again"
    foreach name $names {
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} {
        error "net $name of DRT-1010 not found"
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  error "detailed routing failed after three attempts"
}
puts "route repair: detailed routing"
route_changed
for {set round 1} {$round <= $antenna_rounds && [check_antennas]} {incr round} {
  puts "route repair: antenna repair, round $round"
  repair_antennas $antenna_cell
  route_changed
}
check_antennas -report_file $reports/route_antennas.rpt
check_placement -verbose

# Fill the rows
# Plain fill only, since decap cells break Metal1 spacing (M1.b) beside the routed wires.
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v
puts "route repair: wrote $build/final.odb, final.def and final.v"

# Report
report_design_area
set markers 0
if {[file exists $reports/route_repair_drc.rpt]} {
  set stream [open $reports/route_repair_drc.rpt]
  while {[gets $stream line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr markers
    }
  }
  close $stream
}
puts "route repair: $markers DRC markers left by the router, antennas: [check_antennas]"
puts "route repair: extracting the repaired wires"
extract_routed final
report_routed "after repair"
source flow/report_sram.tcl
report_sram_timing final
