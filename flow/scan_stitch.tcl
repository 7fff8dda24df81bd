# Scan stitching

source flow/settings.tcl
source flow/load.tcl
read_db $build/spares.odb
read_constraints constraints/ife_flow.sdc

set block [ord::get_db_block]
set strip [ord::microns_to_dbu 20.0]

# Order instances in strips from south to north, alternately eastwards and westwards
proc serpentine {instances strip} {
  set keyed {}
  foreach inst $instances {
    lassign [$inst getLocation] x y
    set row [expr {$y / $strip}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# Split the scan flops by clock
set cfg_names [lmap cell [all_registers -clock cfg_clk -edge_triggered] {get_full_name $cell}]
set cfg_flops {}
set core_keyed {}
foreach cell [get_cells -filter "ref_name =~ sg13g2_sdf*" *] {
  set inst [sta::sta_to_db_inst $cell]
  if {[get_full_name $cell] in $cfg_names} {
    lappend cfg_flops $inst
  } else {
    lappend core_keyed [list [lindex [$inst getLocation] 0] $inst]
  }
}
set core_flops [lmap item [lsort -integer -index 0 $core_keyed] {lindex $item 1}]
puts "stitch: [llength $core_flops] core_clk and [llength $cfg_flops] cfg_clk scan flops"

# Give the cfg_clk flops to the chain whose slice holds their mean x
set cfg_x 0
foreach inst $cfg_flops {
  incr cfg_x [lindex [$inst getLocation] 0]
}
set cfg_x [expr {$cfg_x / max(1, [llength $cfg_flops])}]
set west_of_cfg [llength [lsearch -all -integer -index 0 -exact [lmap item $core_keyed {expr {[lindex $item 0] < $cfg_x}}] 1]]
set cfg_chain [expr {min($scan_chains - 1, $west_of_cfg * $scan_chains / max(1, [llength $core_flops]))}]

# Build the lockup latch
# It is transparent while cfg_clk is low, so the core_clk flop after it samples cfg_clk data half a cycle late.
set last_cfg [lindex [serpentine $cfg_flops $strip] end]
set latch [odb::dbInst_create $block [[ord::get_db] findMaster $lockup_latch] scan_lockup]
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_lockup_tie]
set tie_net [odb::dbNet_create $block scan_lockup_reset]
[$tie findITerm L_HI] connect $tie_net
[$latch findITerm RESET_B] connect $tie_net
[$latch findITerm GATE_N] connect [[$last_cfg findITerm CLK] getNet]
lassign [$last_cfg getLocation] x y
foreach inst [list $latch $tie] {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Cut the core flops into slices, balanced to within one flop
set total [expr {[llength $core_flops] + [llength $cfg_flops]}]
set start 0
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
  set order {}
  if {$chain == $cfg_chain} {
    set order [concat [serpentine $cfg_flops $strip] [list $latch]]
    set length [expr {$length - [llength $cfg_flops]}]
  }
  set slice [lrange $core_flops $start [expr {$start + $length - 1}]]
  lappend order {*}[serpentine $slice $strip]
  incr start $length

  # Move a synchronizer's first stage away from the chain end
  set last [lindex $order end]
  set data_net [[$last findITerm D] getNet]
  if {$data_net ne "NULL" && [string match sg13g2_tie* [[[[$data_net getFirstOutput] getInst] getMaster] getName]]} {
    set order [lreplace $order end-1 end $last [lindex $order end-1]]
  }
  lappend chains $order
}

# Stitch each chain from scan_in to scan_out
set scan_enable_net [[$block findBTerm scan_en] getNet]
set chain 0
foreach order $chains {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    if {$inst eq $latch} {
      [$latch findITerm D] connect $previous
    } else {
      [$inst findITerm SCD] connect $previous
      [$inst findITerm SCE] connect $scan_enable_net
    }
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_net_[$inst getName]"]
    }
    set previous [$output getNet]
  }

  # Hand the scan output over from its tie cell to the chain
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {[$tied getBTermCount] == 0 && [$tied getITermCount] == 1} {
    set driver [[$tied getFirstOutput] getInst]
    odb::dbNet_destroy $tied
    odb::dbInst_destroy $driver
  }

  puts "stitch: chain $chain has [llength [lsearch -all -not -exact $order $latch]] flops[expr {$chain == $cfg_chain ? ", the cfg_clk flops and the lockup latch" : ""}]"
  incr chain
}

# Connect the new cells to the supplies
global_connect

write_db $build/stitched.odb
puts "stitch: wrote $build/stitched.odb"
