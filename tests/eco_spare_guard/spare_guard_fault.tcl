# Spare guard of the rev B ECO on bad inputs

source eco/spare_hold.tcl
puts "spare_guard_fault: reading $::env(GUARD_DB)"
read_db $::env(GUARD_DB)
set block [ord::get_db_block]

# Hold the spares, make one change and check them as a pass does
# Spare gates and their tie nets are dont_touch, which the database enforces, so the flag is lifted for the change.
proc attempt {label change} {
  global block
  puts "spare_guard_fault: $label"
  set spares [hold_spares $block]
  uplevel #0 $change
  if {[catch {release_spares $block $spares} message]} {
    puts "spare_guard_fault: $label: stopped with the error \"$message\""
    return 1
  }
  puts "spare_guard_fault: $label: passed"
  return 0
}

set spare [$block findInst spare_000_buf_1_8]
set master [$spare getMaster]
lassign [$spare getLocation] x y
set failures 0

# Let the guard stop the session, as it stops a pass
if {[info exists ::env(GUARD_STOP)]} {
  puts "spare_guard_fault: [$spare getName] resized to sg13g2_buf_2, the error left to stop the session"
  set spares [hold_spares $block]
  $spare setDoNotTouch 0
  $spare swapMaster [[ord::get_db] findMaster sg13g2_buf_2]
  release_spares $block $spares
  puts "spare_guard_fault: the session went on"
  exit 0
}

# Check an unchanged database
# The guard must let it through, or the faults below prove nothing.
if {[attempt "no change" {}]} {
  incr failures
}

# Resize one spare
set change {
  $spare setDoNotTouch 0
  $spare swapMaster [[ord::get_db] findMaster sg13g2_buf_2]
}
if {![attempt "[$spare getName] resized to sg13g2_buf_2" $change]} {
  incr failures
}
$spare swapMaster $master
$spare setDoNotTouch 1

# Move one spare by one site
# The database refuses to move a locked instance, so the change unlocks the spare first, as a tool that resets the
# placement status would.
set change {
  $spare setPlacementStatus PLACED
  $spare setLocation [expr {$x + [ord::microns_to_dbu 0.48]}] $y
}
if {![attempt "[$spare getName] moved 0.48 um east" $change]} {
  incr failures
}
$spare setLocation $x $y

# Remove one spare
set change {
  $spare setDoNotTouch 0
  [[$spare findITerm A] getNet] setDoNotTouch 0
  odb::dbInst_destroy $spare
}
if {![attempt "[$spare getName] removed" $change]} {
  incr failures
}

if {$failures} {
  puts "spare_guard_fault: $failures of 4 cases went the wrong way"
  puts "spare_guard_fault: cases FAIL"
  exit 1
}
puts "spare_guard_fault: the guard passed the unchanged spares and stopped on each of 3 faults"
puts "spare_guard_fault: cases PASS"
