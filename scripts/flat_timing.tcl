# ==========================================================================
#  flat_timing.tcl   Flat timing of both levels, one mode and corner
# ==========================================================================
sta::set_thread_count 4
source flow/kit.tcl

set design [expr {[info exists ::env(FLAT_DESIGN)] ? $::env(FLAT_DESIGN) : "lovosice"}]
set mode   [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "slow"}]
if {$design ni {lovosice rls_tracker} || $mode ni {func shift} || $corner ni {slow typ fast}} {
  error "flat_timing: no session for design $design, mode $mode, corner $corner"
}
set ::env(SIGNOFF_MODE) $mode

# --------------------------------------------------------------------------
#  Settings
# --------------------------------------------------------------------------
# Both levels' final netlists and each corner's extraction. At the top, the
# tracker's parasitics are read once for every copy found in the netlist.
if {$design eq "lovosice"} {
  set netlist       build/top/final.v
  set spef_file     build/top/final_$corner.spef
  set sdc_file      constraints/lovosice.sdc
  set block         rls_tracker
  set block_netlist build/trk/final.v
  set block_spef    build/trk/final_$corner.spef
} else {
  set netlist       build/trk/final.v
  set spef_file     build/trk/final_$corner.spef
  set sdc_file      constraints/rls_tracker.sdc
}
set libraries [dict get $corner_libs $corner]

# The specification's limits in ns, from its section 7.3 (Clock) and its
# targets. The sign-off limits file holds no clock tree limits.
set insertion_limit 5.1
set skew_limit      0.7
set slack_limit     0.0

# Setup is judged at the slow corner, hold at the slow and fast corners, and
# the clock tree at every corner. The other figures are reported only.
set judged_checks [dict get {slow {max min} typ {} fast {min}} $corner]
set judged_clock  core_clk
set info_clocks   {hclk}
set worst_count   5
set spare_prefix  spare_

# Change of scan_en in shift sessions, in ns after a rising clock edge at the
# pins. The tester's skew either side is the chip's 2.0 ns share on the scan
# and test ports. Setup and hold are judged at the slow and fast corners.
set scan_en_change  20.0
set tester_skew     2.0
set scan_judged     [dict get {slow {max min} typ {} fast {max min}} $corner]
set scan_domains    [dict get {lovosice {core_clk hclk} rls_tracker {core_clk}} $design]
set scan_enable_pin SCE

set out_dir [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/flat/$design"}]/${mode}_$corner
if {[info exists ::env(FLAT_SETTINGS)]} {
  foreach settings $::env(FLAT_SETTINGS) {
    source $settings
  }
}
file mkdir $out_dir
set faults {}

# --------------------------------------------------------------------------
#  Design
# --------------------------------------------------------------------------
set inputs [concat $libraries [list $netlist $spef_file $sdc_file]]
set levels [list $netlist $spef_file]
if {[info exists block]} {
  lappend inputs $block_netlist $block_spef
  lappend levels $block_netlist $block_spef
}
foreach file $inputs {
  if {![file readable $file]} {
    error "flat_timing: missing file $file"
  }
}

# Every message of the tools counts, because a SPEF name that misses the
# netlist is only a warning and leaves that net without parasitics.
proc logged_step {name body} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $body} message]
  set text [sta::redirect_string_end]
  set handle [open $::out_dir/$name.log w]
  puts -nonewline $handle $text
  close $handle
  if {$failed} {
    error "flat_timing: $name: $message"
  }
  set warnings [lsearch -all -inline -regexp [split $text \n] {^(Warning|Error)}]
  if {[llength $warnings]} {
    lappend ::faults "$name: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

# Parasitics written before their netlist belong to an earlier run.
foreach {level_netlist level_spef} $levels {
  if {[file mtime $level_spef] < [file mtime $level_netlist]} {
    lappend faults "$level_spef is older than $level_netlist"
  }
}

logged_step netlist {
  foreach lib $libraries {
    read_liberty $lib
  }
  if {[info exists block]} {
    read_verilog $block_netlist
  }
  read_verilog $netlist
  link_design $design
}

# Parasitics
set copies {}
logged_step parasitics {
  read_spef $spef_file
  if {[info exists block]} {
    set copies [get_cells -quiet -hierarchical -filter "ref_name == $block"]
    if {![llength $copies]} {
      error "$design holds no instance of $block"
    }
    foreach copy $copies {
      read_spef -path [get_full_name $copy] $block_spef
    }
  }
}

# Annotation
# Drivers with no load (the tree builder's dummy loads) have no SPEF net,
# so the report lists them too. Only a loaded driver without parasitics
# counts as unannotated.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set handle [open $out_dir/annotation.rpt w]
puts -nonewline $handle $annotation
close $handle
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partly]} {
  error "flat_timing: unparsed annotation report $out_dir/annotation.rpt"
}

proc drives_load {pin} {
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set loaded 0
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "wire"} {
      set loaded 1
    }
  }
  $edges finish
  return $loaded
}

set section ""
set unannotated {}
set partial {}
set unloaded 0
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line -> part]} {
    set section [expr {$part eq "" ? "whole" : "partial"}]
  } elseif {$section eq "whole" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && ![drives_load $pin]} {
      incr unloaded
    } else {
      lappend unannotated $name
    }
  } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
    lappend partial $name
  } elseif {$line ne "" && ($section ne "partial" || ![regexp {^  \S+$} $line])} {
    error "flat_timing: unparsed line in $out_dir/annotation.rpt: $line"
  }
}
if {$unloaded + [llength $unannotated] != $listed || [llength $partial] != $partly} {
  error "flat_timing: $out_dir/annotation.rpt lists $listed and $partly drivers, read\
    [expr {$unloaded + [llength $unannotated]}] and [llength $partial]"
}
if {[llength $unannotated]} {
  lappend faults "[llength $unannotated] unannotated drivers, first: [join [lrange $unannotated 0 4]]"
}
if {[llength $partial]} {
  lappend faults "[llength $partial] partially annotated drivers, first: [join [lrange $partial 0 4]]"
}

# --------------------------------------------------------------------------
#  Constraints
# --------------------------------------------------------------------------
# The SDC reads the mode from SIGNOFF_MODE, and its port budgets count from
# the mean register arrival once the tree is taken as built. Its case
# analysis holds scan_en and test_mode low in func mode and high in shift
# mode, as sign-off's modes do, so scan_en is a constant in both.
set ::clock_tree_built 1
logged_step constraints {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Spare flops are tied off and wait for a metal-only fix, so their clock
# pins are excepted by instance name from the unclocked pins and the sinks.
proc spare_pin {pin} {
  string match ${::spare_prefix}* [get_name [get_cells -of_objects $pin]]
}

sta::redirect_file_begin $out_dir/check_setup.rpt
check_setup -verbose
sta::redirect_file_end
set handle [open $out_dir/check_setup.rpt]
set setup_lines [split [string trim [read $handle]] \n]
close $handle
set section ""
set listed 0
set unclocked_read 0
set spare_setup_pins 0
set setup_problems {}
foreach line $setup_lines {
  if {$line eq ""} {
    set section ""
  } elseif {[regexp {^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.$} $line -> count]} {
    set section unclocked
    incr listed $count
  } elseif {$section eq "unclocked" && [regexp {^  (\S+)$} $line -> name]} {
    incr unclocked_read
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && [spare_pin $pin]} {
      incr spare_setup_pins
    } else {
      lappend setup_problems $line
    }
  } else {
    set section ""
    lappend setup_problems $line
  }
}
if {$unclocked_read != $listed} {
  lappend faults "check_setup lists $listed unclocked pins, $unclocked_read read from $out_dir/check_setup.rpt"
}
if {[llength $setup_problems]} {
  lappend faults "check_setup found problems, see $out_dir/check_setup.rpt"
}

# --------------------------------------------------------------------------
#  Slack
# --------------------------------------------------------------------------
set figures {}
foreach side {max min} check {setup hold} {
  set wns [expr {[sta::worst_slack_cmd $side] * 1e9}]
  set tns [expr {[sta::total_negative_slack_cmd $side] * 1e9}]
  if {abs($wns) > 1e6} {
    lappend faults "no $check path is constrained"
  }
  dict set figures ${check}_wns_ns [format %.3f $wns]
  dict set figures ${check}_tns_ns [format %.3f $tns]
  if {$side in $judged_checks && $wns < $slack_limit} {
    lappend faults [format "%s slack %.3f ns, TNS %.3f ns" $check $wns $tns]
  }
  sta::redirect_file_begin $out_dir/$check.rpt
  report_checks -path_delay $side -group_path_count $worst_count -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3
  sta::redirect_file_end
}

# --------------------------------------------------------------------------
#  Clock tree
# --------------------------------------------------------------------------
# Sinks are the flops' clock pins and the SRAM clock pins at every level.
# Each counts with the late arrival of its rising edge, with the derates,
# and skew is the spread of those arrivals over the whole clock domain.
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set macro_pin [dict get $macro_clock_pins $sram_master]
set macros [get_cells -quiet -hierarchical -filter "ref_name == $sram_master"]
if {![llength $macros]} {
  lappend faults "no $sram_master instance found"
}
set macro_sinks {}
foreach macro $macros {
  set name "[get_full_name $macro]/$macro_pin"
  dict set sinks $name [sta::find_pin $name]
  dict set macro_sinks $name 1
}

proc late_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} continue
    set time [$path arrival]
    if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

# The path iterator reads arrivals without bringing them up to date.
sta::worst_slack_cmd max
set arrivals {}
set unclocked {}
set spare_sinks 0
dict for {name pin} $sinks {
  set found [late_arrivals $pin]
  if {![dict size $found]} {
    if {[spare_pin $pin]} {
      incr spare_sinks
    } else {
      lappend unclocked $name
    }
  }
  dict for {clock time} $found {
    dict lappend arrivals $clock [list [expr {$time * 1e9}] $name]
  }
}
if {[llength $unclocked]} {
  lappend faults "[llength $unclocked] sinks without a propagated clock (first: [join [lrange $unclocked 0 4]])"
}

set handle [open $out_dir/clock.rpt w]
puts $handle [format "%-9s %6s %6s %9s %9s %9s" clock flops macros min_ns max_ns skew_ns]
foreach clock [concat $judged_clock $info_clocks] {
  foreach key {sinks macros insertion_max_ns insertion_min_ns skew_ns latest_sink earliest_sink} {
    dict set figures ${clock}_$key -
  }
  if {![dict exists $arrivals $clock]} {
    if {$clock eq $judged_clock} {
      lappend faults "$clock reaches no sink"
    }
    continue
  }
  set sorted [lsort -real -index 0 [dict get $arrivals $clock]]
  set macro_count 0
  foreach entry $sorted {
    incr macro_count [dict exists $macro_sinks [lindex $entry 1]]
  }
  lassign [lindex $sorted 0] low earliest
  lassign [lindex $sorted end] high latest
  set skew [expr {$high - $low}]
  dict set figures ${clock}_sinks            [llength $sorted]
  dict set figures ${clock}_macros           $macro_count
  dict set figures ${clock}_insertion_max_ns [format %.3f $high]
  dict set figures ${clock}_insertion_min_ns [format %.3f $low]
  dict set figures ${clock}_skew_ns          [format %.3f $skew]
  dict set figures ${clock}_latest_sink      $latest
  dict set figures ${clock}_earliest_sink    $earliest
  puts $handle [format "%-9s %6d %6d %9.3f %9.3f %9.3f" $clock [expr {[llength $sorted] - $macro_count}] \
    $macro_count $low $high $skew]
  puts $handle "  latest"
  foreach entry [lreverse [lrange $sorted end-[expr {$worst_count - 1}] end]] {
    puts $handle [format "    %9.3f  %s" {*}$entry]
  }
  puts $handle "  earliest"
  foreach entry [lrange $sorted 0 [expr {$worst_count - 1}]] {
    puts $handle [format "    %9.3f  %s" {*}$entry]
  }
  if {$clock eq $judged_clock} {
    if {$high > $insertion_limit} {
      lappend faults [format "%s insertion %.3f ns at %s over %.3f ns" $clock $high $latest $insertion_limit]
    }
    if {$skew > $skew_limit} {
      lappend faults [format "%s skew %.3f ns (%s to %s) over %.3f ns" $clock $skew $earliest $latest $skew_limit]
    }
  }
}
close $handle

# --------------------------------------------------------------------------
#  Change of scan_en
# --------------------------------------------------------------------------
# The tester changes scan_en between shift and capture while both clocks run
# in phase at the shift period. A virtual clock in phase with them stands for
# the tester, so the delay counts from the clock edge at the pins and none of
# the exceptions between core_clk and hclk applies. The SDC's own delay on
# scan_en stays, because OpenSTA can't remove a delay with a reference pin,
# and only the paths that the tester launches are read.
if {$mode eq "shift"} {
  set enable_pins {}
  foreach register [all_registers -edge_triggered] {
    set pin [sta::find_pin "[get_full_name $register]/$scan_enable_pin"]
    if {$pin ne "NULL" && ![spare_pin $pin]} {
      lappend enable_pins $pin
    }
  }
  if {![llength $enable_pins]} {
    lappend faults "scan_en change: no scan flop found"
  }

  set tester_period [get_property [get_clocks $judged_clock] period]
  foreach clock $scan_domains {
    if {[get_property [get_clocks $clock] period] != $tester_period} {
      lappend faults "scan_en change: $clock does not run at the period of $judged_clock"
    }
  }
  unset_case_analysis [get_ports scan_en]
  create_clock -name scan_tester -period $tester_period
  set_input_delay -add_delay -clock scan_tester -max [expr {$scan_en_change + $tester_skew}] [get_ports scan_en]
  set_input_delay -add_delay -clock scan_tester -min [expr {$scan_en_change - $tester_skew}] [get_ports scan_en]

  # Worst path to each scan-enable pin, by capturing clock
  set checked [llength $enable_pins]
  set scan_rows {}
  foreach side {max min} check {setup hold} {
    set reached {}
    set counts {}
    set worst {}
    if {[llength $enable_pins]} {
      set ends [find_timing_paths -from [get_clocks scan_tester] -to $enable_pins -path_delay $side \
        -group_path_count [llength $enable_pins] -endpoint_path_count 1]
      foreach end $ends {
        set name [get_full_name [$end pin]]
        set clock [get_name [get_property $end endpoint_clock]]
        set slack [expr {[$end slack] * 1e9}]
        dict set reached $name 1
        dict incr counts $clock
        if {![dict exists $worst $clock] || $slack < [lindex [dict get $worst $clock] 0]} {
          dict set worst $clock [list $slack $name]
        }
      }
      sta::redirect_file_begin $out_dir/scan_en_$check.rpt
      report_checks -from [get_clocks scan_tester] -to $enable_pins -path_delay $side \
        -group_path_count $worst_count -format full_clock_expanded -fields {slew cap fanout} -digits 3
      sta::redirect_file_end
    }

    set missing {}
    foreach pin $enable_pins {
      if {![dict exists $reached [get_full_name $pin]]} {
        lappend missing [get_full_name $pin]
      }
    }
    if {[llength $missing]} {
      lappend faults "scan_en change: [llength $missing] of [llength $enable_pins] scan-enable pins without a\
        $check path, first: [join [lrange $missing 0 4]]"
    }
    set checked [expr {min($checked, [dict size $reached])}]

    set side_worst {}
    foreach clock $scan_domains {
      if {![dict exists $counts $clock]} {
        lappend faults "scan_en change: no $check path to a scan flop of $clock"
        lappend scan_rows [list $check $clock 0 - -]
        continue
      }
      lassign [dict get $worst $clock] slack name
      lappend scan_rows [list $check $clock [dict get $counts $clock] [format %.3f $slack] $name]
      if {$side in $scan_judged && $slack < $slack_limit} {
        lappend faults [format "scan_en change: %s slack %.3f ns at %s (%s)" $check $slack $name $clock]
      }
      if {$side_worst eq "" || $slack < $side_worst} {
        set side_worst $slack
      }
    }
    if {$side_worst eq ""} {
      dict set figures scan_en_${check}_ns -
    } else {
      dict set figures scan_en_${check}_ns [format %.3f $side_worst]
    }
  }
  dict set figures scan_en_endpoints $checked

  set handle [open $out_dir/scan_en.rpt w]
  puts $handle [format "scan_en change %.3f to %.3f ns after the rising edge, period %.3f ns" \
    [expr {$scan_en_change - $tester_skew}] [expr {$scan_en_change + $tester_skew}] $tester_period]
  puts $handle [format "%-6s %-9s %9s %9s  %s" check clock endpoints slack_ns worst]
  foreach row $scan_rows {
    puts $handle [format "%-6s %-9s %9s %9s  %s" {*}$row]
  }
  close $handle
  puts "flat timing: scan_en change checked at $checked of [llength $enable_pins] scan-enable pins,\
    setup [dict get $figures scan_en_setup_ns] ns, hold [dict get $figures scan_en_hold_ns] ns"
}

# --------------------------------------------------------------------------
#  Summary
# --------------------------------------------------------------------------
set result [expr {[llength $faults] ? "FAIL" : "PASS"}]
set handle [open $out_dir/summary.txt w]
foreach {key value} [list design $design mode $mode corner $corner copies [llength $copies] \
    unannotated [llength $unannotated] partial [llength $partial] unloaded $unloaded \
    spare_sinks $spare_sinks spare_setup_pins $spare_setup_pins {*}$figures] {
  puts $handle [format "%-26s %s" $key $value]
}
foreach fault $faults {
  puts $handle [format "%-26s %s" fault $fault]
}
puts $handle [format "%-26s %s" result $result]
close $handle

puts [format "flat timing %s %s %s: setup %s ns, hold %s ns, %s insertion %s ns, skew %s ns" \
  $design $mode $corner [dict get $figures setup_wns_ns] [dict get $figures hold_wns_ns] $judged_clock \
  [dict get $figures ${judged_clock}_insertion_max_ns] [dict get $figures ${judged_clock}_skew_ns]]
puts "flat timing: $spare_sinks spare flops (${spare_prefix}*) excepted from the clock sinks,\
  $spare_setup_pins of their pins from check_setup"
foreach fault $faults {
  puts "flat timing fault: $fault"
}
if {[llength $faults]} {
  exit 1
}
