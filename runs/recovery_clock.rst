.. ============================================================================
.. recovery_clock.rst  Tracker clock tree buffers and shared ties
.. ============================================================================

=============================================
Runs 40 and 41: Tree Buffers and Shared Ties
=============================================

1. Cause
========

The breakdown of run 33 (``breakdown_release_1_0``) found every buffer of
the tracker's clock tree to be ``sg13g2_buf_16``: 1,415 cells, 54,900 um2
and 10.79 mW, 38% of the tracker's power. The tree builder was offered
``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16`` and reported::

    [INFO CTS-0050] Root buffer is sg13g2_buf_16.
    [INFO CTS-0051] Sink buffer is sg13g2_buf_16.
    [INFO CTS-0049] Characterization buffer is sg13g2_buf_16.

Each of the 61 gated clock nets gets a tree of its own, up to five levels
deep, and 83 delay buffers balance them, all of the largest size. The same
breakdown found one tie cell for each tied pin, 3,745 cells and 27,180
um2, most of them on the reset pins of registers without reset.

2. Runs
=======

Runs 40 and 41 rebuilt the clock tree of run 33's placed tracker
(``6_place.odb``) with the stage script of commit e1d0b84 and other buffer
lists. The area is that of the standard cells after the tree stage, and the
clock figures are at the slow corner, with estimated wires.

====  ====================================  ===========  ========  =======  =======  =======
Run   Tree buffers, root, leaves            Area um2     Mean ns   Skew ns  Slew ns  Setup
====  ====================================  ===========  ========  =======  =======  =======
33    buf_4/8/16, buf_16, buf_16            665,861      2.658     0.372    0.255    +0.136
40    buf_2/4/8, buf_8, buf_4               640,640      2.813     0.500    0.318    +0.044
41    buf_4/8/16, buf_16, buf_4             664,686      2.784     0.520    0.255    +0.070
====  ====================================  ===========  ========  =======  =======  =======

Smaller leaves alone (run 41) saved 1,200 um2, because the builder still
took ``sg13g2_buf_16`` for every level above them. Capping the list at
``sg13g2_buf_8`` (run 40) saved 25,200 um2. Both raised the skew inside
the tracker by about 0.13 ns at the slow corner, which the 0.7 ns limit
across both levels allows (0.451 ns flat in run 33). Hold at the fast
corner stayed at +0.077 ns.

Sharing the ties within 20 um squares, up to the fanout limit of 8, merged
276 of 395 ``sg13g2_tielo`` and 1,899 of 3,358 ``sg13g2_tiehi`` cells on the
placed tracker of run 39's mapping, 15,800 um2.

The smaller tree also left three SRAM clocks early in run 42. Each is fed
from the nearest ungated net and delayed to the registers' mean arrival
one delay cell at a time, and a cell that overshoots by more than the gap
comes out again. Behind the smaller buffers the gaps were 0.23 to 0.31 ns,
and one ``sg13g2_dlygate4sd3_1`` overshot further, so ``u_psd``, ``u_poff``
and ``u_pdiag`` stayed at 2.246 to 2.322 ns against 2.554 ns and set the
tracker's skew to 0.567 ns at the tree stage. Runs 44 and 45 built the
tree of run 42's placed tracker again with ``sg13g2_dlygate4sd1_1``.

====  =============================================  ========  =======  ======
Run   Tree                                           Area um2  Skew ns  Setup
====  =============================================  ========  =======  ======
42    buf_2/4/8, buf_8 root, ``dlygate4sd3_1``       630,989   0.567    +0.101
44    as 42, ``dlygate4sd1_1``, ``-balance_levels``  631,270   0.490    +0.101
45    buf_4/8, buf_16 root, ``dlygate4sd1_1``        643,140   0.464    +0.110
====  =============================================  ========  =======  ======

In run 44 the SRAMs landed within 0.03 ns of the target. Its registers
spread exactly as in run 42 (2.324 to 2.815 ns), so ``-balance_levels``
changed nothing and was not kept. Run 45's stronger tree took 0.026 ns off
the skew for 11,900 um2.

3. Fix
======

Global placement shares the ties at both levels
(``flow/global_place.tcl``), and the SRAM clocks are balanced with
``sg13g2_dlygate4sd1_1`` (``flow/rls_tracker.tcl``).

The smaller tree was not kept. In run 46, a clean build with it, the
tracker drew 6.79 mW in its clock tree and gates against 11.09 mW in run
33, and 25.25 mW in all, but two clock pins behind ``sg13g2_buf_4`` leaves
switched in 155.76 ps at the typical corner, over sign-off's 150 ps, and
the skew inside the tracker reached 0.629 ns at the slow corner
(``clean_signoff_sixth``). Release 1.1 keeps release 1.0's tree buffers
(``sg13g2_buf_4``, ``sg13g2_buf_8`` and ``sg13g2_buf_16``, with
``sg13g2_buf_16`` root and leaves). A tree that meets both needs leaves
strong enough for 150 ps at the typical corner and a balance of the gated
branches that the tree builder did not give with small buffers. The top's
tree keeps its buffers too.

Runs 51 and 52 then kept ``sg13g2_buf_8`` leaves, run 52 with an
``sg13g2_buf_8`` root as well, and signed off the tracker alone: run 52
drew 25.67 mW with 7.20 mW in its clock, with clock pins within 150 ps
at every corner and 0.437 ns of skew inside the tracker
(``clean_signoff_seventh``). Commit 9aac1a9, after release 1.1, builds
that tree; it has not been built with the top.
