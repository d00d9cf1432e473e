.. ============================================================================
.. handoff_read.rst  Read-back of the hand-off views of run 21
.. ============================================================================

=====================================
Hand-off Views of Run 21, Read Back
=====================================

``make handoff THREADS=8`` wrote both levels' views from the clean build of
run 21 (commit fee87e2) into ``build/handoff/`` in 4 minutes. That build
is not signed off (``signoff/pending``), so these are not release views.
The manifests name the commit, give ``SIGNOFF FAIL`` as the verdict of each
level's sign-off report, and find the final database, GDS and SDC the same
as the files that sign-off read.

Each view was then read once as an integrator would, in fresh sessions with
only the kit's technology LEF, cell LEF, SRAM LEF and Liberty beside the
hand-off files. The read commands were written for this read and are not
kept in the project.

======================================  ======  ========  =================================================
Read                                    Errors  Warnings  Result
======================================  ======  ========  =================================================
LEF and Liberty, both levels            0       0         both LEF blocks and six Liberty views read
Tracker netlist, SPEF, func SDC         0       0         linked; setup -0.013 ns, hold +0.171 ns at slow
Tracker netlist, SPEF, shift SDC        0       0         linked; setup +32.487 ns at slow
Top netlist, SPEF, func SDC             0       0         linked on the tracker's LEF and Liberty;
                                                          setup +0.169 ns, hold +0.284 ns at slow
Top netlist, SPEF, shift SDC            0       0         setup +2.056 ns at slow
Power-aware netlists, both levels       0       1,001     each warning is STA-0201, a VDD or VSS port
                                                          that the kit's Liberty holds as a pg_pin
GDS, both levels (KLayout)              0       --        no undefined cell; 4 empty SRAM bit-kit cells,
                                                          empty in the kit's own SRAM GDS as well
======================================  ======  ========  =================================================

``check_setup`` was clean in every timing read. No SPEF name was left
unmatched, and no driver was partly annotated. The drivers without
parasitics are the clock tree's dummy loads (234 in the tracker, 159 at the
top), and at the top also the 8 inputs that the design does not read
(``ahb_htrans[0]``, ``ahb_hwdata[31:25]``).

The top's timing here reads the tracker through its Liberty view, so its
figures are estimates. No view rests on a typical-only SRAM model: the
kit's SRAM Liberty has its own slow, typical and fast views, the fast one
at -55 C against -40 C for the standard cells. Chip LVS of the power-aware
netlists was not run.
