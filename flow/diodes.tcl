# ==========================================================================
#  diodes.tcl   Antenna diodes at the edges of hardened blocks
# ==========================================================================
# The abstract of a hardened block carries no antenna areas of the wire and
# gates inside it, so a net across its edge can break the antenna rule in
# the GDS while check_antennas passes. In the tracker the SRAMs are such
# blocks, in the top the trackers. A diode goes beside every input pin of a
# block, and beside every gate that an output of a block drives. A diode
# protects a gate only on the layers that join the two, so it has to sit
# next to its pin, where the router joins it on the pin's own layers.
#
# A level with port_diodes set (the tracker) also gives each input port a
# diode of its own, inside the block: the port's wire in the parent level
# is then judged with that diode however the parent routes it. These
# diodes are placed in the pin's row, next to the edge, before global
# placement. A repair may still buffer a port's net; ensure_diodes then
# gives the pin a new diode.
#
# ensure_diodes adds a diode wherever a pin has none on its net within
# diode_reach, so that it can run again after each repair that splits or
# buffers a net. New diodes stand at their pin, unlegalized: the caller
# runs detailed_placement.
set diode_master [[ord::get_db] findMaster [lindex $diode_cell 0]]
set diode_pin    [lindex $diode_cell 1]
if {$diode_master eq "NULL"} {
  error "diodes: no master [lindex $diode_cell 0]"
}

proc diode_add {net x y name {orient R0}} {
  set inst [odb::dbInst_create [ord::get_db_block] $::diode_master $name]
  if {$inst eq "NULL"} {
    error "diodes: could not create $name"
  }
  # The orientation comes first: set later, it would move the cell.
  $inst setOrient $orient
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm $::diode_pin] connect $net
  return $inst
}

proc diode_is {iterm} {
  return [expr {[[$iterm getInst] getMaster] eq $::diode_master}]
}

# A diode on the net whose cell lies within diode_reach of (x, y), in dbu
proc diode_near {net x y} {
  set reach [expr {$::diode_reach * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach iterm [$net getITerms] {
    if {![diode_is $iterm]} continue
    lassign [$iterm getAvgXY] found dx dy
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set dx [expr {([$box xMin] + [$box xMax]) / 2}]
      set dy [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {abs($dx - $x) + abs($dy - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

proc diode_signal_net {net} {
  if {$net eq "NULL"} { return 0 }
  if {[$net isSpecial]} { return 0 }
  return [expr {[$net getSigType] ni {POWER GROUND}}]
}

# The pins that need a diode beside them: {net x y what}
proc diode_targets {} {
  set targets {}
  foreach block_inst [macros] {
    foreach iterm [$block_inst getITerms] {
      set net [$iterm getNet]
      if {![diode_signal_net $net]} continue
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        lappend targets [list $net $x $y "[$block_inst getName]/[[$iterm getMTerm] getName]"]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {![$load isInputSignal] || [diode_is $load]} continue
          if {[[[$load getInst] getMaster] isBlock]} continue
          lassign [$load getAvgXY] found x y
          lappend targets [list $net $x $y "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        }
      }
    }
  }
  if {[info exists ::port_diodes] && $::port_diodes} {
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getIoType] ne "INPUT"} continue
      set net [$bterm getNet]
      if {![diode_signal_net $net]} continue
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend targets [list $net [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] "port [$bterm getName]"]
    }
  }
  return $targets
}

# Adds the missing diodes and returns how many were added
proc ensure_diodes {tag} {
  set added 0
  set targets [diode_targets]
  foreach target $targets {
    lassign $target net x y what
    if {[diode_near $net $x $y]} continue
    diode_add $net $x $y ${tag}_diode_$added
    incr added
  }
  puts "diodes: $tag: [llength $targets] pins at hardened block edges and ports, $added diodes added"
  return $added
}

# --------------------------------------------------------------------------
#  Port diodes inside the block, before global placement
# --------------------------------------------------------------------------
# Each input port but the clock gets a diode in the row that holds its pin
# (east and west edges) or in the row nearest its pin (north and south
# edges), on the first free sites from the pin, with its A pin under the
# pin's track where it can be. The diodes are FIRM, so that the placer and
# the legalizer work around them. The nets are not marked dont_touch:
# repair_timing stops with ODB-0373 on such a net instead of passing it by.
proc place_port_diodes {clock_ports} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set width [$::diode_master getWidth]
  set a_box [[$::diode_master findMTerm $::diode_pin] getBBox]
  set a_center [expr {([$a_box xMin] + [$a_box xMax]) / 2}]
  # Sites taken, per row, as a list of {x1 x2}; fixed cells and hard
  # blockages count as taken.
  set rows [$block getRows]
  set taken [dict create]
  foreach row $rows { dict set taken [$row getName] {} }
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      lappend obstacles [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend obstacles [$blockage getBBox] }
  }
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    if {[$bterm getName] in $clock_ports} continue
    set net [$bterm getNet]
    if {![diode_signal_net $net]} continue
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set east_west [expr {[$box xMin] <= [$die xMin] || [$box xMax] >= [$die xMax]}]
    # The free site nearest the pin in each row within four rows of it,
    # and of those the one whose A pin lies nearest the pin, a step across
    # the rows counting twice. Pins on the east and west edges take only
    # their own row and the rows beside it.
    set best {}
    foreach row $rows {
      set rbox [$row getBBox]
      set height [expr {[$rbox yMax] - [$rbox yMin]}]
      if {$py >= [$rbox yMin] && $py < [$rbox yMax]} {
        set dy 0
      } else {
        set dy [expr {min(abs([$rbox yMin] - $py), abs([$rbox yMax] - $py))}]
      }
      if {$dy > ($east_west ? 1 : 4) * $height} continue
      set site [[$row getSite] getWidth]
      set first [$rbox xMin]
      set last [expr {[$rbox xMax] - $width}]
      if {$last < $first} continue
      set want [expr {min(max($px - $a_center, $first), $last)}]
      set start [expr {$first + round(double($want - $first) / $site) * $site}]
      for {set step 0} {$step < 200} {incr step} {
        set found ""
        foreach x [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]] {
          if {$x < $first || $x > $last} continue
          set x2 [expr {$x + $width}]
          set free 1
          foreach span [dict get $taken [$row getName]] {
            lassign $span t1 t2
            if {$x < $t2 && $x2 > $t1} { set free 0; break }
          }
          if {!$free} continue
          foreach obstacle $obstacles {
            if {$x < [$obstacle xMax] && $x2 > [$obstacle xMin] &&
                [$rbox yMin] < [$obstacle yMax] && [$rbox yMax] > [$obstacle yMin]} { set free 0; break }
          }
          if {$free} { set found $x; break }
        }
        if {$found ne ""} break
      }
      if {$found eq ""} continue
      set cost [expr {abs($found + $a_center - $px) + 2 * $dy}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $found $row]
      }
    }
    set placed 0
    if {$best ne ""} {
      lassign $best cost x row
      set rbox [$row getBBox]
      set inst [diode_add $net $x [$rbox yMin] port_diode_$count [$row getOrient]]
      $inst setPlacementStatus FIRM
      dict lappend taken [$row getName] [list $x [expr {$x + $width}]]
      set placed 1
      incr count
    }
    if {!$placed} {
      error "diodes: no free site for the diode of port [$bterm getName]"
    }
  }
  # Each diode must lie where it was put, inside its row.
  foreach inst [$block getInsts] {
    if {![string match port_diode_* [$inst getName]]} continue
    set box [$inst getBBox]
    set inside 0
    foreach row $rows {
      set rbox [$row getBBox]
      if {[$box yMin] == [$rbox yMin] && [$box yMax] == [$rbox yMax] &&
          [$box xMin] >= [$rbox xMin] && [$box xMax] <= [$rbox xMax]} { set inside 1; break }
    }
    if {!$inside} {
      error "diodes: [$inst getName] at [$box xMin] [$box yMin] lies in no row"
    }
  }
  puts "diodes: $count port diodes placed beside their pins"
  return $count
}
