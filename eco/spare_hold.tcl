# Spare cell hold

# Lock the spare cells and record them
# Spare cells (spare_*) are dont_touch, and no pass may remove, resize or move one. They stay locked for the whole
# pass, past the legalizer and the antenna repair.
proc hold_spares {block} {
  set spares [dict create]
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      dict set spares [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  puts "eco: [dict size $spares] spare cells held"
  return $spares
}

# Check the spare cells and release them
proc release_spares {block spares} {
  set spares_changed 0
  dict for {name before} $spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "eco: spare cell $name was removed"
      incr spares_changed
      continue
    }
    if {[lrange $before 0 2] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      puts "eco: spare cell $name was resized or moved"
      incr spares_changed
    }
    $inst setPlacementStatus [lindex $before 3]
  }
  if {$spares_changed} {
    error "$spares_changed spare cells changed"
  }
}
