# Stepping database from the spliced DEF

source flow/settings.tcl
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram_views/lef/$sram.lef
read_def $::env(STEPPING_DEF)
set block [ord::get_db_block]

# Restore dont_touch, which a DEF does not carry
set count 0
set stream [open $::env(STEPPING_DONT_TOUCH)]
while {[gets $stream line] >= 0} {
  lassign $line kind name
  set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} {
    error "stepping: $kind $name is not in $::env(STEPPING_DEF)"
  }
  $object setDoNotTouch 1
  incr count
}
close $stream
puts "stepping: $count objects dont_touch again"

# Write the database and its netlist
write_db $::env(STEPPING_ODB)
write_verilog -remove_cells $fill_cells $::env(STEPPING_NETLIST)
puts "stepping: wrote $::env(STEPPING_ODB) and $::env(STEPPING_NETLIST)"
