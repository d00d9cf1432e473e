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

# Shared ties
# repair_tie_fanout gives every tied pin a cell of its own, one a flop for
# the reset pins of registers without reset. Ties of one kind that lie in
# the same square of tie_square um are merged, up to tie_fanout pins each.
# A tie that drives a port keeps its own net, because destroying the net
# would take the port with it (run 47 lost three constant AHB outputs).
set dbu [$block getDbUnitsPerMicron]
set square [expr {round($tie_square * $dbu)}]
foreach tie [list $tie_low $tie_high] {
  lassign $tie master port
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    lassign [$inst getLocation] x y
    dict lappend groups [list [expr {$x / $square}] [expr {$y / $square}]] $inst
  }
  set merged 0
  dict for {key insts} $groups {
    set shared ""
    foreach inst $insts {
      set net [[$inst findITerm $port] getNet]
      if {[llength [$net getBTerms]]} continue
      set loads [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm $port]]
      if {$shared eq "" || [llength [$shared getITerms]] - 1 + [llength $loads] > $tie_fanout} {
        set shared $net
        continue
      }
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $shared
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr merged
    }
  }
  puts "ties: $merged $master cells merged into shared ones"
}

# --------------------------------------------------------------------------
#  Scan chains
# --------------------------------------------------------------------------
source $stitch_script

# --------------------------------------------------------------------------
#  Placement
# --------------------------------------------------------------------------
buffer_ports -inputs -outputs -buffer_cell [lindex $port_driver 0]
source $pins_script
# Diodes of the input ports, beside their pins (flow/diodes.tcl)
if {[info exists port_diodes] && $port_diodes} {
  source flow/diodes.tcl
  place_port_diodes [list $pin_clock]
}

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
