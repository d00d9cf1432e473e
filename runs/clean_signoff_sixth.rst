.. ============================================================================
.. clean_signoff_sixth.rst  Clean make signoff runs of release 1.1's flow
.. ============================================================================

==========================================================
 Runs 43, 46 and 47: Clean make signoff of Release 1.1
==========================================================

1. Run 43
=========

``make -j2 signoff THREADS=8`` ran from a fresh clone of commit b9383b6,
with ``build/`` linked to an empty folder, from 03:06. Its tracker was
routed and signed off, and failed one check::

    FAIL  electrical   17 of 19 items passed, 108 s
        fail slew/func/slow_1p08V_125C: 10 pins over; worst eco2_slew_buffer_021216/A 0.8897 ns (at most 0.75), _38630_/Y 0.8896 ns (at most 0.75)
    SIGNOFF FAIL rls_tracker (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The ECO had buffered each far load of the nets over the limit, which left
the long wire on a weak driver (``_38630_``, ``_54132_``, ``_54217_``,
``_38611_``). Every other check passed, ``equiv``, ``gatesim`` and ``lvs``
with the spare cells among them. The tracker's standard cells took
641,170 um2, of which 8,976 um2 are spare cells, and its power was
25.24 mW, against 667,251 um2 and 29.00 mW in run 33. Its tree left
0.622 ns of skew inside the tracker at the slow corner. The run was stopped
in the top's route stage.

The fix (commit 6b1cf03) sizes up the driver of a net over its limit in
the ECO, or buffers beside it, and raises the tracker's slew margin before
routing from 10% to 20%, because routed wires took repaired nets up to 32%
past their estimate.

2. Runs 46 and 47
=================

Two clean runs then started side by side at 04:17, each ``make -j2
signoff THREADS=7`` from a fresh clone: run 46 of commit 6b1cf03, with the
smaller tree buffers of ``recovery_clock``, and run 47 of commit 7b6f280,
which keeps release 1.0's tree buffers and is otherwise the same.

In run 46 the ECO met its margins in one round, with no slew or
capacitance violation left::

    eco round 0 extracted: slow setup WNS -0.066 ns, fast hold WNS -0.018 ns, 17 slew and capacitance violations, 0 antenna violations
    eco round 1: 43 nets rerouted
    eco round 1 extracted: slow setup WNS 0.158 ns, fast hold WNS 0.039 ns, 0 slew and capacitance violations, 0 antenna violations

Its tracker passed ``electrical`` and failed ``clocks``, because two
clock pins of the multipliers' product registers, behind ``sg13g2_buf_4``
leaves, switched slower than sign-off allows at the typical corner::

    FAIL  clocks       8 of 10 items passed, 279 s
        fail slew/func/typ_1p20V_25C: 155.76 ps (at most 150), g_mul[4].u_mul.product[9]_reg/CLK; 2 of 3217 pins over

Its tree also left 0.629 ns of skew inside the tracker at the slow corner
(``final_clock.rpt``), which with the top's share of about 0.07 ns reaches
the 0.7 ns limit across both levels. Run 46 was stopped after its tracker's
sign-off. Its figures, against run 33, are below.

===========================================  ==============  ==============
Tracker                                      Run 33          Run 46
===========================================  ==============  ==============
Placed cells, spare cells aside              48,704          48,292
Standard-cell area, spare cells aside        667,251 um2     632,302 um2
Spare cells                                  --              612, 8,976 um2
Power at the sign-off workload               29.00 mW        25.25 mW
Clock tree and gates                         11.09 mW        6.79 mW
Setup, slow (flow's final report)            +0.036 ns       +0.158 ns
Hold, fast (flow's final report)             --              +0.050 ns
Skew inside the tracker, slow                0.383 ns        0.629 ns
===========================================  ==============  ==============

3. Run 47
=========

Run 47 ran from 04:17 beside run 46 and alone after 05:31. Its tracker's
ECO met its margins in two rounds, and the tracker signed off::

    eco round 2 extracted: slow setup WNS 0.147 ns, fast hold WNS 0.035 ns, 0 slew and capacitance violations, 0 antenna violations
    SIGNOFF PASS rls_tracker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its top failed sign-off in five checks, every one from the same fault::

    FAIL  structure    5 of 7 items passed, 21 s
        fail undriven: 2 undriven nets and pins not listed under [[allow]] what = "undriven": ahb_hrdata[25], ahb_hrdata[28]
    FAIL  equiv        4 of 6 items passed, 62 s
        fail ports: only in the synthesised netlist: ahb_hrdata[31] (test ports that the flow adds go in [[inserted]])

The tie sharing of global placement had merged the tie cells of the
constant outputs ``ahb_hrdata[25]``, ``[28]`` and ``[31]`` and destroyed
their nets, which took the port ``ahb_hrdata[31]`` out of the netlist and
left the other two undriven. ``rtl``, ``sdc`` (drivers and loads of the
ports) and ``gatesim`` (bit 28 of ``STATUS`` read as 1) failed with them.
The tracker has no tied port. Commit 729c12f keeps a tie that drives a port
out of the sharing.

The own checks failed in three places. Flat timing found the two undriven
outputs unconstrained. ``check-cases`` and ``scan-shift`` expected two spare
flops in their bad cases, which add two to the level's own (17 at the top,
53 in the tracker's final netlist); commit 1292bfc lets them count. The
flat-timing figures of the layouts are below, in func mode.

=======  ============  ==========  ===================  ==========
Corner   Setup ns      Hold ns     Insertion ns         Skew ns
=======  ============  ==========  ===================  ==========
slow     +0.136        +0.189      3.251 to 3.561       0.310
typ      +1.533        +0.083      2.032 to 2.241       0.209
fast     +2.167        +0.049      1.418 to 1.591       0.173
=======  ============  ==========  ===================  ==========

Run 33 had +0.036, +0.171, 3.198 to 3.649 and 0.451 at the slow corner.

``make breakdown-trk`` on run 47's tracker gives the origins below against
run 33 (``breakdown_release_1_0``).

======================  ====================  ====================
Origin                  Run 33 um2 (mW)       Run 47 um2 (mW)
======================  ====================  ====================
Synthesis logic         326,053 (6.80)        316,880 (6.27)
Synthesis registers     204,294 (7.29)        204,528 (7.02)
Clock tree              54,900 (10.79)        54,581 (10.72)
Placement repair        29,270 (2.21)         45,268 (3.48)
Tie cells               27,180                11,431
repair_design           13,160 (0.62)         11,473 (0.70)
Hold repair             6,287 (0.03)          7,054 (0.04)
Spare cells             --                    8,976
======================  ====================  ====================

The mapping without upsizing saved 9,200 um2 and the shared ties 15,700
um2, but repair to the data transition limit took 5,247 buffers at global
placement against 3,628, 16,000 um2 and 1.27 mW more, so the tracker's
area fell by 1.5% and its power rose by 1.7%.
The finer SRAM delay cells took the skew inside the tracker from 0.383 to
0.267 ns at the slow corner (``final_clock.rpt``).

4. Run 48
=========

Run 48 rebuilt only the top with commit 729c12f, on run 47's tracker, in a
scratch copy of run 47's build: the top's stages from global placement to
GDS were run with the flow's stage scripts, then ``signoff run`` at the top
(without ``--record``), flat timing and the top's scan shift. It is not a
clean build, and the lock check had no locked copy to compare there. The
sign-off ended with::

    SIGNOFF FAIL lovosice (not signed off): 29 passed; failed: record; not applicable: lock, frozen, rebuilt, faults

Every check passed but ``record``, which compares the figures with
``runs/signoff.csv`` and is not applicable in a run with ``--record``. It
found the synthesized netlist at 7,643 cells against release 1.0's 8,110,
because synthesis no longer buffers. All three AHB outputs kept their ties,
and ``structure``, ``equiv``, ``rtl``, ``sdc`` and ``gatesim`` passed. The
top's setup and hold on the tracker views were +0.148 and +0.077 ns, its
static IR drop 0.036%, and the block's power 130.6 mW (128.7 mW in run 33).
Flat timing of run 47's tracker with run 48's top passed in every mode and
corner::

    mode   corner setup_wns setup_tns  hold_wns  hold_tns   ins_min   ins_max      skew   time  result
    func   slow      0.148     0.000     0.189     0.000     3.281     3.645     0.364     86  PASS
    func   typ       1.533     0.000     0.083     0.000     2.044     2.268     0.223     90  PASS
    func   fast      2.159     0.000     0.049     0.000     1.424     1.597     0.172    103  PASS
    shift  slow      1.466     0.000     0.189     0.000     3.281     3.645     0.364     93  PASS
    shift  typ       2.697     0.000     0.083     0.000     2.044     2.268     0.223     81  PASS
    shift  fast      3.278     0.000     0.049     0.000     1.424     1.597     0.172     97  PASS

The top's scan shift passed through 9 of 9 chains. The other own checks
were not run on run 48.
