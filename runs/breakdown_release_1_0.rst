.. ============================================================================
.. breakdown_release_1_0.rst  Cells, area and power of release 1.0's tracker
.. ============================================================================

====================================================
 Release 1.0: Where the Tracker's Cells and Power Go
====================================================

1. Run
======

The tracker of run 33 (commit e2577f0, the build of release 1.0) was broken
down by origin, unit and power group with ``scripts/breakdown.tcl``. It read
run 33's final database with the typical Liberty of the build's kit copy,
the stage checkpoints from ``1_synth.v`` to ``10_eco.odb``, the sign-off power
table per instance, the sign-off workload's activity and the sign-off report.
The command was run from the checkout, with ``RUN33`` standing for run 33's
build folder::

    BREAKDOWN_BUILD=$RUN33/trk \
    BREAKDOWN_POWER=$RUN33/signoff/rls_tracker/power/instances.tsv \
    BREAKDOWN_REPORT=breakdown_rls_tracker.txt \
    openroad -no_init -no_splash -threads 4 -exit scripts/breakdown.tcl

It took 38 s. The activity file and the sign-off report are found beside the
power table unless ``BREAKDOWN_ACTIVITY`` or ``BREAKDOWN_FIGURES`` names them.
A missing input or an unreadable line stops the script with exit status 1.
Both cases were run once on purpose:

::

    breakdown: missing power table: .../breakdown/missing/instances.tsv
    breakdown: .../badtable/power/instances.tsv:101: cannot parse: _43738_ sg13g2_nand2_1 n/a

Every power figure below is from the typical corner at the sign-off
workload (46.9 us). The SRAM figures rest on the typical-only SRAM model
and are estimates.

2. Cells by Origin
==================

Origins follow the names that the flow's tools give. Yosys numbers its
cells (``_NNNNN_``) and names registers after their nets. Timing-driven
global placement keeps its repair buffers as ``placeN``, ``repair_design``
uses ``wireN`` and ``max_lengthN``, ``repair_timing`` uses ``rebufferN``, hold
repair uses ``holdN`` and the tree builder uses ``clkbuf_*``, ``clkload*`` and
``delaybuf_*``. The table gives the placed cells of run 33 by origin. Area is
the LEF area, as a share of the 667,251 um2 of standard cells.

=====================  =======  ===========  ======  ========  ===============
Origin                 Cells    Area um2     Area    Power mW  First seen
=====================  =======  ===========  ======  ========  ===============
Synthesis logic        35,260   326,053      48.9%   6.799     synthesis
Synthesis registers    3,217    204,294      30.6%   7.290     synthesis
RTL clock gates        61       1,882        0.3%    0.215     synthesis
Clock tree             1,415    54,900       8.2%    10.786    clock tree
Placement repair       3,628    29,270       4.4%    2.205     global place
Tie cells              3,745    27,180       4.1%    0.000     global place
repair_design          686      13,160       2.0%    0.622     place to g.route
Hold repair            385      6,287        0.9%    0.033     clock tree
Port buffers           260      3,774        0.6%    0.030     global place
SRAM clock feed        10       200          0.0%    0.092     clock tree
antenna diodes         25       136          0.0%    0.000     g.route, route
repair_timing          11       102          0.0%    0.004     g.route
ECO slew buffer        1        15           0.0%    0.001     ECO
SRAM macros            5        247,442      n/a     0.928     synthesis
=====================  =======  ===========  ======  ========  ===============

Of the synthesis cells, 30,135 are logic (296,168 um2), 5,125 inverters
(29,885 um2), 3,217 flops and 61 clock gates. None is a buffer, because the
floorplan removes 9,880 cells, the delay-driven mapping's 9,865 buffers
among them. The
stage checkpoints give what each stage added.

================  ======  ===========  =====================================================
Checkpoint        Cells   Area um2     Added
================  ======  ===========  =====================================================
1_synth           48,420  608,993      all, 9,865 of them buffers
2_floorplan       38,540  485,495      none, 9,880 removed
3_scan            38,540  532,191      none, 3,217 flops swapped for scan flops
5_global_place    46,171  592,387      3,628 placement repair, 3,745 ties, 260 port buffers
6_place           46,751  603,555      580 repair_design
7_cts             48,604  665,861      1,425 clock, 369 hold, 59 repair_design
8_grt             48,689  667,140      47 repair_design, 15 hold, 11 repair_timing, 12 diodes
9_route           48,702  667,211      13 diodes
10_eco            48,704  667,251      1 hold, 1 ECO slew buffer
================  ======  ===========  =====================================================

The ties are one per pin. 3,195 hold the reset pins of scan flops whose
registers have no reset, and 550 hold SRAM pins.

3. Cells by Unit
================

Registers, clock gates and SRAMs belong to the unit of their RTL name, and
a register on a module output to the unit whose output it is. Every other
cell is shared equally among the units whose registers, gates or SRAMs it
reaches forwards, clock pins included, so the clock tree is shared out as
well. 3,346 cells reach more than one unit. The table gives the shares. Area
is of standard cells, and the power of ``trk_state`` includes the SRAMs'
0.928 mW (an estimate).

==================  =====  ======  ==========  ======  ========
Unit                Flops  Cells   Area um2    Area    Power mW
==================  =====  ======  ==========  ======  ========
mul18_pipe (6)      835    14,261  189,918     28.5%   15.484
trk_accum           498    10,799  132,450     19.9%   4.995
trk_input           486    8,541   111,184     16.7%   1.410
trk_update          559    7,011   101,371     15.2%   2.610
trk_output          359    2,835   48,853      7.3%    0.846
trk_state           160    2,222   33,338      5.0%    2.240
trk_operand_mux     132    839     16,520      2.5%    0.254
trk_recip           76     1,207   14,864      2.2%    0.341
trk_sched           112    433     12,523      1.9%    0.744
rls_tracker         0      301     4,719       0.7%    0.050
unattributed        0      260     1,511       0.2%    0.032
==================  =====  ======  ==========  ======  ========

The unattributed cells are the 235 clock load cells and the 25 diodes. The
top module itself holds no register. Its share is the cells that reach
only output ports, the 140 output port buffers among them.

4. Repair Buffers
=================

The 4,326 repair buffers (placement repair, ``repair_design``,
``repair_timing`` and ECO) hang on 1,695 drivers. Each was traced back
through buffers to the driver ahead of its chain. The kit's fanout limit of
8 binds every net (1,370 final nets have exactly 8 loads), and repair splits
wires over 500 um. The table gives the 20 drivers with the most repair
buffers. Span is the largest Manhattan distance from the driver pin to a
final load.

====  =====================================  ===================  ======  =====  =======  ===================
Rank  Driver                                 Kind                 Repair  Loads  Span um  Reason
====  =====================================  ===================  ======  =====  =======  ===================
1     ``scan_en`` port                       input port           559     3,218  1,715    fanout, wire length
2     ``step[2]_reg/Q``                      trk_sched register   55      281    1,015    fanout, wire length
3     ``step[4]_reg/Q``                      trk_sched register   48      284    1,061    fanout, wire length
4     ``u_state.u_wgt2.u_macro/A_DOUT[26]``  SRAM read data       34      32     384      fanout
5     ``exponent[0]_reg/Q``                  trk_recip register   33      157    553      fanout, wire length
6     ``step[3]_reg/Q``                      trk_sched register   33      165    921      fanout, wire length
7     ``step[6]_reg/Q``                      trk_sched register   32      180    999      fanout, wire length
8     ``u_input.start_slot_reg/Q``           trk_input register   27      141    1,154    fanout, wire length
9     ``_76855_/X``                          logic, 9 units       26      61     1,603    fanout, wire length
10    ``context_m[9]_reg/Q``                 trk_sched register   24      145    556      fanout, wire length
11    ``_80440_/Y``                          logic, 3 units       23      142    669      fanout, wire length
12    ``u_update.out_init_reg/Q``            trk_update register  23      134    1,256    fanout, wire length
13    ``_80927_/Y``                          logic, trk_update    20      128    336      fanout
14    ``step[5]_reg/Q``                      trk_sched register   20      109    974      fanout, wire length
15    ``_51750_/Y``                          logic, trk_update    20      128    301      fanout
16    ``_51415_/Y``                          logic, trk_output    19      101    996      fanout, wire length
17    ``context_m[8]_reg/Q``                 trk_sched register   19      114    552      fanout, wire length
18    ``exponent[1]_reg/Q``                  trk_recip register   18      90     619      fanout, wire length
19    ``_50124_/Y``                          logic, trk_output    18      101    1,030    fanout, wire length
20    ``_51135_/Y``                          logic, trk_output    16      95     1,021    fanout, wire length
====  =====================================  ===================  ======  =====  =======  ===================

The scan enable alone takes 559 buffers (13%), because the flow repairs
with ``scan_en`` free and it reaches all 3,217 scan flops. The schedule's
selects (``step``, ``context_m``) take 313 across 23 drivers, and each fans
out to 100 to 280 loads over up to 1,061 um. Only two SRAM read-data pins
needed repair (42 buffers), so the SRAM read buses are not where the
buffers go. The rest is spread thinly: 984 logic drivers carry 1,814
buffers and the multipliers' registers 644. The largest buffer trees of the
final netlist behind a non-buffer driver are the same nets, after the clock
gates (``u_input.u_sample_gate`` with 317 loads through 58 clock buffers,
each multiplier gate with 142 to 160 loads).

5. Power by Group
=================

The table gives the power of each group. The last column gives the group of
the sign-off report that takes it.

=======================  ======  ===========  ============  ========  =====  ==============
Group                    Cells   Internal mW  Switching mW  Total mW  Share  Sign-off group
=======================  ======  ===========  ============  ========  =====  ==============
Clock tree and gates     1,486   7.901        3.191         11.094    38.2%  clock
Registers                3,217   6.393        0.894         7.290     25.1%  sequential
Combinational logic      39,005  2.307        4.488         6.800     23.4%  combinational
Repair buffers           4,326   0.620        2.210         2.832     9.8%   combinational
Port buffers             260     0.015        0.015         0.030     0.1%   combinational
Hold buffers             385     0.024        0.009         0.033     0.1%   combinational
SRAMs (estimate)         5       0.925        0.003         0.928     3.2%   macro
=======================  ======  ===========  ============  ========  =====  ==============

Leakage is 0.010 mW in all. The sums match the sign-off report to the
microwatt: clock 11.094, sequential 7.290, combinational 9.693 and macro
0.928 mW, 29.005 mW in all. The report's combinational group is the sum of
logic, ties, repair, port and hold buffers, and its clock group holds the
tree, the SRAM clock feed and the clock gates but not the flops' own clock
pins, whose power stays in the sequential group.

By unit, ``mul18_pipe`` takes 15.48 mW (53%): 5.94 mW of clock tree, 5.00 mW
of registers and 4.55 mW of logic. ``trk_accum`` follows with 5.00 mW, then
``trk_update`` with 2.61 mW and ``trk_state`` with 2.24 mW, of which 0.93 mW
is the SRAMs.

6. Clock Gating
===============

The RTL gates nearly every register. The table gives the flops by clock
source.

==============================  =====  ========
Clock source                    Flops  Power mW
==============================  =====  ========
61 ``sg13g2_slgcp_1`` gates     3,192  7.105
Root tree, recirculating        13     0.092
Root tree, no recirculation     12     0.093
==============================  =====  ========

A root flop counts as recirculating when its own Q reaches its D within
two logic levels. The 13 are ``u_sched.slot`` (4 bits, 0.44 toggles per
cycle), ``context_valid`` (3), ``u_output.valid`` (3), ``u_output.reserved``
(2 of 3) and ``u_input.hold_valid`` (1). They are single control bits, so
gating them could save at most the 0.65 mW of the 25 tree buffers that
feed only root flops, and part of those flops' 0.19 mW. The clock power sits behind the gates. The tree's
1,295 cells behind a gate take 7.54 mW, its 94 cells ahead of the gates
2.60 mW and the gates 0.22 mW. Every buffer of the tree builder is
``sg13g2_buf_16``.

The multipliers' gates open in 65.8% of the cycles, and their 781 product,
sum, carry and operand registers with the tree behind them make most of
the clock power. The input and update registers open in 8.2% of the cycles
and the sum network's partials in 13.0%. The output queue's 264 entry
registers never saw a clock edge in the workload, which holds ``out_ready``
high.

7. What the Flow Can Change
===========================

The flow sets the following shares, largest first:

* The synthesis mapping, 326,053 um2 of logic. The delay-driven mapping
  gave 38,291 cells against 28,282 for a plain mapping of the same RTL
  (run 1). How much of the 10,000 cells would come back after placement
  repair was not tried.
* The clock tree, 1,415 cells, 54,900 um2 and 10.79 mW. Every buffer is
  ``sg13g2_buf_16``, and the leaves stay at 8 sinks under the kit's fanout
  limit.
* Repair buffers, 4,326 cells, 42,546 um2 and 2.83 mW, of which 3,628 come
  from timing-driven global placement and 559 serve ``scan_en``.
* Tie cells, 3,745 cells and 27,180 um2, one per pin.
* Hold buffers, 385 cells, 6,287 um2 and 0.03 mW.

The flow cannot change the SRAMs (247,442 um2, 0.93 mW, an estimate), the
3,217 scan flops (204,294 um2, 7.29 mW, of which 46,695 um2 is the scan
swap) or the function's logic, whose size the mapping share above bounds.

8. Not Measured
===============

The slew of the original nets was not measured, since no parasitics were
loaded. The repair reasons rest on fanout and span alone. Shared cells are
split evenly, not given to the nearest unit. The recirculation test is
structural and would also count a counter bit. Power is from the typical
corner only, and the top level was not broken down.
