# ==========================================================================
#  lovosice.tcl   Flow settings of the lovosice top level
# ==========================================================================
set design           lovosice
set build            build/top
set sdc_file         constraints/lovosice.sdc
set threads          8

# Hardened tracker views
set block_master     rls_tracker
set block_lef        build/trk/views/rls_tracker.lef
dict set block_libs slow build/trk/views/rls_tracker_slow.lib
dict set block_libs typ  build/trk/views/rls_tracker_typ.lib
dict set block_libs fast build/trk/views/rls_tracker_fast.lib
dict set macro_clock_pins $block_master core_clk

# --------------------------------------------------------------------------
#  Synthesis
# --------------------------------------------------------------------------
set synth_period_ps  7500
set synth_blackboxes {rls_tracker}

# --------------------------------------------------------------------------
#  Floorplan
# --------------------------------------------------------------------------
# Tracker places around the spine, by instance: position and orientation.
set tracker_places   {u_trk0 {south west R0} u_trk1 {north west MX}
                      u_trk2 {north east R180} u_trk3 {south east MY}}
# The arms are sized for routing rather than for the spine's cells. About
# 280 nets run along each half of the vertical arm and about 520 along the
# horizontal arm near the centre, which overflowed global route at 60 and
# 120 um.
set vertical_arm     150.0
set horizontal_arm   240.0
set south_channel    20.0
set edge_channel     15.0
set aspect_limit     1.4
set block_halo       2.0
set core_margin      {0.0 0.0}

# Pins
set pins_script      flow/pins_top.tcl
set pins_west        {rx_*}
set pins_east        {wt_*}
set pins_north       {ahb_* irq hclk hresetn}
set pins_south       {core_rst_n scan_en test_mode scan_in* scan_out*}
set pin_clock        core_clk
set pin_clock_offset 8.0
set north_reach      40.0
# Ports that the flow holds by case analysis, so that buffer_ports leaves
# them out, and the buffer each gets amid its loads (flow/floorplan_top.tcl).
# test_mode reaches the four trackers' pins over about 2.1 mm of wire,
# more than its port alone drives within the slew limit.
set case_port_buffers {test_mode}
set case_port_buffer  {sg13g2_buf_8 X}
set pin_layers_ver   {Metal2 Metal4}
set pin_layers_hor   {Metal3 Metal5}

# Routing
set route_bottom     Metal2
set route_top        TopMetal2

# --------------------------------------------------------------------------
#  Scan
# --------------------------------------------------------------------------
set stitch_script    flow/stitch_top.tcl
set scan_chains      9

# --------------------------------------------------------------------------
#  Power
# --------------------------------------------------------------------------
# TopMetal2 lines stay at most 5 um wide, so the wide-line spacing rule of
# the kit (TM2.bR) never applies between them.
set rail_width       0.44
set tm1_width        2.0
set tm1_pitch        25.2
set tm1_spacing      10.6
set tm1_offset       4.0
set tm2_width        4.0
set tm2_pitch        40.0
set tm2_spacing      16.0
set tm2_offset       6.0
set tm2_max_width    5.0

# --------------------------------------------------------------------------
#  Placement
# --------------------------------------------------------------------------
# Ties are shared up to the kit's fanout limit within a square, so that a
# register bank without reset does not cost a tie cell a flop.
set tie_fanout       8
set tie_square       20.0
set place_corners    {slow}
set place_density    0.60
set timing_driven    1
set setup_margin     0.0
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
# The trunk climbs the vertical arm with a buffer every 200 um. The spine
# registers are balanced to the trackers at the slow corner. The spine's
# arms are long and narrow, so its tree is buffered every 200 um, which
# halves the levels that 100 um gave.
set clock_script         flow/clock_top.tcl
set fabric_clock         hclk
set clock_buffer_pins    {A X}
set clock_trunk_buffer   sg13g2_buf_16
set clock_root_buffer    sg13g2_buf_16
set clock_branch_buffer  sg13g2_buf_16
set trunk_pitch          200.0
set balance_corner       slow
set delay_cell           sg13g2_dlygate4sd3_1
set delay_limit          24
set repair_corners       {slow fast}
set cts_buffers          {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer      sg13g2_buf_16
set cts_cluster_size     8
set cts_cluster_diameter 60
set cts_buffer_distance  200
set hold_margin          0.08
set hold_buffer_percent  10

# --------------------------------------------------------------------------
#  Routing
# --------------------------------------------------------------------------
# A diode counts as beside its pin within this distance (flow/diodes.tcl).
# The spine is crowded at the trackers' edges, where the legalizer puts
# most diodes beside tracker pins 20 to 90 um from them; with a shorter
# reach each later round would give such a pin another diode.
set diode_reach          100.0
# The top's cells are few and lie in the spine, so the lower layers keep
# less room free than in the tracker. At 0.65 on Metal2 and 0.5 on Metal3,
# 16 gcells where the vertical arm meets the north trackers' edges stayed
# one track over after 100 iterations.
set route_adjustments    {Metal2 0.4 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.15 TopMetal2 0.15}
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

# Repair before routing keeps the kit's nominal values at the top. With the
# extraction's scale the spine's demultiplexer paths came out 0.185 ns short
# at sign-off (run 18), and 0.35 ns short at global route with a setup
# margin added (run 19), against +0.218 ns with nominal values (runs 13, 16).
set repair_rc_scale  {slow 1.0 typ 1.0 fast 1.0}

# --------------------------------------------------------------------------
#  ECO
# --------------------------------------------------------------------------
# Repair on the routed database until the slow setup slack and the fast
# hold slack, both on extracted RC, reach these margins, with every slew
# and capacitance within its limit. The driver of a net over its slew
# limit is sized up, or gets a buffer of the given cell beside it. The port
# budgets are taken at the mean clock arrival. Sign-off of the top, on the
# tracker views, took it at 3.365 ns (slow), flat timing of both levels at
# 3.459 ns (run 30), so an input path that met by 0.053 ns at the top's
# sign-off missed flat by 0.042 ns. The setup margin covers that
# difference: at 0.15 ns the ECO took run 30's top from 0.107 to 0.188 ns,
# and flat timing then passed in every mode and corner (run 31).
# Hold is repaired to 0.09 ns. At 0.03 ns the ECO of run 48 read
# +0.055 ns on the flow mode's paths and repaired none, and sign-off read
# +0.077 ns (rx_data[66] into the receive skid buffer), 5 ps under
# release 1.0's +0.082 ns.
set eco_setup_margin 0.15
set eco_hold_margin  0.09
set eco_buffer       sg13g2_buf_4
set eco_rounds       2

# --------------------------------------------------------------------------
#  Finish
# --------------------------------------------------------------------------
set final_corners        {slow typ fast}

# --------------------------------------------------------------------------
#  Outline
# --------------------------------------------------------------------------
# Die width and height of the outline in the specification, which the
# floorplan check holds the derived outline to.
set frozen_outline       {2820.96 2381.28}
