.. ============================================================================
.. eco_carrier_m.rst  Metal-only ECO of CARRIER_CONFIG.M on release 1.2
.. ============================================================================

==========================================================
 Run 54: Metal-only ECO of CARRIER_CONFIG.M on Release 1.2
==========================================================

1. Run
======

Run 54 is ``make eco`` of commit ea3d4fc on run 53's build, the routed top
of release 1.2, from 01:04:37 to 01:12:23 at ``THREADS=8``, followed by
the ECO's sign-off (``signoff run signoff/lovosice_eco.toml --record``)
and ``make eco-own-checks`` side by side, with commit 1a5b1f2. The
trackers are release 1.2's, unchanged. Earlier trials of the stage ran on
scratch copies of the same build; the one that routed the touched nets
in part and held the rest of their wires failed sign-off's routing check
with 10 shorts, so the stage routes every touched net whole.

2. Change
=========

The stage synthesizes the patched register file with the release's
script, compares the next state of the 16 M registers in both netlists
(16 of 16 changed, none off the rule, every enable unchanged), and finds
the pins that take the new next state in the layout's own cones. Each M
bit's o21ai moves only its A1 pin. The nearest cluster, ``spare_012`` at
(1401.5, 1496.9) um, lies at most 257.8 um from the 16 gates (137.5 um on
average) and 235.6 um from the old drivers; the next, ``spare_007``,
scores twice its distance. The spare cells used:

=====================  ==============  =============  ===========================================
Spare cell             Master          Output         Inputs
=====================  ==============  =============  ===========================================
spare_012_inv_2_0      sg13g2_inv_2    eco_m_node0    A = net2017 (w2)
spare_012_nand2_2_0    sg13g2_nand2_2  eco_m_node1    A = net7244 (~w0), B = net7220 (~w3)
spare_012_nor2_2_0     sg13g2_nor2_2   eco_m_node2    A = net7246 (~w1), B = eco_m_node0
spare_012_nor2_2_1     sg13g2_nor2_2   eco_m_bit0     A = eco_m_node1, B = eco_m_node2
spare_012_nand2_2_1    sg13g2_nand2_2  eco_m_bit2     A = net7220, B = eco_m_node0
spare_012_mux2_1_0     sg13g2_mux2_1   eco_m_bit1     A0 = net7246, A1 and S = eco_m_bit2
spare_012_inv_2_1      sg13g2_inv_2    eco_m_bit3     A = spare_012_low_0 (tie low)
=====================  ==============  =============  ===========================================

The A1 pins of the 16 gates move from the write-data nets to the new nets:

======================================  =====================  ==============
Gates (m[0..15]_reg)                    Net before             Net after
======================================  =====================  ==============
_7066_, _7161_, _7326_ / _7243_         net7244 / net8008      eco_m_bit0
_7064_, _7324_ / _7159_, _7241_         net7246 / net8007      eco_m_bit1
_7062_, _7157_, _7239_, _7322_          net2017                eco_m_bit2
_9651_, _9623_, _9610_ / _9638_         net7220 / _2564_       eco_m_bit3
======================================  =====================  ==============

That is 35 pin connections on 16 nets. Spare inputs leave the tie nets
``spare_012_low_0`` and ``spare_012_low_1``. The connected netlist was
checked by exhaustive simulation of each of the 16 cones before routing.

3. Routing and Held Layers
==========================

The 16 touched nets lost every wire and were routed whole, on Metal1 to
Metal4, in a session read from the connected DEF in which the other
12,771 nets were held as special nets (227,098 shapes). The router ended
with no violation after five passes, and the stage spliced the new wires
into the connected database and checked each against the routed one. The
stage's comparison with release 1.2's database::

    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0
    16 nets changed, 12771 nets with identical pins and wires
    Layers without a wire of a changed net, before or after: TopVia1 TopMetal1 TopVia2 TopMetal2

The layers that change are Metal1 to Metal5 and Via1 to Via4. Metal5 and
Via4 change only because ``net8007`` lost a Metal5 wire, which its new
route does not use. TopVia1, TopMetal1, TopVia2 and TopMetal2 are held.
The comparison was seen to fail on a bad DEF with a moved cell, a resized
cell and a shifted TopMetal1 wire.

4. Timing
=========

The stage times release 1.2 and the ECO with the same script, on extracted
wires of each, with the trackers' views (ns):

=========  ======  ==================  ==================  ==================  ==================
Clock      Corner  Setup, release      Setup, ECO          Hold, release       Hold, ECO
=========  ======  ==================  ==================  ==================  ==================
hclk       slow    4.894               4.877               0.419               0.419
hclk       typ     7.279               7.271               0.236               0.236
hclk       fast    8.387               8.382               0.128               0.128
core_clk   slow    0.187               0.187               0.293               0.293
core_clk   typ     1.590               1.590               0.165               0.165
core_clk   fast    2.240               2.240               0.089               0.089
=========  ======  ==================  ==================  ==================  ==================

Paths through the spare cells keep +7.178 ns of setup and +1.090 ns of
hold at the slow corner, +0.399 ns of hold at the fast corner. The worst
data transition at the slow corner is now 0.704 ns at ``_7326_/A1`` on
``eco_m_bit0``, against 0.689 ns in release 1.2 and the limit of 0.75 ns.

5. Sign-off and Own Checks
==========================

The ECO's sign-off ran from 01:12:52 to 01:45:55 and ended with::

    PASS  frozen       13 of 13 items passed, 175 s
            note: logic: frozen.except allows 16 changes
    PASS  mutants      2 of 2 items passed, 1526 s
    PASS  drc          3 of 3 items passed, 1835 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       4 of 4 items passed, 143 s
    SIGNOFF PASS lovosice_eco: 32 passed; not applicable: rebuilt, record

``frozen`` started from release 1.2's routed top and kept its ports, pins,
pin order, outline, placement, base layers, clock tree and logic, with
the 16 M registers excepted, and found no change on the four held layers.
``equiv`` proved the ECO's netlist against the resynthesized patched RTL,
and ``lvs`` matched the ECO's GDS to its database. The goals held 0 cells
added, removed, moved and resized, with 16 nets rerouted. Against release
1.2's top sign-off (run 53), setup stays +0.186 ns, hold moves from
+0.0888 to +0.0887 ns, power from 115.376 to 115.379 mW and wire length
from 1,186,097 to 1,187,503 um. ``record`` wrote the ECO's figures to
``runs/signoff.csv`` for the first time.

Every own check passed on the ECO's top (``make eco-own-checks``, 01:12:57
to 01:40:34). Flat timing with release 1.2's trackers:

::

    mode   corner setup_wns setup_tns  hold_wns  hold_tns   ins_min   ins_max      skew   time  result
    func   slow      0.039     0.000     0.235     0.000     3.262     3.809     0.547    106  PASS
    func   typ       1.523     0.000     0.119     0.000     2.035     2.355     0.320    100  PASS
    func   fast      2.179     0.000     0.082     0.000     1.420     1.653     0.233     94  PASS
    shift  slow      2.155     0.000     0.235     0.000     3.262     3.809     0.547     85  PASS
    shift  typ       3.098     0.000     0.119     0.000     2.035     2.355     0.320     97  PASS
    shift  fast      3.547     0.000     0.082     0.000     1.420     1.653     0.233     77  PASS

Scan shift passed through 9 of 9 chains, with 560 flops on the ``hclk``
chain that holds the M registers. The added IR drop is 0.153% on VDD and
0.176% on VSS, as in run 53, on the released RTL's workload activity. TM2.bR
found nothing, the floorplan check passed, the withdrawn-macro check found
4 files clean, and the four-state reset check passed on the patched RTL.

6. Hand-off Views
=================

``make handoff-eco`` wrote the ECO's top views (GDS of the whole block,
LEF, Liberty at three corners, netlists, SPEF at three corners and the SDC
of each mode) into ``build/handoff/lovosice_eco/`` in about 3 minutes,
with a manifest that finds the ECO's database, GDS, SDC and patched RTL
the same as the files that its sign-off read. The top's netlist, SPEF at
slow and fast and func SDC were read once in a fresh OpenROAD session
with the release's tracker views and the kit's LEF and Liberty:

=============================  ====================  ====================
Liberty of the standard cells  Setup, slow ns        Hold, fast ns
=============================  ====================  ====================
revision 0.1.3 (flow)          +0.187                +0.089
revision 0.1.4 (libs.ref)      +0.078                +0.062
=============================  ====================  ====================

Both equal release 1.2's own read-back (``release_1_2.rst``), and the
only warning besides the unclocked spare flops was the read's own port
pattern.

7. Not Done
===========

Release 1.3 is not built: no clean ``make signoff`` from a fresh clone has
run with the ECO included, so its release bars are not run. Metal5 and
Via4 change, and a stage that keeps ``net8007``'s Metal5 wire would hold
them too. The typical SPEF, the power-aware netlist and the GDS of the
ECO's views below were not read back.
