# SRAM clock and hold report

# Give the mean latency of the registers that drive a macro's inputs, at one corner
proc input_register_latency {macro corner} {
  set inputs [get_pins -filter "direction == input && name =~ A_* && name !~ A_BIST* && name != A_CLK" $macro/*]
  set latencies {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $start]
    if {$cell eq ""} continue
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$clock_pin eq ""} continue
    set times [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
    if {[dict exists $times core_clk $corner]} {
      lappend latencies [dict get $times core_clk $corner]
    }
  }
  return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

# Report each macro's clock advance and the hold at every SRAM input pin, at both corners
proc report_sram_timing {stage} {
  global build sram
  set reports $build/reports
  file mkdir $reports
  set macros [get_cells -filter "ref_name == $sram" *]
  set inputs [get_pins -filter "direction == input && name =~ A_* && name !~ A_BIST* && name != A_CLK" \
    [get_pins -of_objects $macros]]
  lassign [::clock_arrival::measure core_clk] name latencies means

  foreach corner {slow fast} {
    set register_mean [dict get $means $corner]
    set file $reports/${stage}_sram_hold_$corner.rpt
    report_checks -path_delay min -scenes $corner -to $inputs -format end -group_path_count 10000 \
      -endpoint_path_count 1 -digits 3 > $file

    # Collect the worst hold slack of each macro
    set worst {}
    set count {}
    set stream [open $file]
    while {[gets $stream line] >= 0} {
      if {![regexp {^(\S+)/(A_\S+)\s+\(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> macro pin slack]} continue
      dict incr count $macro
      if {![dict exists $worst $macro] || $slack < [lindex [dict get $worst $macro] 0]} {
        dict set worst $macro [list $slack $pin]
      }
    }
    close $stream

    foreach macro [lsort [lmap cell $macros {get_full_name $cell}]] {
      set times [::clock_arrival::at_vertex [lindex [[get_pins $macro/A_CLK] vertices] 0] rise]
      set clock [dict get $times core_clk $corner]
      set advance [expr {($register_mean - $clock) * 1e9}]
      set local [expr {([input_register_latency $macro $corner] - $clock) * 1e9}]
      if {[dict exists $worst $macro]} {
        lassign [dict get $worst $macro] slack pin
        puts [format "sram: %-30s %s advance %6.3f ns (%6.3f ns on its input registers), hold %7.3f ns at %s over %d pins" \
          $macro $corner $advance $local $slack $pin [dict get $count $macro]]
      } else {
        puts [format "sram: %-30s %s advance %6.3f ns (%6.3f ns on its input registers), no hold check found" \
          $macro $corner $advance $local]
      }
    }
    puts "sram: wrote $file"
  }
}
