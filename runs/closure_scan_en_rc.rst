.. ============================================================================
.. closure_scan_en_rc.rst  Held scan enable and corner-scaled repair RC
.. ============================================================================

===========================================================
Runs 15 to 17: Held scan_en, Corner-Scaled RC, First Clean
===========================================================

1. Cause of the Flat Miss
=========================

Flat timing of run 13 failed by 1.862 ns at the slow corner in func mode
(TNS -6,439 ns). Its worst path starts at the ``scan_en`` port and ends on a
tracker's scan flop:

::

    Startpoint: scan_en (input port clocked by hclk)
    Endpoint: u_trk2/u_accum.g_target[0].g_partial.partial[23]_reg
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: path delay
                            2.000    3.358 ^ input external delay
                   0.378    0.009    8.918 ^ u_trk2/u_accum...partial[23]_reg/SCE (sg13g2_sdfrbpq_1)
                            7.500    7.500   max_delay
                                    -1.862   slack (VIOLATED)

The path was functional because the func mode of both SDC files left
``scan_en`` free, so that the flow's repair would also see the shift paths.
The top's SDC then timed it as a fabric-clock input

::

    set_input_delay  {*}$fabric_outside -max 2.0 [get_ports scan_en]

and every core-domain scan flop as the end of a crossing under

::

    set_max_delay 7.5 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]

In functional operation ``scan_en`` is held low, which is what defines the
mode. The fix gives the constraints three modes. Sign-off's func mode holds
``scan_en`` and ``test_mode`` at 0 by case analysis, shift holds both at 1,
and the flow, which sets no mode, leaves ``scan_en`` free with the
functional periods, exactly as the old func mode did. The flow's repair is
therefore unchanged, and sign-off's ``constrained`` check still sees the
enable at a different value in each mode. The flat timing script reads the
same SDC with the mode set, so it follows without a change of its own. The
specification's test section now states the tester's ``scan_en`` rule (a
change only with both clocks stopped or at the shift rate, 40 ns before the
next edge) and what is left unchecked.

2. Run 16: Timing on the Layouts of Runs 12 and 13
==================================================

The timing groups of sign-off (``signoff run --only timing``) and the flat
timing script were run again on the unchanged layouts of runs 12 and 13 with
the constraints of commit d625413.

======================================  ==================  ==================
Figure                                  Runs 12 and 13      Run 16
======================================  ==================  ==================
Tracker sign-off setup, slow            +0.051 ns           +0.051 ns
Tracker sign-off hold                   +0.046 ns           +0.046 ns
Top sign-off setup, slow                +0.144 ns           +0.218 ns
Top sign-off hold                       +0.071 ns           +0.071 ns
Flat func setup, slow / typ / fast      -1.862 / 1.186 /    +0.051 / 1.583 /
                                        2.210 ns            2.210 ns
Flat func TNS, slow                     -6,439 ns           0
Flat shift setup, slow / typ / fast     2.153 / 3.106 /     2.153 / 3.106 /
                                        3.552 ns            3.552 ns
Flat hold, slow / typ / fast            0.187 / 0.083 /     0.187 / 0.083 /
                                        0.046 ns            0.046 ns
Insertion at slow, skew at slow         3.129-3.674, 0.544  3.129-3.674, 0.544
======================================  ==================  ==================

The top's worst setup path of run 13 also started at ``scan_en`` (into
``g_carrier[2].u_init.enable_reg``, +0.144 ns). It now starts at
``rx_data[81]`` into the demultiplexer (+0.218 ns). The first try of the
constraints failed sign-off's ``exceptions`` check, because each case
analysis needs a reason of three words or more beside it; each now has one.
The flat miss is closed, and the ``flat-timing`` row left the pending list.

3. Run 15: Repair on Corner-Scaled RC
=====================================

Run 9 missed setup by 0.445 ns at sign-off because every stage before the
ECO repaired against the kit's nominal wire RC, while sign-off reads the
slow corner at 1.12 times the kit's capacitance. ``set_corner_rc`` in
``flow/common.tcl`` now sets the kit's layer and wire values for each loaded
corner with that corner's capacitance scale (slow 1.12, fast 0.88), in
global placement, placement, clock tree, global route and the ECO. The
tracker was rebuilt to global route with it at commit d625413 and compared
with run 12.

==================================  ==================  ==================
Tracker at global route             Run 12 (nominal)    Run 15 (scaled)
==================================  ==================  ==================
Setup WNS, slow                     +0.011 ns           +0.009 ns
Hold WNS, slow                      +0.159 ns           +0.203 ns
Setup WNS, fast                     +2.499 ns           +2.699 ns
Hold WNS, fast                      +0.084 ns           +0.080 ns
Setup WNS after the tree, slow      +0.030 ns           +0.136 ns
Overflow                            0                   0
Wire length                         3,097,454 um        3,099,268 um
Design area                         909,577 um2         914,583 um2
Placement repair buffers            589                 580
==================================  ==================  ==================

The slow slack is now measured at the capacitance that sign-off uses, so the
same +0.01 ns at global route leaves less for the ECO to recover. Fast hold
moved by 4 ps and routing demand by less than 0.1%, so the change was kept.

4. Run 17: First Clean make signoff
===================================

``make -j2 signoff THREADS=8`` from a fresh clone of commit d625413, with
``build/`` linked to an empty folder, stopped after 7 minutes:

::

    ERROR: RuntimeError: Unable to write screenshot to file: build/trk/images/place.png
    (Cannot open device for writing: No such file or directory)
    [rls_tracker] image_place failed, log build/trk/logs/image_place.log

The picture rules relied on an ``images`` folder that earlier builds had
left. They now create it (commit e922dc7), and the clean run was started
again from an empty folder.
