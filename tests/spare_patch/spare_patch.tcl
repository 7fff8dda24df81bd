# Artificial spare cell patch

set base $::env(PATCH_BASE)
set fault $::env(PATCH_FAULT)
puts "spare_patch: reading $base"
read_db $base
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the clock port behind a clock pin
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_*gcp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      break
    }
  }
  return ""
}

# Pick the cluster and its spares
set cluster $::env(PATCH_CLUSTER)
proc spare {cluster master} {
  global block
  foreach inst [$block getInsts] {
    if {[string match ${cluster}_${master}_* [$inst getName]]} {
      return $inst
    }
  }
  error "spare_patch: $cluster has no $master"
}
set flop [spare $cluster dfrbp_1]
set mux [spare $cluster mux2_1]
set gate [spare $cluster nand2_1]
set inverter [spare $cluster inv_1]
set buffer [spare $cluster buf_1]
set tie_high [[[spare $cluster tie_high] findITerm L_HI] getNet]
lassign [centre $flop] x y
puts "spare_patch: $cluster, flop [$flop getName] at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"

# Find two neighbouring core_clk flops of one chain near the cluster
# The later flop must take its scan data straight from the earlier one's output.
set candidates {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  lassign [centre $inst] fx fy
  lappend candidates [list [expr {hypot($fx - $x, $fy - $y)}] $inst]
}
set previous ""
foreach item [lsort -real -index 0 $candidates] {
  set next [lindex $item 1]
  set scan_net [[$next findITerm SCD] getNet]
  if {$scan_net eq "NULL"} continue
  set driver [$scan_net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Q"} continue
  set candidate [$driver getInst]
  if {![string match sg13g2_sdf* [[$candidate getMaster] getName]]} continue
  if {[clock_root [[$next findITerm CLK] getNet]] ne "core_clk"} continue
  if {[clock_root [[$candidate findITerm CLK] getNet]] ne "core_clk"} continue
  set previous $candidate
  break
}
if {$previous eq ""} {
  error "spare_patch: no pair of core_clk scan flops near $cluster"
}
set clock_net [[$next findITerm CLK] getNet]
set enable_net [[$next findITerm SCE] getNet]
set data_net [[$next findITerm D] getNet]
puts "spare_patch: splicing between [$previous getName] and [$next getName], [format %.1f [expr {[lindex $item 0] / [ord::microns_to_dbu 1.0]}]] um away"
puts "spare_patch: clock [$clock_net getName], scan enable [$enable_net getName], scan data [$scan_net getName]"

# Move one pin to a net
# Spare gates and tie nets are dont_touch, which the database enforces, so the flag is lifted for the move and put
# back after it.
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set touched [$inst isDoNotTouch]
  set nets [lsearch -all -inline -not [list [$iterm getNet] $net] NULL]
  set held [lmap item $nets {expr {[$item isDoNotTouch] ? $item : [continue]}}]
  $inst setDoNotTouch 0
  foreach item $held {
    $item setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $touched
  foreach item $held {
    $item setDoNotTouch 1
  }
}

# Make the patch nets
set patch_nets {}
foreach name {functional_data scan_data register_output changed_data delayed_data} {
  set net [odb::dbNet_create $block spare_patch_$name]
  dict set patch_nets $name $net
}

# Build the scan cell
# The mux selects the functional data on A0 and the scan data of the earlier flop on A1.
rewire $mux A0 [dict get $patch_nets functional_data]
rewire $mux A1 $scan_net
if {$fault ne "enable_tied"} {
  rewire $mux S $enable_net
}
rewire $mux X [dict get $patch_nets scan_data]
rewire $flop D [dict get $patch_nets scan_data]
rewire $flop CLK $clock_net
rewire $flop RESET_B $tie_high
rewire $flop Q [dict get $patch_nets register_output]

# Feed the functional data
rewire $inverter A $data_net
rewire $inverter Y [dict get $patch_nets functional_data]

# Move the later flop's scan input onto the spare flop
rewire $next SCD [dict get $patch_nets register_output]

# Cut the later flop's data pin onto a spare gate and a spare buffer
rewire $gate A [dict get $patch_nets register_output]
rewire $gate B $data_net
rewire $gate Y [dict get $patch_nets changed_data]
rewire $buffer A [dict get $patch_nets changed_data]
rewire $buffer X [dict get $patch_nets delayed_data]
rewire $next D [dict get $patch_nets delayed_data]

# Write the database and its record
write_db $::env(PATCH_DB)
puts "spare_patch: wrote $::env(PATCH_DB)"

proc quote {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
set used {}
foreach {inst role} [list $flop register $mux "scan mux" $inverter gate $gate gate $buffer "hold buffer"] {
  lappend used "    [quote [$inst getName]]: {\"master\": [quote [[$inst getMaster] getName]],\
    \"cluster\": [quote $cluster], \"role\": [quote $role]}"
}
set rewired [lmap pin {SCD D} {string cat "\[" [quote [$next getName]] ", " [quote $pin] "\]"}]
set file [open $::env(PATCH_RECORD) w]
puts $file "{"
puts $file "  \"revision\": [quote $::env(PATCH_REVISION)],"
puts $file "  \"base\": [quote $base],"
puts $file "  \"spares_used\": {"
puts $file [join $used ",\n"]
puts $file "  },"
puts $file "  \"rewired_pins\": \[[join $rewired {, }]\],"
puts $file "  \"nets\": \[[join [lmap net [dict values $patch_nets] {quote [$net getName]}] {, }]\]"
puts $file "}"
close $file
puts "spare_patch: wrote $::env(PATCH_RECORD)"
