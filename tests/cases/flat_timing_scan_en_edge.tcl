# ==========================================================================
#  flat_timing_scan_en_edge.tcl   Flat timing case with scan_en changed at the clock edge
# ==========================================================================
set scan_en_change 0.0
