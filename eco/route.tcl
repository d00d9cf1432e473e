# ==========================================================================
#  route.tcl   Touched nets routed around held wires
# ==========================================================================
# The detailed router rips up and patches neighbouring nets, clock trunks
# included, whatever their wire type or dont_touch flag. This session is
# therefore a scratch copy read from DEF, in which every net that is not
# touched becomes a special net whose shapes the router must keep out of.
# Only the wires of the touched nets, routed whole, leave it.
source flow/common.tcl
source eco/wires.tcl
read_physical
read_def $build/connected.def
source $build/plan.tcl
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# --------------------------------------------------------------------------
#  Held nets as special wires
# --------------------------------------------------------------------------
set touched [dict create]
foreach name $eco_touched {
  dict set touched $name 1
}

# Wire shapes of a net as special boxes of that net
proc hold_wire {net} {
  set count 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]

  # Segments and vias
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $piece]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr count
    }
  }

  # The path iterator skips the router's patches, which are read here
  # with the point that they are drawn from.
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      lassign [rect_deltas $wire [$decoder getJunctionId]] x1 y1 x2 y2
      odb::dbSBox_create $swire [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] \
        [expr {$x + $x2}] [expr {$y + $y2}] NONE
      incr count
    }
  }
  odb::dbWire_destroy $wire
  return $count
}

set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $touched $name]} continue
  $net setSpecial
  incr held_nets
  incr held_shapes [hold_wire $net]
}
puts "route: $held_nets nets held as special nets, $held_shapes shapes"

# --------------------------------------------------------------------------
#  Route
# --------------------------------------------------------------------------
set_routing_layers -signal $eco_route_bottom-$eco_route_top
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -guide_file $build/eco_route.guide -verbose

detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter $eco_iterations -verbose 1

set markers 0
if {[file exists $build/reports/route_drc.rpt]} {
  set handle [open $build/reports/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}

# Layers of the new wires
set report {}
foreach name $eco_touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  set ops [expr {$wire eq "NULL" ? {} : [wire_ops $wire]}]
  set layers [lsort [ops_layers $ops]]
  lappend report [format "%-28s %4d pins %10.1f um  %s" $name [llength [$net getITerms]] \
    [ops_length $ops] [join $layers " "]]
  foreach layer $layers {
    if {$layer in $eco_held_layers} {
      error "route: $name was routed on the held layer $layer"
    }
  }
}

set handle [open $build/reports/route.rpt w]
puts $handle [format "%-24s %d" "held nets" $held_nets]
puts $handle [format "%-24s %d" "held shapes" $held_shapes]
puts $handle [format "%-24s %d" "router violations" $markers]
puts $handle ""
puts $handle [join $report \n]
close $handle
puts [join $report \n]
puts "route: $markers router violations"
if {$markers} {
  error "route: the router left $markers violations, see $build/reports/route_drc.rpt"
}
write_db $build/routed_scratch.odb
