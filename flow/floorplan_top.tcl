# ==========================================================================
#  floorplan_top.tcl   Top outline, tracker array around the spine, pins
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

set trackers {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $block_master} {
    lappend trackers $inst
    set block_w [expr {double([$master getWidth]) / $dbu}]
    set block_h [expr {double([$master getHeight]) / $dbu}]
  } else {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
if {[llength $trackers] != [dict size $tracker_places]} {
  error "found [llength $trackers] $block_master instances, the array holds [dict size $tracker_places]"
}

# Width from two trackers and the vertical arm; the horizontal arm grows
# past its minimum until the aspect limit holds.
set edge_x [snap $edge_channel $site_w]
set die_w [snap [expr {2 * $edge_x + 2 * $block_w + $vertical_arm}] $site_w]
set arm_v [expr {$die_w - 2 * $edge_x - 2 * $block_w}]
set core_x1 $edge_x
set core_x2 [expr {$die_w - $edge_x}]
set core_y1 [snap $south_channel $row_h]
set core_h  [snap [expr {max(2 * $block_h + $horizontal_arm, $die_w / $aspect_limit - $core_y1 - $edge_channel)}] $row_h]
set core_y2 [expr {$core_y1 + $core_h}]
set die_h   [expr {$core_y2 + $edge_channel}]
set arm_h   [expr {$core_h - 2 * $block_h}]
set spine_area [expr {($core_x2 - $core_x1) * $arm_h + $arm_v * 2 * $block_h}]

set derivation [open $build/reports/floorplan_outline.rpt w]
foreach {label value} [list \
    "tracker size um"       [format "%.2f x %.2f" $block_w $block_h] \
    "die width um"          [format "%.2f = 2 x %.2f + %.2f + 2 x %.2f" $die_w $block_w $arm_v $edge_x] \
    "horizontal arm um"     [format "%.2f, at least %.1f, and the aspect limit %.2f" $arm_h $horizontal_arm $aspect_limit] \
    "die height um"         [format "%.2f = %.2f + 2 x %.2f + %.2f + %.1f" $die_h $core_y1 $block_h $arm_h $edge_channel] \
    "aspect"                [format "%.3f" [expr {$die_w / $die_h}]] \
    "spine area um2"        [format "%.1f" $spine_area] \
    "spine cell area um2"   [format "%.1f" $cell_area] \
    "spine utilization"     [format "%.3f" [expr {$cell_area / $spine_area}]]] {
  puts $derivation [format "%-22s %s" $label $value]
}
close $derivation
puts [exec cat $build/reports/floorplan_outline.rpt]

initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_x1 $core_y1 $core_x2 $core_y2] -site $site

# Tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# --------------------------------------------------------------------------
#  Tracker array
# --------------------------------------------------------------------------
# Each tracker's ports and clock pin face the spine centre: the R0 view has
# them on its north and east edges, and the others are mirrored to match.
set west_x  $core_x1
set east_x  [expr {$core_x2 - $block_w}]
set south_y $core_y1
set north_y [expr {$core_y2 - $block_h}]
foreach inst $trackers {
  set name [$inst getName]
  if {![dict exists $tracker_places $name]} {
    error "no place planned for $name"
  }
  lassign [dict get $tracker_places $name] row column orient
  set x [expr {$column eq "west" ? $west_x : $east_x}]
  set y [expr {$row eq "south" ? $south_y : $north_y}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# Keep-outs
cut_rows -halo_width_x $block_halo -halo_width_y $block_halo
foreach inst $trackers {
  set box [$inst getBBox]
  set halo [expr {round($block_halo * $dbu)}]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

# --------------------------------------------------------------------------
#  Pins
# --------------------------------------------------------------------------
source $pins_script

# Ports under the flow's case analysis (test_mode) are left unbuffered by
# buffer_ports, so their port alone drives every tracker pin on them. Each
# gets a buffer amid its loads, which the placer then moves, and which the
# repairs treat as any other driver.
foreach name $case_port_buffers {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![llength [$net getBTerms]]} {
    error "floorplan: no port net $name to buffer"
  }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  # The standard cells are not placed yet: the pins of the placed
  # trackers give the location.
  set loads [llength [$net getITerms]]
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getPlacementStatus] ne "FIRM"} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {!$count} { error "floorplan: port net $name reaches no placed tracker" }
  set location [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
  # insert_buffer crashes without explicit names
  insert_buffer -buffer_cell [lindex $case_port_buffer 0] -net $name -location $location \
    -buffer_name ${name}_port_buffer -net_name ${name}_buffered
  puts "floorplan: $name buffered at $location for $loads loads"
}

set_routing_layers -signal $route_bottom-$route_top

# --------------------------------------------------------------------------
#  Checks and checkpoint
# --------------------------------------------------------------------------
check_macros
report_design_area
save_stage 2_floorplan
