# Stepping timing report

source flow/settings.tcl
source flow/load.tcl
set tag "stepping: $::env(STEPPING_TAG) $::env(STEPPING_MODE)"
read_db $::env(STEPPING_DB)

# Read the extracted wires and the mode's constraints
foreach corner [dict keys $extraction_scale] {
  read_spef -corner $corner $::env(STEPPING_SPEF_[string toupper $corner])
}
set ::clock_tree_built 1
read_constraints $::env(STEPPING_SDC)
set_propagated_clock [all_clocks]

# Report slack at each corner, over the block and through the patch's cells
set patch_cells {}
if {[info exists ::env(STEPPING_PATCH)] && $::env(STEPPING_PATCH) ne ""} {
  set record [open $::env(STEPPING_PATCH)]
  foreach name [regexp -all -inline {"(spare_[0-9]+_[a-z0-9_]+)": \{} [read $record]] {
    if {[string match spare_* $name]} {
      lappend patch_cells [get_cells $name]
    }
  }
  close $record
}
foreach corner {slow fast} {
  foreach {delay check} {max setup min hold} {
    set worst ""
    set failing 0
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0.0] {
      incr failing
    }
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
      set worst [get_property $path slack]
    }
    puts [format "%s: %s %s WNS %.3f ns, %d endpoints failing" $tag $corner $check $worst $failing]
    if {[llength $patch_cells]} {
      set patch_worst ""
      foreach path [find_timing_paths -path_delay $delay -scenes $corner -through [get_pins -of_objects $patch_cells] \
          -group_path_count 1] {
        set patch_worst [get_property $path slack]
      }
      if {$patch_worst eq ""} {
        error "no $check path through the patch at the $corner corner"
      }
      puts [format "%s: %s %s through the patch %.3f ns" $tag $corner $check $patch_worst]
      report_checks -path_delay $delay -scenes $corner -through [get_pins -of_objects $patch_cells] \
        -group_path_count 3 -format end -digits 3
    }
  }
}

# Report transitions, capacitance and fanout at each corner
foreach corner {slow fast} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -scenes $corner -violators -digits 3
  set over [llength [regexp -all -inline -line {VIOLATED} [utl::teeStringEnd]]]
  utl::teeStringBegin
  report_check_types -max_slew -scenes $corner -no_line_splits -digits 3
  set worst [utl::teeStringEnd]
  if {![regexp -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $worst -> pin limit slew slack]} {
    error "no worst transition found at the $corner corner"
  }
  puts [format "%s: %s transition %.3f ns at %s, limit %.3f ns, %d electrical violations" $tag $corner $slew $pin \
    $limit $over]
  if {[llength $patch_cells]} {
    set patch_slew 0.0
    foreach pin [get_pins -of_objects $patch_cells] {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $patch_slew} {
        set patch_slew $slew
      }
    }
    puts [format "%s: %s worst transition at a patch pin %.3f ns" $tag $corner $patch_slew]
  }
}
