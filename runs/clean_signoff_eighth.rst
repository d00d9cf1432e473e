.. ============================================================================
.. clean_signoff_eighth.rst  Clean make signoff run of release 1.2
.. ============================================================================

==========================================================
 Run 53: Release 1.2's Clean Build with the Smaller Tree
==========================================================

1. Run
======

Run 53 is one ``make -j2 signoff THREADS=8`` of commit b0c47f7 from a
fresh clone, with ``build/`` linked to an empty folder, from 21:25:57 to
23:42:55 (2 hours 17 minutes). Scratch runs of the top's metal-only ECO
scripts and their function checks (4 threads or fewer) ran beside it on
the same 15 cores. The clone lay beside the project's locked copy, so
sign-off's ``lock`` check ran at both levels. Commit b0c47f7 builds the
tracker's clock tree of ``sg13g2_buf_8`` at most (commit 9aac1a9, the
tree of run 52), adds a VDD strap near each edge of the tracker's core
(section 3) and copies in the locked limits with release 1.1's outlines.
The run ended with::

    signoff: both levels signed off and every own check passed

1.1 Tracker
-----------

The tree builder reported an ``sg13g2_buf_8`` root and leaves, and the
ECO's rounds were::

    eco round 0 extracted: slow setup WNS 0.173 ns, fast hold WNS 0.044 ns, 7 slew and capacitance violations, 0 antenna violations
    eco round 1 extracted: slow setup WNS 0.173 ns, fast hold WNS 0.069 ns, 0 slew and capacitance violations, 0 antenna violations

Sign-off passed with ``lock`` included::

    SIGNOFF PASS rls_tracker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup is +0.173 ns at the slow corner, from ``exponent[0]_reg`` to
``u_state.u_wgt1.write_data[18]_reg``, the path of run 50. Hold is
+0.071 ns at the fast corner, from the input ``cfg_p0[13]`` to
``context_p0[13]_reg``. The tracker draws 25.67 mW at the sign-off
workload, 7.20 mW of it in the clock network, with 120.6 ps of clock slew
at worst and 0.428 ns of skew inside the tracker at the slow corner.

1.2 Top
-------

The top was placed on the new tracker's views, so it differs from run 50
from its placement on. Its ECO rounds::

    eco round 0 extracted: slow setup WNS -0.072 ns, fast hold WNS 0.067 ns, 4 slew and capacitance violations, 0 antenna violations
    eco round 1 extracted: slow setup WNS 0.157 ns, fast hold WNS 0.090 ns, 0 slew and capacitance violations, 0 antenna violations
    eco round 2 extracted: slow setup WNS 0.158 ns, fast hold WNS 0.090 ns, 0 slew and capacitance violations, 0 antenna violations

::

    SIGNOFF PASS lovosice: 30 passed; not applicable: frozen, rebuilt, faults, record

On the tracker views, setup is +0.186 ns from the input ``rx_data[81]``
to ``u_demux.g_lane[0].kept_reg``, and hold is +0.089 ns at the fast
corner from ``g_carrier[3].u_init.init_bin[3]_reg`` to
``wt_data[74]_reg``. The block draws 115.38 mW at the sign-off workload,
against 134.09 mW in run 50, because the four trackers draw less.

1.3 Own Checks
--------------

Every own check passed. Flat timing of both levels in both modes gives:

::

    mode   corner setup_wns setup_tns  hold_wns  hold_tns   ins_min   ins_max      skew   time  result
    func   slow      0.039     0.000     0.235     0.000     3.262     3.810     0.548     93  PASS
    func   typ       1.523     0.000     0.119     0.000     2.035     2.355     0.320     83  PASS
    func   fast      2.179     0.000     0.082     0.000     1.420     1.653     0.233    105  PASS
    shift  slow      2.157     0.000     0.235     0.000     3.262     3.810     0.548     95  PASS
    shift  typ       3.099     0.000     0.119     0.000     2.035     2.355     0.320     86  PASS
    shift  fast      3.547     0.000     0.082     0.000     1.420     1.653     0.233     98  PASS

The worst flat setup path is the top's worst path, ``rx_data[81]`` to
``u_demux.g_lane[0].kept_reg``, at +0.039 ns. Its input budget of 3.8 ns
counts from the clock of the register that sets the port's reference
(a tracker flop behind ``g_mul[1].u_mul.u_gate``, clocked at 3.567 ns),
while ``kept_reg`` on the spine is clocked at 3.090 ns. The smaller tree
spreads the trackers' flops over 3.262 to 3.810 ns, against 3.160 to
3.549 ns in run 50, so the reference register moved later and the path
lost 0.22 ns against run 50's +0.258 ns. It stays above release 1.0's
+0.036 ns. The skew across both levels is 0.548 ns at the slow corner,
under the limit of 0.7 ns, and the insertion delay at most 3.810 ns,
under 5.1 ns.

The added static IR drop is below, against run 50:

=====  ===============  ===============  ===============  ===============
Rail   Tracker, run 50  Tracker, run 53  Sum, run 50      Sum, run 53
=====  ===============  ===============  ===============  ===============
VDD    0.308%           0.135%           0.330%           0.153%
VSS    0.159%           0.157%           0.180%           0.176%
=====  ===============  ===============  ===============  ===============

Scan shift passed through 8 of 8 chains in the tracker and 9 of 9 at the
top. TM2.bR found nothing at either level. The floorplan checks read a
starting utilization of 52.9% and a die aspect of 1.185, and the
withdrawn-macro check found no 256x64 macro in 43 files.

2. Clock Tree
=============

``make breakdown-trk`` on run 53's tracker gives, beside run 50
(``clean_signoff_seventh.rst``, section 1.4):

======================  ====================  ====================
Origin                  Run 50 um2 (mW)       Run 53 um2 (mW)
======================  ====================  ====================
Synthesis logic         316,945 (6.31)        316,945 (6.30)
Synthesis registers     204,543 (7.01)        204,541 (7.00)
Clock tree              56,744 (11.51)        30,357 (6.89)
Placement repair        45,957 (3.51)         45,942 (3.50)
Tie cells               11,431                11,431
repair_design           11,275 (0.65)         11,151 (0.65)
Hold repair             7,022 (0.04)          7,120 (0.04)
Spare cells             8,976                 8,976
======================  ====================  ====================

The tree holds 1,483 cells, all ``sg13g2_buf_8`` but for the clock
tree's dummy loads, and draws 6.89 mW, 4.62 mW less than run 50's. The 61
gated clock nets of the tracker take 1,349 of the 1,483: 1,095
``sg13g2_buf_8`` and 254 dummy-load inverters (``clkload*``) for their
3,192 flops. The tree builder gives each gated net a tree of its own,
down to leaf clusters of at most 8 sinks within 60 um
(``cts_cluster_size`` and ``cts_cluster_diameter``), doubling the
branches at every level, and then evens the leaves' loads with dummy
inverters. A multiplier's gated net of 135 to 140 flops spreads over more
than 60 um, so it takes 32 leaves and about 63 buffers. The eight nets of
135 to 312 flops take 587 of the cells, and the 53 nets under 100 flops
take 762. The ungated tree and its delay buffers take the other 134.

3. IR Drop at the Tracker's West Edge
=====================================

Run 50's worst tracker VDD drop, 3.692 mV at ``FILLER_128_19``
(x = 6 um, row 128), lay at the west end of a Metal1 rail. The tracker's
rails are fed only where a TopMetal1 strap crosses them, and the regular
TopMetal1 pairs put VSS's straps 14 um inside the core's west edge and
7 um inside its east edge, but VDD's first strap 52 um from the west edge
and its last 45 um from the east edge. Each VDD rail end thus carried the
current of 52 um of cells through 0.44 um of Metal1, and the VDD drop
(0.308%) was twice the VSS drop (0.159%). No strap connection was missing
and the outline did not move a strap; the grid's pairing left VDD
without a strap near either edge. Commit b0c47f7 adds one VDD TopMetal1
strap 8 um inside each edge of the core (at 10.8 and 1,290.0 um), which
shortens the VDD rail ends to 6 and 21 um.

In run 53 the tracker's worst VDD drop is 1.619 mV at ``_55852_`` in the
core (914.4, 566.5 um), and the worst at the west edge (x under 20 um) is
0.983 mV, at the east edge 1.064 mV. VSS keeps its worst of 1.884 mV
inside the core. The tracker's share of the added drop fell from 0.308%
to 0.135% on VDD.

4. Not Run
==========

Run 53 ran no stricter antenna deck; the release bars and that deck are
recorded with the hand-off views in ``release_1_2.rst``.
