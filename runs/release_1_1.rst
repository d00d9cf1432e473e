.. ============================================================================
.. release_1_1.rst  Release 1.1: release bars and hand-off views of run 50
.. ============================================================================

==============================================
 Release 1.1: Release Bars and Hand-off Views
==============================================

1. Release Commit
=================

Release 1.1 is commit 8972e87. Its build is run 50
(``runs/clean_signoff_seventh.rst``), a clean ``make -j2 signoff
THREADS=8`` of commit a7e6049, which passed sign-off at both levels and
every own check. Commit 8972e87 differs from a7e6049 only in
``README.rst``, ``runs/`` (the records of runs 49 to 51, ``signoff.csv``
and the pictures) and ``signoff/pending``, which keeps the two rows of the
missed area and power targets; the RTL, constraints, flow, scripts and
sign-off configurations are the same.

2. Release Bars
===============

Run 50's clone was moved next to the project's locked copy and to commit
8972e87, and ``signoff run --release -j 5`` ran at each level on run 50's
build, each with its own ``--out``, side by side, from 10:47 to 11:02
(tracker) and 11:06 (top). The last lines of each run:

::

    PASS  mutants      2 of 2 items passed, 802 s
    PASS  drc          3 of 3 items passed, 879 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rls_tracker: 30 passed; not applicable: frozen, rebuilt, levels, faults

::

    PASS  lvs          10 of 10 items passed, 886 s
    PASS  mutants      2 of 2 items passed, 1135 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lovosice: 31 passed; not applicable: frozen, rebuilt, faults

Against the sign-off runs of run 50, the release runs add ``lock``, which
compared ``tb/`` and the limits with the locked copy and passed at both
levels, and ``record``, which compared each run's main figures with
``runs/signoff.csv``. The two rows of ``signoff/pending`` have keys of the
project's own and did not hold the release bars open. At the top,
``levels``, which asks that the hardened tracker passed a whole run at its
own level on the same GDS and RTL, passed. ``frozen``, ``rebuilt`` and
``faults`` have nothing listed to judge at either level.

3. Hand-off Views
=================

``make handoff THREADS=4`` then wrote both levels' views from run 50's
build into ``build/handoff/`` in under 3 minutes, with no stage rebuilt.
Each manifest names commit 8972e87 (clean), gives ``SIGNOFF PASS`` as the
verdict of the level's sign-off report of run 50, and finds the final
database, GDS, SDC and synthesized netlist (and, at the top, the tracker's
GDS, LEF and Liberty views) the same as the files that sign-off read.

=========================  ===============  ===============
View                       rls_tracker      lovosice
=========================  ===============  ===============
GDS                        49.8 MB          72.7 MB
LEF abstract               45.5 kB          60.7 kB
Liberty, each corner       217 kB           219 kB
Netlist                    5.2 MB           1.8 MB
Power-aware netlist        6.7 MB           2.2 MB
SPEF, each corner          44.9 MB          15.8 MB
SDC, func and shift        108 kB           112 kB
=========================  ===============  ===============

4. Read-back
============

Each view was then read once as an integrator would, in fresh OpenROAD
sessions (2 threads each) with only the kit's technology LEF, cell LEF,
SRAM LEF and Liberty beside the hand-off files, and the GDS in KLayout's
Python module. The read commands were written for this read and are not
kept in the project; they are those of ``release_1_0.rst``.

======================================  ======  ========  =================================================
Read                                    Errors  Warnings  Result
======================================  ======  ========  =================================================
LEF and Liberty, both levels            0       0         both LEF blocks (1,320.00 x 1,050.84 um, 264
                                                          pins; 2,820.96 x 2,381.28 um, 289 pins) and six
                                                          Liberty views (281 and 298 pins) read
Tracker netlist, SPEF, func SDC         0       1         linked; setup +0.192 ns, hold +0.170 ns at
                                                          slow, hold +0.072 ns at fast
Tracker netlist, SPEF, shift SDC        0       1         linked; setup +32.692 ns at slow
Top netlist, SPEF, func SDC             0       1         linked on the tracker's LEF and Liberty;
                                                          setup +0.258 ns at slow, hold +0.092 ns at
                                                          fast (estimate)
Top netlist, SPEF, shift SDC            0       1         setup +2.028 ns at slow (estimate)
Power-aware netlists, both levels       0       1,001     each warning is STA-0201, a VDD or VSS port
                                                          that the kit's Liberty holds as a pg_pin
GDS, both levels (KLayout)              0       --        no undefined cell; the top holds four
                                                          ``rls_tracker`` instances; 4 empty SRAM
                                                          bit-kit cells, empty in the kit's own SRAM GDS
                                                          as well
======================================  ======  ========  =================================================

The one warning of each timing read is ``check_setup``'s, for the clock
pins of the spare flops, which are unclocked by design: 51 in the tracker
and 15 at the top. No SPEF name was left unmatched, and no driver was
partly annotated. The drivers without parasitics are the clock tree's
dummy loads (261 in the tracker, 174 at the top), the unconnected outputs
of the spare cells (459 and 135), and at the top the 8 inputs that the
design does not read (``ahb_htrans[0]``, ``ahb_hwdata[31:25]``).

The stream ports of the top, read in func mode on the tracker views, have
the slacks below (ns, estimates), with release 1.0's beside them:

==================  ===============  ===============  ===============  ===============
Ports               slow, 1.1        fast, 1.1        slow, 1.0        fast, 1.0
==================  ===============  ===============  ===============  ===============
``rx_data`` in      +0.258 / +0.375  +2.270 / +0.102  +0.134 / +0.359  +2.218 / +0.097
``rx_valid`` in     +0.535 / +1.184  +2.352 / +0.378  +0.255 / +1.338  +2.268 / +0.433
``wt_ready`` in     +1.592 / +0.763  +3.267 / +0.246  +1.640 / +0.844  +3.286 / +0.264
``rx_ready`` out    +1.980           +2.916           +2.106           +2.952
``wt_valid`` out    +2.885           +3.743           +2.810           +3.721
``wt_data`` out     +2.544           +3.635           +2.611           +3.686
==================  ===============  ===============  ===============  ===============

Inputs give setup / hold, outputs setup. The top's timing here reads the
tracker through its Liberty view, so its figures are estimates; flat
timing of run 50 (``runs/clean_signoff_seventh.rst``) is the check across
both levels. No view rests on a typical-only SRAM model: the kit's SRAM
Liberty has its own slow, typical and fast views, the fast one at -55 C
against -40 C for the standard cells. Chip LVS of the power-aware netlists
was not run.

5. Stricter Antenna Reading
===========================

The stricter copy of the kit's antenna deck (``clean_signoff_third.rst``,
section 5) was run once on run 50's top GDS, with KLayout in batch mode,
from 10:48 to 11:12. It reported 22 items, all in the cell
``rls_tracker`` and none at the top level: two gates, each at a summed
ratio of about 209 against 200 with no diode counted: one at (13.0,
123.5) um in the tracker, whose sum passes 200 at Metal2 (209.5), and one
at (657.4, 119.3) um, whose sum passes it at Metal3 (209.2). They are not the two gates of release
1.0, whose sums reached 217. They were not repaired. Sign-off's antenna
check, which runs the kit's deck, passed at both levels.
