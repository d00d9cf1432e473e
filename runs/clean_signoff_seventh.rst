.. ============================================================================
.. clean_signoff_seventh.rst  Clean make signoff runs of release 1.1
.. ============================================================================

==============================================================
 Runs 49 to 52: Release 1.1's Clean Builds and Tree Attempts
==============================================================

1. Runs 49 and 50
=================

Two clean runs started side by side at 07:38 and 07:39, each ``make -j2
signoff THREADS=8`` from a fresh clone with ``build/`` linked to an empty
folder: run 49 of commit e7cb3e9, the flow mended after run 47, and run 50
of commit a7e6049, which differs from it only in the ECO's hold margin
(0.06 ns in the tracker and 0.09 ns at the top, against 0.03 ns). Runs 47
and 48 had left both levels 5 ps under release 1.0's hold slack, with no
hold path repaired after routing. Runs 51 and 52 ran beside them from
07:41 and 10:37. Run 49 ended at 10:34 and run 50 at 10:40, each with::

    signoff: both levels signed off and every own check passed

Both clones lay outside the project's parent folder, so sign-off's
``lock`` check found no locked copy and was not applicable; the release
bars (``release_1_1``) ran it.

1.1 Tracker
-----------

The two trackers were the same up to the ECO. Its rounds::

    run 49
    eco round 0 extracted: slow setup WNS -0.047 ns, fast hold WNS 0.039 ns, 16 slew and capacitance violations, 0 antenna violations
    eco round 1 extracted: slow setup WNS 0.192 ns, fast hold WNS 0.039 ns, 8 slew and capacitance violations, 0 antenna violations
    eco round 2 extracted: slow setup WNS 0.192 ns, fast hold WNS 0.039 ns, 0 slew and capacitance violations, 0 antenna violations
    run 50
    eco round 0 extracted: slow setup WNS -0.047 ns, fast hold WNS 0.039 ns, 16 slew and capacitance violations, 0 antenna violations
    eco round 1 extracted: slow setup WNS 0.192 ns, fast hold WNS 0.063 ns, 8 slew and capacitance violations, 0 antenna violations
    eco round 2 extracted: slow setup WNS 0.192 ns, fast hold WNS 0.062 ns, 0 slew and capacitance violations, 0 antenna violations

Run 50's ECO added 4 hold buffers and no setup loss. Both trackers
signed off::

    SIGNOFF PASS rls_tracker: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

with setup +0.192 ns in both, and hold +0.056 ns in run 49 and +0.070 ns
in run 50. Run 49's +0.056 ns lies above release 1.0's +0.054 ns with no
path repaired, where run 47's +0.049 ns lay below; run 47 ran at
``THREADS=7``. The worst setup path of run 50 runs from ``exponent[0]_reg``
to ``u_state.u_wgt1.write_data[18]_reg`` (+0.192 ns), and the worst hold
path from the input ``in_d[11]`` to ``u_input.hold_d[11]_reg``.

1.2 Top
-------

The trackers' views differ by run 50's hold buffers, so the tops differ
from their placement on. Their ECO rounds::

    run 49
    eco round 0 extracted: slow setup WNS 0.005 ns, fast hold WNS 0.076 ns, 0 slew and capacitance violations, 0 antenna violations
    eco round 1 extracted: slow setup WNS 0.169 ns, fast hold WNS 0.077 ns, 0 slew and capacitance violations, 0 antenna violations
    run 50
    eco round 0 extracted: slow setup WNS 0.275 ns, fast hold WNS 0.078 ns, 0 slew and capacitance violations, 0 antenna violations
    eco round 1 extracted: slow setup WNS 0.275 ns, fast hold WNS 0.084 ns, 0 slew and capacitance violations, 0 antenna violations
    eco round 2 extracted: slow setup WNS 0.280 ns, fast hold WNS 0.091 ns, 0 slew and capacitance violations, 0 antenna violations

Run 50's ECO added 32 and then 4 hold buffers and took 1,407 s against
399 s in run 49. Both tops signed off::

    SIGNOFF PASS lovosice: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Run 49's top had setup +0.129 ns and hold +0.077 ns on the tracker views,
still 5 ps under release 1.0's hold; run 50's had +0.256 ns and +0.092 ns.
Run 50's worst setup path at the top runs from the input ``rx_data[81]``
to ``u_demux.g_lane[1].kept_reg`` (+0.258 ns in the flow's final report),
and its worst hold path from ``u_demux.u_rx_skid.skid_data[74]_reg`` to
``u_demux.g_lane[3].u_lane_skid.skid_data[43]_reg``.

1.3 Own Checks
--------------

Every own check passed in both runs. Flat timing of both levels, func and
shift mode, for run 50::

    mode   corner setup_wns setup_tns  hold_wns  hold_tns   ins_min   ins_max      skew   time  result
    func   slow      0.192     0.000     0.170     0.000     3.160     3.549     0.389     91  PASS
    func   typ       1.610     0.000     0.101     0.000     1.982     2.238     0.256     79  PASS
    func   fast      2.231     0.000     0.073     0.000     1.402     1.607     0.205     85  PASS
    shift  slow      2.027     0.000     0.170     0.000     3.160     3.549     0.389     73  PASS
    shift  typ       3.026     0.000     0.101     0.000     1.982     2.238     0.256     83  PASS
    shift  fast      3.501     0.000     0.073     0.000     1.402     1.607     0.205     91  PASS

Run 49's flat hold was +0.056 ns at the fast corner and its func setup
+0.133 ns at the slow corner. For run 50, the added static IR drop::

    Rail          Tracker    Top at trackers          Sum    Limit
    VDD            0.308%             0.022%       0.330%    3.00%  pass
    VSS            0.159%             0.021%       0.180%    3.00%  pass

The tracker's worst VDD drop, 3.692 mV at ``FILLER_128_19`` on the west
edge, was 1.960 mV at ``FILLER_148_32`` in run 47; the cause was not read.
Scan shift passed through 8 of 8 chains in the tracker and 9 of 9 at the
top, TM2.bR found nothing at either level, and the floorplan checks read a
starting utilization of 52.9% and a die aspect of 1.185.

1.4 Breakdown
-------------

``make breakdown-trk`` on run 50's tracker gives the origins below against
run 33 (``breakdown_release_1_0``).

======================  ====================  ====================
Origin                  Run 33 um2 (mW)       Run 50 um2 (mW)
======================  ====================  ====================
Synthesis logic         326,053 (6.80)        316,945 (6.31)
Synthesis registers     204,294 (7.29)        204,543 (7.01)
Clock tree              54,900 (10.79)        56,744 (11.51)
Placement repair        29,270 (2.21)         45,957 (3.51)
Tie cells               27,180                11,431
repair_design           13,160 (0.62)         11,275 (0.65)
Hold repair             6,287 (0.03)          7,022 (0.04)
Spare cells             --                    8,976
======================  ====================  ====================

Against run 33, the mapping without upsizing saved 9,100 um2 and the
shared ties 15,700 um2, and the repair to the data transition limit took
16,700 um2 and 1.30 mW more at global placement. The tree drew 0.72 mW
more than run 33's with 1,478 cells. The tracker's standard cells, spare
cells aside, took 660,514 um2 (1.0% under run 33) and drew 30.34 mW (4.6%
over).

2. Runs 51 and 52: Smaller Tree Buffers
=======================================

In run 50 the tracker's tree is 1,217 ``sg13g2_buf_16`` cells, which draw
11.47 mW, 8.07 mW of it internal to the buffers. Run 46 had taken every
tree buffer down to ``sg13g2_buf_8`` or smaller with ``sg13g2_buf_4``
leaves and failed sign-off's clock-pin slew at the typical corner behind
those leaves (155.76 ps against 150). Runs 51 and 52 keep leaves of
``sg13g2_buf_8``. Each built and signed off the tracker alone (``make
signoff-trk THREADS=4``) from a fresh clone of commit a7e6049 with these
tree settings in ``flow/rls_tracker.tcl``, not committed at the time:

====  ============================  ============  ============
Run   Tree buffers                  Root          Leaves
====  ============================  ============  ============
50    buf_4, buf_8, buf_16          buf_16        buf_16
51    buf_4, buf_8                  buf_16        buf_8
52    buf_4, buf_8                  buf_8         buf_8
====  ============================  ============  ============

Run 51 ran from 07:41 to 10:25 beside runs 49 and 50, and run 52 from
10:37 to 12:35, beside run 50's release bars for part of it. Both trackers
signed off::

    SIGNOFF PASS rls_tracker: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

==========================================  ====================  ====================  ====================
Tracker                                     Run 50                Run 51                Run 52
==========================================  ====================  ====================  ====================
Placed cells, spare cells aside             48,402                48,471                48,402
Standard-cell area, spare cells aside       660,514 um2           645,974 um2           633,989 um2
Power at the sign-off workload              30.34 mW              28.15 mW              25.67 mW
Clock power (sign-off)                      11.84 mW              9.66 mW               7.20 mW
Setup, slow / hold, fast                    +0.192 / +0.070 ns    +0.135 / +0.076 ns    +0.162 / +0.063 ns
Skew inside the tracker, slow (sign-off)    0.343 ns              0.431 ns              0.437 ns
Clock slew, worst (sign-off)                121.8 ps              122.7 ps              115.5 ps
Wire length                                 2,478,968 um          2,471,686 um          2,465,710 um
==========================================  ====================  ====================  ====================

In run 51 the tree builder still placed 491 ``sg13g2_buf_16``, which drew
5.48 mW: the H-tree's upper levels and 99 delay buffers take the root
buffer. Its 738 ``sg13g2_buf_8`` drew 3.88 mW. In run 52, with an
``sg13g2_buf_8`` root, the tree is 1,227 ``sg13g2_buf_8`` and 13 SRAM
delay cells, which draw 6.96 mW, and the tracker's power falls 15.4%
below run 50's and 11.5% below release 1.0's 29.00 mW, under the target
of 26.1 mW. Its standard-cell area is 5.0% below release 1.0's, against
the target of 20%. Its hold at the fast corner, +0.063 ns, stays above
release 1.0's +0.054 ns, and the clock pins switch within sign-off's
150 ps at every corner, which run 46's ``sg13g2_buf_4`` leaves did not.

Neither run was built with the top, so the skew across both levels, the
top's timing on these trackers' views and flat timing were not measured.
Inside the tracker the skew rose by about 0.1 ns against run 50; with the
top's share of about 0.07 ns the sum would stay near 0.51 ns, under the
0.7 ns limit, but that is an estimate. Commit 9aac1a9 puts run 52's tree
into the flow after release 1.1; release 1.1 keeps the tree of run 50.
