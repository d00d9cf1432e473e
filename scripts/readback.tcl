# ==========================================================================
#  readback.tcl   Time a level's hand-off views as a customer reads them
# ==========================================================================
# One corner a session, from the hand-off folder only and the kit as
# installed: its technology, standard-cell and SRAM LEFs, the SRAM's
# Liberty and the standard-cell Liberty of the folder RB_CELL_LIB. At the
# top, the tracker's hand-off LEF and Liberty of the same corner are its
# macro views. The level's netlist, SPEF and func SDC are linked and timed
# with propagated clocks. Called by scripts/readback.sh, which judges the
# log.
#
#   RB_DESIGN    rls_tracker or lovosice
#   RB_DIR       the level's hand-off folder
#   RB_TRK       the tracker's hand-off folder (top only)
#   RB_CORNER    slow, typ or fast
#   RB_CELL_LIB  folder of sg13g2_stdcell_*.lib
set design $::env(RB_DESIGN)
set dir    $::env(RB_DIR)
set corner $::env(RB_CORNER)
set cells  $::env(RB_CELL_LIB)
set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram   RM_IHPSG13_1P_256x32_c2_bm_bist

set cell_corner [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
set sram_corner [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]

proc need {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    puts "READBACK-ERROR missing or empty $file"
    exit 1
  }
  return $file
}

read_lef [need $kit/sg13g2_stdcell/lef/sg13g2_tech.lef]
read_lef [need $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
read_lef [need $kit/sg13g2_sram/lef/$sram.lef]
read_liberty [need $cells/sg13g2_stdcell_[dict get $cell_corner $corner].lib]
read_liberty [need $kit/sg13g2_sram/lib/${sram}_[dict get $sram_corner $corner].lib]
if {$design eq "lovosice"} {
  set trk $::env(RB_TRK)
  read_lef [need $trk/rls_tracker.lef]
  read_liberty [need $trk/rls_tracker_$corner.lib]
}
# The level's own abstract is read for its syntax; nothing here uses it.
read_lef [need $dir/$design.lef]
read_verilog [need $dir/$design.v]
link_design $design
read_spef [need $dir/${design}_$corner.spef]
read_sdc [need $dir/${design}_func.sdc]
set_propagated_clock [all_clocks]

# Drivers that the SPEF leaves without parasitics; sign-off leaves out the
# same drivers, those with no load.
report_parasitic_annotation
puts [format "READBACK %s %s setup %.3f hold %.3f" $design $corner \
        [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
