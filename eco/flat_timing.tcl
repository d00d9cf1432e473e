# ==========================================================================
#  flat_timing.tcl   Flat timing inputs of the ECO's top
# ==========================================================================
set netlist   build/eco/top/final.v
set spef_file build/eco/top/final_$corner.spef
