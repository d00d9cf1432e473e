# ==========================================================================
#  check_floorplan.tcl   Placed tracker against its floorplan and scan targets
# ==========================================================================
source flow/kit.tcl
set settings_file [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/$::env(DESIGN).tcl"}]
source $settings_file
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/5_global_place.odb"}]

# Targets
set target_utilization 0.53
set target_chains      8
set target_macros      5
set target_top_layer   TopMetal1
set target_gap         25.0
set target_edge        10.0
set tolerance          0.01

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
foreach {name target} [list utilization $target_utilization scan_chains $target_chains \
                            route_top $target_top_layer macro_gap $target_gap macro_edge $target_edge] {
  if {[set $name] ne $target && !([string is double [set $name]] && [string is double $target]
                                  && abs([set $name] - $target) < 1e-9)} {
    fault "setting $name is [set $name], the target is $target"
  } else {
    pass "setting $name $target"
  }
}

# Starting utilization from the floorplan's own derivation
set outline $build/reports/floorplan_outline.rpt
if {![file exists $outline]} {
  fault "no floorplan derivation at $outline"
} else {
  set handle [open $outline]
  set text [read $handle]
  close $handle
  if {![regexp -line {^utilization at start\s+([0-9.]+)$} $text -> start]} {
    fault "no starting utilization in $outline"
  } elseif {$die_height eq "" && abs($start - $target_utilization) > $tolerance} {
    fault "starting utilization $start, target $target_utilization"
  } else {
    pass "starting utilization $start"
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
set core  [$block getCoreArea]
proc um {value} { expr {double($value) / $::dbu} }

# Frozen outline
lassign $frozen_outline frozen_width frozen_height
if {abs([um [$die dx]] - $frozen_width) > 0.005 || abs([um [$die dy]] - $frozen_height) > 0.005} {
  fault [format "die %.2f x %.2f um, frozen outline %.2f x %.2f um" [um [$die dx]] [um [$die dy]] \
    $frozen_width $frozen_height]
} else {
  pass [format "die %.2f x %.2f um, the frozen outline" $frozen_width $frozen_height]
}

set srams {}
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend srams $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[$master getName] eq $withdrawn_master} {
    fault "withdrawn macro at [$inst getName]"
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed_utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "info  placed utilization %.3f (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $placed_utilization $cell_area $macro_area $core_area]

# Macro rows and orientation
if {[llength $srams] != $target_macros} {
  fault "[llength $srams] macros, target $target_macros"
}
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {!$count} { return none }
  set mean [expr {$sum_y / $count}]
  expr {$mean - [$box yMin] < [$box yMax] - $mean ? "south" : "north"}
}
foreach {row names facing} [list south $south_row north north $north_row south] {
  set previous -1
  foreach wrapper $names {
    set found {}
    foreach inst $srams {
      if {[regexp "(^|/|\\.)${wrapper}(/|\\.)" [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
      fault "[llength $found] macros under $wrapper"
      continue
    }
    set inst [lindex $found 0]
    set box [$inst getBBox]
    set in_south [expr {[$box yMin] - [$core yMin] < [$core yMax] - [$box yMax]}]
    if {($row eq "south") != $in_south} {
      fault "$wrapper is not in the $row row"
    }
    if {[$box xMin] <= $previous} {
      fault "$wrapper is out of west-to-east order"
    }
    set previous [$box xMin]
    set side [pin_side $inst]
    if {$side ne $facing} {
      fault "$wrapper pins face $side, target $facing ([$inst getOrient])"
    } else {
      pass "$wrapper in the $row row, [$inst getOrient], pins facing $facing"
    }
  }
}

# Keep-outs
# Rows must clear each macro and its halo, and a placement blockage must
# cover both. Cells are held to the halo once they are legally placed.
set legal [expr {[info exists ::env(CHECK_LEGAL)] ? $::env(CHECK_LEGAL) : [string match *6_place* $odb_file]}]
set halo [expr {round($macro_halo * $dbu)}]
foreach sram $srams {
  set box [$sram getBBox]
  set x1 [expr {[$box xMin] - $halo}]; set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]; set y2 [expr {[$box yMax] + $halo}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= $x1 && [$area yMin] <= $y1 && [$area xMax] >= $x2 && [$area yMax] >= $y2} {
      set covered 1
    }
  }
  if {!$covered} {
    fault "no placement blockage covers [$sram getName] and its halo"
  }
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMax] > $x1 && [$area xMin] < $x2 && [$area yMax] > $y1 && [$area yMin] < $y2} {
      fault "row [$row getName] runs into the keep-out of [$sram getName]"
    }
  }
  if {!$legal} continue
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set area [$inst getBBox]
    if {[$area xMax] > $x1 && [$area xMin] < $x2 && [$area yMax] > $y1 && [$area yMin] < $y2} {
      fault "[$inst getName] inside the keep-out of [$sram getName]"
    }
  }
}
pass "keep-outs of $macro_halo um checked on rows and blockages[expr {$legal ? { and cells} : {}}]"

# Pin sides
proc port_side {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {$box eq ""} { return none }
  set die [[ord::get_db_block] getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list [expr {[$die yMax] - $y}] north [expr {[$die xMax] - $x}] east \
                      [expr {$y - [$die yMin]}] south [expr {$x - [$die xMin]}] west]
  set best [lindex [lsort -real -stride 2 -index 0 $distances] 1]
  return [list $best $x $y [[$box getTechLayer] getName]]
}
set north_row_end [expr {$macro_edge + [llength $north_row] * ([um [[[lindex $srams 0] getMaster] getWidth]] + $macro_gap)}]
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    fault "port $name has no pin"
    continue
  }
  lassign [port_side $bterm] side x y layer
  set group none
  foreach pattern $pins_stream { if {[string match $pattern $name]} { set group stream } }
  foreach pattern $pins_side   { if {[string match $pattern $name]} { set group side } }
  if {$name eq $pin_clock} { set group clock }
  set good 0
  switch $group {
    stream { set good [expr {$side eq "north" && [um $x] > $north_row_end}] }
    side   { set good [expr {$side eq "east" && [um $y] > [um [$die yMax]] - $side_span - $corner_keepout}] }
    clock  { set good [expr {$side eq "north" && [um [$die xMax]] - [um $x] <= $pin_clock_offset + 1}] }
  }
  if {!$good} {
    incr misplaced
    puts "      port $name ($group) on the $side edge at [format %.1f [um $x]] [format %.1f [um $y]]"
  }
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > [[[ord::get_db_tech] findLayer $target_top_layer] getRoutingLevel]} {
    fault "port $name on $layer, above $target_top_layer"
  }
}
if {$misplaced} {
  fault "$misplaced ports off their planned edge"
} else {
  pass "ports on their planned edges"
}

# Scan chains
# Each chain is traced from its scan input through buffers and the scan data
# pins to its scan output, so a broken or merged chain is found.
proc buffer_out {iterm} {
  set inst [$iterm getInst]
  if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} { return "" }
  foreach other [$inst getITerms] {
    if {[$other isOutputSignal]} { return [$other getNet] }
  }
  return ""
}
proc follow {net} {
  # next scan data pin or scan output reached from this net, through buffers
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "" || $net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} { return [list flop [$iterm getInst]] }
      if {[$iterm isInputSignal]} { lappend queue [buffer_out $iterm] }
    }
  }
  return {}
}

# Spare flops are tied off and wait for a metal-only fix, so they are left
# off the chains and out of the count.
if {![info exists spare_prefix]} {
  set spare_prefix spare_
}
set traced 0
set chain_count 0
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    if {[string match ${spare_prefix}* [$inst getName]]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
  if {[regexp {^sg13g2_df} [[$inst getMaster] getName]]} {
    fault "flop [$inst getName] has no scan"
  }
}
for {set index 0} {$index < $target_chains} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL"} {
    fault "no port scan_in\[$index\]"
    continue
  }
  set length 0
  set step [follow [$bterm getNet]]
  while {[lindex $step 0] eq "flop"} {
    incr length
    if {$length > $scan_flops} break
    set q ""
    foreach iterm [[lindex $step 1] getITerms] {
      if {[[$iterm getMTerm] getName] eq "Q"} { set q [$iterm getNet] }
    }
    set step [follow $q]
  }
  if {[lindex $step 0] ne "port" || [lindex $step 1] ne "scan_out\[$index\]"} {
    fault "chain $index from scan_in\[$index\] does not reach scan_out\[$index\] ($length flops)"
  } else {
    incr chain_count
    incr traced $length
    puts "info  chain $index: $length flops"
  }
}
puts "info  $spare_flops spare flops (${spare_prefix}*) excepted from the chains"
if {$traced != $scan_flops} {
  fault "chains hold $traced of $scan_flops scan flops"
} else {
  pass "$chain_count chains hold all $scan_flops scan flops"
}

# Routing layers
set top_level [[[ord::get_db_tech] findLayer $target_top_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
        fault "[$net getName] has wiring on [$layer getName]"
        break
      }
    }
  }
}
pass "no wiring above $target_top_layer"

# --------------------------------------------------------------------------
#  Verdict
# --------------------------------------------------------------------------
if {[llength $faults]} {
  puts "check_floorplan: [llength $faults] faults in $odb_file"
  exit 1
}
puts "check_floorplan: $odb_file meets the floorplan and scan targets"
