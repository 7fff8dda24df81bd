# Bad patched database for the patch guard

puts "patch_guard_fault: reading $::env(FAULT_FROM)"
read_db $::env(FAULT_FROM)
set block [ord::get_db_block]

# Pick an idle spare and the nearest scan flop
set spare [$block findInst spare_001_nor2_1_3]
set box [$spare getBBox]
set best Inf
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set distance [expr {hypot($x - [$box xMin], $y - [$box yMin])}]
  if {$distance < $best} {
    set best $distance
    set flop $inst
  }
}

# Rewire the spare without a record
# Its A pin goes to the flop's output and its B pin is left open.
$spare setDoNotTouch 0
[[$spare findITerm A] getNet] setDoNotTouch 0
[$spare findITerm A] disconnect
[$spare findITerm A] connect [[$flop findITerm Q] getNet]
[$spare findITerm B] disconnect
$spare setDoNotTouch 1
puts "patch_guard_fault: [$spare getName]/A on [[[$flop findITerm Q] getNet] getName], B open"

# Move the flop by one site
lassign [$flop getLocation] x y
$flop setLocation [expr {$x + [ord::microns_to_dbu 0.48]}] $y
puts "patch_guard_fault: [$flop getName] moved 0.48 um east"

write_db $::env(FAULT_TO)
puts "patch_guard_fault: wrote $::env(FAULT_TO)"
