# ==========================================================================
#  splice.tcl   Routed wires of the touched nets into the database
# ==========================================================================
source flow/common.tcl
read_libraries {slow}
read_db $build/connected.odb
source $build/plan.tcl
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set scratch [odb::dbDatabase_create]
odb::read_db $scratch $build/routed_scratch.odb
set scratch_block [[$scratch getChip] getBlock]

source eco/wires.tcl

# --------------------------------------------------------------------------
#  Splice
# --------------------------------------------------------------------------
# A copy must decode to its source, op for op, junction ids apart.
set strip {{ops} {lmap op $ops {
  if {[lindex $op 0] in {point point_ext via tech_via junction short vwire}} {
    lreplace $op 1 1 #
  } else { set op }
}}}

set lines {}
foreach name $eco_touched {
  set net [$block findNet $name]
  set routed [$scratch_block findNet $name]
  if {$routed eq "NULL" || [$routed getWire] eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "splice: $name has no routed wire"
    }
    lappend lines [format "%-28s no wire, %d pin" $name [llength [$net getITerms]]]
    continue
  }
  encode_ops [wire_ops [$routed getWire]] $net $scratch_block

  set copied [apply $strip [wire_ops [$net getWire]]]
  set source [apply $strip [wire_ops [$routed getWire]]]
  if {$copied ne $source} {
    error "splice: the copied wire of $name differs from the routed one"
  }
  lappend lines [format "%-28s %5d wire ops copied, %8.1f um" $name [llength $copied] \
    [ops_length $copied]]
}

set handle [open $build/reports/splice.rpt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

# --------------------------------------------------------------------------
#  Final database and netlist
# --------------------------------------------------------------------------
check_supply_pins
check_withdrawn
write_db      $build/final.odb
write_def     $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v
puts "saved $build/final.odb"
