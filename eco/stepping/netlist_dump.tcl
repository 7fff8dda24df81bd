# Netlist dump

source flow/settings.tcl
source flow/load.tcl

# Read a routed database, or link a synthesized netlist
set source $::env(DUMP_SOURCE)
if {[string match *.odb $source]} {
  read_db $source
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  read_lef $sram_views/lef/$sram.lef
  read_verilog $source
  link_design ife_top
}
set block [ord::get_db_block]
puts "dump: [llength [$block getInsts]] instances, [llength [$block getNets]] nets from $source"

# Write one line for each pin and port
set out [open $::env(DUMP_FILE) w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  puts $out [join [list port [$bterm getName] [$bterm getIoType] [$net getName]] "\t"]
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    set mterm [$iterm getMTerm]
    puts $out [join [list pin [$inst getName] $master [$mterm getName] [$mterm getIoType] [$net getName]] "\t"]
  }
}
close $out
puts "dump: wrote $::env(DUMP_FILE)"
