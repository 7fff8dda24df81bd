# Spare cell use

# Name the cluster of a spare or tie cell
proc spare_cluster {inst} {
  if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> cluster]} {
    return $cluster
  }
  return ""
}

proc spare_is_tie {inst} {
  return [string match sg13g2_tie* [[$inst getMaster] getName]]
}

# Tell whether a spare cell is in use
# A spare is in use once one of its signal pins is on a net that no tie cell of its own cluster drives, or once
# its output drives a load. A tie cell drives the spares of its cluster anyway, so it is in use only when it
# drives a port or a pin outside its cluster.
proc spare_in_use {inst} {
  set cluster [spare_cluster $inst]
  set tie [spare_is_tie $inst]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net eq "NULL"} continue
      if {[$net getBTermCount]} {
        return 1
      }
      foreach sink [$net getITerms] {
        if {[$sink isOutputSignal]} continue
        if {!$tie || [spare_cluster [$sink getInst]] ne $cluster} {
          return 1
        }
      }
      continue
    }
    if {$net eq "NULL"} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![spare_is_tie [$driver getInst]] || [spare_cluster [$driver getInst]] ne $cluster} {
      return 1
    }
  }
  return 0
}
