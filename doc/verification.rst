.. ============================================================================
.. verification.rst  Testbenches, vectors and mutation results
.. ============================================================================

=========================
Lovosice-CE Verification
=========================

1. Testbenches
==============

Both levels have a self-checking testbench written from the specification.
Each run reads vectors that the reference model writes into ``tests/cases``
(``scripts/gen_tracker_cases.py`` and ``scripts/gen_top_cases.py``), and
compares every output word and monitor event bit for bit. CI checks that the
committed vectors equal what the generators write.

The runs of each bench are listed below.

=================  ===============================================================
Bench              Runs
=================  ===============================================================
``rls_tracker``    workload, phases (in_phase 2, 5, 7), backpressure (two seeds),
                   samebin, config, saturation, reset
``lovosice``       workload, phases, backpressure, samebin, divergence, midblock,
                   ahb, core_reset, fabric_reset, both_resets, config_sweep,
                   status_sweep
=================  ===============================================================

The workload runs print the latency and bin interval that the limits read.

The ``midblock`` run ends its arithmetic cases with four carriers at M = 2,
3, 4 and 5, after an init of each with P0 = 1.0, on eight strong bins each
for 600 blocks at the documented noise: the fixed channel h1 = 2.3 + 2.4j,
h2 = -2.9 - 1.6j (signal power 1.38), six channels whose largest clean
sample component is 0.885 (in phase, in quadrature, opposed, one branch weak
either way, and both at 45 degrees) and one fading bin scaled over the run
to a largest clean component of 0.9. Its generator refuses the stimulus if
P loses definiteness after any update, or if a bin's mean E over the
second half strays over 3 times from a double-precision RLS on the same
rounded inputs; on the model of commit bb16400 the ratios lie from 0.52 to
1.56, and release 1.4's model is refused at block 16. The script holds
26,327 of the 32,768 lines that the testbench reads.
A short four-state simulation (``scripts/xcheck.sh``) runs Icarus on the
top level, with the RTL elaborated to plain Verilog by Yosys first, and fails
if ``rx_ready``, ``wt_valid``, ``ahb_hreadyout``, ``ahb_hresp`` or ``irq`` is
unknown after reset. It failed as intended with both resets withheld.

2. Mutants
==========

The scores of the top below were given by ``signoff run
signoff/lovosice.toml --only design,bench,mutants`` on the RTL of commit
3e2da5a, first with the vectors of that commit and then with the two
additions described after the survivor table. Both runs drew the same
mutants. The scores of the tracker were given by ``signoff run
signoff/rls_tracker.toml --only lock,design,bench,mutants,coverage`` on the
RTL of commit 7ea45dc, before and after the cut bins of its reset run
described at the end of this section.

=============  ===============  ===============  ===============  ===============
Level          All, before      All, after       Control, before  Control, after
=============  ===============  ===============  ===============  ===============
lovosice       26 of 30         28 of 30         19 of 20         19 of 20
rls_tracker    27 of 30         27 of 30         16 of 20         17 of 20
=============  ===============  ===============  ===============  ===============

The survivors that remain are listed with the reason that no test catches
them. The rows marked (top) list every survivor of the second top run.

===================================================  =========================================================
Survivor                                             Reason
===================================================  =========================================================
``divergence_monitor`` count bit 7 inverted at the   the inverted bit toggles in every cycle, and the count is
register input (top)                                 cleared last and then used only in cycles tied to the
                                                     tracker's start slots (the last init bin, each monitor
                                                     event), so their spacing modulo 8 never changes. No input
                                                     moves them off that grid, and the bit is always read in
                                                     the phase in which it is correct
``trk_sched`` busy enable of the array (top,         the skipped or extra clocks fall before the first
tracker)                                             operation of a bin, in cycle 2
``trk_update`` P22 B register enable inverted        the register still loads with the same A and m before
(tracker)                                            it is read
``trk_update`` error-power partial load (tracker)    the partial sum is reloaded before its use
``trk_sched`` live step 2 (tracker)                  the pre-adder reloads unchanged read registers
clock-gate test enable stuck at 0 (top, tracker)     shows only with ``scan_en`` or ``test_mode`` high, for
                                                     which the stream has no function
===================================================  =========================================================

Two mutants of the trackers' P update survived the vectors of commit
3e2da5a. Bit 4 of the dither of P12r at m = 5, inverted in ``u_trk0``,
changes the rounding of B in about one update in 64, and the changed P12r
then has to reach a weight in a later update of the same bin. Carrier 0 ran
too few updates at m = 5 for that. The S22 overflow flag stuck at 0 in
``u_trk3`` loses only the S22 half of the first rule of section 2.8 of the
specification, and no bin of carrier 3 had S22' out of range with S11' inside.
The additions below are appended to existing runs, so every earlier line of
those runs is unchanged. The workload run, whose activity sets the power
figures, is unchanged too.

=================  =====================================================  ==================
Run                Addition                                               Simulated time
=================  =====================================================  ==================
``config_sweep``   the eight Rayleigh bins again for 200 blocks after an  497 to 610 us
                   init of every carrier, with m of 5, 4, 3 and 2 on
                   carriers 0 to 3, so that carrier 0 runs 1,600
                   updates at m = 5 (caught the dither bit of release
                   1.3's division by lambda, which release 1.5 drops)
``midblock``       carrier 3 at m = 5 straight after an init with         319 to 337 us
                   p0 = 0x7FFF (P near 64 I), eight bins with x1 under
                   40 LSB per part and x2 up to full scale, each
                   probed on the model until S22' alone leaves 18 bits,
                   then two more updates of each bin (catches the
                   S22 overflow flag)
=================  =====================================================  ==================

With the additions the twelve top runs took 24.8 s of simulator CPU time in
all, against 24.0 s before, and the longest script (``config_sweep``) held
19,807 of the 32,768 lines that the testbench reads.

Release 1.5 changes the tracker's P update (directed roundings, no dither
of P) and adds the strong bins to ``midblock``. On the RTL and vectors of
commit bb16400, ``signoff run --only lock,design,bench,mutants,coverage``
caught 27 of 30 and 17 of 20 control mutants in the tracker and 28 of 30
and 19 of 20 at the top. Every survivor of those draws is of a kind listed
in the table above: the P22 B register enable, the error-power partial
load, live step 2, the busy enable of the array and the clock-gate test
enable in the tracker, and the clock-gate test enable, the
``divergence_monitor`` count bit 7 and the busy enable at the top.

The reason given for the ``divergence_monitor`` survivor is an argument from
the start-slot grid, drawn from the RTL and from the twelve top runs in which
the mutant survived. It is not a formal proof.

A core reset cuts the bins in flight, and the words that a cut bin leaves are
given in the interface specification (section 4.2). The tracker's reset run
tests this rule. It cuts bin 5 with a reset in each cycle from 15 to 22 of its
schedule and sends the bin again after each release with no init, so every
result shows the words that the cut left. This catches ``trk_sched`` live step
18 set every interval, which after the release wrote the weights and powers
held for the bin in the third context tap. At the top every carrier is
initialized after a core reset, so there the cut words are never read.

3. Coverage
===========

The sign-off coverage check counts the lines and branches of the RTL reached
by all runs of a bench, each module once however many instances it has, and
requires 90% of each. On release 1.5's RTL (commit bb16400), ``signoff run
--only lock,design,bench,mutants,coverage`` reached 285 of 285 lines and
115 of 115 branches in the tracker and 594 of 594 lines and 243 of 244
branches at the top. On release 1.3's RTL, run 57's sign-off reached 280 of
280 lines and 105 of 105 branches in the tracker and 589 of 589 lines and
233 of 234 branches at the top. The branch left at the top is the clamp of
M below 2 in ``rtl/trk_sched.sv`` (line 72), which the tracker's own bench
takes, since no top run sends a bin while its carrier's M is below 2. The
history below is that of release 1.2's RTL. Its tracker bench reached 237
of 237 lines and 103 of 103 branches in run 9, the first full sign-off of
the tracker. The top's
figures below come from two runs of ``signoff run signoff/lovosice.toml --only
lock,design,bench,coverage`` after commit f3e2bf4. The first used the bench
and vectors of that commit, the second the additions described after the
table. The BLOCK read of carrier 1 was added after the interface
specification fixed BLOCK to saturate at 511, and the bench passed with it
(``--only lock,design,bench``). The mutation runs on the RTL of commit
7ea45dc measured both benches again, with the BLOCK read and the tracker's cut
bins, and each reached all of its points: 237 of 237 lines and 103 of 103
branches in the tracker, 541 of 541 lines and 228 of 228 branches at the top.

================================  ==============  ===============  ==========================================
Top bench                         Lines           Branches         Not reached
================================  ==============  ===============  ==========================================
vectors of commit f3e2bf4         539 of 541      224 of 228       ``trk_recip`` normalization for den of
                                  (99.6%)         (98.2%)          256 and more (two lines),
                                                                   ``divergence_monitor`` count held at 511,
                                                                   ``reset_sync`` test-mode bypass
with the additions                541 of 541      228 of 228       none
                                  (100%)          (100%)
================================  ==============  ===============  ==========================================

The additions below are made inside existing runs, and no exclusion is used.

=================  =========================================================================
Run                Addition
=================  =========================================================================
``midblock``       carrier 1 at m = 6 and p0 = 0x7FFF: a bin with full-scale x1 = x2 right
                   after the init (ed 8), and three bins trained with x2 = -x1 until the
                   same input gives ed 9, which the model reached after 45 rounds
``divergence``     the long block of carrier 1 counts 530 bins, so its DIVERGED flag is set
                   only if the count holds at 511 instead of wrapping, and its BLOCK must
                   read 511, the saturating value of the interface specification
``both_resets``    ``test_mode`` high for 4 ``hclk`` cycles inside the power-on reset, with
                   ``rx_ready`` and ``wt_valid`` checked low throughout
=================  =========================================================================

Each addition was seen to fail the bench against a copy of the RTL with the
matching fault: a count that wraps, a test-mode bypass tied to 1, and the
wrong bits of den taken for ed 9. The first and last faults passed the
vectors of commit f3e2bf4.
