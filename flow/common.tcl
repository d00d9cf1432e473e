# ==========================================================================
#  common.tcl   Kit, constraints and checkpoints for every stage
# ==========================================================================
source flow/kit.tcl
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
} else {
  source flow/$::env(DESIGN).tcl
}
if {[info exists ::env(THREADS)]} {
  set threads [expr {min($threads, $::env(THREADS))}]
}
set_thread_count $threads
file mkdir $build/reports

# --------------------------------------------------------------------------
#  Libraries
# --------------------------------------------------------------------------
proc read_libraries {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    set libs [dict get $::corner_libs $corner]
    if {[info exists ::block_libs]} {
      lappend libs [dict get $::block_libs $corner]
    }
    foreach lib $libs {
      read_liberty -corner $corner $lib
    }
  }
}

proc read_physical {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  read_lef $::sram_lef
  if {[info exists ::block_lef]} {
    read_lef $::block_lef
  }
}

# The kit's layer and wire values are set for each loaded corner with that
# corner's capacitance scale, by default the extraction's, so that repair
# sees the same capacitance as the extracted corners of the ECO stage and
# sign-off.
proc set_corner_rc {corners {scales ""}} {
  if {$scales eq ""} {
    set scales $::rc_scale
  }
  foreach command {set_layer_rc set_wire_rc} {
    rename ::$command ::kit_$command
    proc ::$command {args} [string map [list COMMAND $command CORNERS [list $corners] SCALES [list $scales]] {
      foreach corner CORNERS {
        set factor [dict get SCALES $corner]
        set scaled {}
        set scale_next 0
        foreach word $args {
          if {$scale_next} {
            set word [expr {$word * $factor}]
          }
          set scale_next [expr {$word in {-capacitance -h_capacitance -v_capacitance}}]
          lappend scaled $word
        }
        ::kit_COMMAND {*}$scaled -corner $corner
      }
    }]
  }
  set failed [catch {source $::kit_dir/setRC.tcl} message]
  foreach command {set_layer_rc set_wire_rc} {
    rename ::$command {}
    rename ::kit_$command ::$command
  }
  if {$failed} {
    error "setRC.tcl: $message"
  }
}

proc load_stage {odb corners} {
  read_libraries $corners
  read_db $odb
  read_constraints
}

# --------------------------------------------------------------------------
#  Constraints
# --------------------------------------------------------------------------
# The object queries fail while the SDC is read, so that a constraint which
# names nothing stops the stage instead of leaving a warning.
proc read_constraints {} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::strict_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::strict_QUERY {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $::sdc_file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::strict_$query ::$query
  }
  if {$failed} {
    error "$::sdc_file: $message"
  }
}

# check_setup prints its findings only, so its report is read back and any
# line of it fails the stage.
proc check_constraints {stage} {
  set report $::build/reports/${stage}_check_setup.rpt
  sta::redirect_file_begin $report
  check_setup -verbose
  sta::redirect_file_end
  set handle [open $report]
  set lines [string trim [read $handle]]
  close $handle

  # Spare flops have their clock tied low while they wait for a metal-only
  # fix, so their clock pins are excepted from the unclocked pins by name.
  set spare_prefix spare_
  if {[info exists ::spare_prefix]} {
    set spare_prefix $::spare_prefix
  }
  set kept      {}
  set unclocked {}
  set listed    0
  set excepted  0
  set section   ""
  foreach line [split $lines \n] {
    if {$line eq ""} {
      set section ""
    } elseif {[regexp {^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.$} $line -> count]} {
      set section unclocked
      incr listed $count
    } elseif {$section eq "unclocked" && [regexp {^  (\S+)/[^/\s]+$} $line -> inst]} {
      if {[string match ${spare_prefix}* $inst]} {
        incr excepted
      } else {
        lappend unclocked $line
      }
    } else {
      set section ""
      lappend kept $line
    }
  }
  if {$excepted + [llength $unclocked] != $listed} {
    error "check_setup: $listed unclocked pins reported, [expr {$excepted + [llength $unclocked]}] read from $report"
  }
  if {[llength $unclocked]} {
    set kept [concat [list "Warning: [llength $unclocked] unclocked register/latch pins besides spare flops."] \
      $unclocked $kept]
  }
  if {$excepted} {
    puts "check_setup: $excepted unclocked clock pins of spare flops (${spare_prefix}*) excepted"
  }

  if {[llength $kept]} {
    puts [join $kept \n]
    error "check_setup found problems, see $report"
  }
  puts "check_setup: clean"
}

# --------------------------------------------------------------------------
#  Scan
# --------------------------------------------------------------------------
proc dft_config {} {
  set_dft_config -max_chains $::scan_chains -clock_mixing no_mix \
    -scan_enable_name_pattern scan_en \
    -scan_in_name_pattern {scan_in[{}]} \
    -scan_out_name_pattern {scan_out[{}]}
}

# --------------------------------------------------------------------------
#  Checks
# --------------------------------------------------------------------------
proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc check_withdrawn {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::withdrawn_master} {
      error "withdrawn macro $::withdrawn_master at [$inst getName]"
    }
  }
}

# Every macro lies in the core, on the manufacturing grid and clear of the
# others, and is fixed in the orientation the floorplan gave it.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid  [[ord::get_db_tech] getManufacturingGrid]
  set core  [$block getCoreArea]
  set placed [macros]
  set faults {}
  foreach inst $placed {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
  }
  foreach first $placed {
    foreach second $placed {
      if {[$first getId] >= [$second getId]} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
          [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macros:\n[join $faults \n]"
  }
  puts "check_macros: [llength $placed] macros legal"
}

# Every supply pin of every instance is on a supply net.
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial]} {
        incr open
        if {$open <= 20} {
          puts "unconnected supply pin [$inst getName]/[$mterm getName]"
        }
      }
    }
  }
  if {$open} {
    error "$open supply pins are not on a supply net"
  }
  puts "check_supply_pins: every supply pin connected"
}

# --------------------------------------------------------------------------
#  Reports and checkpoints
# --------------------------------------------------------------------------
proc report_slow_timing {stage corner} {
  set report $::build/reports/${stage}_timing.rpt
  sta::redirect_file_begin $report
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3
  sta::redirect_file_end
  set wns [expr {[sta::worst_slack_cmd max] * 1e9}]
  set tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
  set summary [format "%s timing at %s: WNS %.3f ns  TNS %.3f ns" $stage $corner $wns $tns]
  puts $summary
  set handle [open $::build/reports/${stage}_summary.rpt w]
  puts $handle $summary
  close $handle
}

proc save_stage {name} {
  write_db  $::build/$name.odb
  write_def $::build/$name.def
  puts "saved $::build/$name.odb"
}
