.. ============================================================================
.. release_1_5.rst  Release bars, hand-off views and read-back of 1.5
.. ============================================================================

=================================================
Release 1.5: Release Bars, Views and Read-Back
=================================================

1. Release Bars
===============

``signoff run --release`` ran on run 68's build with the clone at commit
311e2fb, which records run 68, beside the locked copy. Each level had a
folder of its own (``--out build/release/NAME``)::

    SIGNOFF PASS rls_tracker: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lovosice: 31 passed; not applicable: frozen, rebuilt, faults

Both record checks compared their figures with ``runs/signoff.csv`` and
passed (16 and 17 items).

2. Hand-off Views
=================

``make handoff THREADS=8`` on the same build wrote the views of both levels
in 1 minute 28 seconds with no stage rebuilt. Each manifest names commit
311e2fb (clean) and the sign-off verdict, and finds the database, GDS, SDC
and netlist of sign-off unchanged. The views are not committed.

3. Read-Back
============

Each level's views were read in fresh OpenROAD sessions, one a corner, with
the kit's technology, standard-cell and SRAM LEFs, the SRAM's Liberty and
the tracker's LEF and Liberty at the top: the view's LEF, netlist, SPEF and
func SDC, linked and timed with propagated clocks. No session printed an
error or a warning. The drivers left without parasitics are those with no
load (890 in the tracker, 297 at the top), as in sign-off. With revision
0.1.3 of the standard-cell Liberty, which the flow and sign-off use, the
read gave sign-off's figures, but for the top's setup, 1 ps under
sign-off's +0.173 ns. With revision 0.1.4 from the kit's ``libs.ref`` it
did not.

=================================  ===============  ===============  ======================
Level, corner, check               Liberty 0.1.3    Liberty 0.1.4    Release 1.4 on 0.1.4
=================================  ===============  ===============  ======================
``rls_tracker``, slow, setup       +0.139 ns        -0.061 ns        -0.075 ns
``rls_tracker``, fast, hold        +0.070 ns        +0.044 ns        +0.051 ns
``lovosice``, slow, setup          +0.172 ns        +0.052 ns        +0.006 ns
``lovosice``, fast, hold           +0.091 ns        +0.067 ns        +0.070 ns
=================================  ===============  ===============  ======================

The tracker's setup on revision 0.1.4 is better than release 1.4's and
still below zero, and stays open in ``signoff/pending``. Hold on revision
0.1.4 is positive at both levels, 7 ps (tracker) and 3 ps (top) under
release 1.4's. Both GDS files were read in KLayout: one top cell each
(``rls_tracker``, 202 cells; ``lovosice``, 212 cells), and no empty cell
but four of the SRAM's own bit-cell edge cells, which the kit's GDS holds
empty too. The stricter antenna deck was not run.
