# ==========================================================================
#  inspect.tcl   Netlist, places and DEF of the ECO's start
# ==========================================================================
source flow/common.tcl
source eco/wires.tcl
read_db $build/start.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

write_verilog -remove_cells $fill_cells $build/start.v
write_def $build/start.def

# Cell centres in microns
set handle [open $build/start_places.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_cells} continue
  set box [$inst getBBox]
  puts $handle [format "%s %s %.3f %.3f" [$inst getName] $master \
    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
close $handle

# Layers of each signal net's wire
set handle [open $build/start_layers.txt w]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  puts $handle "[$net getName] [join [ops_layers [wire_ops $wire]] " "]"
}
close $handle
puts "inspect: [llength [$block getInsts]] instances, [llength [$block getNets]] nets"
