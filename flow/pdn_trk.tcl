# ==========================================================================
#  pdn_trk.tcl   Tracker power grid on Metal5 and TopMetal1
# ==========================================================================
source flow/common.tcl
read_db $build/3_scan.odb

# Supply nets
# The macros' array and periphery supplies are both on VDD.
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
#  Core grid
# --------------------------------------------------------------------------
# Rails are fed from the TopMetal1 straps, which are the block's supply
# pins. Metal5 straps run east to west across the rows and the macros.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1    -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5    -width $m5_width  -pitch $m5_pitch \
  -spacing $m5_spacing  -offset $m5_offset  -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
  -spacing $tm1_spacing -offset $tm1_offset -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -nets VDD \
  -pitch $tm1_edge_pitch -offset $tm1_edge_offset -number_of_straps 2 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# --------------------------------------------------------------------------
#  Macro grid
# --------------------------------------------------------------------------
# The SRAM supplies are upright Metal4 pins along the pin edge and across
# the array, so closer Metal5 straps cross each band and climb to TopMetal1.
define_pdn_grid -macro -name sram -cells $sram_master -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_m5_width -pitch $macro_m5_pitch \
  -spacing $macro_m5_spacing -offset $macro_m5_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# --------------------------------------------------------------------------
#  Checks and checkpoint
# --------------------------------------------------------------------------
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build/reports/pdn_$net.rpt
}
check_macros
save_stage 4_pdn
