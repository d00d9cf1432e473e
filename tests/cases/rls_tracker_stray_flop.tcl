# ==========================================================================
#  rls_tracker_stray_flop.tcl   Tracker settings for a netlist with a stray flop
# ==========================================================================
source flow/rls_tracker.tcl
set build build/trk/cases/stray_flop
