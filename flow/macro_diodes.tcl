# Antenna diodes at the SRAMs
#
# The SRAMs' LEF gives each input pin its gate area and the pin's own metal, but check_antennas does not count
# the metal and the gates inside the macro, and in the GDS a driver protects a gate only from the metal layer that
# joins the two. A net that reaches an SRAM input on Metal3 and its driver over Metal4 can then break the kit's
# antenna rule while check_antennas passes, and each new route moves such a fault to other nets. So every input of
# an SRAM gets a diode beside its pin, and every gate that an SRAM output drives gets one beside the gate, before
# global routing, where the router joins each diode on the lowest layers next to its pin.
#
# Left out, with their reasons:
# - the clock pin A_CLK, a leaf of the clock tree whose driver stands beside the macro, since a diode would load
#   the balanced SRAM branch;
# - inputs tied by a tie cell, which repair_tie_fanout placed beside the pin, so that the tie cell's own
#   diffusion joins the pin on Metal1 and Metal2.
#
# The final GDS is checked for antenna faults by the kit's deck in its strict form (make antenna-strict).

set tie_masters {sg13g2_tielo sg13g2_tiehi}

proc macro_diode_loads {block sram tie_masters} {
  set pins {}
  set gates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[$mterm getIoType] eq "INPUT"} {
        if {[$mterm getName] eq "A_CLK"} continue
        set tied 0
        foreach other [$net getITerms] {
          if {[$other isOutputSignal] && [lsearch -exact $tie_masters [[[$other getInst] getMaster] getName]] >= 0} {
            set tied 1
          }
        }
        if {!$tied} {
          lappend pins $iterm
        }
      } elseif {[$mterm getIoType] eq "OUTPUT"} {
        foreach other [$net getITerms] {
          if {[$other isInputSignal] && [[[$other getInst] getMaster] getType] eq "CORE"} {
            lappend gates $other
          }
        }
      }
    }
  }
  return [list $pins $gates]
}

proc insert_macro_diodes {block sram diode_master tie_masters} {
  set master [[ord::get_db] findMaster $diode_master]
  if {$master eq "NULL"} {
    error "macro diodes: no master $diode_master"
  }
  set rows [$block getRows]
  set row_height [[[lindex $rows 0] getSite] getHeight]
  set band_y0 [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
  set band_y1 [tcl::mathfunc::max {*}[lmap row $rows {[$row getBBox] yMax}]]
  lassign [macro_diode_loads $block $sram $tie_masters] pins gates
  # A net that has a diode already, as each net does after an ECO that moved no pin, keeps what it has
  set done {}
  foreach iterm [concat $pins $gates] {
    set net [$iterm getNet]
    if {[net_has_diode $net $diode_master]} {
      dict set done [$net getName] 1
    }
  }
  set count 0
  set index 0
  foreach iterm [concat $pins $gates] {
    if {[dict exists $done [[$iterm getNet] getName]]} continue
    # Beside the pin: at the pin's x, on the nearest row of the band. The legalizer spreads diodes that meet.
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set y [expr {max($band_y0, min($y, $band_y1 - $row_height))}]
    while {[$block findInst macro_diode_$index] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master macro_diode_$index]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
    incr count
  }
  puts "macro diodes: [llength $pins] SRAM inputs and [llength $gates] gates on SRAM outputs, $count new diodes"
  return $count
}

proc net_has_diode {net diode_master} {
  foreach other [$net getITerms] {
    if {[[[$other getInst] getMaster] getName] eq $diode_master} {
      return 1
    }
  }
  return 0
}

# Every SRAM input that is not the clock or tied, and every gate on an SRAM output, must share its net with a diode
proc check_macro_diodes {block sram diode_master tie_masters} {
  lassign [macro_diode_loads $block $sram $tie_masters] pins gates
  set missing 0
  foreach iterm [concat $pins $gates] {
    if {![net_has_diode [$iterm getNet] $diode_master]} {
      puts "macro diodes: no diode on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      incr missing
    }
  }
  if {$missing || [llength $pins] == 0 || [llength $gates] == 0} {
    error "macro diodes: $missing of [expr {[llength $pins] + [llength $gates]}] loads lack a diode"
  }
  puts "macro diodes: each of [llength $pins] SRAM inputs and [llength $gates] gates on SRAM outputs has a diode"
}
