# Route the patch nets alone

source flow/settings.tcl
source flow/load.tcl
source eco/wire_shapes.tcl
set reports $::env(PATCH_REPORTS)
file mkdir $reports

# Read the patched design from its DEF
# The same session started from rev A's routed database with read_db stopped on signal 11 in the router's pin
# access once the nets were special, so the session is built from the DEF.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram.lef
puts "patch: reading $::env(PATCH_DEF)"
read_def $::env(PATCH_DEF)
set block [ord::get_db_block]

# Read the patch nets
set stream [open $::env(PATCH_NETS)]
set patch_nets {}
foreach name [split [read $stream] \n] {
  set name [string trim $name]
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "patch: net $name is not in the patched DEF"
  }
  if {[$net isSpecial]} {
    error "patch: net $name is a special net"
  }
  dict set patch_nets $name $net
}
close $stream
puts "patch: [dict size $patch_nets] patch nets"

# Remove the old wires of the patch nets
dict for {name net} $patch_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    puts "patch: removed the old wire of $name"
  }
}

# Hold every other net as special wiring
# The router moves the wires of ordinary nets around a new route, FIXED or not, but it never moves special wiring.
# Each segment, patch and via of a wire becomes a box of the same size, and the net becomes special, so that only
# the patch nets are left to route. A box with both sides odd is given as two overlapping boxes with even widths,
# because the router can't read such a box as a path.
set held_nets 0
set held_boxes 0
set start [clock seconds]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $patch_nets [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net FIXED]
    foreach shape [wire_shapes $wire] {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape kind via x y
        odb::dbSBox_create $swire $via $x $y COREWIRE
        incr held_boxes
        continue
      }
      lassign $shape kind layer x1 y1 x2 y2
      if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
        odb::dbSBox_create $swire $layer $x1 $y1 [expr {$x2 - 1}] $y2 COREWIRE
        odb::dbSBox_create $swire $layer [expr {$x1 + 1}] $y1 $x2 $y2 COREWIRE
        incr held_boxes 2
      } else {
        odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE
        incr held_boxes
      }
    }
    odb::dbWire_destroy $wire
    incr held_nets
  }
  $net setSpecial
}
puts "patch: held $held_nets routed nets as special wiring, $held_boxes boxes, in [expr {[clock seconds] - $start}] s"

# Routing layers and capacity
# PATCH_SIGNAL_LAYERS can keep the patch below the flow's top signal layer, so that fewer masks change.
if {[info exists ::env(PATCH_SIGNAL_LAYERS)] && $::env(PATCH_SIGNAL_LAYERS) ne ""} {
  set signal_layers $::env(PATCH_SIGNAL_LAYERS)
  puts "patch: signal layers $signal_layers"
}
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route the patch nets
# A diode would be a new cell, so antennas are mended by jumpers alone: the global route of a net over the ratio
# is lifted to a higher layer near its sinks.
puts "patch: global routing"
pin_access
global_route -congestion_report_file $reports/patch_congestion.rpt -verbose
repair_antennas -jumper_only -iterations 3
puts "patch: detailed routing"
file delete $reports/patch_drc.rpt
detailed_route -output_drc $reports/patch_drc.rpt -drc_report_iter_step 5 -verbose 1

# Count the router's markers
# The router writes the report even when it is empty, so a missing report means that the route did not finish.
if {![file exists $reports/patch_drc.rpt]} {
  error "patch: the detailed router wrote no DRC report"
}
set markers 0
set stream [open $reports/patch_drc.rpt]
while {[gets $stream line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $stream

# Report each patch net
set report [open $reports/route_patch.rpt w]
proc note {report line} {
  puts $report $line
  puts "patch: $line"
}
note $report "patched DEF $::env(PATCH_DEF)"
note $report "$held_nets nets held as special wiring ($held_boxes boxes), [dict size $patch_nets] patch nets routed"
set unrouted 0
set antenna_nets 0
dict for {name net} $patch_nets {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {$pins > 1} {
      incr unrouted
      note $report "net $name: $pins pins, UNROUTED"
    } else {
      note $report "net $name: $pins pin, no wire needed"
    }
    continue
  }
  set layers {}
  set length 0
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      foreach box [[lindex $shape 1] getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    } else {
      lassign $shape kind layer x1 y1 x2 y2
      lappend layers [$layer getName]
      incr length [expr {abs(($x2 - $x1) - ($y2 - $y1))}]
    }
  }
  set layers [lsort -unique $layers]
  set antenna [check_antennas -net $name]
  if {$antenna} {
    incr antenna_nets
  }
  note $report [format "net %s: %d pins, %.1f um, antenna %s, shapes on %s" $name $pins \
    [expr {$length / double([$block getDbUnitsPerMicron])}] [expr {$antenna ? "VIOLATED" : "clean"}] [join $layers " "]]
}
check_antennas -report_file $reports/patch_antennas.rpt
note $report "$markers DRC markers, $unrouted unrouted patch nets, $antenna_nets patch nets with antenna violations"
close $report

# Write the routed scratch design
# Only the patch nets of this DEF are used. Every other net stands in it as special wiring.
write_def $::env(PATCH_ROUTED)
puts "patch: wrote $::env(PATCH_ROUTED)"
if {$markers || $unrouted} {
  error "patch: the patch nets are not routed clean"
}
