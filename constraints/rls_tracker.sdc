# ==========================================================================
#  rls_tracker.sdc   Timing constraints of the tracker partition
# ==========================================================================
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
set core_period [dict get {flow 7.5 func 7.5 shift 40.0} $mode]

# --------------------------------------------------------------------------
#  core_clk
# --------------------------------------------------------------------------
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.20 [get_clocks core_clk]
set_clock_uncertainty -hold  0.05 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Test control
# Sign-off's func mode holds scan_en low, which is what defines functional
# operation, and shift mode holds both test controls high. The flow's own
# mode (no mode given) leaves scan_en free, so that placement, tree and
# routing repair also cover the shift paths and their hold.
if {$mode eq "shift"} {
  # Scan flops shift from scan_in
  set_case_analysis 1 [get_ports scan_en]
  # Clock gates held open for shift
  set_case_analysis 1 [get_ports test_mode]
} elseif {$mode eq "func"} {
  # Scan flops capture functional data
  set_case_analysis 0 [get_ports scan_en]
  # Clock gates follow their enables
  set_case_analysis 0 [get_ports test_mode]
} else {
  # Clock gates follow their enables
  set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
# Timing views are written without input drivers, because the model would
# otherwise count the clock driver into every arc.
if {![info exists ::timing_views] || !$::timing_views} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# Data transitions
# A tenth of the core period keeps every data stage inside the delay
# tables' dense range, below their 1.263 ns point. The flow's own mode also
# sets it on the whole design, because the resizer repairs to design limits
# and not to those of a clock's data paths. The clock tree stays far below.
set_max_transition -data_path 0.75 [get_clocks core_clk]
if {$mode eq "flow"} {
  set_max_transition 0.75 [current_design]
}

# --------------------------------------------------------------------------
#  Port budgets
# --------------------------------------------------------------------------
# Every port faces spine logic of the top, so the cycle is shared out:
#   stream and configuration inputs  1.5 ns  spine register and wire
#   out_ready                        2.0 ns  weight multiplexer select
#   core_rst_n                       2.5 ns  reset synchronizer in the arm
#   scan and test inputs             3.0 ns  wire across the spine
#   stream outputs and in_ready      2.0 ns  wire to a spine register
#   monitor outputs                  3.0 ns  divergence compare
#   scan outputs                     3.0 ns  wire across the spine
# in_phase is tied at the top, so its budget only keeps the input bounded.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Stream in
set stream_inputs [get_ports {in_valid in_init in_bin* in_x1* in_x2* in_d* in_phase*}]
set_input_delay  {*}$outside -max 1.5 $stream_inputs
set_input_delay  {*}$outside -min 0.0 $stream_inputs
set_output_delay {*}$outside -max 2.0 [get_ports in_ready]
set_output_delay {*}$outside -min 0.0 [get_ports in_ready]

# Stream out
set stream_outputs [get_ports {out_valid out_bin* out_w1* out_w2* out_e*}]
set_input_delay  {*}$outside -max 2.0 [get_ports out_ready]
set_input_delay  {*}$outside -min 0.0 [get_ports out_ready]
set_output_delay {*}$outside -max 2.0 $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# Monitor
set_output_delay {*}$outside -max 3.0 [get_ports mon_*]
set_output_delay {*}$outside -min 0.0 [get_ports mon_*]

# Configuration
set_input_delay  {*}$outside -max 1.5 [get_ports cfg_*]
set_input_delay  {*}$outside -min 0.0 [get_ports cfg_*]

# Reset
# core_rst_n is released by the top's reset synchronizer on core_clk, so it
# is timed as a clocked input and recovery and removal are checked.
set_input_delay  {*}$outside -max 2.5 [get_ports core_rst_n]
set_input_delay  {*}$outside -min 0.0 [get_ports core_rst_n]

# Scan and test
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay  {*}$outside -max 3.0 $test_inputs
set_input_delay  {*}$outside -min 0.0 $test_inputs
set_output_delay {*}$outside -max 3.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
