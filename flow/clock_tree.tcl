# Clock tree

source flow/settings.tcl
source flow/load.tcl
read_db $build/placed.odb
read_constraints constraints/ife_flow.sdc
source $platform/setRC.tcl

# Estimate clock wires as routed
# With the platform's clock wire RC, long clock nets came out up to 0.6 ns faster once routed than the tree
# builder had estimated, and branches that it balanced ended up to 0.39 ns apart. With Metal5's RC the estimate
# of the same tree gave each branch's extracted mean within 0.13 ns, and the differences within 0.06 ns.
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers
set_dont_use $dont_use
source flow/report_sram.tcl
set block [ord::get_db_block]

# Take the SRAM clock pins off core_clk
# The tree builder would give the macros a tree of their own, balanced against nothing. They are hung on a
# branch of the register tree once that is built.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  set iterm [$inst findITerm A_CLK]
  $iterm disconnect
  lappend sram_clock_pins $iterm
}
puts "clock: took [llength $sram_clock_pins] SRAM clock pins off core_clk"

# Put a root buffer between a clock port and all of its loads
proc insert_root {block port master x y} {
  set port_net [[$block findBTerm $port] getNet]
  set root_net [odb::dbNet_create $block ${port}_root]
  $root_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${port}_root_buffer]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $root_net
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  puts [format "clock: %s root at %.1f %.1f um drives %d pins" $port $x $y [$root_net getITermCount]]
}

# Root core_clk in the middle of the band
set rows [$block getRows]
set band_x0 [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] xMin}]]]
set band_x1 [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] xMax}]]]
set band_y0 [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]]
set band_y1 [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]]]
insert_root $block core_clk $clock_root_buffer [expr {($band_x0 + $band_x1) / 2}] [expr {($band_y0 + $band_y1) / 2}]

# Root cfg_clk at the register file
set cfg_x 0
set cfg_y 0
set cfg_loads [[[$block findBTerm cfg_clk] getNet] getITerms]
foreach iterm $cfg_loads {
  lassign [[$iterm getInst] getLocation] x y
  incr cfg_x $x
  incr cfg_y $y
}
insert_root $block cfg_clk $clock_root_buffer [ord::dbu_to_microns [expr {$cfg_x / [llength $cfg_loads]}]] \
  [ord::dbu_to_microns [expr {$cfg_y / [llength $cfg_loads]}]]
global_connect

# Build the trees
# The kit's fanout limit of 8 binds the clock nets too, hence the cluster size.
puts "clock: building the trees"
clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers -root_buf $clock_root_buffer -balance_levels -repair_clock_nets -apply_ndr none
set_propagated_clock [all_clocks]

# Split clock nets over the fanout limit
# The tree builder leaves a few buffers with more than eight sinks. Each gets a copy of itself, on the same input
# net, for every further eight sinks, so that no sink moves down a level.
for {set pass 0} {$pass < 3} {incr pass} {
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getBTermCount]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [list [lindex [$iterm getAvgXY] 1] $iterm] : [continue]}}]
    if {[llength $loads] <= $fanout_limit} continue
    set driver_inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$driver_inst getMaster] getName]]} continue
    set input_net [[$driver_inst findITerm A] getNet]
    set loads [lmap item [lsort -integer -index 0 $loads] {lindex $item 1}]
    for {set first $fanout_limit} {$first < [llength $loads]} {incr first $fanout_limit} {
      set name [$driver_inst getName]_split_$first
      set copy [odb::dbInst_create $block [$driver_inst getMaster] ${name}_buffer]
      set output [odb::dbNet_create $block $name]
      $output setSigType CLOCK
      [$copy findITerm A] connect $input_net
      [$copy findITerm X] connect $output
      foreach iterm [lrange $loads $first [expr {$first + $fanout_limit - 1}]] {
        $iterm disconnect
        $iterm connect $output
      }
      $copy setLocation {*}[$driver_inst getLocation]
      $copy setPlacementStatus PLACED
      incr split
    }
  }
  if {!$split} break
  puts "clock: split $split clock nets over the fanout limit"
}

# Buffer sinks far from their driver
# The tree builder leaves a few sinks on an upper net of the tree. One 765 um from its driver had 192 ps of clock
# slew at the typical corner, so a sink beyond the buffer distance gets a buffer half way.
set far_sinks 0
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  set net [$clock_pin getNet]
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL"} continue
  lassign [[$driver getInst] getLocation] driver_x driver_y
  lassign [$inst getLocation] x y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= [ord::microns_to_dbu $cts_buffer_distance]} continue
  incr far_sinks
  insert_buffer -buffer_cell $far_sink_buffer -load_pins [sta::find_pin [$inst getName]/CLK] \
    -location [list [ord::dbu_to_microns [expr {($x + $driver_x) / 2}]] [ord::dbu_to_microns [expr {($y + $driver_y) / 2}]]] \
    -buffer_name clock_far_$far_sinks -net_name clock_far_net_$far_sinks
}
puts "clock: buffered $far_sinks sinks more than $cts_buffer_distance um from their driver"

# Move each gated branch's first buffer to its gate
# The clock gates come in one size. One drove its first buffer 513 um away at 0.83 ns at the slow corner, over
# rev B's 0.75 ns, and rev B may not add a clock cell, so the buffer sits at the gate and drives the wire itself.
set moved_roots 0
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} continue
  set loads [lmap iterm [[$gated getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} continue
  set root [[lindex $loads 0] getInst]
  if {![string match sg13g2_buf_* [[$root getMaster] getName]]} continue
  $root setLocation {*}[$inst getLocation]
  incr moved_roots
}
puts "clock: moved $moved_roots gated branch roots to their gates"
global_connect
estimate_parasitics -placement
detailed_placement

# Balance the gated branches against the ungated registers
# The tree builder balanced each gated branch while its gate drove the long wire to the branch's first buffer.
# With that buffer at the gate, the branches reached their registers 0.12 to 0.39 ns before the ungated ones at
# the slow corner (trial cts-6), and the registers' spread grew from 0.51 to 0.72 ns. Buffers are added ahead of
# each early gate's clock pin, all but one at once and then one a round, until the branch's mean is within half
# a stage of the ungated registers' mean. A late branch is left as it is.
proc branch_means {block} {
  lassign [::clock_arrival::measure core_clk] clock_name clock_latencies clock_means
  set groups {}
  dict for {pin corners} $clock_latencies {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set gate ""
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {[$inst findITerm GCLK] ne "NULL"} {
        set gate [$inst getName]
        break
      }
      set input [$inst findITerm A]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
    dict lappend groups $gate [dict get $corners slow]
  }
  return [dict map {gate times} $groups {list [llength $times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]}]
}
proc delay_gate {block gate master} {
  global balance_buffers
  set clock_pin [$gate findITerm CLK]
  set input_net [$clock_pin getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] clock_balance_${balance_buffers}_buffer]
  set output [odb::dbNet_create $block clock_balance_$balance_buffers]
  $output setSigType CLOCK
  $clock_pin disconnect
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output
  $clock_pin connect $output
  lassign [$gate getLocation] x y
  $buffer setLocation $x [expr {$y + [ord::microns_to_dbu 3.78]}]
  $buffer setPlacementStatus PLACED
  incr balance_buffers
}
set balance_buffers 0
for {set round 0} {$round < 12} {incr round} {
  set means [branch_means $block]
  if {![dict exists $means ""]} {
    puts "clock: no ungated core_clk registers, so no branch is balanced"
    break
  }
  set ungated [lindex [dict get $means ""] 1]
  set added 0
  dict for {gate entry} $means {
    if {$gate eq ""} continue
    lassign $entry count mean
    set gap [expr {($ungated - $mean) * 1e9}]
    if {$round == 0} {
      puts [format "clock: gate %s, %d registers, %+.3f ns from the ungated mean at the slow corner" $gate $count [expr {-$gap}]]
    }
    if {$gap <= $balance_stage_delay * 0.5} continue
    set stages [expr {$round ? 1 : max(1, int($gap / $balance_stage_delay) - 1)}]
    for {set stage 0} {$stage < $stages} {incr stage} {
      delay_gate $block [$block findInst $gate] $balance_buffer
    }
    incr added $stages
  }
  if {!$added} break
  puts "clock: added $added buffers ahead of early clock gates"
  global_connect
  estimate_parasitics -placement
}
dict for {gate entry} [branch_means $block] {
  lassign $entry count mean
  puts [format "clock: %s registers %s, %d, mean %.3f ns at the slow corner" \
    [expr {$gate eq "" ? "ungated" : "behind"}] $gate $count [expr {$mean * 1e9}]]
}
puts "clock: $balance_buffers balancing buffers ahead of clock gates"
detailed_placement

# Delay cfg_clk to the core_clk registers
# Both clocks leave the SoC's tree together, so buffers are added ahead of the cfg_clk root until both trees reach
# their registers at about the same mean time at the slow corner. Paths between the two clocks then need little
# hold repair. The buffers go one row apart below the root, so that their wires are timed as they will be placed.
proc mean_latency {clock} {
  lassign [::clock_arrival::measure $clock] clock_name clock_latencies clock_means
  return [dict get $clock_means slow]
}
proc add_cfg_stage {block master} {
  global cfg_stages
  set root [$block findInst cfg_clk_root_buffer]
  set head $root
  if {$cfg_stages} {
    set head [$block findInst cfg_clk_delay_buffer_[expr {$cfg_stages - 1}]]
  }
  set head_input [$head findITerm A]
  set port_net [$head_input getNet]
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] cfg_clk_delay_buffer_$cfg_stages]
  set delay_net [odb::dbNet_create $block cfg_clk_delay_$cfg_stages]
  $delay_net setSigType CLOCK
  $head_input disconnect
  $head_input connect $delay_net
  [$delay findITerm A] connect $port_net
  [$delay findITerm X] connect $delay_net
  lassign [$root getLocation] x y
  $delay setLocation $x [expr {$y - ($cfg_stages + 1) * [ord::microns_to_dbu 3.78]}]
  $delay setPlacementStatus PLACED
  incr cfg_stages
}
set cfg_stages 0
set core_mean [mean_latency core_clk]
set gap [expr {$core_mean - [mean_latency cfg_clk]}]
set first [expr {max(0, int($gap / ($cfg_stage_delay * 1e-9)) - 1)}]
for {set stage 0} {$stage < $first} {incr stage} {
  add_cfg_stage $block $cfg_delay_buffer
}
estimate_parasitics -placement
set gap [expr {$core_mean - [mean_latency cfg_clk]}]
while {$gap > $cfg_stage_delay * 0.5e-9 && $cfg_stages < 40} {
  add_cfg_stage $block $cfg_delay_buffer
  estimate_parasitics -placement
  set gap [expr {$core_mean - [mean_latency cfg_clk]}]
}
puts [format "clock: %d buffers ahead of cfg_clk_root, registers %.3f ns apart at the slow corner" $cfg_stages \
  [expr {$gap * 1e9}]]
global_connect
detailed_placement
estimate_parasitics -placement

# Collect the ungated core_clk tree
# Every buffer output from the root down to the first clock gate is a place where a branch may leave.
set taps {}
set queue [list [[$block findBTerm core_clk] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL"} continue
    lappend taps $output
    lappend queue $output
  }
}
puts "clock: [llength $taps] nets in the ungated core_clk tree"

# Measure a latency at the slow corner
proc slow_latency {name} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $name] vertices] 0] rise]
  return [dict get $times core_clk slow]
}

# Hang the SRAM clock pins on their branch
# Each macro's clock pin is driven by a chain of buffers from a net of the register tree, spread from that net's
# driver to the pin. The advance counts from the earlier of two means: that of the registers that drive the
# macro's inputs, whose hold depends on it, and that of all core_clk registers, against which the clock report
# judges it. Of the nets that are early enough with the chain's estimated delay and the tolerance, the one is
# taken whose distance and spare time together would need the fewest buffers. A branch taken close to the macro
# shares most of its path with the registers, so little of it is derated against them.
lassign [::clock_arrival::measure core_clk] clock_name clock_latencies clock_means
set register_mean [dict get $clock_means slow]
puts [format "clock: core_clk registers at %.3f ns at the slow corner" [expr {$register_mean * 1e9}]]
set tap_times {}
foreach net $taps {
  set driver [$net getFirstOutput]
  lassign [[$driver getInst] getLocation] x y
  lappend tap_times [list $net [slow_latency [[$driver getInst] getName]/X] $x $y]
}
set sram_ends {}
foreach iterm $sram_clock_pins {
  set macro [$iterm getInst]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set reference [expr {min([input_register_latency [$macro getName] slow], $register_mean)}]
  set target [expr {$reference - $sram_advance * 1e-9}]
  set best ""
  set best_cost 1e9
  foreach tap $tap_times {
    lassign $tap net time x y
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set stages [expr {max(1, int(ceil($distance / $sram_branch_span)))}]
    set spare [expr {($target - $time) * 1e9 - $stages * $sram_stage_delay - $sram_advance_tolerance}]
    if {$spare < 0} continue
    set cost [expr {$distance / $sram_branch_span + $spare / $sram_stage_delay}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best [list $net $time $x $y $stages $distance]
    }
  }
  lassign $best net time x y stages best_distance
  set input $net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set name [$macro getName]_clock_$stage
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_branch_buffer] ${name}_buffer]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {$x + ($pin_x - $x) * $stage / $stages}] [expr {$y + ($pin_y - $y) * $stage / $stages}]
    $buffer setPlacementStatus PLACED
    set input $output
  }
  $iterm connect $input
  dict set sram_ends [$macro getName] [list $iterm $stages]
  puts [format "clock: %s branch from %s at %.3f ns, %.0f um away, %d buffers" [$macro getName] [$net getName] \
    [expr {$time * 1e9}] $best_distance $stages]
}

# Add buffers at the macros until each advance is within the tolerance
for {set round 0} {$round < 8} {incr round} {
  global_connect
  estimate_parasitics -placement
  lassign [::clock_arrival::measure core_clk] clock_name clock_latencies clock_means
  set register_mean [dict get $clock_means slow]
  set added 0
  dict for {macro end} $sram_ends {
    lassign $end iterm stages
    set reference [expr {min([input_register_latency $macro slow], $register_mean)}]
    set advance [expr {($reference - [slow_latency $macro/A_CLK]) * 1e9}]
    if {$advance <= $sram_advance + $sram_advance_tolerance} continue
    set name ${macro}_clock_$stages
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_branch_buffer] ${name}_buffer]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    set input [$iterm getNet]
    $iterm disconnect
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $iterm connect $output
    lassign [$iterm getAvgXY] found pin_x pin_y
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    dict set sram_ends $macro [list $iterm [incr stages]]
    incr added
  }
  if {!$added} break
  puts "clock: added $added SRAM branch buffers"
}
detailed_placement
estimate_parasitics -placement

# Report the advance of each macro
lassign [::clock_arrival::measure core_clk] clock_name clock_latencies clock_means
set register_mean [dict get $clock_means slow]
dict for {macro end} $sram_ends {
  set clock [slow_latency $macro/A_CLK]
  puts [format "clock: %s advance %.3f ns on all registers, %.3f ns on its input registers, %d branch buffers" \
    $macro [expr {($register_mean - $clock) * 1e9}] [expr {([input_register_latency $macro slow] - $clock) * 1e9}] \
    [lindex $end 1]]
}

# Time the ports against the built tree
# With the tree built, at_mean_arrival gives each port delay a reference pin at the registers' mean arrival.
set ::clock_tree_built 1
read_constraints constraints/ife_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners
puts "clock: repairing setup"
repair_timing -setup -repair_tns 100
puts "clock: repairing hold"
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build/cts.odb
puts "clock: wrote $build/cts.odb"

# Report
set reports $build/reports
file mkdir $reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
foreach clock {core_clk cfg_clk} {
  lassign [::clock_arrival::measure $clock] clock_name clock_latencies clock_means
  dict for {corner mean} $clock_means {
    puts [format "clock: %s registers, mean latency %.3f ns at the %s corner" $clock [expr {$mean * 1e9}] $corner]
  }
}
report_sram_timing cts
