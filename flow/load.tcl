# Timing views and constraints

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Read both corners
# The SRAM Liberty comes from the kit, since the platform's copy gives the outputs' max_capacitance as a string in
# farads, which reads as zero.
define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $sram_views/lib/${sram}_slow_1p08V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $sram_views/lib/${sram}_fast_1p32V_m55C.lib

# Read an SDC and stop at any warning, so that a constraint that matches nothing fails the stage
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  if {[regexp {WARNING|ERROR|Warning|Error} $messages]} {
    error "$sdc must read without a warning"
  }
  puts "constraints: read $sdc"
}

# Keep global_connect quiet about the spares
# The spare cells are dont_touch and join the supplies when they are made, so the notice that global_connect skips
# each of them says nothing new.
suppress_message ODB 383
