# ==========================================================================
#  timing.tcl   Extracted timing of a top database, per clock
# ==========================================================================
set ::clock_tree_built 1
source flow/common.tcl
source flow/reports.tcl
set tag    $::env(ECO_TIMING_TAG)
set prefix $::env(ECO_TIMING_SPEF)
read_libraries $final_corners
read_db $::env(ECO_TIMING_ODB)
foreach corner $final_corners {
  read_spef -corner $corner ${prefix}_$corner.spef
}
read_constraints
set_propagated_clock [all_clocks]

# --------------------------------------------------------------------------
#  Open wires
# --------------------------------------------------------------------------
# The annotation report crashed on the ECO's database unless timing had
# been brought up to date first.
sta::worst_slack_cmd max
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partly]} {
  error "timing: unparsed parasitic annotation report: $annotation"
}
if {$partly} {
  error "timing: $partly drivers are partially annotated (open wires)"
}

# --------------------------------------------------------------------------
#  Slack per clock and corner
# --------------------------------------------------------------------------
proc clock_slack {corner group delay} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -path_group $group \
    -scenes [list $corner]]
  if {![llength $paths]} {
    return "     -"
  }
  return [format "%7.3f" [get_property [lindex $paths 0] slack]]
}

set lines {}
lappend lines [format "%-8s %-9s %-6s %9s %9s" database clock corner setup_ns hold_ns]
foreach corner $final_corners {
  foreach clock {hclk core_clk} {
    lappend lines [format "%-8s %-9s %-6s %9s %9s" $tag $clock $corner \
      [clock_slack $corner $clock max] [clock_slack $corner $clock min]]
  }
}

# Paths through the spare cells that the ECO connected
if {[info exists ::env(ECO_TIMING_PLAN)]} {
  source $::env(ECO_TIMING_PLAN)
  set pins [get_pins [lmap gate $eco_gates { join $gate / }]]
  lappend lines ""
  lappend lines [format "%-8s %-24s %-6s %9s %9s" database "through" corner setup_ns hold_ns]
  # A path list lasts only until the next search, so each slack is read
  # at once.
  foreach corner $final_corners {
    set slacks {}
    foreach delay {max min} {
      set paths [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 \
        -scenes [list $corner]]
      if {![llength $paths]} {
        error "timing: no $delay path through the spare cells at $corner"
      }
      lappend slacks [get_property [lindex $paths 0] slack]
    }
    lappend lines [format "%-8s %-24s %-6s %9.3f %9.3f" $tag "spare cells" $corner {*}$slacks]
  }
  sta::redirect_file_begin $build/reports/${tag}_spare_paths.rpt
  foreach corner $final_corners {
    report_checks -path_delay max -through $pins -scenes [list $corner] -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3
    report_checks -path_delay min -through $pins -scenes [list $corner] -format full_clock_expanded \
      -fields {slew cap fanout} -digits 3
  }
  sta::redirect_file_end
}

set handle [open $build/reports/${tag}_timing.rpt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

report_corner_timing ${tag}
sta::redirect_file_begin $build/reports/${tag}_electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
