# ==========================================================================
#  flat_timing_spare_flops.tcl   Flat timing case with tied-off spare flops
# ==========================================================================
set netlist build/flat/cases/spare_flops.v
