# Port timing of one timing model in a wrapper

set model $::env(COMPARE_MODEL)
set abstract $::env(COMPARE_LEF)
set netlist $::env(COMPARE_NETLIST)
set sdc $::env(COMPARE_SDC)
set corner $::env(COMPARE_CORNER)
set flat $::env(COMPARE_FLAT)
set results $::env(COMPARE_RESULTS)
set work [file dirname $results]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
source flow/model_compare_ports.tcl

# Read the mean register arrivals of the flat run
set means {}
set file [open $flat]
while {[gets $file line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "mean"} { dict set means [lindex $fields 1] [lindex $fields 2] }
}
close $file
if {![dict size $means]} { error "no mean register arrival in $flat" }

# Write a wrapper with every port of the block on a top port
set file [open $netlist]
set declarations {}
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
    lappend declarations [list $direction [string trim $range] $name]
  } elseif {[regexp {^\s*(wire|[a-z0-9_]+\s+\S+\s*\()} $line] && [llength $declarations]} {
    break
  }
}
close $file
if {![llength $declarations]} { error "no port declarations in $netlist" }
set names [lmap port $declarations { lindex $port 2 }]
set connections [lmap name $names { format ".%s(%s)" $name $name }]
set wrapper $work/wrapper.v
set file [open $wrapper w]
puts $file "module ife_top_wrapper ([join $names {, }]);"
foreach port $declarations {
  lassign $port direction range name
  puts $file "  $direction [string trim "$range $name"];"
}
puts $file "  ife_top u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file
puts "model_compare: wrote $wrapper with [llength $names] ports"

# Read the model and the wrapper
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $abstract
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
read_liberty $model
read_verilog $wrapper
link_design ife_top_wrapper
puts "model_compare: read $model at the $corner corner"

# Read the block constraints on the wrapper
set drivers $::env(COMPARE_DRIVERS)
read_block_sdc $sdc $drivers
write_sdc -no_timestamp -digits 6 $work/wrapper_as_read.sdc
unset_timing_derate
puts "model_compare: read $sdc, input drivers: $drivers, derates removed"

# Move the port budgets to clocks outside the block
# The block budgets count from the mean register arrival, which has no pin around a Liberty cell. Each budget is
# moved to a virtual copy of its clock whose source latency is that mean, as the flat run measures it, while the
# clock port of the model keeps the real clock.
set file [open $work/wrapper_as_read.sdc]
set text [read $file]
close $file
set clocks [lmap clock [all_clocks] { get_name $clock }]
foreach clock $clocks {
  if {![dict exists $means $clock]} { error "no mean register arrival for $clock in $flat" }
}
set commands {}
foreach line [split [string map [list "\\\n" ""] $text] \n] {
  if {[regexp {^create_clock -name (\S+) (.*) \[get_ports \{[^\}]+\}\]$} $line -> clock shape]} {
    lappend commands "create_clock -name ${clock}_outside $shape"
    lappend commands "set_clock_latency -source [dict get $means $clock] \[get_clocks ${clock}_outside\]"
  } elseif {[regexp {^set_clock_uncertainty (-setup|-hold) (\S+) (\S+)$} $line -> side value clock]} {
    lappend commands "set_clock_uncertainty $side $value \[get_clocks ${clock}_outside\]"
  } elseif {[regexp {^set_clock_uncertainty (-\w+) \[get_clocks \{(\S+)\}\] (-\w+) \[get_clocks \{(\S+)\}\]\s+(.*)$} \
               $line -> from_edge from to_edge to value]} {
    lappend commands "set_clock_uncertainty $from_edge \[get_clocks ${from}_outside\] $to_edge \[get_clocks $to\] $value"
    lappend commands "set_clock_uncertainty $from_edge \[get_clocks $from\] $to_edge \[get_clocks ${to}_outside\] $value"
  } elseif {[regexp {^set_(input|output)_delay } $line]} {
    if {[string match *-reference_pin* $line]} { error "a port budget with a reference pin on the wrapper: $line" }
    if {![regsub {\-clock \[get_clocks \{(\S+)\}\]} $line {-clock [get_clocks {\1_outside}]} moved]} {
      error "a port budget without a clock: $line"
    }
    lappend commands $moved
  }
}
foreach clock $clocks {
  unset_input_delay -clock [get_clocks $clock] [all_inputs]
  unset_output_delay -clock [get_clocks $clock] [all_outputs]
}
foreach command $commands { eval $command }
write_sdc -no_timestamp -digits 6 $work/wrapper.sdc
foreach clock $clocks {
  puts "model_compare: port budgets of $clock count from ${clock}_outside at [dict get $means $clock] ns"
}

# Record the worst slack at every port
set out [open $results w]
write_port_slacks $out
close $out
puts "model_compare: wrote $results"
