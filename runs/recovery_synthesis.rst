.. ============================================================================
.. recovery_synthesis.rst  Area-oriented mapping of the tracker
.. ============================================================================

===========================================
Runs 35 to 39: Mapping the Tracker for Area
===========================================

1. Cause
========

Release 1.0 mapped the tracker with ABC's delay-oriented script followed by
buffering and sizing (``map -B 0.9; buffer -c; upsize -c; dnsize -c``) and
Kogge-Stone carry units everywhere. The floorplan removes ABC's 9,865
buffers, but the upsized gates stay, and the floorplan took 485,495 um2 of
cells. A plain mapping of the same RTL had given 10,000 cells fewer (run 1).
Synthesis runs in under a minute, so each mapping below was taken through
global placement and placement of the tracker, and judged there against
run 33 at the slow corner.

2. Runs
=======

Runs 35 to 39 used the flow of commit e1d0b84 with the data transition
limit of 0.75 ns, a setup margin of 0.1 ns and a slew margin of 10% before
routing (``recovery_timing``); the flow later raised the slew margin to
20%. Each
changed only the synthesis script. Run 37 stopped at synthesis. The cell
area is that of the floorplan, after ABC's buffers are removed, and the
placed area that of the ``place`` stage. Neither includes the SRAMs.

====  ===================================  =======  =========  ===========  ========  ========
Run   Mapping                              Carry    Cells      Area um2     GP WNS    Place
====  ===================================  =======  =========  ===========  ========  ========
33    delay, buffered and upsized          KS       38,540     485,495      +0.072    +0.017
35    area (``&nf``)                       BK       28,530     420,669      -2.531    -2.969
36    area under the target (``map {D}``)  BK       32,329     432,780      -1.716    -1.191
37    per unit, kept hierarchy             KS, BK   41,099     500,496      --        --
38    area under 5.0 ns (``map {D}``)      KS       35,671     453,531      -1.140    -0.309
39    delay, no buffering or upsizing      KS       38,540     475,587      +0.147    +0.108
====  ===================================  =======  =========  ===========  ========  ========

KS is the Kogge-Stone carry unit and BK Yosys's own Brent-Kung one. The
placed cell areas were 603,555 um2 in run 33 and 569,125, 575,779,
587,719 and 598,273 um2 in runs 35, 36, 38 and 39.

The area-oriented scripts gave the smallest netlists, but their slowest
placed paths ran from the multipliers' product registers through the sum
network (``g_mul`` to ``t2i``, ``u2r`` and ``u1r``) and from the reciprocal's
``exponent`` into the weight update, and placement repair could not close
them. In run 36 it strung dozens of ``rebuffer`` cells on one path into
``u2r[8]``. ABC's timing sees neither wires nor fanout buffers, and it read
the unbuffered netlists at 57 to 90 ns, so its delay target (``-D``) did
not steer the mapping. ``&nf`` gave the same netlist at 7.5 and 5.0 ns,
and ``map {D}`` netlists within 10 um2 of each other.

Run 37 kept the hierarchy through ABC (``read_slang --keep-hierarchy``) so
that the sums, the reciprocal, the update and the multipliers could be
mapped for delay with Kogge-Stone carry units and the other units for
area. It came out 15,000 um2 larger than run 33, because constants and
unused outputs no longer propagate across the units' boundaries, so it was
not placed.

Run 39 keeps release 1.0's mapping and carry units but drops ABC's
buffering and sizing, and placed 0.091 ns better than run 33 at 10,000 um2
less. The ``-booth`` option of ``synth`` was inert: the multipliers are
Booth-recoded in the RTL, and runs with and without it gave the same
netlist.

3. Fix
======

Release 1.1 maps as run 39 does (``flow/synth.tcl``). The floorplan
derives the tracker outline from its cell area at the starting utilization
of 53%, 1,320.00 x 1,050.84 um against 1,065.96 um.

4. Not Done
===========

A mapping for area with delay only on the critical paths, inside one
flattened netlist, was not found with the installed ABC scripts. The
area-oriented attempts (runs 35, 36 and 38, and run 37 by unit) missed
timing or area, and none went past placement.
