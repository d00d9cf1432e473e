.. ============================================================================
.. release_1_2.rst  Release 1.2: release bars and hand-off views of run 53
.. ============================================================================

==============================================
 Release 1.2: Release Bars and Hand-off Views
==============================================

1. Release Commit
=================

Release 1.2 is commit 81aaf08. Its build is run 53
(``runs/clean_signoff_eighth.rst``), a clean ``make -j2 signoff
THREADS=8`` of commit b0c47f7, which passed sign-off at both levels and
every own check. Commit 81aaf08 differs from b0c47f7 only in
``README.rst``, ``runs/`` (the record of run 53, ``signoff.csv`` and the
pictures) and ``signoff/pending``, which keeps the row of the missed area
target; the RTL, constraints, flow, scripts and sign-off configurations
are the same.

2. Release Bars
===============

Run 53's clone, beside the project's locked copy, was moved to commit
81aaf08, and ``signoff run --release -j 5`` ran at each level on run 53's
build, each with its own ``--out``, side by side, from 23:48:50 to
00:08:17 (tracker) and 00:12:56 (top). The last lines of each run:

::

    PASS  drc          3 of 3 items passed, 1160 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rls_tracker: 30 passed; not applicable: frozen, rebuilt, levels, faults

::

    PASS  lvs          10 of 10 items passed, 1082 s
    PASS  mutants      2 of 2 items passed, 1440 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lovosice: 31 passed; not applicable: frozen, rebuilt, faults

Against run 53's sign-off runs, the release runs add ``record``, which
compared each run's main figures with ``runs/signoff.csv`` and passed. The
row of ``signoff/pending`` has a key of the project's own and did not hold
the release bars open. ``frozen``, ``rebuilt`` and ``faults`` have nothing
listed to judge at either level.

3. Hand-off Views
=================

``make handoff`` then wrote both levels' views from run 53's build into
``build/handoff/`` from 23:49:18 to 23:54:41, with no stage rebuilt. Each
manifest names commit 81aaf08 (clean) and gives ``SIGNOFF PASS`` as the
verdict of the level's sign-off report of run 53. At the top it finds the
final database, GDS, SDC, synthesized netlist and the tracker's GDS, LEF
and Liberty views the same as the files that sign-off read. The tracker's
manifest finds its database, GDS, SDC and netlist the same, and lists its
LEF and Liberty views as not recorded, since the tracker's own sign-off
does not read them. Every file matches its manifest's size and SHA-256.

=========================  ===============  ===============
View                       rls_tracker      lovosice
=========================  ===============  ===============
GDS                        50.0 MB          72.9 MB
LEF abstract               45.7 kB          60.7 kB
Liberty, each corner       217 kB           219 kB
Netlist                    5.2 MB           1.8 MB
Power-aware netlist        6.7 MB           2.2 MB
SPEF, each corner          44.9 MB          15.7 MB
SDC, func and shift        99.9 kB          113 kB
=========================  ===============  ===============

4. Read-back
============

Each view was then read once as an integrator would, in fresh OpenROAD
sessions (2 threads each) with only the kit's technology LEF, cell LEF,
SRAM LEF and Liberty from ``$PDK_ROOT/ihp-sg13g2/libs.ref`` beside the
hand-off files, and the GDS in KLayout's Python module. The read commands
were written for this read and are not kept in the project.

======================================  ======  ========  =================================================
Read                                    Errors  Warnings  Result
======================================  ======  ========  =================================================
LEF and Liberty, both levels            0       0         both LEF blocks (1,320.00 x 1,050.84 um, 264
                                                          pins; 2,820.96 x 2,381.28 um, 289 pins) and six
                                                          Liberty views (281 and 298 pins) read
Tracker netlist, SPEF, func SDC         0       1         linked; setup -0.038 ns at slow (4 endpoints),
                                                          hold +0.206 ns at slow, +0.040 ns at fast
Tracker netlist, SPEF, shift SDC        0       1         linked; setup +32.462 ns at slow
Top netlist, SPEF, func SDC             0       1         linked on the tracker's LEF and Liberty;
                                                          setup +0.078 ns at slow, hold +0.062 ns at
                                                          fast (estimate)
Top netlist, SPEF, shift SDC            0       1         setup +2.130 ns at slow (estimate)
Power-aware netlists, both levels       0       1,001     STA-0201 for the VDD and VSS pins of every cell,
                                                          which the kit's Liberty does not declare; the
                                                          tool stops printing at 1,000
GDS, both levels (KLayout)              0       --        no undefined cell; the top holds four
                                                          ``rls_tracker`` instances; 4 empty SRAM
                                                          bit-kit cells in each file
======================================  ======  ========  =================================================

The tracker's setup at the slow corner reads -0.038 ns, against sign-off's
+0.173 ns, at ``ei[0]_reg``, ``ei[7]_reg``,
``u_state.u_wgt1.write_data[18]_reg`` and ``ei[8]_reg``. The cause is the
standard-cell Liberty. The flow and sign-off time with the copy in the
flow's platform folder, revision 0.1.3 (June 2025), and the kit's
``libs.ref`` holds revision 0.1.4 (November 2025). The same session with
revision 0.1.3 in place of 0.1.4, and nothing else changed, read setup
+0.173 ns and hold +0.235 ns at slow and +0.070 ns at fast, exactly
sign-off's figures. Release 1.2 is therefore signed off on revision 0.1.3
and misses setup by 38 ps in four tracker endpoints on revision 0.1.4,
where the top's worst input path (``rx_data[81]``) keeps +0.078 ns. The
item is open in ``signoff/pending``. The SRAM Liberty is the same in both
folders.

The one warning of each timing read is ``check_setup``'s, for the clock
pins of the spare flops, which are unclocked by design: 51 in the tracker
and 15 at the top. No SPEF name was left unmatched, and no driver was
partly annotated. The drivers without parasitics are the clock tree's
dummy loads (261 in the tracker, 172 at the top), the unconnected outputs
of the spare cells (459 and 135), and at the top the 8 inputs that the
design does not read (``ahb_htrans[0]``, ``ahb_hwdata[31:25]``). The
typical SPEF was not read.

The stream ports of the top, read in func mode on the tracker views with
revision 0.1.4, have the slacks below (ns, estimates):

==================  ===============  ===============
Ports               slow             fast
==================  ===============  ===============
``rx_data`` in      +0.078 / +0.361  +2.175 / +0.062
``rx_valid`` in     +0.505 / +0.999  +2.321 / +0.300
``wt_ready`` in     +1.635 / +0.692  +3.241 / +0.201
``rx_ready`` out    +1.961           +2.913
``wt_valid`` out    +3.010           +3.798
``wt_data`` out     +2.461           +3.619
==================  ===============  ===============

Inputs give setup / hold, outputs setup. The SRAM's fast Liberty is at
-55 C against -40 C for the standard cells. Chip LVS of the power-aware
netlists was not run.

5. Stricter Antenna Reading
===========================

The stricter copy of the kit's antenna deck (``clean_signoff_third.rst``,
section 5) was run once on run 53's top GDS, with KLayout in batch mode,
from 23:52:53 to 00:20:51. It reported 10 items, all in the cell
``rls_tracker`` and none at the top level: one gate at about (657.4,
119.2) um in the tracker, at a summed ratio of 210.37 against 200 with no
diode counted, which passes 200 at Metal3 (Metal3 190.06, Metal2 19.41,
Metal1 0.91). It lies under the ``A_WEN`` pin of ``u_state.u_pdiag``, by
position. It is the gate at (657.4, 119.3) um of release 1.1, at 209.2
then; the other gate of release 1.1, at (13.0, 123.5) um, is gone. It was
not repaired. Sign-off's antenna check passes both levels.
