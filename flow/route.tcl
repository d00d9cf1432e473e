# ==========================================================================
#  route.tcl   Detailed route and antenna repair rounds
# ==========================================================================
source flow/common.tcl
source flow/antenna.tcl
# The libraries serve only the buffers that split an antenna net.
read_libraries $repair_corners
read_db $build/8_grt.odb
set_routing_layers -signal $route_bottom-$route_top

# --------------------------------------------------------------------------
#  Detailed route
# --------------------------------------------------------------------------
set route_args [list -output_drc $build/reports/route_drc.rpt \
  -droute_end_iter $route_iterations \
  -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args

# Each round of diodes reroutes the nets it touched.
set round 0
while {[check_antennas] && $round < $antenna_rounds} {
  if {![repair_antennas [lindex $diode_cell 0] -ratio_margin $antenna_margin]} break
  global_connect
  detailed_route {*}$route_args
  incr round
}

# A violation that the diodes did not mend splits its net with a buffer
# (flow/antenna.tcl). Only the new buffers are legalized, and only the
# split nets lose their wires and are routed again, in this session.
set splits 0
while {[llength [set violators [antenna_violators route_split$splits]]] && $splits < $antenna_rounds} {
  incr splits
  dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  set nets [split_antenna_violators route$splits $violators]
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match route${splits}_antenna_buffer_* [$inst getName]]} continue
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
  foreach name $nets {
    set wire [[[ord::get_db_block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
}

# --------------------------------------------------------------------------
#  Reports and checkpoint
# --------------------------------------------------------------------------
check_antennas -report_file $build/reports/route_antennas.rpt
set markers 0
if {[file exists $build/reports/route_drc.rpt]} {
  set handle [open $build/reports/route_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
set handle [open $build/reports/route_summary.rpt w]
puts $handle [format "%-24s %d" "router violations" $markers]
puts $handle [format "%-24s %d" "antenna rounds" $round]
puts $handle [format "%-24s %d" "antenna splits" $splits]
close $handle
puts "route: $markers router violations after $round antenna rounds and $splits splits"
check_supply_pins
report_design_area
save_stage 9_route
