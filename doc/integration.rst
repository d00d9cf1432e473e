.. ============================================================================
.. integration.rst  Chip integration of the lovosice block
.. ============================================================================

===============================
Lovosice-CE Chip Integration
===============================

1. Block
========

``lovosice`` is a hard block on IHP SG13G2 that computes the per-bin
combining weights of a two-branch SC-FDE equalizer for four carriers. It
contains four placements of the hardened partition ``rls_tracker``, each with
five 256x32 SRAMs, around a cross-shaped spine that holds the AHB-Lite
register file, the clock crossings and the stream logic. The reference stream
enters on the west edge, the weights leave on the east edge, and AHB-Lite
sits on the north edge. The core clock (``core_clk``, 133 MHz) enters at the
southwest corner and the fabric clock (``hclk``, 50 MHz) on the north edge.
The two clocks are asynchronous. Ports, streams and registers are specified
in the interface specification and the memory map.

Measured figures in this note name the run that made them. Runs are recorded
in ``runs/``. Figures that rest on the tracker's timing abstract, or on a
typical-corner analysis only, are marked as estimates.

The main figures of the block are below.

=====================================  ======================================
Item                                   Value
=====================================  ======================================
Die                                    2,820.96 x 2,381.28 um, aspect 1.185
Placed cells                           13,144 in the spine, 54,337 in each
                                       tracker, spare cells aside (run 68)
SRAMs                                  20 RM_IHPSG13_1P_256x32_c2_bm_bist,
                                       none in the spine
Supply                                 one domain, VDD and VSS, 1.20 V
                                       nominal
Power, sign-off workload               111.9 mW (run 68, estimate)
Clocks                                 ``core_clk`` 7.5 ns, ``hclk`` 20 ns,
                                       both 40 ns in scan shift
=====================================  ======================================

2. Hand-off Views
=================

2.1 Views
---------

``make handoff`` writes the views of each level into
``build/handoff/<level>/``, for ``lovosice`` and for ``rls_tracker``, with a
``manifest.txt`` that lists them. Every view is written from the level's
final routed database. The chip places ``lovosice``. The views of
``rls_tracker`` are needed to read the block flat, because the top's
netlist and parasitics hold the trackers as instances.

The views of one level are listed below.

====================  ============================  ===========================================
View                  File                          Content
====================  ============================  ===========================================
Layout                ``<level>.gds``               routed layout with fill and the layouts of
                                                    its cells and SRAMs merged in. The top's
                                                    also contains the four tracker layouts.
LEF abstract          ``<level>.lef``               outline, pins and supply straps, with every
                                                    routing layer that the level uses
                                                    obstructed
Liberty               ``<level>_<corner>.lib``      timing model of one corner with the
                                                    propagated clock, so each arc carries the
                                                    clock tree's latency. Written without input
                                                    drivers, one corner to a session.
Netlist               ``<level>.v``                 gate-level netlist without fill cells
Power-aware netlist   ``<level>_pwr.v``             the same netlist with VDD and VSS connected
Parasitics            ``<level>_<corner>.spef``     extracted RC of one corner
Constraints           ``<level>_<mode>.sdc``        clocks, uncertainties, derates and port
                                                    budgets of one mode
Manifest              ``manifest.txt``              the files of the level
====================  ============================  ===========================================

2.2 Corners
-----------

The three corners are below. The Liberty views and the parasitics are written
for each of them. Setup and hold were signed off at the slow, typical and
fast corners.

=======  ==================  ========================  ===================  =================
Corner   Standard cells      SRAM                      Extraction           Use
=======  ==================  ========================  ===================  =================
slow     1.08 V, 125 C       1.08 V, 125 C             capacitance x 1.12   setup, hold
typ      1.20 V, 25 C        1.20 V, 25 C              nominal              setup, hold, IR
fast     1.32 V, -40 C       1.32 V, -55 C             capacitance x 0.88   setup, hold
=======  ==================  ========================  ===================  =================

The kit's fast SRAM view is characterized at -55 C, against -40 C for the
standard cells, and the fast corner pairs the two as the kit gives them.

2.3 Modes
---------

Each level has an SDC for each of the two modes below. Both modes apply an
on-chip variation derate of 0.95 early and 1.05 late on cells and nets, a
hold uncertainty of 50 ps, and a setup uncertainty of 0.2 ns on ``core_clk``
and 0.6 ns on ``hclk``.

=======  ===========  =============  ==========================  ==============================
Mode     ``scan_en``  ``test_mode``  Clocks                      Held by case analysis
=======  ===========  =============  ==========================  ==============================
func     0            0              7.5 ns and 20 ns,           ``scan_en``, ``test_mode``
                                     asynchronous
shift    1            1              40 ns both, in phase        ``scan_en``, ``test_mode``,
                                                                 ``core_rst_n`` (1)
=======  ===========  =============  ==========================  ==============================

Every path between the two clocks passes a two-flop synchronizer or a held
word that a synchronized request qualifies. The SDC bounds each such path to
7.5 ns without clock latency and excludes it from hold. When the chip times
the block flat, it must keep those bounds and must not time the two clocks
as related.

3. Physical Interface
=====================

3.1 Outline
-----------

The die outline of release 1.1 is 2,820.96 x 2,381.28 um, and each
tracker is 1,320.00 x 1,050.84 um. Release 1.0 had 2,820.96 x 2,411.52 um
and 1,320.00 x 1,065.96 um. The trackers stand in a 2x2 array
(``u_trk0`` southwest R0, ``u_trk1`` northwest MX, ``u_trk2`` northeast R180,
``u_trk3`` southeast MY) around a vertical arm 150.24 um wide and a
horizontal arm 241.92 um high. A channel without rows runs along the south
edge (22.68 um) and carries the clock trunk. The west and east edges keep
15.36 um and the north edge 15.0 um inside the outline.

3.2 Pins
--------

Every signal pin lies on the edge given below. The spans are measured along
the edge from the southwest corner and follow from the floorplan settings.
The LEF gives each pin's place and layer.

==========  ===========================================  ========================  ===============
Edge        Ports                                        Span um                   Layers
==========  ===========================================  ========================  ===============
West        ``rx_valid``, ``rx_ready``, ``rx_data``      1,073.52 to 1,315.44      Metal3, Metal5
East        ``wt_valid``, ``wt_ready``, ``wt_data``      1,073.52 to 1,315.44      Metal3, Metal5
North       ``hclk``, ``hresetn``, ``ahb_*``, ``irq``    1,295.36 to 1,525.60      Metal2, Metal4
South       ``core_rst_n``, ``scan_en``,                 1,335.36 to 1,485.60      Metal2, Metal4
            ``test_mode``, ``scan_in``, ``scan_out``
South       ``core_clk``                                 7.0 to 9.0                Metal2, Metal4
==========  ===========================================  ========================  ===============

The stream pins lie at the ends of the horizontal arm, and the north and
south pins at the ends of the vertical arm. The sign-off assumed an ``sg13g2_buf_4`` driving every input
and a load of 10 fF on every output. The chip times its ports with its own
drivers and loads.

3.3 Layers
----------

The block uses every layer from Metal1 to TopMetal2, as listed below, and
its LEF obstructs all of them over the outline. No layer is left to the chip
there, so chip signals and supplies must not be routed across the block. The
chip connects to the block only at its pins and its TopMetal2 straps.

==========  =========================================  =========================================
Layer       Spine                                      Trackers
==========  =========================================  =========================================
Metal1      cell rails                                 cell rails
Metal2      signals                                    signals, north-edge pins
Metal3      signals                                    signals, east-edge pins
Metal4      signals                                    signals, SRAM supply pins
Metal5      signals                                    signals, supply straps (1.2 um every
                                                       52.92 um, 2.0 um every 20.0 um over SRAMs)
TopMetal1   signals, supply straps (2.0 um every       signals, supply pins (4.0 um every
            25.2 um)                                   75.6 um)
TopMetal2   signals, supply straps (4.0 um every       --
            40.0 um)
==========  =========================================  =========================================

3.4 TopMetal2 spacing
---------------------

The kit's rule TM2.bR requires 5 um between two TopMetal2 lines where one of
them is wider than 5 um and they run side by side for more than 50 um. Every
TopMetal2 line of the block is at most 4.0 um wide, so the rule does not
apply inside it, and the block's own check found no violation (run 68). The
rule does apply between a chip line wider than 5 um and a block line beside
it. A wide chip strap that runs along the north or south edge, parallel to
the block's outermost straps, must therefore keep 5 um from them over any
stretch longer than 50 um. The chip's own check must cover that boundary,
because the block's check does not see chip shapes.

3.5 Antennas at the ports
-------------------------

Each input port of ``rls_tracker`` but the clock has an antenna diode of
its own beside its pin, inside the block, and the top puts a further
diode beside every tracker pin and beside every gate that a tracker
drives (``flow/diodes.tcl``). ``lovosice`` itself has no diode at its
ports, and its LEF abstract carries no antenna areas of the wire and gates
behind them. The chip must therefore put a diode beside each input pin of
the block, on the pin's own layer or below it, and judge the nets that
cross the block's edge on the merged GDS, as the block's own stricter
antenna check does for its two levels.

3.6 Spare cells
---------------

From release 1.1, both levels carry clusters of spare cells, so that a
later functional fix can be made in metal alone. Release 1.0 has none. The clusters are placed after global placement
on an even grid over the placeable core, which at the top level is the
cross-shaped spine, and are legalized with the logic. Each cluster holds
the cells below, about 1.5% of the level's cells.

==================  =====  ==========================================
Cell                Count  Use
==================  =====  ==========================================
sg13g2_inv_2        2      inversion, buffering
sg13g2_nand2_2      2      logic
sg13g2_nor2_2       2      logic
sg13g2_mux2_1       1      select
sg13g2_sdfrbpq_1    1      scan flop with reset
sg13g2_buf_4        1      buffering, a long net
sg13g2_tielo        3      ties of the cluster's inputs
==================  =====  ==========================================

Every input, the flop's clock and reset among them, is tied low, so the
flop is held in reset with Q at 0, and every output is open. The gates are
dont_touch, so timing repair neither removes nor resizes them. The flop is
not, because a dont_touch flop stops the tree builder. A fix that uses the
flop must connect its clock to a clock net of the level and its reset to
that domain's reset. The instances and tie nets are named
``spare_<cluster>_<cell>_<n>`` and ``spare_<cluster>_low_<n>``, and
``build/<level>/reports/spares.rpt`` lists them by cell with their area. The
spare flops are off the scan chains and unclocked, and the project's own
checks except them by name.

4. Power
========

4.1 Supply pins
---------------

The block has one supply domain, VDD and VSS, with the SRAM array and
periphery supplies on VDD. Its supply pins are its TopMetal2 straps, which
run east to west across the whole die in alternating VDD and VSS lines,
4.0 um wide, with one VDD and one VSS strap every 40.0 um of height and
16.0 um between neighbours. The straps feed the spine's TopMetal1 straps and
the trackers' TopMetal1 supply pins. The chip grid must connect every strap.
The IR figures below take every strap as a feed held at the supply along its
whole length.

4.2 IR drop
-----------

The specification's static IR limit is 3% of the supply per rail, from the
top's TopMetal2 straps to every cell. It is shared out as 2.0% inside a
tracker and 1.0% at the top, because the drops of the two levels add. The
chip's drop from its supply to the straps is not counted in it.

The figures below compare the limit with the measured drop of both levels
added. The added drop was measured at the typical corner with the
workload's power, estimated high at 53.2 mW a tracker against the
sign-off's 24.9 mW (run 68), so it is an estimate.

======  ====================  ===============================  ================
Rail    Limit, tracker + top  Both levels added (run 68)       Left within 3%
======  ====================  ===============================  ================
VDD     2.0% + 1.0%           0.194% (estimate)                2.806%
VSS     2.0% + 1.0%           0.239% (estimate)                2.761%
======  ====================  ===============================  ================

Sign-off, which feeds each level at its own supply pins, measured 0.048% in
the tracker and 0.031% at the top (run 68). If the chip counts its
own grid against the same 3% per rail, its share is at most the last column.
A chip grid that feeds the straps only at their east and west ends adds a
drop along each 2,821 um strap that these figures do not include.

5. Clocks and Port Timing
=========================

5.1 Core clock
--------------

``core_clk`` enters on the south edge 8 um from the southwest corner. The
pin drives a wire along the south channel to a buffered trunk that climbs the
vertical arm, with a buffer every 200 um, to a root buffer at the spine
centre. The root drives four equal branches to the trackers' clock pins,
which face the centre, and the spine's own tree. The spine registers are
balanced to the trackers' mean arrival, and each tracker balances its SRAM
clock pins with its registers. The chip's clock generator must drive the pin
as the sign-off assumed (section 3.2) or the insertion delay changes.

The insertion delay from the pin to every flop and SRAM clock pin, and the
skew, were measured by flat timing of both routed levels (run 68). They are
given below with the specification's limits of 5.1 ns and 0.7 ns, beside
the mean arrival inside a tracker from its clock pin, which the tracker's
sign-off measured (run 68).

=======  ==============================  ===========  ==============================
Corner   Insertion, whole block ns       Skew ns      Mean arrival in a tracker ns
=======  ==============================  ===========  ==============================
slow     3.186 to 3.683                  0.497        2.244
typ      1.969 to 2.261                  0.292        1.390
fast     1.382 to 1.577                  0.194        0.916
=======  ==============================  ===========  ==============================

At the slow corner the latest pin is a tracker flop of the gain stage
(``u_trk2/u1i[0]_reg``) and the earliest the dither register of a tracker
(``u_trk0/u_update.dither[10]_reg``).
``hclk`` enters on the north edge and clocks the register file, the fabric
ends of the crossings and ``irq`` (561 flops), with a tree of its own in
the north half of the vertical arm. Its insertion delay at the slow corner
is 1.304 to 1.444 ns, with a skew of 0.140 ns (flat timing, run 68).

5.2 Port budgets
----------------

Each port budget is the chip's share of the cycle. It is counted from the
clock edge as it arrives at the block's register nearest the mean clock
arrival, not from the clock pin, so the block's insertion delay is not
charged to the port. The SDC names that register as the reference of each
delay, and the Liberty view carries the same arrival in its arcs. A chip
register whose clock arrives earlier or later than that mean gains or loses
the difference.

The budgets of the func mode are below. Every minimum is 0.0 ns, so hold
was checked with chip data changing at the reference edge.

==================================================  =========  ========  ===============
Ports                                               Clock      Dir.      Chip share ns
==================================================  =========  ========  ===============
``rx_valid``, ``rx_data``                           core_clk   in        3.8
``rx_ready``                                        core_clk   out       3.8
``wt_ready``                                        core_clk   in        3.0
``wt_valid``, ``wt_data``                           core_clk   out       3.0
``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``,        hclk       in        9.0
``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``,
``ahb_hready``
``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``,   hclk       out       9.0
``irq``
``hresetn``                                         hclk       in        9.0
``core_rst_n``                                      core_clk   in        2.0
``test_mode``, ``scan_in[7:0]``                     core_clk   in        2.0
``scan_en``, ``scan_in[8]``                         hclk       in        2.0
``scan_out[7:0]``                                   core_clk   out       2.0
``scan_out[8]``                                     hclk       out       2.0
==================================================  =========  ========  ===============

``core_rst_n`` is asserted asynchronously. Its path to the reset
synchronizer is bounded to 7.5 ns without clock latency and has no hold
check. In shift mode the scan and test ports keep the shares above at the
40 ns period. Read from the hand-off views of release 1.2 in func mode,
with the trackers through their Liberty views and the standard cells on
revision 0.1.4 of the kit's Liberty (run 53, estimates), the stream ports
left the setup slack below at the slow corner and the hold slack below at
the fast corner (``runs/release_1_2.rst``). Release 1.3's views, read back
the same way, give the top +0.153 ns of setup at the slow corner and
+0.048 ns of hold at the fast corner, worst over every port and register
(``runs/release_1_3.rst``), release 1.4's give it +0.006 ns and
+0.070 ns (``runs/release_1_4.rst``), release 1.5's +0.052 ns and
+0.067 ns (``runs/release_1_5.rst``), and release 1.6's +0.093 ns and
+0.067 ns (``runs/release_1_6.rst``).

=============================  ================  ================
Ports                          Setup, slow ns    Hold, fast ns
=============================  ================  ================
``rx_data``                    +0.078            +0.062
``rx_valid``                   +0.505            +0.300
``wt_ready``                   +1.635            +0.201
``rx_ready``                   +1.961            --
``wt_valid``                   +3.010            --
``wt_data``                    +2.461            --
=============================  ================  ================

``rx_data`` is the tightest port. With the chip's share of 3.8 ns, the
block's path from it met setup at the slow corner with 0.173 ns to spare
on the tracker views in run 68's sign-off, which uses revision 0.1.3 of
the Liberty. Flat timing counts its budget from a tracker flop, which the
fast corner clocks about 0.06 ns before the spine register that the top's
sign-off counts from, so the top's flow repairs the stream inputs' hold
with 0.06 ns more than the budget asks. Flat timing's worst paths of run
68 lie inside the trackers (+0.140 ns of setup, +0.070 ns of hold), so
every stream port keeps at least that much flat
(``runs/clean_signoff_eleventh.rst``).

6. Resets
=========

Each reset clears its own clock domain. Each domain sees the other's reset
only through a two-flop synchronizer and clears its own ends of the
crossings with it. Both clocks must therefore run while either reset is
asserted, and ``core_clk`` must run at 50 MHz or more, which the fabric side's
wait of four ``hclk`` cycles before its first transfer assumes.

The two resets are compared below.

==============  ===========================  ===========================  ==============================================
Reset           Assertion                    Release                      Minimum length
==============  ===========================  ===========================  ==============================================
``core_rst_n``  asynchronous                 through the two-stage        4 ``hclk`` cycles (80 ns at the nominal
                                             ``reset_sync`` on            clock)
                                             ``core_clk``
``hresetn``     asynchronous                 synchronous to ``hclk``,     4 ``hclk`` cycles (80 ns at the nominal
                                             with recovery and removal    clock)
                                             timed (9.0 ns share)
==============  ===========================  ===========================  ==============================================

The first access after each reset is as follows.

* After ``core_rst_n`` rises, ``rx_ready`` rises on the third ``core_clk``
  edge, or the fourth if the first synchronizer stage resolves late. Bins are
  then accepted, and dropped and counted, until the configuration has been
  resent and the carrier is enabled and initialized. The register file
  answers throughout. Once CORE_READY shows in STATUS, the fabric side
  resends the configuration after four ``hclk`` cycles, and every enabled
  carrier then runs the init sequence that the interface specification
  gives in section 2.3.
* After ``hresetn`` rises, the AHB-Lite transfer in the first cycle is
  served, and the registers hold their reset values. The core domain keeps
  running with its old configuration until the fabric side sends the reset
  configuration, which disables all carriers.

``hresetn`` reaches only ``hclk`` registers, so the chip times it like the
other AHB-Lite inputs. The core domain takes the fabric reset through its
two-flop synchronizer from an ``hclk`` register that ``hresetn`` clears and
the first ``hclk`` edge after the release sets. It therefore sees the
release one ``hclk`` cycle after the register file does, and before the
fabric side's first transfer.

While ``core_rst_n`` is low, ``rx_ready`` and ``wt_valid`` are low. In
``test_mode`` the core reset synchronizer is bypassed, so ``core_rst_n``
reaches the core flops directly.

7. Scan
=======

7.1 Chains
----------

Scan is full, with the kit's scan flops, and every clock gate is held open
while ``scan_en`` or ``test_mode`` is high. Core chain i runs from
``scan_in[i]`` through chain i of ``u_trk0``, ``u_trk1``, ``u_trk2`` and
``u_trk3`` in that order, then through a share of the spine's core flops to
``scan_out[i]``. Chain 8 holds the ``hclk`` flops alone. No chain ends on a
synchronizer's first stage.

The chains of the netlists of run 68, as the project's scan shift
simulation traced them, are below. The spare flops are on no chain.

=======  ==========  =========================================  =======
Chain    Clock       Flops in order                             Length
=======  ==========  =========================================  =======
0 to 6   core_clk    4 x 417 in the trackers, then 261 spine    1,929
7        core_clk    4 x 410 in the trackers, then 260 spine    1,900
8        hclk        561 spine                                  561
=======  ==========  =========================================  =======

Every chain shifted a pattern through from end to end at 40 ns in that
simulation, with ``core_rst_n`` and ``hresetn`` held high.

7.2 Protocol
------------

The tester must keep the rules below, which match the test section of the
specification.

* Shift runs at 25 MHz (40 ns) on ``core_clk`` and ``hclk`` together, in
  phase, with ``scan_en`` and ``test_mode`` high.
* ``test_mode`` stays high through shift and capture.
* ``core_rst_n`` and ``hresetn`` are held high while shifting.
* ``scan_en`` changes between shift and capture at the falling edge of both
  clocks, 20 ns after a rising edge at the pins, within 2.0 ns either way.
  Where the clocks are stopped for the change, it comes at least 18 ns after
  the last rising edge and 18 ns before the next.
* Capture runs at the shift rate. At-speed capture is not supported.
* Patterns mask the first stages of the synchronizers during capture,
  because both clocks then run in phase and those flops see real paths from
  the other domain.

The change of ``scan_en`` is placed half a period from both edges because
the core clock reaches its flops 3.26 to 3.81 ns after its pin at the slow
corner and 1.42 to 1.65 ns at the fast corner (section 5.1), while
``scan_en`` can reach the nearest scan flops sooner. A change at a rising
edge could then be taken by some flops at that same edge. The tolerance of
2.0 ns is the chip's share on the scan and test ports (section 5.2), which
covers the tester's edge placement and the chip's pads and wiring up to the
block's pins.

Sign-off holds ``scan_en`` at 0 in func mode and at 1 in shift mode, so
neither of its modes times the change. Flat timing times it in its shift
sessions. ``scan_en`` is freed from the case analysis and launched from a
virtual clock in phase with both clock pins, 18.0 to 22.0 ns after the
rising edge, and setup and hold are checked at the scan-enable pin of every
scan flop of both clock domains, at the slow, typical and fast corners. A
negative slack at the slow or fast corner, or a scan flop that no path
reaches, fails the check. Capture itself with ``test_mode`` high is timed in
no mode.

8. Checks and Open Items
========================

8.1 Sign-off
------------

The results that bear on integration are below. They come from run 73,
the clean ``make signoff`` of release 1.6
(``runs/clean_signoff_twelfth.rst``), and its release bars
(``runs/release_1_6.rst``).

==========================================  =====================  ==========
Check                                       Result                 Run
==========================================  =====================  ==========
Sign-off of ``rls_tracker``                 PASS, 29 checks        run 73
Sign-off of ``lovosice``, tracker views     PASS, 30 checks        run 73
Release bars, ``rls_tracker``               PASS, 30 checks        run 73
Release bars, ``lovosice``                  PASS, 31 checks        run 73
Tracker setup (slow), hold (fast)           +0.179 ns, +0.075 ns   run 73
Top setup (slow), hold (fast), tracker      +0.225 ns, +0.089 ns   run 73
views                                       (estimate)
``hresetn`` recovery (slow), removal        +5.65 ns, +0.31 ns     run 73
(fast), 9.0 ns in
Flat timing, both levels, func, slow        +0.179 ns setup        run 73
Flat timing, both levels, shift, slow       +5.988 ns setup        run 73
Flat hold, both levels, every corner        +0.075 ns              run 73
``scan_en`` change, 15,964 scan flops,      +13.121 ns setup,      run 73
slow                                        +15.717 ns hold
``scan_en`` change, fast                    +15.773 ns setup,      run 73
                                            +16.922 ns hold
DRC, LVS and antennas with the kit's decks  clean                  run 73
Antennas, stricter reading of both GDS      0 over 220, 1 at       run 73
                                            200.05 (stands)
TopMetal2 wide-line spacing (TM2.bR)        0 violations           run 73
Scan shift through every chain              9 of 9 chains pass     run 73
==========================================  =====================  ==========

The clone of run 73 lay beside the locked copy of the specification's
limits, so sign-off's ``lock`` check ran at both levels and passed.

The top's own sign-off reads the trackers through their Liberty abstracts,
which is why its setup figure is an estimate. The chip should time the
block flat, from the netlists and parasitics of both levels. The port
budgets (section 5.2) are taken at the mean clock arrival, which flat
timing finds about 0.1 ns later than the top's sign-off on the tracker
views (``wt_data[51]_reg`` at 3.365 ns against a register inside
``u_trk1`` at 3.459 ns in run 30). The top's repair therefore keeps 0.15 ns
of setup margin, and asks for 0.06 ns more hold on the stream inputs. Flat
timing of run 68 passed with its worst setup path (+0.140 ns) and its worst
hold path (+0.070 ns at the fast corner) both inside the trackers, against
+0.173 ns of setup on the tracker views from ``rx_data[80]``.

8.2 Not checked
---------------

The following were not checked by sign-off or by the project's own scripts:

* capture with ``test_mode`` high, and hold between the two clock domains
  during capture,
* chip LVS of the power-aware netlists; the views of release 1.6 were only
  read back once in fresh OpenROAD sessions beside the kit (LEF, Liberty,
  netlists, SPEF and SDC with no error or warning, ``make readback``); the
  GDS were read in KLayout by the stricter antenna deck only (release
  1.5's were also checked for missing cells),
* timing on revision 0.1.4 of the kit's standard-cell Liberty
  (``libs.ref``). The flow and sign-off use revision 0.1.3 from the flow's
  platform folder. On revision 0.1.4 the tracker's views read setup
  -0.021 ns at the slow corner and hold +0.059 ns at the fast corner, and
  the top's +0.093 ns setup and +0.067 ns hold (``runs/release_1_6.rst``).
  A chip timed on revision 0.1.4 must allow for this,
* the IR drop at the slow and fast corners, with the chip's own grid, or with
  straps fed only at their ends,
* clock slew, on which the SDC sets no limit,
* the TopMetal2 spacing between the block's straps and chip lines beside the
  outline,
* antennas by the kit's own deck on the chip's merged GDS. Sign-off's
  antenna check reads each level's routed database and cannot see a net
  whose gate lies inside a hardened block; the block's own check
  ``make antenna-gds`` reads both of its GDS with a stricter copy of the
  kit's deck, which credits a diode or driver only on the layers that join
  it to the gate (run 73: no gate over 220 at either level, one
  top gate at a summed ratio of 200.05).
