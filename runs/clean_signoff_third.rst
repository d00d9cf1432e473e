.. ============================================================================
.. clean_signoff_third.rst  Third clean make signoff
.. ============================================================================

===================================
Run 30: Third Clean make signoff
===================================

1. Run
======

``make -j2 signoff THREADS=8`` ran from a fresh clone of commit 5bf9f05,
with ``build/`` linked to an empty folder, from 16:30 to 18:31 (2 hours 1
minute). Stage wall times in seconds:

=============  =======  =======  =====  ======  =======  =====  =====  ======  ========
Level          synth    g.place  place  cts     g.route  route  eco    finish  sign-off
=============  =======  =======  =====  ======  =======  =====  =====  ======  ========
rls_tracker    58       229      27     236     264      1588   902    72      1757
lovosice       8        156      11     56      122      1558   31     43      1755
=============  =======  =======  =====  ======  =======  =====  =====  ======  ========

The own checks took 1,837 s and ran beside the top's sign-off.

The tracker's ECO repeated runs 24 and 29:

::

    eco round 0 extracted: slow setup WNS -0.062 ns, fast hold WNS 0.021 ns, 1 slew and capacitance violations, 0 antenna violations
    eco round 1 extracted: slow setup WNS 0.067 ns, fast hold WNS 0.038 ns, 0 slew and capacitance violations, 0 antenna violations
    eco round 2 extracted: slow setup WNS 0.036 ns, fast hold WNS 0.038 ns, 0 slew and capacitance violations, 0 antenna violations

The top, on the new tracker views, was a different layout from run 21's.
Its route stage again left one net that the diodes did not mend, this time
the scan input ``scan_in[3]`` at the input of ``wire6424``, and split it:

::

    antenna: scan_in[3] split at 1340.422 201.36 before wire6424/A onto route1_antenna_net_06743, with 0 diodes
    route: 0 router violations after 3 antenna rounds and 1 splits
    eco round 0 extracted: slow setup WNS 0.107 ns, fast hold WNS 0.069 ns, 0 slew and capacitance violations, 0 antenna violations

2. Sign-off
===========

Both levels signed off:

::

    SIGNOFF PASS rls_tracker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lovosice: 30 passed; not applicable: frozen, rebuilt, faults, record

==========================  ==============  ==============
Figure                      rls_tracker     lovosice
==========================  ==============  ==============
Setup slack, slow           +0.036 ns       +0.053 ns
Hold slack, fast            +0.054 ns       +0.082 ns
Power (sign-off workload)   29.0 mW         128.7 mW
IR drop (sign-off)          0.051%          0.042%
Placed cells                48,704          14,104
Cell area                   667,251 um2     295,965 um2
Die area                    1,407,067 um2   6,802,801 um2
==========================  ==============  ==============

The top's setup and hold are read on the tracker views. The antenna check
passed at the top, and DRC and LVS passed at both levels.
``runs/signoff.csv`` holds this run's figures.

3. Own Checks
=============

Every own check passed except flat timing, which missed by 0.042 ns at the
slow corner in func mode:

::

    mode   corner setup_wns setup_tns  hold_wns  hold_tns   ins_min   ins_max      skew   time  result
    func   slow     -0.042    -0.042     0.171     0.000     3.197     3.650     0.452     76  FAIL
    func   typ       1.445     0.000     0.102     0.000     1.998     2.291     0.293     73  PASS
    func   fast      2.116     0.000     0.054     0.000     1.383     1.628     0.245     82  PASS
    shift  slow      2.084     0.000     0.171     0.000     3.197     3.650     0.452     95  PASS
    shift  typ       3.062     0.000     0.102     0.000     1.998     2.291     0.293     71  PASS
    shift  fast      3.520     0.000     0.054     0.000     1.383     1.628     0.245     81  PASS

Scan shift passed on 8 chains of the tracker and 9 of the top, the added
IR drop was 0.173% (VDD) and 0.178% (VSS), and TM2.bR found no violation.

The one failing endpoint is ``u_demux.g_lane[2].kept_reg/D`` from the
input ``rx_data[80]``. Its input delay of 3.8 ns is taken at the mean
clock arrival, which the SDC finds with the sign-off's ``at_mean_arrival``.
The top's sign-off, which sees the trackers through their views, takes
``wt_data[51]_reg/CLK`` as that reference (3.365 ns) and measures +0.053
ns. Flat timing sees every tracker register and takes
``u_trk1/g_mul[4].u_mul.product[26]_reg/CLK`` (3.459 ns), so the input
arrives 0.094 ns later and the path misses by 0.042 ns. The data path and
the capture clock (3.009 ns on the spine's register tree) are the same in
both. The top's repair and sign-off therefore work against a mean arrival
that is about 0.1 ns earlier than the whole block's.

4. Run 31: The Top's ECO at 0.15 ns
===================================

Run 31 repeated the top's ECO on run 30's routed top (``9_route.odb``, 8
threads) with the setup margin raised from 0.05 to 0.15 ns, then its
finish and GDS, and timed both levels flat with run 30's tracker. The ECO
sized in one round and, since that round rerouted, also routed the eight
clock nets with a non-default rule again:

::

    eco round 0 extracted: slow setup WNS 0.107 ns, fast hold WNS 0.069 ns, 0 slew and capacitance violations, 0 antenna violations
    eco round 1: 10 nets rerouted
    eco round 1 extracted: slow setup WNS 0.188 ns, fast hold WNS 0.069 ns, 0 slew and capacitance violations, 0 antenna violations

Every driver was fully annotated. Flat timing then passed:

::

    mode   corner setup_wns setup_tns  hold_wns  hold_tns   ins_min   ins_max      skew   time  result
    func   slow      0.036     0.000     0.171     0.000     3.198     3.649     0.451     80  PASS
    func   typ       1.472     0.000     0.102     0.000     1.998     2.291     0.293     82  PASS
    func   fast      2.129     0.000     0.054     0.000     1.383     1.627     0.244     84  PASS
    shift  slow      2.084     0.000     0.171     0.000     3.198     3.649     0.451     75  PASS
    shift  typ       3.062     0.000     0.102     0.000     1.998     2.291     0.293     77  PASS
    shift  fast      3.520     0.000     0.054     0.000     1.383     1.627     0.244     96  PASS

The worst flat path is now the tracker's own (+0.036 ns). The setting is
committed in ``flow/lovosice.tcl`` (ECO section); it has not been through a
clean build, so the flat-timing row stays in ``signoff/pending``.

Run 31's top was then given the whole sign-off (``signoff run
signoff/lovosice.toml``, own ``--out``) in a scratch clone of commit
5bf9f05 with run 30's tracker and its sign-off. Every check passed but
``record``, which compares the figures with that clone's
``runs/signoff.csv``; that file still held runs 12 and 13 (for example
15,546 timed endpoints against 12,871 measured), so the failure is of the
scratch folder, not of the layout:

::

    PASS  antenna, routing, lvs, drc, slack, electrical, ir, levels, goals (30 checks in all)
    FAIL  record
    SIGNOFF FAIL lovosice (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

Top setup on the tracker views rose from +0.053 to +0.134 ns, hold stayed
at +0.082 ns, and the cell area grew by 5 um2. The ECO's reroute of the
rule nets passed routing, LVS and DRC here.

5. Stricter Antenna Reading
===========================

The kit's antenna deck counts a diode that only a higher metal joins to a
gate. A copy of it that gives such a diode no credit was run with KLayout
on the merged top GDS of run 21 and of run 30, as a probe; it is not one of
the project's checks. On run 21 it marked the gate of ``output2130`` (the
antenna net of run 21) and the two tracker gates below. On run 30 it marked
nothing at the top level, and two gates inside ``rls_tracker``, each
reported once per layer from the first layer over the limit:

==================================  ==============================  ================
Gate polygons in rls_tracker, um    Summed ratio (largest layer)    Layers marked
==================================  ==============================  ================
(57.9, 938.9) and (57.9, 940.6)     209.1 to Metal4 (Metal3 139)    Metal4 and up
(653.8, 960.0) and (653.8, 962.0)   217.0 to Metal5 (Metal3 117)    Metal5 and up
==================================  ==============================  ================

Sign-off's antenna and DRC checks pass both levels. The two gates were not traced to their nets
and not repaired.

6. Release Bars on Run 30's Tracker
===================================

``signoff run signoff/rls_tracker.toml --release`` (own ``--out``) was run
on run 30's tracker in its clean clone, with the ``runs/signoff.csv`` that
run 30 recorded, to see the release bars ahead of a release. It passed:

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rls_tracker: 30 passed; not applicable: frozen, rebuilt, levels, faults

This is not a release: run 30 failed an own check (flat timing), and the
top's release bars were not run.
