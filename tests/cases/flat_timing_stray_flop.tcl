# ==========================================================================
#  flat_timing_stray_flop.tcl   Flat timing case with a stray unclocked flop
# ==========================================================================
set netlist build/flat/cases/stray_flop.v
