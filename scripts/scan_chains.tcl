# Scan chain trace

source scripts/spare_use.tcl
set database $::env(CHECK_DB)
set work $::env(CHECK_WORK)
set chains_wanted $::env(CHECK_CHAINS)
puts "scan_shift: reading $database"
read_db $database
set block [ord::get_db_block]
set failures 0

proc check {passed message} {
  global failures
  if {$passed} {
    puts "scan_shift: ok   $message"
  } else {
    puts "scan_shift: FAIL $message"
    incr failures
  }
}

proc is_buffer {master} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} $master]
}

# Find the port behind a clock or enable pin
# Walk back through buffers, inverters and clock gates, and remember every net on the way.
proc source_port {net} {
  global roots
  set name [$net getName]
  if {[info exists roots($name)]} {
    return $roots($name)
  }
  set roots($name) unknown
  foreach bterm [$net getBTerms] {
    set roots($name) [$bterm getName]
    return $roots($name)
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_buffer $master]} {
      set input [$inst findITerm A]
    } elseif {[string match sg13g2_*gcp* $master]} {
      set input [$inst findITerm CLK]
    } else {
      break
    }
    if {[$input getNet] ne "NULL"} {
      set roots($name) [source_port [$input getNet]]
    }
  }
  return $roots($name)
}

# Find the scan mux of a plain flop
# A plain flop is a scan cell when its D pin is driven by a MUX2, whose A1 takes the scan data and whose S
# follows scan_en. The mux is returned, or nothing.
proc scan_mux {flop} {
  set net [[$flop findITerm D] getNet]
  if {$net eq "NULL" || [set driver [$net getFirstOutput]] eq "NULL"} {
    return ""
  }
  set inst [$driver getInst]
  if {![string match sg13g2_mux2_* [[$inst getMaster] getName]] || [[$driver getMTerm] getName] ne "X"} {
    return ""
  }
  return $inst
}

# Follow one link of a chain
# From a net, search through buffers and inverters for the scan inputs, latch inputs, scan muxes and scan outputs
# that it feeds. Returns a list of {kind object inverted}.
proc next_links {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && [string match sg13g2_sdf* $master]} {
        lappend found [list flop $inst $inverted]
      } elseif {$pin eq "D" && [string match sg13g2_dl* $master]} {
        lappend found [list latch $inst $inverted]
      } elseif {$pin eq "A1" && [string match sg13g2_mux2_* $master] && [[$inst findITerm X] getNet] ne "NULL"} {
        foreach sink [[[$inst findITerm X] getNet] getITerms] {
          set flop [$sink getInst]
          if {[[$sink getMTerm] getName] eq "D" && [string match sg13g2_df* [[$flop getMaster] getName]]} {
            lappend found [list flop $flop $inverted]
          }
        }
      } elseif {[is_buffer $master]} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend queue [list [$term getNet] [expr {$inverted ^ [string match sg13g2_inv* $master]}]]
          }
        }
      }
    }
  }
  return $found
}

# Count the scan flops
# Idle spare flops stay off the chains, with their clock tied low. A plain flop with a scan mux is a scan cell made
# of spares. Any other flop without scan is a miss.
set scan_flops 0
set mux_cells {}
set plain_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    incr scan_flops
  } elseif {![string match sg13g2_df* $master]} {
    continue
  } elseif {[scan_mux $inst] ne ""} {
    lappend mux_cells $inst
  } elseif {[string match spare_* [$inst getName]] && ![spare_in_use $inst]} {
    incr spare_flops
  } else {
    incr plain_flops
  }
}
puts "scan_shift: $scan_flops scan flops, [llength $mux_cells] plain flops with a scan mux,\
  $spare_flops idle spare flops and $plain_flops other flops without scan"
check [expr {$plain_flops == 0}] "$plain_flops flops without scan besides the idle spares"

# Check every scan enable
# The enable of a scan flop is its SCE pin, and that of a scan cell made of spares is the S pin of its mux.
set stray_enables {}
set enables 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set enable_net [[$inst findITerm SCE] getNet]
  } elseif {$inst in $mux_cells} {
    set enable_net [[[scan_mux $inst] findITerm S] getNet]
  } else {
    continue
  }
  incr enables
  if {$enable_net eq "NULL" || [source_port $enable_net] ne "scan_en"} {
    lappend stray_enables [$inst getName]
  }
}
check [expr {[llength $stray_enables] == 0}] \
  "$enables scan enables, [expr {$enables - [llength $stray_enables]}] on scan_en\
  ([llength $stray_enables] elsewhere [lrange $stray_enables 0 3])"

# Trace every chain from its scan input
set chain_file [open $work/chains.txt w]
set lengths {}
set stitched_lengths {}
set on_chains 0
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  set domains {}
  set latches {}
  set inverted 0
  set end ""
  set problem ""
  while {$net ne "NULL"} {
    set links [next_links $net]
    if {[llength $links] != 1} {
      set problem [expr {[llength $links] ? "branches to [llength $links] scan inputs" : "ends on net [$net getName]"}]
      break
    }
    lassign [lindex $links 0] kind object flip
    set inverted [expr {$inverted ^ $flip}]
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    if {[dict exists $flops [$object getName]] || [dict exists $latches [$object getName]]} {
      set problem "loops back to [$object getName]"
      break
    }
    set clock_pin [expr {$kind eq "flop" ? "CLK" : "GATE_N"}]
    set clock_net [[$object findITerm $clock_pin] getNet]
    set domain [expr {$clock_net eq "NULL" ? "unclocked" : [source_port $clock_net]}]
    if {$kind eq "flop"} {
      dict set flops [$object getName] $domain
      lappend domains [list flop $domain $object]
    } else {
      dict set latches [$object getName] $domain
      lappend domains [list latch $domain $object]
    }
    set net [[$object findITerm Q] getNet]
    if {$net eq "NULL"} {
      set problem "[$object getName] drives nothing"
    }
  }
  set length [dict size $flops]
  set spliced [llength [lsearch -all -glob [lmap item $domains {[[lindex $item 2] getMaster] getName}] sg13g2_df*]]
  incr on_chains $length
  if {$problem ne ""} {
    check 0 "chain $chain broken after $length flops: $problem"
    puts $chain_file "$chain -1 -1 0"
    continue
  }

  # Count the clock domain crossings
  set crossings 0
  set bad_crossings {}
  set previous ""
  set pending_latch ""
  foreach item $domains {
    lassign $item kind domain object
    if {$kind eq "latch"} {
      set pending_latch [list $domain $object]
      continue
    }
    if {$previous ne "" && $domain ne $previous} {
      incr crossings
      if {$pending_latch eq "" || [lindex $pending_latch 0] ne $previous} {
        lappend bad_crossings "[$object getName] ($previous to $domain)"
      }
    }
    set previous $domain
    set pending_latch ""
  }
  set domain_names [lsort -unique [lmap item $domains {lindex $item 1}]]

  # Check the chain end
  # A synchronizer's first stage has a constant data input.
  set last [lindex $domains end 2]
  set last_data [[$last findITerm D] getNet]
  set last_driver [expr {$last_data eq "NULL" ? "NULL" : [$last_data getFirstOutput]}]
  set ends_on_synchronizer [expr {$last_data ne "NULL" && ($last_driver eq "NULL" || [string match sg13g2_tie* [[[$last_driver getInst] getMaster] getName]])}]

  puts "scan_shift: chain $chain from scan_in\[$chain\] to $end, $length flops[expr {$spliced ? " ($spliced with a scan mux)" : ""}], [dict size $latches] latches, clocks $domain_names[expr {$inverted ? ", inverted" : ""}]"
  check [expr {$crossings <= 1 && [llength $bad_crossings] == 0}] \
    "chain $chain crosses clocks $crossings times[expr {[llength $bad_crossings] ? ", without a lockup latch at [lrange $bad_crossings 0 3]" : ""}]"
  check [expr {!$ends_on_synchronizer}] "chain $chain ends on [$last getName][expr {$ends_on_synchronizer ? ", a synchronizer's first stage" : ""}]"
  lappend lengths $length
  lappend stitched_lengths [expr {$length - $spliced}]
  regexp {\[(\d+)\]} $end -> out
  puts $chain_file "$chain $out $length $inverted"
}
close $chain_file

# Check the count and balance
# The flow balances the scan flops to within one flop. Each scan cell spliced in later makes its chain one longer.
set traced [llength $lengths]
check [expr {$chain == $chains_wanted && $traced == $chains_wanted}] "$traced of $chain chains traced, $chains_wanted wanted"
if {$traced} {
  set spread [expr {[tcl::mathfunc::max {*}$stitched_lengths] - [tcl::mathfunc::min {*}$stitched_lengths]}]
  check [expr {$spread <= 1}] "chain lengths $lengths, spread of the scan flops $spread"
}
set scan_cells [expr {$scan_flops + [llength $mux_cells]}]
check [expr {$on_chains == $scan_cells}] "$on_chains of $scan_cells scan flops and scan cells on the chains"

# Write the netlist for simulation
write_verilog $work/netlist.v
puts "scan_shift: wrote $work/netlist.v"

if {$failures} {
  puts "scan_shift: $failures structure checks failed"
}
puts "scan_shift: trace done"
