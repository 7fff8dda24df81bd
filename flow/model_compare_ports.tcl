# Shared steps of the model comparison

# Read the block SDC with the clock tree built, with or without its input drivers
# Without them, set_driving_cell is skipped while the SDC is read, as flow/handoff.tcl does when it writes the
# models. The mean register arrivals that the SDC takes for its port budgets then start at the pins as well.
proc read_block_sdc {sdc drivers} {
  if {$drivers eq "none"} {
    rename ::set_driving_cell ::model_compare_set_driving_cell
    proc ::set_driving_cell {args} {
      puts "model_compare: skipped set_driving_cell on [llength [lindex $args end]] ports"
    }
  } elseif {$drivers ne "sdc"} {
    error "COMPARE_DRIVERS is $drivers, not none or sdc"
  }
  set ::clock_tree_built 1
  read_sdc $sdc
  if {$drivers eq "none"} {
    rename ::set_driving_cell {}
    rename ::model_compare_set_driving_cell ::set_driving_cell
  }
}

# Write the worst setup and hold slack that starts or ends at each port
# Clock ports are left out, and a port without a constrained path is written as none.
proc write_port_slacks {out} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  foreach {direction ports} [list in [all_inputs] out [all_outputs]] {
    foreach port $ports {
      set name [get_full_name $port]
      if {$name in $clock_ports} continue
      set key [expr {$direction eq "in" ? "-from" : "-to"}]
      foreach side {max min} {
        set worst none
        foreach end [find_timing_paths $key $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
          set slack [sta::time_sta_ui [$end slack]]
          if {$worst eq "none" || $slack < $worst} { set worst $slack }
        }
        if {$worst ne "none"} { set worst [format %.4f $worst] }
        puts $out [join [list slack $name $direction $side $worst] \t]
      }
    }
  }
}
