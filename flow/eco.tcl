# ==========================================================================
#  eco.tcl   Timing repair on the routed database against extracted RC
# ==========================================================================
# The repairs before routing see estimated wires. This stage extracts the
# routed layout at each repair corner with that corner's RC scale (slow
# with maximum RC, fast with minimum RC), sizes up the drivers of nets over
# their slew limit and of clock nets too slow at a register,
# splits nets whose antenna violation the diodes did not mend,
# repairs setup and then hold on those parasitics, and reroutes only the
# nets whose pins changed. It runs until the slow setup slack and the fast
# hold slack reach their margins with no slew, capacitance or antenna
# violation, or the rounds run out. The last extraction is reported either
# way.
set ::clock_tree_built 1
source flow/common.tcl
source flow/reports.tcl
source flow/antenna.tcl
read_libraries $repair_corners
read_db $build/9_route.odb
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source flow/diodes.tcl
set_corner_rc $repair_corners
set_dont_use $dont_use
set_routing_layers -signal $route_bottom-$route_top
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# --------------------------------------------------------------------------
#  Extraction at each repair corner
# --------------------------------------------------------------------------
# The database of each round is written and extracted in a session of its
# own, and the parasitics are read back here.
proc extract_corners {tag} {
  write_db $::build/$tag.odb
  set ::env(EXTRACT_ODB)     $::build/$tag.odb
  set ::env(EXTRACT_PREFIX)  $::build/$tag
  set ::env(EXTRACT_CORNERS) $::repair_corners
  set command [list openroad -no_init -no_splash -threads $::threads -exit flow/extract.tcl]
  if {[catch {exec {*}$command >& $::build/logs/$tag.log} message]} {
    error "extraction of $tag failed, see $::build/logs/$tag.log: $message"
  }
  foreach corner $::repair_corners {
    read_spef -corner $corner $::build/${tag}_$corner.spef
  }
}

# Every signal net with its pins and their cells' masters and places, so
# that the nets which a repair touched can be found afterwards.
proc net_signatures {} {
  set found [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
        [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list PIN [$bterm getName]]
    }
    dict set found [$net getName] [lsort $pins]
  }
  return $found
}

proc worst_slacks {} {
  set setup [expr {[sta::worst_slack_scene [sta::find_scene [lindex $::repair_corners 0]] max] * 1e9}]
  set hold  [expr {[sta::worst_slack_scene [sta::find_scene [lindex $::repair_corners end]] min] * 1e9}]
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  return [list $setup $hold $electrical]
}

# A routed wire can be much longer than the estimate that placement
# repaired against, and a buffer beside a far load leaves that wire on the
# driver (run 43). The driver of each net with a pin over its slew limit is
# therefore sized up to the next drive of its cell, or, where it has none
# or is a port, gets a buffer beside it that takes over the net's loads.
# repair_design is not used here, because on extracted parasitics it found
# the violation and changed nothing, and in a later round it stopped with
# RSZ-0074.
proc repair_slew_violators {round} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set nets {}
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq "NULL" || ![llength $pin]} {
      error "eco: slew violation at $name, which names no pin"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      error "eco: slew violation at $name, which is on no net"
    }
    if {$net ni $nets} { lappend nets $net }
  }
  set count 0
  foreach net $nets {
    # A buffer put at a port earlier in this loop can leave a later net of
    # the list without its database net; it is then left to the next round.
    set db_net [sta::sta_to_db_net $net]
    if {$db_net eq "NULL"} {
      puts "eco: a net over its slew limit has no database net after an earlier repair, left to the next round"
      continue
    }
    set driver ""
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "output"} { set driver $pin }
    }
    set larger ""
    if {$driver ne ""} {
      set inst [get_cells -of_objects $driver]
      set master [get_property $inst ref_name]
      if {[regexp {^(.*)_(\d+)$} $master -> stem drive]} {
        foreach next {2 4 8 16} {
          if {$next <= $drive || "${stem}_$next" in $::dont_use} continue
          if {[llength [get_lib_cells -quiet */${stem}_$next]]} {
            set larger ${stem}_$next
            break
          }
        }
      }
    }
    if {$larger ne ""} {
      replace_cell $inst $larger
      puts "eco: [get_full_name $inst] sized from $master to $larger for the slew of [get_full_name $net]"
    } else {
      if {$driver ne ""} {
        lassign [[sta::sta_to_db_inst $inst] getLocation] x y
      } else {
        if {![llength [$db_net getBTerms]]} {
          puts "eco: [$db_net getName] is over its slew limit with neither a driver nor a port, left to the next round"
          continue
        }
        set box [[lindex [[lindex [$db_net getBTerms] 0] getBPins] 0] getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
      }
      set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      # insert_buffer crashes without explicit names
      insert_buffer -buffer_cell $::eco_buffer -net [$db_net getName] -location $location \
        -buffer_name eco${round}_slew_buffer_$count -net_name eco${round}_slew_net_$count
      puts "eco: buffer after the driver of [get_full_name $net]"
    }
    incr count
  }
  return $count
}

set route_args [list -output_drc $build/reports/eco_drc.rpt \
  -droute_end_iter $route_iterations -drc_report_iter_step 10 -verbose 1]

# A leaf net of the clock tree whose registers lie far apart (800 um in run
# 55, 460 um on the ungated register net of run 56) gives a clock slew over
# sign-off's limit of 150 ps at the typical corner. The driver of such a
# net is sized up, or where it is a clock gate or already the largest
# buffer, the slow registers get a buffer of their own beside them. The
# limit applies at the slow corner, where the flow read 232 ps on the pin
# for which sign-off read 150.5 ps at the typical corner.
set eco_clock_slew 0.190

proc clock_slew_violators {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    # Macros and hardened blocks keep the tree that balanced them
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    if {[get_property $pin slew_max] > $::eco_clock_slew} {
      lappend pins $pin
    }
  }
  return $pins
}

proc repair_clock_slew {round pins} {
  set groups [dict create]
  set nets [dict create]
  foreach pin $pins {
    set net [get_nets -of_objects $pin]
    dict lappend groups [get_full_name $net] $pin
    dict set nets [get_full_name $net] $net
  }
  set count 0
  dict for {name loads} $groups {
    set net [dict get $nets $name]
    set driver ""
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] eq "output"} { set driver $pin }
    }
    set larger ""
    if {$driver ne ""} {
      set inst [get_cells -of_objects $driver]
      set master [get_property $inst ref_name]
      if {[regexp {^(.*_buf)_(\d+)$} $master -> stem drive]} {
        foreach next {2 4 8 16} {
          if {$next <= $drive || "${stem}_$next" in $::dont_use} continue
          if {[llength [get_lib_cells -quiet */${stem}_$next]]} {
            set larger ${stem}_$next
            break
          }
        }
      }
    }
    if {$larger ne ""} {
      replace_cell $inst $larger
      puts "eco: clock buffer [get_full_name $inst] sized from $master to $larger for [llength $loads] clock pins of $name"
    } else {
      # A clock gate or the largest buffer drives the net: the slow loads
      # get a buffer of their own beside them
      set x 0.0
      set y 0.0
      foreach pin $loads {
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found pin_x pin_y
        set x [expr {$x + $pin_x / double([llength $loads])}]
        set y [expr {$y + $pin_y / double([llength $loads])}]
      }
      set location [list [ord::dbu_to_microns [expr {round($x)}]] [ord::dbu_to_microns [expr {round($y)}]]]
      # insert_buffer crashes without explicit names
      insert_buffer -buffer_cell [lindex $::cts_buffers end] -net [[sta::sta_to_db_net $net] getName] -load_pins $loads \
        -location $location -buffer_name eco${round}_clock_buffer_$count -net_name eco${round}_clock_net_$count
      puts "eco: [llength $loads] clock pins of $name moved behind eco${round}_clock_buffer_$count"
    }
    incr count
  }
  return $count
}

# The detailed router, started on a routed database, routed the nets with
# a non-default rule (the top's clock trunk) again although their wires
# were kept, and left pieces of them at zero length, so that 6 of the 7
# trunk nets were open. With the rules taken off for the route, it still
# patched one trunk net and left it open. Every net with a non-default
# rule therefore loses its wires in a round that reroutes, and is routed
# from its new global route as in the route stage.
proc rule_nets {} {
  set names {}
  foreach net [$::block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { lappend names [$net getName] }
  }
  return $names
}

# --------------------------------------------------------------------------
#  Rounds
# --------------------------------------------------------------------------
set round 0
set log {}
while 1 {
  extract_corners eco_round$round
  lassign [worst_slacks] setup hold electrical
  set violators [antenna_violators eco_round$round]
  set clock_pins [clock_slew_violators]
  set line [format "eco round %d extracted: slow setup WNS %.3f ns, fast hold WNS %.3f ns, %d slew and capacitance violations, %d antenna violations, %d clock pins over %.3f ns" \
    $round $setup $hold $electrical [llength $violators] [llength $clock_pins] $eco_clock_slew]
  puts $line
  lappend log $line
  report_corner_timing eco_round$round
  set met [expr {$setup >= $eco_setup_margin && $hold >= $eco_hold_margin && $electrical == 0 && ![llength $violators] &&
                 ![llength $clock_pins]}]
  if {$met || $round >= $eco_rounds} break
  incr round

  set before [net_signatures]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # Setup is repaired by sizing only. New buffers would get no parasitics
  # until the next extraction, and in a first try the long wires that they
  # drove came out 0.25 ns worse once routed. Pin swaps are skipped because
  # the extracted parasitics keep the old pin names, so a swapped pin is
  # timed with no wire. In run 33 the swaps of round 2 were predicted at
  # +0.140 ns and extracted at +0.036 ns.
  global_route -start_incremental
  repair_clock_slew $round $clock_pins
  repair_slew_violators $round
  split_antenna_violators eco$round $violators
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -verbose \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent -verbose
  # A buffer put into a net at a hardened block's edge can leave the pin
  # without its diode (flow/diodes.tcl).
  ensure_diodes eco$round
  # Only new and resized cells are legalized. Unchanged cells are locked,
  # because a clock trunk buffer that moved half a micron lost a segment of
  # its double-width route when the router patched the net again.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} continue
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # Only the nets whose pins were added, removed, resized or moved lose
  # their wires and are routed again.
  set after [net_signatures]
  set touched 0
  set rerouted {}
  dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    lappend rerouted $name
  }
  if {[llength $rerouted]} {
    foreach name [rule_nets] {
      if {$name ni $rerouted} { lappend rerouted $name }
    }
  }
  foreach name $rerouted {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  global_route -end_incremental
  set line "eco round $round: $touched nets rerouted"
  puts $line
  lappend log $line
  if {!$touched} break

  detailed_route {*}$route_args
  set antenna_round 0
  while {[check_antennas] && $antenna_round < $antenna_rounds} {
    if {![repair_antennas [lindex $diode_cell 0] -ratio_margin $antenna_margin]} break
    global_connect
    detailed_route {*}$route_args
    incr antenna_round
  }
}

# --------------------------------------------------------------------------
#  Open wires
# --------------------------------------------------------------------------
# The detailed router rips up and patches neighbouring nets too, clock
# trunks with their non-default rule among them, and one such patch left
# a trunk open. Every driver must be fully annotated by the last
# extraction, or the stage fails.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partly]} {
  error "eco: unparsed parasitic annotation report: $annotation"
}
if {$partly} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set listing [sta::redirect_string_end]
  puts $listing
  error "eco: $partly drivers are partially annotated after the last extraction (open wires)"
}

# --------------------------------------------------------------------------
#  Reports and checkpoint
# --------------------------------------------------------------------------
set markers 0
if {[file exists $build/reports/eco_drc.rpt]} {
  set handle [open $build/reports/eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
lappend log [format "%-24s %d" "router violations" $markers]
set handle [open $build/reports/eco_rounds.rpt w]
puts $handle [join $log \n]
close $handle
check_antennas -report_file $build/reports/eco_antennas.rpt
check_constraints eco
check_supply_pins
report_slow_timing eco [lindex $repair_corners 0]
report_design_area
save_stage 10_eco
