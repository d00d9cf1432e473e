.. ============================================================================
.. release_1_0.rst  Release 1.0: release bars and hand-off views of run 33
.. ============================================================================

==============================================
 Release 1.0: Release Bars and Hand-off Views
==============================================

1. Release Commit
=================

Release 1.0 is commit 1be5751. Its build is run 33
(``runs/clean_signoff_fourth.rst``), a clean ``make -j2 signoff
THREADS=8`` of commit e2577f0, which passed sign-off at both levels and
every own check. Commit 1be5751 differs from e2577f0 only in
``README.rst``, ``runs/`` (this run's records, ``signoff.csv`` and the
pictures) and ``signoff/pending``, which it empties; the RTL, constraints,
flow, scripts and sign-off configurations are the same.

2. Release Bars
===============

Run 33's clone was moved to commit 1be5751, and ``signoff run --release``
ran at each level on run 33's build, each with its own ``--out``, side by
side. The last lines of each run:

::

    PASS  lvs          10 of 10 items passed, 570 s
    PASS  drc          3 of 3 items passed, 629 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rls_tracker: 30 passed; not applicable: frozen, rebuilt, levels, faults

::

    PASS  mutants      2 of 2 items passed, 625 s
    PASS  drc          3 of 3 items passed, 684 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lovosice: 31 passed; not applicable: frozen, rebuilt, faults

Against the sign-off runs of run 33, the release runs add ``record``,
which compares each run's main figures with ``runs/signoff.csv``. At the
top, ``levels``, which asks that the hardened tracker passed a whole run at
its own level on the same GDS and RTL, passed in both. ``frozen``,
``rebuilt`` and ``faults`` have nothing listed to judge at either level.

3. Hand-off Views
=================

``make handoff THREADS=4`` then wrote both levels' views from run 33's
build into ``build/handoff/`` in about 4 minutes, with no stage rebuilt.
Each manifest names commit 1be5751 (clean), gives ``SIGNOFF PASS`` as the
verdict of the level's sign-off report of run 33, and finds the final
database, GDS, SDC and synthesized netlist (and, at the top, the tracker's
GDS, LEF and Liberty views) the same as the files that sign-off read.

=========================  ===============  ===============
View                       rls_tracker      lovosice
=========================  ===============  ===============
GDS                        48.2 MB          70.9 MB
LEF abstract               45.5 kB          60.9 kB
Liberty, each corner       217 kB           219 kB
Netlist                    5.2 MB           1.9 MB
Power-aware netlist        6.6 MB           2.3 MB
SPEF, each corner          43.3 MB          15.5 MB
SDC, func and shift        103 kB           110 kB
=========================  ===============  ===============

4. Read-back
============

Each view was then read once as an integrator would, in fresh OpenROAD
sessions (2 threads each) with only the kit's technology LEF, cell LEF,
SRAM LEF and Liberty beside the hand-off files, and the GDS in KLayout's
Python module. The read commands were written for this read and are not
kept in the project; they are the same as those of ``handoff_read.rst``
with the port slacks of the top's stream ports added.

======================================  ======  ========  =================================================
Read                                    Errors  Warnings  Result
======================================  ======  ========  =================================================
LEF and Liberty, both levels            0       0         both LEF blocks (264 and 289 pins) and six
                                                          Liberty views (281 and 298 pins) read
Tracker netlist, SPEF, func SDC         0       0         linked; setup +0.036 ns, hold +0.171 ns at
                                                          slow, hold +0.054 ns at fast
Tracker netlist, SPEF, shift SDC        0       0         linked; setup +32.536 ns at slow
Top netlist, SPEF, func SDC             0       0         linked on the tracker's LEF and Liberty;
                                                          setup +0.134 ns at slow, hold +0.082 ns at
                                                          fast (estimate)
Top netlist, SPEF, shift SDC            0       0         setup +2.088 ns at slow (estimate)
Power-aware netlists, both levels       0       1,001     each warning is STA-0201, a VDD or VSS port
                                                          that the kit's Liberty holds as a pg_pin
GDS, both levels (KLayout)              0       --        no undefined cell; the top holds four
                                                          ``rls_tracker`` instances; 4 empty SRAM
                                                          bit-kit cells, empty in the kit's own SRAM GDS
                                                          as well
======================================  ======  ========  =================================================

``check_setup`` was clean in every timing read. No SPEF name was left
unmatched, and no driver was partly annotated. The drivers without
parasitics are the clock tree's dummy loads (235 in the tracker, 157 at
the top), and at the top also the 8 inputs that the design does not read
(``ahb_htrans[0]``, ``ahb_hwdata[31:25]``).

The stream ports of the top, read in func mode on the tracker views, have
the slacks below (ns, estimates):

==================  ===============  ===============
Ports               slow             fast
==================  ===============  ===============
``rx_data`` in      +0.134 / +0.359  +2.218 / +0.097
``rx_valid`` in     +0.255 / +1.338  +2.268 / +0.433
``wt_ready`` in     +1.640 / +0.844  +3.286 / +0.264
``rx_ready`` out    +2.106           +2.952
``wt_valid`` out    +2.810           +3.721
``wt_data`` out     +2.611           +3.686
==================  ===============  ===============

Inputs give setup / hold, outputs setup. The top's timing here reads the
tracker through its Liberty view, so its figures are estimates; flat
timing of run 33 (``runs/clean_signoff_fourth.rst``) is the check across
both levels. No view rests on a typical-only SRAM model: the kit's SRAM
Liberty has its own slow, typical and fast views, the fast one at -55 C
against -40 C for the standard cells. Chip LVS of the power-aware netlists
was not run.

5. Stricter Antenna Reading
===========================

The stricter copy of the kit's antenna deck (``clean_signoff_third.rst``,
section 5) was run once on run 33's top GDS, with KLayout in batch mode,
from 23:35 to 23:54. It reported 14 items, all in the cell
``rls_tracker`` and none at the top level: the same two gates, with the
same values, as on run 30's top GDS. Their summed ratios are 209.1 from
Metal1 to Metal4 and 217 from Metal1 to Metal5, against 200, with no
diode counted; no single layer's ratio exceeds 139. They were not
repaired. Sign-off's antenna check, which runs the kit's deck, passed at
both levels.
