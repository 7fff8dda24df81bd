# Rev B timing report

source flow/settings.tcl
source flow/load.tcl
set stage $::env(ECO_STAGE)
set mode $::env(ECO_MODE)
set tag "revb: $stage $mode"
read_db $::env(ECO_DB)
set block [ord::get_db_block]

# Read the extracted wires and the mode's constraints
# The SPEF goes first, so that the mean clock arrival of the port budgets counts the extracted clock wires.
foreach corner [dict keys $extraction_scale] {
  read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
}
set ::clock_tree_built 1
read_constraints eco/ife_revb_$mode.sdc
set_propagated_clock [all_clocks]

# Find the worst slack and the failing endpoints of one corner
proc slack_figures {delay corner} {
  set worst ""
  set failing 0
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0.0] {
    incr failing
  }
  foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [list $worst $failing]
}

# Report slack at each corner
foreach corner {slow fast} {
  foreach {delay check} {max setup min hold} {
    lassign [slack_figures $delay $corner] worst failing
    puts [format "%s: %s %s WNS %.3f ns, %d endpoints failing" $tag $corner $check $worst $failing]
    report_checks -path_delay $delay -scenes $corner -group_path_count 3 -format end -digits 3
  }
}

# Report transitions at each corner
# The worst pin is the one with the least slack against its own limit, as sign-off reads it. The electrical count
# also takes in fanout, where the antenna diodes count as loads.
foreach corner {slow fast} {
  set file $build/reports/${stage}_${mode}_${corner}_slew.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -scenes $corner -violators -digits 3 > $file
  set over [llength [lsearch -all [split [exec cat $file] "\n"] "*VIOLATED*"]]
  puts "$tag: $corner, $over electrical violations, see $file"

  utl::teeStringBegin
  report_check_types -max_slew -scenes $corner -no_line_splits -digits 3
  set worst [utl::teeStringEnd]
  utl::teeStringBegin
  report_check_types -max_slew -scenes $corner -violators -no_line_splits -digits 3
  set pins_over [llength [regexp -all -inline -line {\(VIOLATED\)$} [utl::teeStringEnd]]]
  if {![regexp -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $worst -> pin limit slew slack]} {
    error "no worst transition found at the $corner corner"
  }
  puts [format "%s: %s transition %.3f ns at %s, limit %.3f ns, slack %.3f ns, %d pins over" $tag $corner $slew $pin \
    $limit $slack $pins_over]
}

# Report the worst slew on the clock tree
# Every pin of a net that a clock port, clock buffer or clock gate drives is counted.
set clock_nets {}
foreach inst [get_cells *] {
  if {![regexp {^sg13g2_(buf|inv|slgcp|lgcp|mux)} [get_property $inst ref_name]]} continue
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_property $pin clocks]]} {
      lappend clock_nets $net
    }
  }
}
foreach clock [all_clocks] {
  lappend clock_nets {*}[get_nets -of_objects [get_property $clock sources]]
}
set worst 0.0
set worst_pin ""
foreach pin [get_pins -of_objects $clock_nets] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "%s: %d clock nets, worst clock slew %.3f ns at %s over both corners" $tag [llength $clock_nets] \
  $worst $worst_pin]
