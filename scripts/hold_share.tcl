# Hold buffer share

source scripts/spare_use.tcl
set database $::env(CHECK_DB)
puts "hold_share: reading $database"
read_db $database
set block [ord::get_db_block]

# Read the earlier instance names
set earlier {}
if {$::env(CHECK_BEFORE) ne ""} {
  set file [open $::env(CHECK_BEFORE)]
  foreach name [split [read $file] "\n"] {
    dict set earlier $name 1
  }
  close $file
  puts "hold_share: [dict size $earlier] instances in the earlier database"
}

# Sort the standard cells
# A hold cell is one that carries the prefix of repair_timing -hold, any delay cell, and, with an earlier database,
# any buffer that the earlier database does not hold, so that a revision made by an ECO counts its base's hold cells
# and its own. The cells that the earlier database lacks are also counted apart.
# Idle spare cells are left out of the cell area, which keeps the share on the working logic. A metal-only patch
# mends hold with spare buffers, and the record's roles are not read here, so every spare buffer in use counts as
# a hold cell.
set prefix $::env(CHECK_PREFIX)
set cell_area 0.0
set spare_area 0.0
set spares_used 0
set hold_area 0.0
set hold_cells 0
set new_area 0.0
set new_cells 0
set hold_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set name [$inst getName]
  set buffer [regexp {^sg13g2_(buf|dlygate)} [$master getName]]
  set delay [regexp {^sg13g2_dlygate} [$master getName]]
  set new 0
  if {[string match spare_* $name]} {
    if {![spare_in_use $inst]} {
      set spare_area [expr {$spare_area + $area}]
      continue
    }
    incr spares_used
    set hold $buffer
  } else {
    set new [expr {[dict size $earlier] && ![dict exists $earlier $name] && $buffer}]
    set hold [expr {$new || $delay || [string match $prefix $name]}]
  }
  set cell_area [expr {$cell_area + $area}]
  if {$hold} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_cells
    dict incr hold_masters [$master getName]
  }
  if {$new} {
    set new_area [expr {$new_area + $area}]
    incr new_cells
  }
}
if {$cell_area <= 0} {
  puts "hold_share: no standard cells in $database"
  puts "hold_share: FAIL"
  exit 1
}

# Report the share
dict for {master count} $hold_masters {
  puts "hold_share: $count $master"
}
puts [format "hold_share: %.0f um2 of idle spare cells left out, %d spare cells in use counted" $spare_area $spares_used]
set share [expr {100.0 * $hold_area / $cell_area}]
set limit $::env(CHECK_LIMIT)
puts [format "hold_share: %d hold cells, %.0f of %.0f um2 of standard cells, %.2f%% (limit under %.1f%%)" \
  $hold_cells $hold_area $cell_area $share $limit]
if {[dict size $earlier]} {
  puts [format "hold_share: of them %d buffers and delay cells that the earlier database lacks, %.0f um2, %.2f%%" \
    $new_cells $new_area [expr {100.0 * $new_area / $cell_area}]]
}
if {$share >= $limit} {
  puts "hold_share: FAIL"
  exit 1
}
puts "hold_share: PASS"
