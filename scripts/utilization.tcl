# Utilization

set database $::env(CHECK_DB)
puts "utilization: reading $database"
read_db $database
set block [ord::get_db_block]

# Measure the core
set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set core_area [expr {$core_width * $core_height}]
puts [format "utilization: core %.2f x %.2f um, %.0f um2" $core_width $core_height $core_area]

# Add up cells and macros
# Filler cells occupy what is left over, so they are left out, as the placer leaves them out.
set cell_area 0.0
set macro_area 0.0
set spare_area 0.0
set cells 0
set spares 0
set macros 0
set fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    incr spares
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {[$master getType] eq "CORE_SPACER"} {
    incr fillers
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
puts [format "utilization: %d standard cells, %.0f um2, of which %d spare cells and ties, %.0f um2" \
  $cells $cell_area $spares $spare_area]
puts [format "utilization: %d macros, %.0f um2" $macros $macro_area]
puts "utilization: $fillers filler cells left out"
if {$core_area <= 0 || $cells == 0} {
  puts "utilization: no core area or no cells in $database"
  puts "utilization: FAIL"
  exit 1
}

# Compare with the target
set target $::env(CHECK_TARGET)
set tolerance $::env(CHECK_TOLERANCE)
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set off [expr {$utilization - $target}]
puts [format "utilization: %.2f%% against %.1f%% +- %.1f (%+.2f points)" $utilization $target $tolerance $off]
if {!$::env(CHECK_FROZEN)} {
  puts "utilization: outline not frozen yet, figures reported only"
  puts "utilization: PASS"
} elseif {abs($off) > $tolerance} {
  puts "utilization: FAIL"
  exit 1
} else {
  puts "utilization: PASS"
}
