# ==========================================================================
#  global_route.tcl   Global route, repair on routed parasitics, antennas
# ==========================================================================
set ::clock_tree_built 1
source flow/common.tcl
source flow/reports.tcl
load_stage $build/7_cts.odb $repair_corners
set block [ord::get_db_block]
set_corner_rc $repair_corners $repair_rc_scale
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set_routing_layers -signal $route_bottom-$route_top

# Layer capacity
# Crowded Metal2 slows detailed routing most, so the lower layers keep
# more room free than the upper ones.
dict for {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Diodes at the edges of hardened blocks (flow/diodes.tcl)
source flow/diodes.tcl
ensure_diodes grt
global_connect
detailed_placement
check_placement -verbose

# --------------------------------------------------------------------------
#  Global route
# --------------------------------------------------------------------------
pin_access
global_route -congestion_iterations 100 -verbose \
  -congestion_report_file $build/reports/grt_congestion.rpt
estimate_parasitics -global_routing
report_corner_timing grt_unrepaired

# --------------------------------------------------------------------------
#  Repair
# --------------------------------------------------------------------------
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
global_route -start_incremental
# A repair that buffered a net can leave a pin without its diode.
ensure_diodes grt_repaired
global_connect
detailed_placement
global_route -end_incremental \
  -congestion_report_file $build/reports/grt_congestion_repaired.rpt

# --------------------------------------------------------------------------
#  Antennas
# --------------------------------------------------------------------------
repair_antennas [lindex $diode_cell 0] -iterations $antenna_iterations \
  -ratio_margin $antenna_margin
check_placement -verbose
global_connect
check_antennas -report_file $build/reports/grt_antennas.rpt
estimate_parasitics -global_routing

# --------------------------------------------------------------------------
#  Reports and checkpoint
# --------------------------------------------------------------------------
check_constraints grt
check_supply_pins
report_corner_timing grt
report_slow_timing grt [lindex $repair_corners 0]
report_clock_tree grt
sta::redirect_file_begin $build/reports/grt_electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
report_design_area
write_guides $build/8_grt.guide
save_stage 8_grt
