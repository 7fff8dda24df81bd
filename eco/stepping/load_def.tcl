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

# Restore the core area and the locked instances of the base
# A DEF has no core area, so the block would take the rows' box, which leaves out the macro rows.
set stream [open $::env(STEPPING_CORE)]
lassign [gets $stream] x1 y1 x2 y2
set core [odb::Rect]
$core init $x1 $y1 $x2 $y2
$block setCoreArea $core
puts "stepping: core area ($x1 $y1) ($x2 $y2) from the base"

# Lock the macros again, since a DEF gives their placement as fixed, which reads back as firm
set locked 0
while {[gets $stream line] >= 0} {
  lassign $line kind name
  set inst [$block findInst $name]
  if {$kind ne "locked" || $inst eq "NULL"} {
    error "stepping: cannot read '$line' in $::env(STEPPING_CORE)"
  }
  $inst setPlacementStatus LOCKED
  incr locked
}
close $stream
puts "stepping: $locked instances locked again"

# Write the database and its netlist
write_db $::env(STEPPING_ODB)
write_verilog -remove_cells $fill_cells $::env(STEPPING_NETLIST)
puts "stepping: wrote $::env(STEPPING_ODB) and $::env(STEPPING_NETLIST)"
