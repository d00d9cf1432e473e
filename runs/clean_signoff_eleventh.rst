.. ============================================================================
.. clean_signoff_eleventh.rst  Release 1.5 build, run 68
.. ============================================================================

=================================
Release 1.5 Build, Run 68
=================================

1. Run
======

Release 1.5 changes the tracker's P update (commit bb16400,
``runs/strong_bin_mend.rst``) and keeps release 1.4's flow. Run 68 was a
clean ``make -j2 signoff THREADS=8`` of commit bb16400 in a fresh clone
beside the locked copy, from an empty build folder, with no other run
beside it. It passed sign-off at both levels and every own check in 1 hour
12 minutes::

    SIGNOFF PASS rls_tracker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lovosice: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff: both levels signed off and every own check passed

The stage times were 30 s for synthesis, 158 s for global placement,
225 s for the tree and 176 s for global routing in the tracker; the
tracker's sign-off took 795 s, the top's 742 s and the own checks 1,112 s.

2. Figures
==========

The table gives its main figures beside run 64, the build of release 1.4.
Areas and cells leave out the spare cells (``make breakdown-trk`` and a
count of the final databases).

=====================================  ======================  ======================
Figure                                 Run 64                  Run 68
=====================================  ======================  ======================
Tracker power                          25.84 mW                24.95 mW
Tracker clock tree power               6.30 mW                 5.84 mW
Tracker synthesized cells / area       44,886 / 535,093 um2    44,532 / 530,645 um2
Tracker placed cells / area            54,919 / 697,882 um2    54,337 / 689,947 um2
Tracker setup / hold WNS               +0.167 / +0.065 ns      +0.139 / +0.070 ns
Tracker clock slew, typical, worst     113.78 ps               128.36 ps
Top setup / hold WNS, tracker views    +0.113 / +0.091 ns      +0.173 / +0.091 ns
Block power                            116.1 mW                111.9 mW
Top placed cells / area                13,199 / 289,219 um2    13,144 / 287,767 um2
Flat setup, func / shift, slow         +0.167 / +5.678 ns      +0.140 / +5.431 ns
Flat hold, every corner                +0.065 ns               +0.070 ns
Flat insertion, slow                   2.906 to 3.507 ns       3.186 to 3.683 ns
Flat skew, slow / typ / fast           0.600/0.389/0.250 ns    0.497/0.292/0.194 ns
``scan_en`` change, slow, setup/hold   +13.522 / +15.622 ns    +13.353 / +15.677 ns
``scan_en`` change, fast, setup/hold   +15.912 / +16.893 ns    +15.799 / +16.932 ns
``hresetn`` recovery, slow / fast      +5.48 / +8.53 ns        +5.58 / +8.56 ns
``hresetn`` removal, slow / fast       +0.65 / +0.23 ns        +0.59 / +0.21 ns
IR added, VDD / VSS                    0.233% / 0.210%         0.194% / 0.239%
IR at sign-off, tracker / top          0.049% / 0.043%         0.048% / 0.031%
Clean make signoff                     1 h 15 min              1 h 12 min
=====================================  ======================  ======================

The draw's copy for the division by lambda is gone, so the tracker has 28
registers and one clock gate fewer (3,329 and 62), and synthesis mapped
4,448 um2 less. By ``make breakdown-trk`` the tree has 1,463 cells of
28,916 um2 at 5.84 mW against 1,527 of 30,333 um2 at 6.30 mW, with 36
delay cells and 25 delay buffers left against 41 and 29; placement repair
added 5,372 cells (3.50 mW) against 5,588 (3.80 mW).

The tracker's worst setup path runs from ``exponent[0]_reg`` to
``u_update.w_saturated_reg`` (the weight update), and its worst hold path
from ``u_state.u_wgt2.write_data[3]_reg`` to the data pin of the ``wgt2``
SRAM. Global routing had left -0.095 ns on the weight update's paths into
the output queue; the ECO took the tracker from -0.071 ns after the first
extraction to +0.139 ns in two rounds, sizing five leaf clock buffers to
``sg13g2_buf_16`` for 23 clock pins over 0.190 ns. The top's ECO read
+0.122 ns and then +0.184 ns; sign-off read +0.173 ns, worst from
``rx_data[80]`` into ``u_demux.g_lane[3].kept_reg``, and +0.091 ns of hold
from ``u_demux.g_lane[3].u_lane_skid.skid_data[20]_reg`` into
``bin_data[314]_reg``. The route stage split one data net of the top for
antenna (``net6832`` before ``wire7968/A``) and no clock net.

In flat timing the latest core flop is ``u_trk2/u1i[0]_reg`` (3.683 ns at
the slow corner) and the earliest ``u_trk0/u_update.dither[10]_reg``
(3.186 ns). The tracker's own tree spreads its sinks over 0.503 ns at the
slow corner against 0.581 ns (final clock reports), and its mean arrival
rose from 2.046 to 2.244 ns (sign-off), so the block's skew fell by
0.103 ns and its latest flop is now inside a tracker. ``hclk`` reaches its 561 flops in 1.304 to
1.444 ns (skew 0.140 ns). Flat setup is worst inside the trackers
(+0.140 ns) and flat hold too (+0.070 ns at the fast corner). The
``scan_en`` change is timed into 15,964 scan flops.

3. Not Checked
==============

The release bars and the hand-off views with their read-back are recorded
in ``release_1_5``. The stricter antenna deck was not run. The tracker's
area and starting utilization stand in ``signoff/pending``.
