.. ============================================================================
.. release_1_6.rst  Release bars, hand-off views and read-back of 1.6
.. ============================================================================

=================================================
Release 1.6: Release Bars, Views and Read-Back
=================================================

1. Release Bars
===============

``signoff run --release`` ran on run 73's build with the clone at commit
f906151, which records run 73 (``runs/signoff.csv``) and adds the
read-back scripts, beside the locked copy. Each level had a folder of its
own (``--out build/release/NAME``), both side by side::

    SIGNOFF PASS rls_tracker: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS lovosice: 31 passed; not applicable: frozen, rebuilt, faults

Both record checks compared their figures with ``runs/signoff.csv`` and
passed (16 and 17 items).

2. Hand-off Views
=================

``make handoff THREADS=8`` on the same build wrote the views of both levels
in 4 minutes 14 seconds, beside the release bars, with no stage rebuilt.
Each manifest names commit f906151 (clean) and the sign-off verdict, and
finds the database, GDS, SDC, netlist and tracker views of sign-off
unchanged. The views are not committed.

3. Read-Back
============

``make readback`` (``scripts/readback.sh``, 4 sessions side by side, one
thread each) read each level's views in fresh OpenROAD sessions, one a
corner, with the kit's technology, standard-cell and SRAM LEFs, the SRAM's
Liberty and, at the top, the tracker's hand-off LEF and Liberty: the
view's LEF, netlist, SPEF and func SDC, linked and timed with propagated
clocks. No session printed an error or a warning. The drivers left without
parasitics are those with no load (901 in the tracker, 306 at the top).

=================================  ===============  ===============  ======================
Level, corner, check               Liberty 0.1.3    Liberty 0.1.4    Release 1.5 on 0.1.4
=================================  ===============  ===============  ======================
``rls_tracker``, slow, setup       +0.179 ns        -0.021 ns        -0.061 ns
``rls_tracker``, fast, hold        +0.075 ns        +0.059 ns        +0.044 ns
``lovosice``, slow, setup          +0.226 ns        +0.093 ns        +0.052 ns
``lovosice``, fast, hold           +0.089 ns        +0.067 ns        +0.067 ns
=================================  ===============  ===============  ======================

On revision 0.1.3 of the standard-cell Liberty, which the flow and
sign-off use, the read gives sign-off's figures (the top's setup 1 ps
over sign-off's +0.225 ns). On revision 0.1.4 from the kit's ``libs.ref``
the tracker's setup is still below zero and stays open in
``signoff/pending``. The GDS files were not opened in KLayout for this
record beyond the stricter antenna reading of the own checks, which read
both.
