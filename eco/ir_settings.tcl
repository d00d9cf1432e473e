# ==========================================================================
#  ir_settings.tcl   Added IR drop inputs of the ECO's top
# ==========================================================================
# The workload's activity is the released RTL's. The patched register file
# differs from it only in what M stores when a write carries M above 5.
set work     build/eco/ircheck
set top_odb  build/eco/top/final.odb
set top_spef build/eco/top/final_typ.spef
