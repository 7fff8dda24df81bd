# Trial patch on the spares

source flow/settings.tcl
set patch_dir $::env(PATCH_DIR)
puts "trial: reading $::env(PATCH_BASE)"
read_db $::env(PATCH_BASE)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the cluster nearest the middle of the die
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set best ""
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9]+)_inv_1_0$} [$inst getName] -> cluster]} continue
  lassign [centre $inst] x y
  set distance [expr {hypot($x - $middle_x, $y - $middle_y)}]
  if {$best eq "" || $distance < [lindex $best 0]} {
    set best [list $distance $cluster]
  }
}
set cluster [lindex $best 1]
set inverter [$block findInst ${cluster}_inv_1_0]
set buffer [$block findInst ${cluster}_buf_1_8]
if {$inverter eq "NULL" || $buffer eq "NULL"} {
  error "trial: cluster $cluster has no inv_1_0 or buf_1_8"
}
puts [format "trial: cluster %s, %.1f um from the middle of the die" $cluster [expr {[lindex $best 0] / $dbu}]]

# Pick the output net of the nearest logic cell
# The net must be an ordinary signal with room for one more load under the fanout limit.
lassign [centre $inverter] spare_x spare_y
set best ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
  if {[regexp {fill|tie|antenna|dly|dll} [$master getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$loads < 1 || $loads >= $fanout_limit} continue
    lassign [centre $inst] x y
    set distance [expr {hypot($x - $spare_x, $y - $spare_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net $inst]
    }
  }
}
lassign $best distance signal driver
puts [format "trial: net %s of %s (%s), %.1f um from the inverter" [$signal getName] [$driver getName] \
  [[$driver getMaster] getName] [expr {$distance / $dbu}]]

# Free the spares and their tie nets for the edit
set inverter_input [$inverter findITerm A]
set buffer_input [$buffer findITerm A]
set ties [lsort -unique [list [[$inverter_input getNet] getName] [[$buffer_input getNet] getName]]]
foreach object [list $inverter $buffer [$inverter_input getNet] [$buffer_input getNet]] {
  $object setDoNotTouch 0
}

# Reconnect the inverter and the buffer
$inverter_input disconnect
$inverter_input connect $signal
set added [odb::dbNet_create $block ${cluster}_trial]
[$inverter findITerm Y] connect $added
$buffer_input disconnect
$buffer_input connect $added
foreach object [list $inverter $buffer] {
  $object setDoNotTouch 1
}
foreach name $ties {
  [$block findNet $name] setDoNotTouch 1
}

# Write the patched DEF and the patch nets
# The old wires stay on the reconnected nets, as the patch flow leaves them.
set names [concat [list [$added getName] [$signal getName]] $ties]
set stream [open $patch_dir/patch_nets.txt w]
puts $stream [join $names \n]
close $stream
puts "trial: patch nets [join $names {, }]"
write_def $patch_dir/patched.def
puts "trial: wrote $patch_dir/patched.def and $patch_dir/patch_nets.txt"
