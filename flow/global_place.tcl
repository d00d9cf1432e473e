# ==========================================================================
#  global_place.tcl   Port buffers, pin placement and global placement
# ==========================================================================
source flow/common.tcl
load_stage $build/4_pdn.odb $place_corners
set block [ord::get_db_block]
set_corner_rc $place_corners $repair_rc_scale
set_dont_use $dont_use
set_routing_layers -signal $route_bottom-$route_top

# Ties
repair_tie_fanout -separation 0 [lindex $tie_low 0]/[lindex $tie_low 1]
repair_tie_fanout -separation 0 [lindex $tie_high 0]/[lindex $tie_high 1]

# First placement
global_placement -skip_io -density $place_density

# --------------------------------------------------------------------------
#  Scan chains
# --------------------------------------------------------------------------
source $stitch_script

# --------------------------------------------------------------------------
#  Placement
# --------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell [lindex $port_driver 0]
source $pins_script

set placement_args [list -density $place_density -routability_driven]
if {$timing_driven} {
  lappend placement_args -timing_driven
}
global_placement {*}$placement_args
estimate_parasitics -placement

# --------------------------------------------------------------------------
#  Reports and checkpoint
# --------------------------------------------------------------------------
check_constraints global_place
check_macros
report_slow_timing global_place [lindex $place_corners 0]
report_design_area
save_stage 5_global_place
