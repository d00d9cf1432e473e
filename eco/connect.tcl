# ==========================================================================
#  connect.tcl   Spare cells connected to the new logic
# ==========================================================================
source flow/common.tcl
read_db $build/start.odb
source $build/plan.tcl
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# --------------------------------------------------------------------------
#  Connections
# --------------------------------------------------------------------------
# Spare cells and their tie nets are dont_touch, which odb enforces on a
# connection too, so the flag is lifted for the edit and set back after.
set lifted {}
foreach edit $eco_edits {
  lassign $edit inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "connect: no instance $inst_name"
  }
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend lifted $inst
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "connect: $inst_name has no pin $pin"
  }
  foreach net [list [$iterm getNet] [$block findNet $net_name]] {
    if {$net ne "NULL" && [$net isDoNotTouch] && $net ni $lifted} {
      $net setDoNotTouch 0
      lappend lifted $net
    }
  }
}

set record {}
foreach edit $eco_edits {
  lassign $edit inst_name pin net_name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  set old_name -
  if {$old ne "NULL"} {
    set old_name [$old getName]
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  $iterm connect $net
  lappend record [format "%-28s %-4s %-26s %s" $inst_name $pin $old_name $net_name]
}
foreach object $lifted {
  $object setDoNotTouch 1
}

# --------------------------------------------------------------------------
#  Wires of the touched nets
# --------------------------------------------------------------------------
set cleared 0
foreach name $eco_touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "connect: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}

set handle [open $build/reports/connect.rpt w]
puts $handle [format "%-28s %-4s %-26s %s" instance pin "net before" "net after"]
puts $handle [join $record \n]
puts $handle ""
puts $handle "[llength $eco_touched] nets to reroute, $cleared of them had wires, which were removed"
close $handle
puts "connect: [llength $record] pins connected, wires of $cleared nets removed"

write_db $build/connected.odb
write_def $build/connected.def
write_verilog -remove_cells $fill_cells $build/connected.v
