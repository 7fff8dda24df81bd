# Constraint check of one mode

source flow/settings.tcl
source flow/load.tcl
set mode $::env(FLOW_MODE)
read_db $build/placed.odb
read_constraints constraints/ife_$mode.sdc

# Look for unconstrained endpoints, unclocked registers, loops and outputs without a delay
puts "check: $mode mode"
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks -no_output_delay
set report [utl::teeStringEnd]

# Leave out the spare cells
# A spare flop has its clock and data tied, so check_setup lists its clock pin as unclocked. Items that name a spare
# cell are dropped, and a heading whose items were all spares goes with them.
set findings ""
set spare_items 0
foreach block [regexp -all -inline {Warning:[^\n]*(?:\n[ \t]+[^\n]*)*} $report] {
  set lines [split $block "\n"]
  set items {}
  foreach item [lrange $lines 1 end] {
    if {[string match spare_* [string trim $item]]} {
      incr spare_items
    } else {
      lappend items $item
    }
  }
  if {[llength $items] || [llength $lines] == 1} {
    append findings [join [concat [lrange $lines 0 0] $items] "\n"] "\n"
  }
}
set unparsed [string trim [regsub -all {Warning:[^\n]*(?:\n[ \t]+[^\n]*)*} $report ""]]
if {$unparsed ne ""} {
  append findings $unparsed "\n"
}
puts "check: $spare_items spare cell pins left out"

# Look for inputs without a delay
# The asynchronous resets are bounded by set_max_delay in functional mode and need no input delay there.
utl::teeStringBegin
check_setup -verbose -no_input_delay
set missing [lrange [split [string trim [utl::teeStringEnd]] "\n"] 1 end]
set bounded [expr {$mode eq "func" ? [lmap port [get_ports *_rst_n] {get_full_name $port}] : {}}]
set unbounded [lmap port $missing {expr {[string trim $port] in $bounded ? [continue] : [string trim $port]}}]

if {[string trim $findings] ne "" || [llength $unbounded]} {
  puts -nonewline $findings
  error "$mode mode: check_setup found the items above [join $unbounded]"
}
puts "check: $mode mode is fully constrained"
