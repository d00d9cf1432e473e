# ==========================================================================
#  synth.tcl   Yosys synthesis of one level to kit cells
# ==========================================================================
yosys -import
source flow/kit.tcl
source flow/$::env(DESIGN).tcl
set slow_libs [dict get $corner_libs slow]
set cell_lib  [lindex $slow_libs 0]

# Kit cells as black boxes
foreach lib $slow_libs {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# RTL
set handle [open $build/files.txt]
set rtl_files [split [string trim [read $handle]] "\n"]
close $handle
set slang_args [list -D SYNTHESIS --threads $threads --ignore-assertions --top $design]
foreach module $synth_blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$rtl_files
hierarchy -check -top $design

# Generic synthesis
# Kogge-Stone carry units keep the sums shallow. The multipliers are
# Booth-recoded in the RTL, and ABC runs once, on kit cells, below.
synth -top $design -flatten -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# Register names
# Flops named after the register bit they drive keep the equivalence
# checker's register matching simple.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# Flops
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# Logic
# ABC maps for delay but neither buffers nor sizes up. Placement repairs
# fanout and slew on real wires, and setup repair sizes up only the paths
# that need it. Area-oriented scripts left the placed sums 1.1 to 2.5 ns
# short (runs/recovery_synthesis.rst).
set constraint_file $build/abc.constr
set handle [open $constraint_file w]
puts $handle "set_driving_cell [lindex $port_driver 0]"
puts $handle "set_load 0.006"
close $handle
setundef -zero
abc -script "+strash;dch;map -B 0.9;topo;stime -c" \
  -liberty $cell_lib {*}$dont_use_args -constr $constraint_file -D $synth_period_ps
splitnets
opt_clean -purge

# Ties and feed-throughs
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell
check -assert -mapped

# Hardened blocks keep their own parameters, which the netlist readers
# downstream do not take.
foreach module $synth_blackboxes {
  set dumped [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+) } $dumped] {
    setparam -unset $name t:$module
  }
}

# Netlist
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# Cell count report
set lib_args {}
foreach lib $slow_libs {
  lappend lib_args -liberty $lib
}
tee -q -o $build/reports/synth_stat.json stat -json {*}$lib_args
tee -q -o $build/reports/synth_stat.txt stat {*}$lib_args

package require json
set handle [open $build/reports/synth_stat.json]
set stat [json::json2dict [read $handle]]
close $handle
set top_stat [dict get $stat modules \\$design]
set counts   [dict get $top_stat num_cells_by_type]
set area     [dict get $top_stat area]

set cells [dict get $top_stat num_cells]
set buffers 0; set flops 0; set gates 0; set macros 0; set blocks 0
set buffer_area 0.0; set macro_area 0.0
foreach {type count} $counts {
  set cell_area 0.0
  if {[rtlil::has_attr -mod \\$type area]} {
    set cell_area [expr {$count * [rtlil::get_attr -mod -string \\$type area]}]
  }
  if {[regexp {^sg13g2_buf_} $type]} { incr buffers $count; set buffer_area [expr {$buffer_area + $cell_area}] }
  if {[regexp {^sg13g2_s?dfr} $type]} { incr flops $count }
  if {[regexp {^sg13g2_s?lgcp} $type]} { incr gates $count }
  if {[regexp {^RM_IHPSG13_} $type]} { incr macros $count; set macro_area [expr {$macro_area + $cell_area}] }
  if {$type in $synth_blackboxes} { incr blocks $count }
}

set report [open $build/reports/synth.rpt w]
puts $report [format "%-28s %12s" "design" $design]
puts $report [format "%-28s %12d" "cells" [expr {$cells - $macros - $blocks}]]
puts $report [format "%-28s %12d" "buffers" $buffers]
puts $report [format "%-28s %12d" "cells without buffers" [expr {$cells - $macros - $blocks - $buffers}]]
puts $report [format "%-28s %12d" "flops" $flops]
puts $report [format "%-28s %12d" "clock gates" $gates]
puts $report [format "%-28s %12d" "macros" $macros]
puts $report [format "%-28s %12d" "hardened blocks" $blocks]
puts $report [format "%-28s %12.1f" "area um2" $area]
puts $report [format "%-28s %12.1f" "macro area um2" $macro_area]
puts $report [format "%-28s %12.1f" "cell area um2" [expr {$area - $macro_area}]]
puts $report [format "%-28s %12.1f" "cell area without buffers" [expr {$area - $macro_area - $buffer_area}]]
close $report
