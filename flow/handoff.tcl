# ==========================================================================
#  handoff.tcl   Hand-off views of a level's final database
# ==========================================================================
set ::clock_tree_built 1
source flow/common.tcl
set out  $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
file mkdir $out

# --------------------------------------------------------------------------
#  Liberty and LEF abstract
# --------------------------------------------------------------------------
# As for the tracker's own views: no input drivers, one corner a session,
# propagated clock. At the top, the tracker's Liberty of the same corner
# is its macro view.
if {$view eq "liberty"} {
  set corner $::env(CORNER)
  set timing_views 1
  read_libraries [list $corner]
  read_db $build/final.odb
  read_spef $build/final_$corner.spef
  read_constraints
  set_propagated_clock [all_clocks]

  if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
  }
  write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
}

# --------------------------------------------------------------------------
#  SDC of one sign-off mode
# --------------------------------------------------------------------------
# The SDC reads SIGNOFF_MODE from the environment. Every corner is loaded
# with its parasitics, so that each port budget is written against the
# register nearest the mean clock arrival at all of them.
if {$view eq "sdc"} {
  set mode $::env(SIGNOFF_MODE)
  read_libraries $final_corners
  read_db $build/final.odb
  foreach corner $final_corners {
    read_spef -corner $corner $build/final_$corner.spef
  }
  read_constraints
  set_propagated_clock [all_clocks]
  check_constraints handoff_$mode
  write_sdc -no_timestamp $out/${design}_$mode.sdc
}

# --------------------------------------------------------------------------
#  Netlists
# --------------------------------------------------------------------------
# Fill cells hold no devices and are left out of both, as in final.v.
if {$view eq "netlist"} {
  read_db $build/final.odb
  write_verilog -remove_cells $fill_cells $out/$design.v
  write_verilog -include_pwr_gnd -remove_cells $fill_cells $out/${design}_pwr.v
}
