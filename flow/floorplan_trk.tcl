# ==========================================================================
#  floorplan_trk.tcl   Tracker outline, macro rows and pins
# ==========================================================================
source flow/common.tcl

read_physical
read_libraries {slow}
read_verilog $build/1_synth.v
link_design $design
read_constraints
check_constraints floorplan
check_withdrawn

# ABC buffers
remove_buffers

# --------------------------------------------------------------------------
#  Outline
# --------------------------------------------------------------------------
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $site] ne "NULL"} { set site_obj [$lib findSite $site] }
}
set site_w   [expr {double([$site_obj getWidth]) / $dbu}]
set row_h    [expr {double([$site_obj getHeight]) / $dbu}]
proc snap {value pitch} { expr {ceil($value / $pitch - 1e-9) * $pitch} }

set srams {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq $sram_master} {
    lappend srams $inst
    set macro_w [expr {double([$master getWidth]) / $dbu}]
    set macro_h [expr {double([$master getHeight]) / $dbu}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set macro_count [llength $srams]
if {$macro_count != [llength $south_row] + [llength $north_row]} {
  error "found $macro_count $sram_master instances, the rows hold [expr {[llength $south_row] + [llength $north_row]}]"
}
set macro_area [expr {$macro_count * $macro_w * $macro_h}]

# Width from the south row, height from the utilization
lassign $core_margin margin_x margin_y
set row_count [llength $south_row]
set die_w [snap [expr {$row_count * $macro_w + ($row_count - 1) * $macro_gap + 2 * $macro_edge}] $site_w]
set core_w [expr {$die_w - 2 * $margin_x}]
if {$die_height eq ""} {
  set core_h [snap [expr {($cell_area + $macro_area) / $utilization / $core_w}] $row_h]
  set die_h  [expr {$core_h + 2 * $margin_y}]
  set height_source [format "(%.1f + %.1f) / %.2f / %.2f, up to a row" $cell_area $macro_area $utilization $core_w]
} else {
  set die_h  $die_height
  set core_h [expr {$die_h - 2 * $margin_y}]
  set height_source [format "%.2f - 2 x %.2f, from the frozen die height" $die_h $margin_y]
}
set derivation [open $build/reports/floorplan_outline.rpt w]
foreach {label value} [list \
    "macro size um"            [format "%.2f x %.2f" $macro_w $macro_h] \
    "die width um"             [format "%.2f = %d x %.2f + %d x %.1f + 2 x %.1f" $die_w $row_count $macro_w [expr {$row_count - 1}] $macro_gap $macro_edge] \
    "cell area um2"            [format "%.1f (%d cells, synthesis buffers removed)" $cell_area [expr {[llength [$block getInsts]] - $macro_count}]] \
    "macro area um2"           [format "%.1f (%d macros)" $macro_area $macro_count] \
    "utilization"              $utilization \
    "core width um"            [format "%.2f" $core_w] \
    "core height um"           [format "%.2f = %s" $core_h $height_source] \
    "die height um"            [format "%.2f" $die_h] \
    "utilization at start"     [format "%.3f" [expr {($cell_area + $macro_area) / $core_w / $core_h}]]] {
  puts $derivation [format "%-24s %s" $label $value]
}
close $derivation
puts [exec cat $build/reports/floorplan_outline.rpt]

initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $margin_x $margin_y [expr {$die_w - $margin_x}] [expr {$die_h - $margin_y}]] \
  -site $site

# Tracks on the cell grid
# The platform's tracks miss the cells' grid, so every lower layer gets the
# site width across and the Metal1 pitch up.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# --------------------------------------------------------------------------
#  Macro rows
# --------------------------------------------------------------------------
# The macro pins lie on the south edge in R0. The south row is mirrored (MX)
# so that its pins face north; the north row stays R0 and faces south.
proc find_macro {srams wrapper} {
  set found {}
  foreach inst $srams {
    if {[regexp "(^|/|\\.)${wrapper}(/|\\.)" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] macros under $wrapper"
  }
  return [lindex $found 0]
}

proc place_row {srams names y orient} {
  global dbu macro_edge macro_gap macro_w
  set x $macro_edge
  foreach wrapper $names {
    set inst [find_macro $srams $wrapper]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    set x [expr {$x + $macro_w + $macro_gap}]
  }
}

set south_y [snap $macro_edge $row_h]
set north_y [expr {floor(($die_h - $macro_edge - $macro_h) / $row_h) * $row_h}]
place_row $srams $south_row $south_y MX
place_row $srams $north_row $north_y R0

# Keep-outs
# Rows are cut under each macro and its halo, and the halo is blocked so
# that global placement keeps out too. The gaps between macros and from a
# macro to the core edge are too narrow for useful logic, so they are
# blocked outright and left to routing.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

proc block_area {x1 y1 x2 y2} {
  global dbu blocked
  if {$x2 - $x1 <= 0 || $y2 - $y1 <= 0} return
  set box [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
  odb::dbBlockage_create [ord::get_db_block] {*}$box
  lappend blocked $box
}
set blocked {}
foreach inst $srams {
  set box [$inst getBBox]
  set x1 [expr {double([$box xMin]) / $dbu}]; set x2 [expr {double([$box xMax]) / $dbu}]
  set y1 [expr {double([$box yMin]) / $dbu}]; set y2 [expr {double([$box yMax]) / $dbu}]
  block_area [expr {$x1 - $macro_halo}] [expr {$y1 - $macro_halo}] \
    [expr {$x2 + $macro_halo}] [expr {$y2 + $macro_halo}]
  if {$y1 < $die_h / 2} {
    set low 0
    set high [snap [expr {$y2 + $macro_halo}] $row_h]
    block_area $x1 0 $x2 $y1
  } else {
    set low [expr {floor(($y1 - $macro_halo) / $row_h) * $row_h}]
    set high $die_h
    block_area $x1 $y2 $x2 $die_h
  }
  if {$x1 - $macro_edge < 1} { block_area 0 $low $x1 $high }
  set east $die_w
  foreach other $srams {
    set other_x [expr {double([[$other getBBox] xMin]) / $dbu}]
    if {[[$other getBBox] yMin] == [$box yMin] && $other_x >= $x2} {
      set east [expr {min($east, $other_x)}]
    }
  }
  if {$east - $x2 <= $macro_gap + 1} { block_area $x2 $low $east $high }
}

# Row pieces left inside a blocked gap would carry rails that no strap
# reaches, so they go too.
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach area $blocked {
    lassign $area x1 y1 x2 y2
    if {[$box xMin] >= $x1 && [$box xMax] <= $x2 && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
      odb::dbRow_destroy $row
      break
    }
  }
}

# --------------------------------------------------------------------------
#  Pins
# --------------------------------------------------------------------------
source $pins_script

set_routing_layers -signal $route_bottom-$route_top

# --------------------------------------------------------------------------
#  Checks and checkpoint
# --------------------------------------------------------------------------
check_macros
report_design_area
save_stage 2_floorplan
