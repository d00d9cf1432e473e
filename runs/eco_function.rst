.. ============================================================================
.. eco_function.rst  Function of the release 1.3 ECO on CARRIER_CONFIG.M
.. ============================================================================

==================================================
ECO of Release 1.3: Function of M Held to 2 to 5
==================================================

1. Change Under Test
====================

From release 1.3 a CARRIER_CONFIG write that selects byte 0 stores M as
min(M, 5), and the core side receives that value with the next
configuration transfer. The released RTL, model, vector generator and
testbench stay frozen. ``make eco-function`` (``eco/function.mk``) copies them
under ``build/eco/`` and applies the patches below, each of which must apply
with no fuzz.

The patches and what each changes are listed below.

==========================  ================================================================
Patch                       Change
==========================  ================================================================
``ahb_regfile.patch``       next state of ``m[c]`` is ``(wdata[3:0] > 4'd5) ? 4'd5 : wdata[3:0]``
``lovosice_top.patch``      the model's register file stores min(M, 5) on a byte-0 write
``gen_top_cases.patch``     M sweep and M of 12 traffic in the ``ahb`` run, candidate
                            configurations taken through the register file, and the
                            largest-denominator case at m = 4
``lovosice_tb.patch``       the testbench reads ``build/eco/cases/top_NAME.hex``
==========================  ================================================================

The ECO is signed off with ``signoff/lovosice_eco.toml`` on
``designs/lovosice_eco.json``, which names the patched copies. The bench keeps
the twelve runs of the release, and the new checks are part of its ``ahb``
run.

2. New Checks
=============

The ``ahb`` run writes every M from 0 to 15 to every carrier with each of the
three transfers that select byte 0 (word, halfword at offset 0, byte 0).
Each of these writes is followed by a byte 1 write and a halfword write at
offset 2, whose bits 3:0 carry an M that differs from the stored one both as
written and held to 5. Every write is read back in the next transfer. The
first value written is 12. The generator checks the M of every expected read
against min(M, 5) as well as against the model, and stops if they differ.
It was seen to stop with the model's limit set to 6 (``the model reads M as
[6, 6, 6, 2, 2, 2, 6, 6, 6], the rule gives [5, 5, 5, 2, 2, 2, 5, 5, 5]``).

At the end of the run every carrier is written with M of 12 (by word,
halfword, byte and word), initialized and sent 72 bins, which are checked
bit-true against the model at m = 5. The generator computes the same bins
at m = 12 as well and stops unless at least half of the words differ. All
288 differ.

Two released cases had to follow the new rule. The ``midblock`` and
``config_sweep`` runs form the second candidate configuration from a written
word, so that word is now taken through the model's register file first
(M of 12 becomes 5). The largest-denominator case of ``midblock`` ran
carrier 1 at m = 6, the only m that reached ed 9 with x2 = -x1 training. In
a trial of the model at m = 5 the diagonal of P stopped at 31,891, below the
32,704 or so that ed 9 needs. The case now runs
at m = 4 and trains each bin with the best of 16 inputs, x2 off -x1 by up
to 600, picked by the den that the full-scale probe would give. It reaches
ed 9 after 86 rounds of its three bins.

3. Failing First on the Release RTL
===================================

The patched bench and vectors were run on the released register file by
pointing a copy of the ECO's design description at ``rtl/ahb_regfile.sv``:

.. code-block:: sh

   make -f eco/function.mk eco-function
   mkdir -p build/eco/release
   sed 's#"build/eco/rtl/ahb_regfile.sv"#"rtl/ahb_regfile.sv"#' designs/lovosice_eco.json \
     > build/eco/release/lovosice_release.json
   sed -e 's#^design  = .*#design  = "build/eco/release/lovosice_release.json"#' \
       -e '/^\[\[fault\]\]/,$d' signoff/lovosice_eco.toml > build/eco/release/lovosice_release.toml
   signoff run build/eco/release/lovosice_release.toml -j 4 --only design,bench \
     --out build/eco/so-release-rtl

The ``ahb`` run failed at the first read of the sweep, where M of 12 was
read back as 12::

   FAIL  bench        7 of 16 items passed, 31 s
   fail run/test=ahb: BENCH FAIL read of 0x040 gave 0x00000f0c, expected 0x00000f05
     under mask 0xffffffff (test ahb, script line 88, core cycle 480, 3603.1 ns),
     after: 3563.1 ns  M held to 5, carrier 0
   SIGNOFF FAIL lovosice_release (not signed off): 1 passed; failed: bench

The same check is kept as the fault ``m_as_released`` (section 4). The
table below gives each run on the released and on the patched register
file, with the same patched bench and vectors.

==============  =====================================================  ==========
Run             Released ``ahb_regfile.sv``                            Patched
==============  =====================================================  ==========
workload        fail, carrier 3 weights (M of 6 runs at m = 6)         pass
phases          fail, carrier 2 weights                                pass
backpressure    fail, carrier 1 weights                                pass
samebin         pass                                                   pass
divergence      pass                                                   pass
midblock        fail, carrier 2 words match neither configuration      pass
ahb             fail, M of 12 read back as 12                          pass
core_reset      fail, carrier 1 weights                                pass
fabric_reset    fail, carrier 1 weights                                pass
both_resets     fail, carrier 0 weights                                pass
config_sweep    fail, carrier 2 words match neither configuration      pass
status_sweep    pass                                                   pass
==============  =====================================================  ==========

The twelve runs took 21.6 s of simulation together on the patched design
(the ``ahb`` run 1.8 s, from 0.8 s on the release).

4. Faults on the New Logic
==========================

The random mutant draw did not land on the new line, so four deterministic
faults are planted in ``build/eco/rtl/ahb_regfile.sv`` through the
``[[fault]]`` entries of ``signoff/lovosice_eco.toml`` (patches in
``eco/faults/``). ``signoff run signoff/lovosice_eco.toml -j 4 --only faults``
gave ``PASS faults 4 of 4 items passed, 132 s``. The first failing read of
the ``ahb`` run under each fault is listed below.

=================  ==========================================  =========================================
Fault              Change                                      First failure in the ``ahb`` run
=================  ==========================================  =========================================
m_as_released      ``m[c] <= wdata[3:0]``                      read of 0x040 gave 0x00000f0c, expected
                                                               0x00000f05
m_threshold_6      ``> 4'd6`` in place of ``> 4'd5``           read of 0x040 gave 0x00ff0966, expected
                                                               0x00ff0965
m_held_to_4        held value 4 in place of 5                  read of 0x040 gave 0x00000f04, expected
                                                               0x00000f05
m_bit3_stuck       bit 3 of the stored M stuck at 1            read of 0x040 gave 0x00000f0d, expected
                                                               0x00000f05
=================  ==========================================  =========================================

Each fault also fails the ``workload`` run, which signoff reports first, and
between six and ten of the other runs. The faults check was seen to fail
on a fault that changes nothing: ``>= 4'd5`` in place of ``> 4'd5``, run from
a scratch copy of the configuration, gave ``FAIL faults 0 of 1 items passed``
and ``no item of bench went from pass to fail``.

5. Sign-off
===========

``signoff run signoff/lovosice_eco.toml -j 4 --only
lock,design,bench,mutants,coverage --out build/eco/so-function`` took 8 min
44 s after ``make -f eco/function.mk eco-function`` (3 s):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  bench        16 of 16 items passed, 93 s
   PASS  coverage     3 of 3 items passed, 100 s
   PASS  mutants      2 of 2 items passed, 522 s
   SIGNOFF PARTIAL lovosice_eco (not signed off): 5 passed

Coverage reached 541 of 541 lines and 230 of 230 branches. The mutant
scores are those of the release, 27 of 30 and 19 of 20, with the survivors
already listed in the verification plan (``divergence_monitor`` count bit
7, ``trk_sched`` live data and busy enable, a tracker clock-gate test
enable). None is in ``ahb_regfile``. ``design`` and ``bench`` also passed
from a copy of the checkout with an empty build folder and an empty
``HOME``.

6. Not Run
==========

Gate-level simulation, crossings, structure, equivalence and every layout,
timing and deck check of the ECO were not run, since they need the ECO's
netlist and database. The tracker's own bench was not run, because no
tracker file changes. The ``[files]``, tracker ``[[macro]]``, ``[frozen]``
and goals of ``signoff/lovosice_eco.toml`` are still empty.
