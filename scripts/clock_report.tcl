# Clock tree report

set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set tag "clock_report: $mode $corner:"
set failures 0

proc check {passed message} {
  global failures tag
  if {$passed} {
    puts "$tag ok   $message"
  } else {
    puts "$tag FAIL $message"
    incr failures
  }
}

proc ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Read the views of one corner
set views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib [dict get {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C} $corner]
set sram_lib [dict get {slow RM_IHPSG13_1P_2048x64_c2_bm_bist_slow_1p08V_125C fast RM_IHPSG13_1P_2048x64_c2_bm_bist_fast_1p32V_m55C} $corner]
read_liberty $views/sg13g2_stdcell/lib/$cell_lib.lib
read_liberty $views/sg13g2_sram/lib/$sram_lib.lib
puts "$tag reading $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Read the parasitics
if {$::env(CHECK_SPEF) ne ""} {
  puts "$tag reading $::env(CHECK_SPEF)"
  read_spef $::env(CHECK_SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  check 0 "no extracted parasitics, wires estimated from placement"
}

# Record clock-path transition limits while the SDC is read
set clock_path_limits {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
  global clock_path_limits
  if {"-clock_path" in $args} {
    set value [lindex [lsearch -all -inline -regexp $args {^[0-9.]+$}] 0]
    foreach clock [lindex $args end] {
      dict set clock_path_limits [get_name $clock] $value
    }
  }
  sdc_set_max_transition {*}$args
}

# Read the constraints of the mode
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
puts "$tag constraints $::env(CHECK_SDC), clocks [lmap clock [all_clocks] {get_name $clock}]"

# Check for a built tree
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    set direct 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getMaster] ne "NULL" && [regexp {^sg13g2_(s?df|dl)} [[[$iterm getInst] getMaster] getName]]} {
        incr direct
      }
    }
    check [expr {$direct <= 1}] "[get_name $clock] port drives $direct registers directly"
  }
}

# Measure the clock pin latencies
# A latency is the middle of the early and late arrival of the rising edge, as the port budgets count it.
proc latency {pin} {
  return [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0 * 1e-9}]
}

set macro_pins [get_pins -hierarchical */A_CLK]
set macro_names [lmap pin $macro_pins {get_full_name $pin}]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set latencies($name) {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_full_name $pin] in $macro_names} continue
    dict set latencies($name) [get_full_name $pin] [latency $pin]
  }
}

# Find the registers at the ports
set skipped [list core_clk cfg_clk core_rst_n cfg_rst_n scan_en test_mode]
set port_registers {}
foreach port [all_inputs] {
  if {[get_full_name $port] in $skipped} continue
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
foreach port [all_outputs] {
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    if {[get_property $pin direction] ne "input" || [get_cells -quiet -of_objects $pin] eq ""} continue
    dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
  }
}
puts "$tag [dict size $port_registers] registers at the ports"

# Judge insertion and skew by clock
# With macros in the design the bound is 3% of the period or 0.5 ns, whichever is larger.
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict size $latencies($name)]} {
    check 0 "$name reaches no register"
    continue
  }
  set values [dict values $latencies($name)]
  set average [mean $values]
  puts "$tag $name [llength $values] registers, insertion [ns [tcl::mathfunc::min {*}$values]] to [ns [tcl::mathfunc::max {*}$values]] ns, mean [ns $average] ns, skew [ns [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]] ns"
  set bound [expr {max(0.03 * [get_property $clock period] * 1e-9, 0.5e-9)}]
  set worst 0.0
  set worst_pin ""
  set count 0
  dict for {pin value} $latencies($name) {
    if {![dict exists $port_registers [file dirname $pin]]} continue
    incr count
    if {abs($value - $average) >= $worst} {
      set worst [expr {abs($value - $average)}]
      set worst_pin $pin
    }
  }
  if {$count} {
    check [expr {$worst <= $bound}] "$name port registers: $count, furthest [ns $worst] ns from the mean at $worst_pin, bound [ns $bound] ns"
  }
}

# Judge the SRAM clock advance
if {[llength $macro_pins]} {
  set sram_values {}
  foreach pin $macro_pins {
    set value [latency $pin]
    lappend sram_values $value
    puts "$tag [get_full_name $pin] insertion [ns $value] ns"
  }
  set core_values [dict values $latencies(core_clk)]
  set advance [expr {[mean $core_values] - [mean $sram_values]}]
  set message "SRAM clock pins [ns [mean $sram_values]] ns, spread [ns [expr {[tcl::mathfunc::max {*}$sram_values] - [tcl::mathfunc::min {*}$sram_values]}]] ns, [ns $advance] ns ahead of the core_clk registers"
  if {$corner eq "slow"} {
    set low $::env(CHECK_ADVANCE_MIN)
    set high $::env(CHECK_ADVANCE_MAX)
    check [expr {$advance >= $low * 1e-9 && $advance <= $high * 1e-9}] "$message, window $low to $high ns"
  } else {
    puts "$tag $message"
  }
} else {
  check 0 "no SRAM clock pin found"
}

# Collect the clock tree pins
# Walk from each clock port through buffers, inverters, gates and muxes down to the clock pins of registers and macros.
set tree_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set queue [list [[$block findBTerm [get_full_name $source]] getNet]]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[dict exists $tree_pins $pin_name]} continue
        dict set tree_pins $pin_name [get_name $clock]
        if {![regexp {^sg13g2_(buf|inv|dlygate|mux|slgcp|lgcp|and|or|nand|nor)} [[$inst getMaster] getName]]} continue
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            dict set tree_pins "[$inst getName]/[[$term getMTerm] getName]" [get_name $clock]
            lappend queue [$term getNet]
          }
        }
      }
    }
  }
}

# Judge the clock tree slew
set worst 0.0
set worst_pin ""
set over {}
dict for {pin_name clock_name} $tree_pins {
  set pin [get_pins $pin_name]
  set slew [expr {[get_property $pin slew_max] * 1e-9}]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $pin_name
  }
  if {[dict exists $clock_path_limits $clock_name] && $slew > [dict get $clock_path_limits $clock_name] * 1e-9} {
    lappend over "$pin_name [ns $slew]"
  }
}
set message "[dict size $tree_pins] clock tree pins, worst slew [ns $worst] ns at $worst_pin"
if {[dict size $clock_path_limits]} {
  check [expr {[llength $over] == 0}] "$message, [llength $over] over the clock-path limits $clock_path_limits [lrange $over 0 4]"
} else {
  puts "$tag $message, no clock-path transition limit in the constraints"
}

# Give the verdict
if {$failures} {
  puts "$tag $failures checks failed"
  puts "clock_report: FAIL"
  exit 1
}
puts "clock_report: PASS"
