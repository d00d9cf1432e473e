# ==========================================================================
#  spares.tcl   Spare cell clusters for metal-only fixes
# ==========================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
#  Cluster content
# --------------------------------------------------------------------------
set tie_master [[ord::get_db] findMaster [lindex $tie_low 0]]
if {$tie_master eq "NULL"} {
  error "spares: no master [lindex $tie_low 0]"
}

set cluster_masters {}
set cluster_cells   0
set cluster_width   0
set cluster_inputs  0
foreach {name count} $spare_cluster_cells {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no master $name"
  }
  if {$name in $dont_use} {
    error "spares: $name is dont_use"
  }
  if {![string is integer -strict $count] || $count < 1} {
    error "spares: count '$count' of $name is not a positive integer"
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      incr cluster_inputs $count
    }
  }
  incr cluster_cells $count
  incr cluster_width [expr {$count * [$master getWidth]}]
  lappend cluster_masters $master $count
}
if {![llength $cluster_masters]} {
  error "spares: spare_cluster_cells is empty"
}

# Every input sits on a tie net, and no tie drives more than the kit's
# fanout limit, or later repair and the electrical check would see it.
set ties_per_cluster [expr {($cluster_inputs + $spare_tie_fanout - 1) / $spare_tie_fanout}]
incr cluster_width [expr {$ties_per_cluster * [$tie_master getWidth]}]
set cells_per_cluster [expr {$cluster_cells + $ties_per_cluster}]

set level_cells 0
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} {
    error "spares: the design already holds [$inst getName]"
  }
  if {![[$inst getMaster] isBlock]} { incr level_cells }
}
set target [expr {max(1, round($spare_fraction * $level_cells / $cells_per_cluster))}]

# --------------------------------------------------------------------------
#  Placeable area
# --------------------------------------------------------------------------
# Rows are already cut under macros and halos, so a cluster needs a row
# that holds its whole span clear of every blockage and macro keep-out.
set obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [macros] {
  set box  [$inst getBBox]
  set halo [$inst getHalo]
  set margin {0 0 0 0}
  if {$halo ne "NULL"} {
    set margin [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  }
  lassign $margin west south east north
  lappend obstacles [list [expr {[$box xMin] - $west}] [expr {[$box yMin] - $south}] \
                          [expr {[$box xMax] + $east}] [expr {[$box yMax] + $north}]]
}

set rows {}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  lassign [$row getOrigin] origin_x origin_y
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $origin_x [$row getSpacing] \
                     [$row getOrient]]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
if {![llength $rows]} {
  error "spares: the design has no rows"
}

proc spare_span {x y} {
  global rows obstacles cluster_width
  foreach row $rows {
    lassign $row x1 y1 x2 y2 origin spacing orient
    if {$y < $y1 || $y >= $y2} continue
    set left  [expr {$origin + (($x - $cluster_width / 2 - $origin) / $spacing) * $spacing}]
    set right [expr {$left + $cluster_width}]
    if {$left < $x1 || $right > $x2} continue
    set clear 1
    foreach box $obstacles {
      lassign $box ox1 oy1 ox2 oy2
      if {$left < $ox2 && $ox1 < $right && $y1 < $oy2 && $oy1 < $y2} { set clear 0 }
    }
    if {$clear} { return [list $left $y1 $orient] }
  }
  return ""
}

# Grid centred on the core, so that a cross-shaped spine gets a column and
# a row of clusters along its arms.
proc spare_grid {pitch} {
  global block
  set core [$block getCoreArea]
  set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set reach_x [expr {int(([$core dx] / 2) / $pitch)}]
  set reach_y [expr {int(([$core dy] / 2) / $pitch)}]
  set found {}
  for {set j -$reach_y} {$j <= $reach_y} {incr j} {
    for {set i -$reach_x} {$i <= $reach_x} {incr i} {
      set span [spare_span [expr {round($centre_x + $i * $pitch)}] [expr {round($centre_y + $j * $pitch)}]]
      if {$span ne ""} { lappend found $span }
    }
  }
  return $found
}

# --------------------------------------------------------------------------
#  Cluster sites
# --------------------------------------------------------------------------
set pitch [expr {sqrt($row_area / $target)}]
set sites {}
for {set attempt 0} {$attempt < 24} {incr attempt} {
  set found [spare_grid $pitch]
  set count [llength $found]
  if {$count && (![llength $sites] || abs($count - $target) < abs([llength $sites] - $target))} {
    set sites $found
    set site_pitch $pitch
  }
  if {$count == $target} break
  set pitch [expr {$count ? $pitch * sqrt(double($count) / $target) : $pitch * 0.8}]
}
if {![llength $sites]} {
  error "spares: no cluster site found in the placeable area"
}
if {$site_pitch < 2 * $cluster_width} {
  error [format "spares: a cluster pitch of %.1f um is too tight for the cluster" [expr {$site_pitch / $dbu}]]
}

# --------------------------------------------------------------------------
#  Clusters
# --------------------------------------------------------------------------
# Flops stay free of dont_touch, since the tree builder stops on one
# (ODB-0370). Their clock, like every other input, is tied low, which
# holds them in reset and off the clock tree.
set spare_insts {}
set spare_nets  {}
set cluster 0
foreach site $sites {
  lassign $site x y orient
  set tag [format "%s%03d" $spare_prefix $cluster]
  set cells {}
  foreach {master count} $cluster_masters {
    set short [regsub {^[^_]+_} [$master getName] ""]
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend cells [odb::dbInst_create $block $master ${tag}_${short}_$copy]
    }
  }
  set tie_short [regsub {^[^_]+_} [$tie_master getName] ""]
  set inputs {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
        lappend inputs $iterm
      }
    }
  }
  set ties {}
  for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
    set number [llength $ties]
    set tie [odb::dbInst_create $block $tie_master ${tag}_${tie_short}_$number]
    set net [odb::dbNet_create $block ${tag}_low_$number]
    lappend spare_nets $net
    [$tie findITerm [lindex $tie_low 1]] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend ties $tie
  }

  foreach inst [concat $ties $cells] {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
    lappend spare_insts $inst
  }
  incr cluster
}

# Supplies
global_connect
foreach inst $spare_insts {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "spares: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
    }
  }
}

# Kept from repair
foreach inst $spare_insts {
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}
foreach net $spare_nets {
  $net setDoNotTouch 1
}

# --------------------------------------------------------------------------
#  Report
# --------------------------------------------------------------------------
set counts {}
foreach inst $spare_insts {
  dict incr counts [[$inst getMaster] getName]
}
set lines {}
lappend lines [format "%-20s %6s %10s" master cells area_um2]
set total_area 0.0
dict for {name count} $counts {
  set master [[ord::get_db] findMaster $name]
  set area [expr {$count * double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set total_area [expr {$total_area + $area}]
  lappend lines [format "%-20s %6d %10.1f" $name $count $area]
}
lappend lines [format "%-20s %6d %10.1f" total [llength $spare_insts] $total_area]
lappend lines ""
lappend lines [format "clusters %d of %d planned, pitch %.1f um, %d cells each" \
  $cluster $target [expr {$site_pitch / $dbu}] $cells_per_cluster]
lappend lines [format "spare cells %d against %d level cells (%.2f%%)" \
  [llength $spare_insts] $level_cells [expr {100.0 * [llength $spare_insts] / $level_cells}]]

set handle [open $build/reports/spares.rpt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
