# ==========================================================================
#  cts.tcl   Clock tree, timing repair at both corners, legalization
# ==========================================================================
source flow/common.tcl
source flow/reports.tcl
load_stage $build/6_place.odb $repair_corners
set block [ord::get_db_block]
set_corner_rc $repair_corners $repair_rc_scale
set_dont_use $dont_use
set_routing_layers -signal $route_bottom-$route_top
estimate_parasitics -placement

# --------------------------------------------------------------------------
#  Tree
# --------------------------------------------------------------------------
source $clock_script
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree cts_tree

detailed_placement
estimate_parasitics -placement

# Port budgets move to the mean register arrival once the tree exists, so
# the constraints are read again before any repair.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_timing cts_unrepaired

# --------------------------------------------------------------------------
#  Repair
# --------------------------------------------------------------------------
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -verbose
estimate_parasitics -placement

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# --------------------------------------------------------------------------
#  Reports and checkpoint
# --------------------------------------------------------------------------
check_constraints cts
check_macros
check_supply_pins
report_corner_timing cts
report_slow_timing cts [lindex $repair_corners 0]
report_clock_tree cts
sta::redirect_file_begin $build/reports/cts_electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
report_design_area
save_stage 7_cts
