# ==========================================================================
#  check_floorplan_top.tcl   Placed top level against its floorplan targets
# ==========================================================================
source flow/kit.tcl
set settings_file [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/lovosice.tcl"}]
source $settings_file
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/5_global_place.odb"}]

# Targets
set target_aspect    1.4
set target_channel   25.0
set target_arm       120.0
set target_chains    9
set target_top_layer TopMetal2
set target_places    {u_trk0 {south west R0} u_trk1 {north west MX}
                      u_trk2 {north east R180} u_trk3 {south east MY}}
set tm2_wide         5.0
set tm2_run          50.0

set faults {}
proc fault {text} {
  lappend ::faults $text
  puts "FAIL  $text"
}
proc pass {text} {
  puts "pass  $text"
}

# --------------------------------------------------------------------------
#  Settings
# --------------------------------------------------------------------------
foreach {name limit} [list aspect_limit $target_aspect edge_channel $target_channel \
                           south_channel $target_channel] {
  if {[set $name] > $limit} {
    fault "setting $name is [set $name], the limit is $limit"
  } else {
    pass "setting $name [set $name]"
  }
}
if {$horizontal_arm < $target_arm} {
  fault "setting horizontal_arm is $horizontal_arm, at least $target_arm"
}
if {$scan_chains != $target_chains || $route_top ne $target_top_layer} {
  fault "settings give $scan_chains chains up to $route_top, the targets $target_chains up to $target_top_layer"
}
dict for {name place} $target_places {
  if {![dict exists $tracker_places $name] || [dict get $tracker_places $name] ne $place} {
    fault "setting for $name is not $place"
  }
}

# --------------------------------------------------------------------------
#  Placed design
# --------------------------------------------------------------------------
if {![file exists $odb_file]} {
  error "no placed database at $odb_file"
}
read_db $odb_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
proc um {value} { expr {double($value) / $::dbu} }

# Frozen outline
lassign $frozen_outline frozen_width frozen_height
if {abs([um [$die dx]] - $frozen_width) > 0.005 || abs([um [$die dy]] - $frozen_height) > 0.005} {
  fault [format "die %.2f x %.2f um, frozen outline %.2f x %.2f um" [um [$die dx]] [um [$die dy]] \
    $frozen_width $frozen_height]
} else {
  pass [format "die %.2f x %.2f um, the frozen outline" $frozen_width $frozen_height]
}

# Outline
set aspect [expr {max([$die dx], [$die dy]) / double(min([$die dx], [$die dy]))}]
if {$aspect > $target_aspect} {
  fault [format "aspect %.3f, limit %.2f" $aspect $target_aspect]
} else {
  pass [format "aspect %.3f" $aspect]
}

# Trackers
set trackers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $block_master} { lappend trackers $inst }
}
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach inst $trackers {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![dict exists $target_places $name]} {
    fault "$name has no planned place"
    continue
  }
  lassign [dict get $target_places $name] row column orient
  set is_south [expr {[$box yMax] < $centre_y}]
  set is_west  [expr {[$box xMax] < $centre_x}]
  if {$is_south != ($row eq "south") || $is_west != ($column eq "west") || [$inst getOrient] ne $orient} {
    fault "$name is [expr {$is_south ? "south" : "north"}] [expr {$is_west ? "west" : "east"}] [$inst getOrient], planned $row $column $orient"
    continue
  }

  # Ports face the spine: their mean lies off the tracker's centre toward
  # the die centre, and the clock pin sits at the corner nearest it.
  set sum_x 0.0; set sum_y 0.0; set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set sum_x [expr {$sum_x + $x}]; set sum_y [expr {$sum_y + $y}]; incr count
  }
  set mid_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set mid_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set toward_x [expr {($sum_x / $count - $mid_x) * ($centre_x - $mid_x) > 0}]
  set toward_y [expr {($sum_y / $count - $mid_y) * ($centre_y - $mid_y) > 0}]
  lassign [[$inst findITerm core_clk] getAvgXY] found clock_x clock_y
  set corner_x [expr {$is_west ? [$box xMax] : [$box xMin]}]
  set corner_y [expr {$is_south ? [$box yMax] : [$box yMin]}]
  set clock_off [um [expr {max(abs($clock_x - $corner_x), abs($clock_y - $corner_y))}]]
  if {!$toward_x || !$toward_y || $clock_off > 20.0} {
    fault [format "%s ports do not face the spine (clock %.1f um from the inner corner)" $name $clock_off]
  } else {
    pass [format "%s %s %s %s, ports facing the spine, clock %.1f um from the inner corner" \
      $name $row $column $orient $clock_off]
  }
}

# Plain channels between the trackers and the die edge
set west [set east [set south [set north [$die dx]]]]
foreach inst $trackers {
  set box [$inst getBBox]
  set west  [expr {min($west,  [$box xMin] - [$die xMin])}]
  set east  [expr {min($east,  [$die xMax] - [$box xMax])}]
  set south [expr {min($south, [$box yMin] - [$die yMin])}]
  set north [expr {min($north, [$die yMax] - [$box yMax])}]
}
foreach side {west east south north} {
  if {[um [set $side]] > $target_channel} {
    fault [format "%s channel %.2f um, limit %.1f" $side [um [set $side]] $target_channel]
  } else {
    pass [format "%s channel %.2f um" $side [um [set $side]]]
  }
}

# Pin sides
proc port_side {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set die [[ord::get_db_block] getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list [expr {[$die yMax] - $y}] north [expr {[$die xMax] - $x}] east \
                      [expr {$y - [$die yMin]}] south [expr {$x - [$die xMin]}] west]
  return [list [lindex [lsort -real -stride 2 -index 0 $distances] 1] $x $y]
}
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    fault "port $name has no pin"
    continue
  }
  lassign [port_side $bterm] side x y
  set planned none
  foreach {group edge} [list $pins_west west $pins_east east $pins_north north $pins_south south] {
    foreach pattern $group { if {[string match $pattern $name]} { set planned $edge } }
  }
  if {$name eq $pin_clock} {
    set planned south
    if {[um $x] > $pin_clock_offset + 1} { set planned "southwest corner" }
  }
  if {$side ne $planned} {
    incr misplaced
    puts "      port $name on the $side edge, planned $planned"
  }
}
if {$misplaced} {
  fault "$misplaced ports off their planned edge"
} else {
  pass "ports on their planned edges"
}

# Scan chains
# Core chain i is traced from scan_in[i] through buffers, spine flops and
# each tracker, from its scan_in[i] pin to its scan_out[i] pin.
proc next_hop {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      # A spine flop can drive an output port as well as the next scan input.
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        return [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} { return [list flop $inst] }
      if {[[$inst getMaster] getName] eq $::block_master && [string match scan_in* $pin]} {
        return [list block $inst [string map {scan_in scan_out} $pin]]
      }
      if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal]} { lappend queue [$other getNet] }
        }
      }
    }
  }
  return {}
}

# Spare flops are tied off and wait for a metal-only fix, so they are left
# off the chains and out of the count.
if {![info exists spare_prefix]} {
  set spare_prefix spare_
}
set spine_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    if {[string match ${spare_prefix}* [$inst getName]]} {
      incr spare_flops
    } else {
      incr spine_flops
    }
  }
  if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} { fault "flop [$inst getName] has no scan" }
}
set traced 0
for {set index 0} {$index < $target_chains} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  set flops 0
  set blocks {}
  set step [next_hop [$port getNet]]
  while {[lindex $step 0] in {flop block} && $flops <= $spine_flops} {
    if {[lindex $step 0] eq "flop"} {
      incr flops
      set step [next_hop [[[lindex $step 1] findITerm Q] getNet]]
    } else {
      lappend blocks [[lindex $step 1] getName]
      set step [next_hop [[[lindex $step 1] findITerm [lindex $step 2]] getNet]]
    }
  }
  if {[lindex $step 0] ne "port" || [lindex $step 1] ne "scan_out\[$index\]"} {
    fault "chain $index does not reach scan_out\[$index\]"
  } else {
    incr traced $flops
    puts "info  chain $index: $flops spine flops, trackers [expr {[llength $blocks] ? [join $blocks { }] : {none}}]"
  }
}
puts "info  $spare_flops spare flops (${spare_prefix}*) excepted from the chains"
if {$traced != $spine_flops} {
  fault "chains hold $traced of $spine_flops spine scan flops"
} else {
  pass "$target_chains chains hold all $spine_flops spine scan flops"
}

# TopMetal2 lines
# A line wider than 5 um needs 5 um to any neighbour that runs beside it
# for more than 50 um.
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
set lines {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $tm2} {
        lappend lines [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
set close 0
foreach line $lines {
  lassign $line x1 y1 x2 y2
  if {[um [expr {min($x2 - $x1, $y2 - $y1)}]] <= $tm2_wide} continue
  foreach other $lines {
    if {$other eq $line} continue
    lassign $other a1 b1 a2 b2
    set gap_y [expr {max($b1 - $y2, $y1 - $b2)}]
    set run_x [expr {min($x2, $a2) - max($x1, $a1)}]
    set gap_x [expr {max($a1 - $x2, $x1 - $a2)}]
    set run_y [expr {min($y2, $b2) - max($y1, $b1)}]
    if {($gap_y >= 0 && [um $gap_y] < $tm2_wide && [um $run_x] > $tm2_run) ||
        ($gap_x >= 0 && [um $gap_x] < $tm2_wide && [um $run_y] > $tm2_run)} {
      incr close
    }
  }
}
if {$close} {
  fault "$close TopMetal2 pairs break the 5 um rule for wide lines"
} else {
  pass "[llength $lines] TopMetal2 lines keep the wide-line spacing"
}

# Routing layers
set top_level [[[ord::get_db_tech] findLayer $target_top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fault "port [$bterm getName] above $target_top_layer"
      }
    }
  }
}
pass "no pin above $target_top_layer"

# --------------------------------------------------------------------------
#  Verdict
# --------------------------------------------------------------------------
if {[llength $faults]} {
  puts "check_floorplan_top: [llength $faults] faults in $odb_file"
  exit 1
}
puts "check_floorplan_top: $odb_file meets the floorplan and scan targets"
