# ==========================================================================
#  place.tcl   Electrical and timing repair, then detailed placement
# ==========================================================================
source flow/common.tcl
load_stage $build/5_global_place.odb $place_corners
set_corner_rc $place_corners $repair_rc_scale
set_dont_use $dont_use
set_routing_layers -signal $route_bottom-$route_top
estimate_parasitics -placement

# Repair
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
estimate_parasitics -placement

# Spares
source flow/spares.tcl

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# --------------------------------------------------------------------------
#  Reports and checkpoint
# --------------------------------------------------------------------------
check_constraints place
check_macros
check_supply_pins
report_slow_timing place [lindex $place_corners 0]
sta::redirect_file_begin $build/reports/place_electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
report_design_area
save_stage 6_place
