# ==========================================================================
#  rls_tracker.tcl   Flow settings of the rls_tracker partition
# ==========================================================================
set design           rls_tracker
set build            build/trk
set sdc_file         constraints/rls_tracker.sdc
set threads          8

# --------------------------------------------------------------------------
#  Synthesis
# --------------------------------------------------------------------------
set synth_period_ps  7500
set synth_blackboxes {}

# --------------------------------------------------------------------------
#  Floorplan
# --------------------------------------------------------------------------
# Macro rows from west to east, each macro named by its wrapper instance.
set south_row        {u_psd u_pdiag u_poff}
set north_row        {u_wgt2 u_wgt1}
set macro_gap        25.0
set macro_edge       10.0
set macro_halo       5.0
set core_margin      {4.80 3.78}
set utilization      0.53
# Left empty, the height follows from the synthesized area at the
# utilization above. The outline frozen with the RTL fixes it here.
set die_height       1050.84

# Pins
set pins_script      flow/pins_trk.tcl
set pin_layer_north  Metal2
set pin_layer_east   Metal3
set pins_stream      {in_* out_* mon_*}
set pins_side        {core_rst_n cfg_* scan_en test_mode scan_in* scan_out*}
set pin_clock        core_clk
set pin_clock_offset 6.0
set side_span        320.0
set corner_keepout   4.0
# Each input port but the clock has a diode beside its pin (flow/diodes.tcl).
set port_diodes      1

# Routing
set route_bottom     Metal2
set route_top        TopMetal1

# --------------------------------------------------------------------------
#  Scan
# --------------------------------------------------------------------------
set stitch_script    flow/stitch_trk.tcl
set scan_chains      8

# --------------------------------------------------------------------------
#  Power
# --------------------------------------------------------------------------
set rail_width       0.44
# Metal5 straps sit midway between rails, or they would cover a rail of the
# other net along its whole length and cut it off from every via stack.
# They stay under 1.4 um, since wider Metal5 needs double cuts and then
# blocks the rail vias beside it.
set m5_width         1.2
set m5_pitch         52.92
set m5_spacing       25.26
set m5_offset        8.85
set tm1_width        4.0
set tm1_pitch        75.6
set tm1_spacing      33.8
set tm1_offset       16.0
# The regular TopMetal1 pairs leave VDD's rails 52 um past their last strap
# at the west edge and 45 um at the east, against 14 and 7 um for VSS, and
# the tracker's worst VDD drop sat at those rail ends (run 50). One more VDD
# strap near each edge of the core shortens them to 6 and 21 um.
set tm1_edge_offset  8.0
set tm1_edge_pitch   1279.2
set macro_m5_width   2.0
set macro_m5_pitch   20.0
set macro_m5_spacing 8.0
set macro_m5_offset  5.0

# --------------------------------------------------------------------------
#  Placement
# --------------------------------------------------------------------------
# Ties are shared up to the kit's fanout limit within a square, so that a
# register bank without reset does not cost a tie cell a flop.
set tie_fanout       8
set tie_square       20.0
set place_corners    {slow}
set place_density    0.62
set timing_driven    1
# Repair before routing keeps a setup margin on the extraction's RC, so
# that the ECO on the routed wires stays a small cleanup. The slew margin
# of 20% repairs to 0.6 ns against the limit of 0.75 ns, because routed
# wires took repaired nets up to 32% past their estimate (run 43).
set setup_margin     0.1
set slew_margin      20
set cap_margin       20
set max_wire_length  500

# Spares
# Clusters of spare cells for metal-only fixes. Every input is tied low and
# the gates are dont_touch, so repair leaves them alone. The flop is left
# free of dont_touch, which would stop the tree builder.
set spare_prefix        spare_
set spare_cluster_cells {sg13g2_inv_2 2 sg13g2_nand2_2 2 sg13g2_nor2_2 2 sg13g2_mux2_1 1 sg13g2_sdfrbpq_1 1 sg13g2_buf_4 1}
set spare_fraction      0.015
set spare_tie_fanout    8

# --------------------------------------------------------------------------
#  Clock tree
# --------------------------------------------------------------------------
# The kit's fanout limit of 8 binds clock nets too, so leaf clusters stay
# at 8 sinks and the trunk is buffered every 100 um.
set clock_script         flow/clock_trk.tcl
set repair_corners       {slow fast}
# Tree buffers of sg13g2_buf_8 at most, leaves and root included. With
# sg13g2_buf_16 at every level (release 1.0 and 1.1) the tree drew 11.5 of
# the tracker's 30.3 mW (run 50). Leaves of sg13g2_buf_4 failed sign-off's
# clock-pin slew at the typical corner (run 46); with sg13g2_buf_8 leaves
# and root the tracker drew 25.67 mW and signed off, with 0.437 ns of skew
# inside it at the slow corner (run 52).
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8}
set cts_root_buffer      sg13g2_buf_8
set cts_sink_buffer      sg13g2_buf_8
set cts_cluster_size     8
set cts_cluster_diameter 60
set cts_buffer_distance  100
set hold_margin          0.08
set hold_buffer_percent  10

# SRAM clocks are balanced to the registers' mean arrival at the slow
# corner with delay cells. The smallest one keeps each step below the gap:
# with sg13g2_dlygate4sd3_1 three SRAMs stayed 0.23 to 0.31 ns early behind
# the smaller tree buffers, because one cell overshot further (run 42).
set clock_buffer_pins    {A X}
set sram_clock_buffer    sg13g2_buf_8
set balance_corner       slow
set delay_cell           sg13g2_dlygate4sd1_1
set delay_limit          12
# The tree builder balances the gated branches with delay buffers of the
# root buffer's cell: 83 of sg13g2_buf_8 drew 1.25 mW of the tracker's
# 26.37 mW in run 57. Runs of them that drive a single load each, one
# buffer long or more, are replaced by delay cells of the two given, which
# keep the load's arrival within about half the smaller cell's step.
set delay_run_min        1
set delay_run_cells      {sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set delay_run_passes     4
set delay_run_tolerance  0.015

# --------------------------------------------------------------------------
#  Routing
# --------------------------------------------------------------------------
# Free capacity kept per layer at global route. Crowded Metal2 slows the
# detailed router most.
set route_adjustments    {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
# A diode counts as beside its pin within this distance (flow/diodes.tcl).
# The SRAMs' halo keeps their diodes 5 um or more from their pins.
set diode_reach          20.0
set antenna_iterations   5
set antenna_margin       10
set antenna_rounds       3
set route_iterations     64

# --------------------------------------------------------------------------
#  Extraction
# --------------------------------------------------------------------------
# Capacitance scale of each corner's extraction against the kit's nominal
# rules: the slow corner with maximum RC, the fast one with minimum RC.
set rc_scale         {slow 1.12 typ 1.0 fast 0.88}

# Repair before routing sees the extraction's scale too (run 15).
set repair_rc_scale  $rc_scale

# --------------------------------------------------------------------------
#  ECO
# --------------------------------------------------------------------------
# Repair on the routed database until the slow setup slack and the fast
# hold slack, both on extracted RC, reach these margins, with every slew
# and capacitance within its limit. The driver of a net over its slew
# limit is sized up, or gets a buffer of the given cell beside it.
# Sizing aims 0.12 ns above zero (run 24). The loss after a round's
# reroute came from pin swaps timed on stale parasitics, which the ECO no
# longer makes (runs/recovery_timing.rst).
# Hold is repaired to 0.06 ns. At 0.03 ns the ECO of run 47 stopped at
# +0.035 ns on the flow mode's paths and repaired none, and sign-off read
# +0.049 ns at the fast corner, 5 ps under release 1.0's +0.054 ns.
set eco_setup_margin 0.12
set eco_hold_margin  0.06
set eco_buffer       sg13g2_buf_4
set eco_rounds       2

# --------------------------------------------------------------------------
#  Finish
# --------------------------------------------------------------------------
set final_corners        {slow typ fast}

# --------------------------------------------------------------------------
#  Abstract
# --------------------------------------------------------------------------
set abstract_source      final

# --------------------------------------------------------------------------
#  Outline
# --------------------------------------------------------------------------
# Die width and height of the outline in the specification, which the
# floorplan check holds the derived outline to.
set frozen_outline       {1320.00 1050.84}
