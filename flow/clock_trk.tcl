# ==========================================================================
#  clock_trk.tcl   Tracker register tree with the SRAMs balanced to it
# ==========================================================================
# The tree builder would give the SRAMs a macro tree of their own, which
# arrives well apart from the registers. Their clock pins are taken off
# the clock net and the tree is built for the registers alone.
set sram_clocks {}
foreach inst [macros] {
  set iterm [$inst findITerm [dict get $macro_clock_pins $sram_master]]
  lappend sram_clocks $iterm
  $iterm disconnect
}

clock_tree_synthesis -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_buffer $cts_sink_buffer \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -apply_ndr none -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# --------------------------------------------------------------------------
#  SRAM clocks
# --------------------------------------------------------------------------
# Most registers sit behind clock gates, but an SRAM must see every edge,
# so it is fed from a net ahead of the gates: the ungated net with room
# under the fanout limit whose driver is nearest the SRAM clock pin.
proc ungated {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [expr {[[lindex [$net getBTerms] 0] getName] eq $::pin_clock}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || [[$driver getMaster] getName] in $::clock_gate_cells} { return 0 }
    set input [$driver findITerm [lindex $::clock_buffer_pins 0]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { return 0 }
    set net [$input getNet]
  }
  return 0
}

set feeds {}
foreach net [$block getNets] {
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$loads >= $cts_cluster_size || ![ungated $net]} continue
  if {$driver eq ""} {
    set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
    lappend feeds [list $net [$box xCenter] [$box yCenter]]
  } else {
    lappend feeds [list $net {*}[$driver getLocation]]
  }
}
if {![llength $feeds]} {
  error "no ungated clock net with room for the SRAM clocks"
}

# Registers the SRAMs are balanced to
set register_pins {}
foreach pin [clock_sinks] {
  if {[dict exists [clock_arrivals $pin] [list core_clk $balance_corner]]} {
    lappend register_pins $pin
  }
}
set target [mean_arrival $register_pins core_clk $balance_corner]

set dbu [$block getDbUnitsPerMicron]
foreach iterm $sram_clocks {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach feed $feeds {
    lassign $feed net x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }

  # Buffer beside the pin, inside the band that the pins face
  set sram [$iterm getInst]
  set name [string map {. _} [$sram getName]]
  set side [expr {[$sram getOrient] eq "MX" ? 1 : -1}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_clock_buffer] ${name}_clock]
  $buffer setLocation [expr {$pin_x + 10 * $dbu}] [expr {round($pin_y + $side * ($macro_halo + 2) * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm [lindex $clock_buffer_pins 0]] connect $best
  set net [odb::dbNet_create $block ${name}_clock_net]
  $net setSigType CLOCK
  [$buffer findITerm [lindex $clock_buffer_pins 1]] connect $net
  $iterm connect $net
  puts [format "clock: %s fed from %s, %.1f um away" [$sram getName] [$best getName] \
    [expr {$best_distance / double($dbu)}]]
  estimate_parasitics -placement

  set pin [sta::find_pin "[$sram getName]/[[$iterm getMTerm] getName]"]
  delay_to_target $buffer [list $pin] core_clk $target $balance_corner ${name}_clock_delay
}
detailed_placement
