# Metal-only patch guard

package require json
source scripts/spare_use.tcl
set failures 0

proc check {passed message} {
  global failures
  if {$passed} {
    puts "patch_guard: ok   $message"
  } else {
    puts "patch_guard: FAIL $message"
    incr failures
  }
}

proc examples {items} {
  if {![llength $items]} {
    return ""
  }
  return " ([join [lrange $items 0 4] {, }][expr {[llength $items] > 5 ? ", ..." : ""}])"
}

proc microns {point} {
  return "([join [lmap value $point {ord::dbu_to_microns $value}] {, }])"
}

proc net_name {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "open" : [$net getName]}]
}

# Read the record
puts "patch_guard: reading the record $::env(GUARD_RECORD_NAME)"
set file [open $::env(GUARD_RECORD)]
set record [json::json2dict [read $file]]
close $file
foreach key {revision base spares_used rewired_pins nets} {
  if {![dict exists $record $key]} {
    puts "patch_guard: the record has no $key"
    puts "patch_guard: FAIL"
    exit 1
  }
}
set spares_used [dict get $record spares_used]
set rewired [dict create]
foreach pin [dict get $record rewired_pins] {
  if {[llength $pin] != 2} {
    puts "patch_guard: the record lists a rewired pin that is not an instance and a pin: $pin"
    puts "patch_guard: FAIL"
    exit 1
  }
  dict set rewired [join $pin /] 0
}
set record_nets [dict create]
foreach name [dict get $record nets] {
  dict set record_nets $name 1
}
puts "patch_guard: revision [dict get $record revision], [dict size $spares_used] spares used,\
  [dict size $rewired] pins rewired, [dict size $record_nets] patch nets"

# Check that the record was written against this base
# Both paths are taken from the checkout's root and must lead to one file. The record's path is reported as the
# checkout sees it, so that the report names no machine's folders.
set base [dict get $record base]
set same 0
set base_name "[file tail $base] (outside the checkout)"
if {[file exists $base]} {
  file stat $base named
  file stat $::env(GUARD_BASE) given
  set same [expr {$named(dev) == $given(dev) && $named(ino) == $given(ino)}]
  set full [file normalize $base]
  foreach {root prefix} [list [file normalize [pwd]] "" [file dirname [file normalize build/file]] build/] {
    if {[string first $root/ $full] == 0} {
      set base_name $prefix[string range $full [string length $root/] end]
      break
    }
  }
}
check $same "the record's base $base_name is the base database $::env(GUARD_BASE_NAME)"

# Read both databases
puts "patch_guard: reading the base $::env(GUARD_BASE_NAME)"
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(GUARD_BASE)
set base_block [[$base_db getChip] getBlock]
puts "patch_guard: reading the patched database $::env(GUARD_PATCHED_NAME)"
read_db $::env(GUARD_PATCHED)
set block [ord::get_db_block]

# Compare the instances
# Fill, taps and macros count as well, with their master, place, orientation and placement status.
set missing {}
set base_count 0
foreach inst [$base_block getInsts] {
  incr base_count
  if {[$block findInst [$inst getName]] eq "NULL"} {
    lappend missing [$inst getName]
  }
}
set added {}
set changed {}
set spares {}
set count 0
foreach inst [$block getInsts] {
  incr count
  set name [$inst getName]
  set old [$base_block findInst $name]
  if {$old eq "NULL"} {
    lappend added $name
    continue
  }
  if {[spare_cluster $inst] ne ""} {
    lappend spares $inst
  }
  set differences {}
  if {[[$inst getMaster] getName] ne [[$old getMaster] getName]} {
    lappend differences "master [[$old getMaster] getName] to [[$inst getMaster] getName]"
  }
  if {[$inst getLocation] ne [$old getLocation]} {
    lappend differences "location [microns [$old getLocation]] to [microns [$inst getLocation]] um"
  }
  if {[$inst getOrient] ne [$old getOrient]} {
    lappend differences "orientation [$old getOrient] to [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ne [$old getPlacementStatus]} {
    lappend differences "status [$old getPlacementStatus] to [$inst getPlacementStatus]"
  }
  if {[llength $differences]} {
    lappend changed "$name [join $differences {, }]"
  }
}
puts "patch_guard: $base_count instances in the base, $count in the patched database"
check [expr {![llength $missing]}] "no base instance removed, [llength $missing] missing[examples $missing]"
check [expr {![llength $added]}] "no instance added, [llength $added] new[examples $added]"
check [expr {![llength $changed]}] \
  "every instance keeps its master, location, orientation and status, [llength $changed] changed[examples $changed]"

# Compare the pins of every cell that is not a spare
# Only the pins that the record lists as rewired may change their net. A cell with a new master has already failed
# above, and its pins are not compared.
set unrecorded {}
set pins 0
foreach inst [$block getInsts] {
  if {[spare_cluster $inst] ne ""} continue
  set old [$base_block findInst [$inst getName]]
  if {$old eq "NULL" || [[$old getMaster] getName] ne [[$inst getMaster] getName]} continue
  foreach iterm [$inst getITerms] {
    incr pins
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set now [net_name $iterm]
    set before [net_name [$old findITerm [[$iterm getMTerm] getName]]]
    if {$now eq $before} continue
    if {[dict exists $rewired $pin]} {
      dict set rewired $pin 1
    } else {
      lappend unrecorded "$pin $before to $now"
    }
  }
}
set unchanged {}
dict for {pin seen} $rewired {
  if {!$seen} {
    lappend unchanged $pin
  }
}
puts "patch_guard: $pins pins of cells that are not spares compared"
check [expr {![llength $unrecorded]}] \
  "every pin keeps its base net but the [dict size $rewired] rewired ones, [llength $unrecorded] others moved[examples $unrecorded]"
check [expr {![llength $unchanged]}] \
  "every rewired pin of the record is on a new net, [llength $unchanged] not[examples $unchanged]"

# Compare the ports
set ports_moved {}
foreach bterm [$block getBTerms] {
  set old [$base_block findBTerm [$bterm getName]]
  set now [expr {[$bterm getNet] eq "NULL" ? "open" : [[$bterm getNet] getName]}]
  if {$old eq "NULL"} {
    lappend ports_moved "[$bterm getName] added"
  } elseif {$now ne [expr {[$old getNet] eq "NULL" ? "open" : [[$old getNet] getName]}]} {
    lappend ports_moved "[$bterm getName] on $now"
  }
}
check [expr {![llength $ports_moved]}] \
  "every one of [llength [$block getBTerms]] ports keeps its base net, [llength $ports_moved] not[examples $ports_moved]"

# Check the spares
# A spare in use must be in the record with its master and cluster, and an idle spare keeps every base connection.
set unlisted {}
set idle_listed {}
set wrong_entries {}
set idle_changed {}
set used 0
foreach inst $spares {
  set name [$inst getName]
  set in_use [spare_in_use $inst]
  set listed [dict exists $spares_used $name]
  incr used $in_use
  if {$in_use && !$listed} {
    lappend unlisted $name
  }
  if {$listed} {
    set entry [dict get $spares_used $name]
    set master [expr {[dict exists $entry master] ? [dict get $entry master] : ""}]
    set cluster [expr {[dict exists $entry cluster] ? [dict get $entry cluster] : ""}]
    if {$master ne [[$inst getMaster] getName] || $cluster ne [spare_cluster $inst] || ![dict exists $entry role]} {
      lappend wrong_entries "$name ($master, $cluster)"
    }
    if {!$in_use} {
      lappend idle_listed $name
    }
    continue
  }
  set old [$base_block findInst $name]
  if {[[$old getMaster] getName] ne [[$inst getMaster] getName]} continue
  foreach iterm [$inst getITerms] {
    set before [net_name [$old findITerm [[$iterm getMTerm] getName]]]
    if {[net_name $iterm] ne $before} {
      lappend idle_changed "$name/[[$iterm getMTerm] getName] $before to [net_name $iterm]"
    }
  }
}
set unknown {}
foreach name [dict keys $spares_used] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [spare_cluster $inst] eq ""} {
    lappend unknown $name
  }
}
puts "patch_guard: [llength $spares] spare and tie cells, $used in use"
check [expr {![llength $unlisted]}] "every spare in use is in the record, [llength $unlisted] not[examples $unlisted]"
check [expr {![llength $idle_changed]}] \
  "every spare outside the record keeps its base connections, [llength $idle_changed] pins moved[examples $idle_changed]"
check [expr {![llength $idle_listed]}] "every spare of the record is in use, [llength $idle_listed] idle[examples $idle_listed]"
check [expr {![llength $wrong_entries] && ![llength $unknown]}] \
  "every entry of the record names a spare with its master, cluster and role,\
  [llength $wrong_entries] wrong[examples $wrong_entries], [llength $unknown] unknown[examples $unknown]"

# Compare the nets with the record
set unlisted_nets {}
foreach net [$block getNets] {
  if {[$base_block findNet [$net getName]] eq "NULL" && ![dict exists $record_nets [$net getName]]} {
    lappend unlisted_nets [$net getName]
  }
}
set absent_nets [lmap name [dict keys $record_nets] {expr {[$block findNet $name] eq "NULL" ? $name : [continue]}}]
check [expr {![llength $unlisted_nets] && ![llength $absent_nets]}] \
  "every net that the base lacks is a patch net of the record, [llength $unlisted_nets] not[examples $unlisted_nets],\
  [llength $absent_nets] of the record absent[examples $absent_nets]"

if {$failures} {
  puts "patch_guard: $failures checks failed"
  puts "patch_guard: FAIL"
  exit 1
}
puts "patch_guard: PASS"
