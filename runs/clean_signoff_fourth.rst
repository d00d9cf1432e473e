.. ============================================================================
.. clean_signoff_fourth.rst  Fourth and fifth clean make signoff
.. ============================================================================

=====================================================
 Runs 32 and 33: Fourth and Fifth Clean make signoff
=====================================================

1. Run 32
=========

``make -j2 signoff THREADS=8`` ran from a fresh clone of commit a8bbff6,
which has the top's ECO setup margin of 0.15 ns, with ``build/`` linked to
an empty folder, from 18:53. The tracker signed off:

::

    SIGNOFF PASS rls_tracker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run was stopped while the top was in its route stage, and was not
resumed. No top figure of run 32 is recorded.

2. Run 33
=========

``make -j2 signoff THREADS=8`` ran from a fresh clone of commit e2577f0,
with ``build/`` linked to an empty folder, from 20:51 to 22:58 (2 hours 7
minutes). Commit e2577f0 differs from a8bbff6 only in ``README.rst`` and
``runs/``. Stage wall times in seconds:

=============  =======  =======  =====  ======  =======  =====  =====  ======  ========
Level          synth    g.place  place  cts     g.route  route  eco    finish  sign-off
=============  =======  =======  =====  ======  =======  =====  =====  ======  ========
rls_tracker    45       177      30     214     246      1446   855    70      1532
lovosice       5        104      9      66      118      1323   263    39      1985
=============  =======  =======  =====  ======  =======  =====  =====  ======  ========

The own checks took 2,128 s and ran beside the top's sign-off.

The tracker's ECO repeated runs 24, 29 and 30 round for round:

::

    eco round 0 extracted: slow setup WNS -0.062 ns, fast hold WNS 0.021 ns, 1 slew and capacitance violations, 0 antenna violations
    eco round 1: 17 nets rerouted
    eco round 1 extracted: slow setup WNS 0.067 ns, fast hold WNS 0.038 ns, 0 slew and capacitance violations, 0 antenna violations
    eco round 2: 10 nets rerouted
    eco round 2 extracted: slow setup WNS 0.036 ns, fast hold WNS 0.038 ns, 0 slew and capacitance violations, 0 antenna violations

The top's route stage split the same net as in run 30, and its ECO, now
at 0.15 ns, repeated run 31:

::

    antenna: scan_in[3] split at 1340.422 201.36 before wire6424/A onto route1_antenna_net_06743, with 0 diodes
    route: 0 router violations after 3 antenna rounds and 1 splits
    eco round 0 extracted: slow setup WNS 0.107 ns, fast hold WNS 0.069 ns, 0 slew and capacitance violations, 0 antenna violations
    eco round 1: 10 nets rerouted
    eco round 1 extracted: slow setup WNS 0.188 ns, fast hold WNS 0.069 ns, 0 slew and capacitance violations, 0 antenna violations

3. Sign-off
===========

Both levels signed off:

::

    SIGNOFF PASS rls_tracker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lovosice: 30 passed; not applicable: frozen, rebuilt, faults, record

==========================  ==============  ==============
Figure                      rls_tracker     lovosice
==========================  ==============  ==============
Setup slack, slow           +0.036 ns       +0.134 ns
Hold slack, fast            +0.054 ns       +0.082 ns
Power (sign-off workload)   29.0 mW         128.7 mW
IR drop (sign-off)          0.051%          0.042%
Placed cells                48,704          14,104
Cell area                   667,251 um2     295,970 um2
Die area                    1,407,067 um2   6,802,801 um2
Mean clock arrival, slow    2.344 ns        3.204 ns
Clock skew (sign-off)       0.264 ns        0.256 ns
==========================  ==============  ==============

The top's setup and hold are read on the tracker views. The antenna check
passed at the top, and DRC and LVS passed at both levels.
``runs/signoff.csv`` holds this run's figures; against run 30 only the
top's setup slack, hold slack and cell area changed.

4. Own Checks
=============

Every own check passed:

::

    own checks: all passed
    signoff: both levels signed off and every own check passed

Flat timing of both levels:

::

    mode   corner setup_wns setup_tns  hold_wns  hold_tns   ins_min   ins_max      skew   time  result
    func   slow      0.036     0.000     0.171     0.000     3.198     3.649     0.451    117  PASS
    func   typ       1.472     0.000     0.102     0.000     1.998     2.291     0.293     93  PASS
    func   fast      2.129     0.000     0.054     0.000     1.383     1.627     0.244     97  PASS
    shift  slow      2.084     0.000     0.171     0.000     3.198     3.649     0.451     89  PASS
    shift  typ       3.062     0.000     0.102     0.000     1.998     2.291     0.293     89  PASS
    shift  fast      3.520     0.000     0.054     0.000     1.383     1.627     0.244     84  PASS

The worst flat setup path at slow in func mode is now the tracker's own
(+0.036 ns, as in the tracker's sign-off). Scan shift passed on 8 chains
of the tracker and 9 of the top (7 chains of 1,873 flops, one of 1,844 and
the ``hclk`` chain of 560). The added IR drop was 0.173% (VDD) and 0.178%
(VSS), TM2.bR found no violation in either GDS, the floorplan and
withdrawn-macro checks passed, and xcheck passed.

This closes the flat-timing miss of run 30, and ``signoff/pending`` is
empty.
