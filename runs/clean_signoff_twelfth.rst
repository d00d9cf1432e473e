.. ============================================================================
.. clean_signoff_twelfth.rst  Release 1.6 build, run 73
.. ============================================================================

=================================
Release 1.6 Build, Run 73
=================================

1. Run
======

Release 1.6 keeps release 1.5's RTL and adds antenna diodes at the edges
of the hardened blocks (``antenna_diodes``). Run 73 was a clean ``make -j2
signoff THREADS=8`` of commit 8bd4b37 in a fresh clone beside the locked
copy, from an empty build folder. It passed sign-off at both levels and
every own check in 1 hour 47 minutes, with short read-back trials of
run 71's tracker views beside it::

    SIGNOFF PASS rls_tracker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lovosice: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff: both levels signed off and every own check passed

The stage times were 39 s for synthesis, 196 s for global placement,
257 s for the tree, 217 s for global routing, 990 s for detailed routing
and 686 s for the ECO in the tracker, and 131 s, 48 s, 82 s, 657 s and
145 s for the same stages at the top; the tracker's sign-off took 1,137 s,
the top's 1,001 s and the own checks 2,792 s.

Both final databases have the SHA-256 of run 71's (tracker
``dec0e4a07440...``, top ``40c5cb3aa0b7...``), and the tracker's netlist
and its three Liberty views that of run 70's. The flow repeats at a fixed
thread count, so run 71's layouts and figures are run 73's.

2. Figures
==========

Areas and cells leave out the spare cells (a count of the final
databases). ``make breakdown-trk`` was not run on run 73.

=====================================  ======================  ======================
Figure                                 Run 68 (release 1.5)    Run 73
=====================================  ======================  ======================
Tracker power                          24.95 mW                25.04 mW
Tracker placed cells / area            54,337 / 689,947 um2    55,579 / 697,650 um2
Antenna diodes in a tracker / top      27 / --                 1,250 / 1,089
Tracker setup / hold WNS               +0.139 / +0.070 ns      +0.179 / +0.075 ns
Tracker wire length                    2,644,300 um            2,651,720 um
Top setup / hold WNS, tracker views    +0.173 / +0.091 ns      +0.225 / +0.089 ns
Block power                            111.9 mW                113.0 mW
Top placed cells / area                13,144 / 287,767 um2    13,213 / 289,845 um2
Top wire length                        1,182,526 um            1,206,750 um
Flat setup, func / shift, slow         +0.140 / +5.431 ns      +0.179 / +5.988 ns
Flat hold, every corner                +0.070 ns               +0.075 ns
Flat insertion, slow                   3.186 to 3.683 ns       3.173 to 3.649 ns
Flat skew, slow / typ / fast           0.497/0.292/0.194 ns    0.476/0.294/0.196 ns
``scan_en`` change, slow, setup/hold   +13.353 / +15.677 ns    +13.121 / +15.717 ns
``scan_en`` change, fast, setup/hold   +15.799 / +16.932 ns    +15.773 / +16.922 ns
``hresetn`` recovery, slow / fast      +5.58 / +8.56 ns        +5.65 / +8.59 ns
``hresetn`` removal, slow / fast       +0.59 / +0.21 ns        +0.92 / +0.31 ns
IR added, VDD / VSS                    0.194% / 0.239%         0.298% / 0.241%
IR at sign-off, tracker / top          0.048% / 0.031%         0.093% / 0.044%
Stricter antenna reading               fail, 324.30 (run 69)   0 fail, 1 gate at 200.05
Clean make signoff                     1 h 12 min              1 h 47 min
=====================================  ======================  ======================

The ``hresetn`` figures are sign-off's func-mode recovery and removal
slacks from that port (``timing/func/*/sta.tsv``). The stricter antenna
reading (``make antenna-gds``, part of the own checks) marked nothing on
the tracker's GDS and, on the top's, one gate over a summed ratio of 200:
the input of the placement buffer ``place6504`` (net ``net2172``, a top
net; Metal3 190.00, summed 200.05, reported as three polygons), listed
as a miss that stands (deck time 1,014 s on the top).

3. Not Checked
==============

The release bars and the hand-off views with their read-back are recorded
in ``release_1_6``. The pictures in ``runs/`` are run 73's. The tracker's
area and starting utilization stand in ``signoff/pending``; the diode
pile-up of ``antenna_diodes`` (section 5) is unchanged, since the layouts
are run 71's.
