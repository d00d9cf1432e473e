# ==========================================================================
#  antenna.tcl   Antenna violations that the diodes did not mend
# ==========================================================================
# The flow's diodes do not always mend an antenna violation. On the top's
# run 21 layout a 418 um Metal2 run reached a port buffer's input, and the
# router joined both the driver and each of the three diodes that repair
# added to that run through Metal3, so that the Metal2 piece, etched
# first, was joined to the gate alone (ratio 266 against 200). Such a net
# is split: a buffer at the middle between its driver and the gate takes
# the gate and the net's diodes, which halves the Metal2 that the gate
# sees. The route stage does this after its diode rounds, and the ECO in
# each of its rounds.

# Every (net, pin) that check_antennas reports as violated. A report that
# cannot be read stops the stage.
proc antenna_violators {tag} {
  set file $::build/reports/${tag}_antennas.rpt
  file delete $file
  set count [check_antennas -report_file $file]
  if {![string is integer -strict $count]} {
    error "antenna: check_antennas returned '$count', not a count"
  }
  set found {}
  if {[file exists $file]} {
    set handle [open $file]
    set net ""
    set pin ""
    foreach line [split [read $handle] \n] {
      if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} {
        set pin ""
      } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      } elseif {[string match *(VIOLATED)* $line] && $net ne "" && $pin ne ""} {
        if {[list $net $pin] ni $found} { lappend found [list $net $pin] }
      }
    }
    close $handle
  }
  if {$count > 0 && ![llength $found]} {
    error "antenna: check_antennas found $count violations, but $file names no violated pin"
  }
  return $found
}

# Splits each violated net before its gate and returns the names of the
# nets whose pins changed: the old net and the new one.
proc split_antenna_violators {prefix violators} {
  set block [ord::get_db_block]
  set diode [[ord::get_db] findMaster [lindex $::diode_cell 0]]
  set count 0
  set touched {}
  foreach pair $violators {
    lassign $pair name pin
    set net [$block findNet $name]
    set iterm [$block findITerm $pin]
    if {$net eq "NULL" || $iterm eq "NULL" || [$iterm getNet] ne $net || ![$iterm isInputSignal]} {
      puts "antenna: violation of $name at $pin is not at an input pin of that net, left to the report"
      continue
    }
    set source {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lassign [$other getAvgXY] found x y
        set source [list $x $y]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set source [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {![llength $source]} {
      puts "antenna: violation of $name has no driver, left to the report"
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set location [list [ord::dbu_to_microns [expr {([lindex $source 0] + $x) / 2}]] \
      [ord::dbu_to_microns [expr {([lindex $source 1] + $y) / 2}]]]
    set loads [list [sta::find_pin $pin]]
    foreach other [$net getITerms] {
      if {[[$other getInst] getMaster] eq $diode} {
        lappend loads [sta::find_pin [$other getName]]
      }
    }
    # insert_buffer crashes without explicit names, and adds a number to
    # both, so the new net is found from the gate's pin.
    insert_buffer -buffer_cell $::eco_buffer -load_pins $loads -location $location \
      -buffer_name ${prefix}_antenna_buffer_$count -net_name ${prefix}_antenna_net_$count
    set split [[$iterm getNet] getName]
    if {$split eq $name} {
      error "antenna: $pin is still on $name after the buffer that splits it was inserted"
    }
    puts "antenna: $name split at $location before $pin onto $split, with [expr {[llength $loads] - 1}] diodes"
    lappend touched $name $split
    incr count
  }
  return $touched
}
