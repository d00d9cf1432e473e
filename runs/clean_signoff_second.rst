.. ============================================================================
.. clean_signoff_second.rst  Second clean make signoff
.. ============================================================================

====================================
Run 21: Second Clean make signoff
====================================

1. Run
======

``make -j2 signoff THREADS=8`` ran from a fresh clone of commit fee87e2,
with ``build/`` linked to an empty folder, on 9 cores. Stage wall times in
seconds:

=============  =======  =======  =====  ======  =======  =====  =====  ======  ========
Level          synth    g.place  place  cts     g.route  route  eco    finish  sign-off
=============  =======  =======  =====  ======  =======  =====  =====  ======  ========
rls_tracker    48       180      30     236     271      1469   863    76      2087
lovosice       6        225      10     73      200      1639   24     35      1759
=============  =======  =======  =====  ======  =======  =====  =====  ======  ========

The tracker's ECO placed its buffer before ``A_MEN`` in the first round,
and the slew violation of run 18 was gone. Its setup sizing then ran out of
rounds short of zero:

::

    eco round 0 extracted: slow setup WNS -0.062 ns, fast hold WNS 0.021 ns, 1 slew and capacitance violations
    eco: buffer before u_state.u_wgt1.u_macro/A_MEN
    eco round 1 extracted: slow setup WNS -0.001 ns, fast hold WNS 0.038 ns, 0 slew and capacitance violations
    eco round 2 extracted: slow setup WNS -0.013 ns, fast hold WNS 0.038 ns, 0 slew and capacitance violations

The top, built with the kit's nominal repair RC, met setup at +0.233 ns on
its first extraction with no slew or capacitance violation, so its ECO
rerouted nothing.

2. Tracker
==========

::

    FAIL  slack        41 of 42 items passed, 132 s
            fail setup/func/slow_1p08V_125C: -0.01297 ns (at least 0), exponent[0]_reg/Q to out_w2[11]_reg/D;
            1 of 6707 endpoints miss, by 0.01297 ns in all
    SIGNOFF FAIL rls_tracker (not signed off): 28 passed; failed: slack

Every other check passed, electrical, DRC and LVS among them. Hold was
+0.054 ns at fast, power 29.0 mW and IR drop 0.051%.

3. Top
======

::

    FAIL  antenna      0 of 1 items passed, 86 s
            fail nets: 1 nets break an antenna rule: net5794 on Metal2 at output2130/A
            (ratio 266.49, at most 200.00)

::

    SIGNOFF FAIL lovosice (not signed off): 28 passed; failed: antenna, levels

Setup was +0.170 ns and hold +0.070 ns on the tracker views, and routing,
DRC, LVS, IR drop (0.052%) and the other checks passed. ``levels`` fails
with the tracker. ``net5794`` runs about 410 um on Metal2 up the vertical
arm to the port buffer of a north-edge output. It carries three of the
flow's antenna diodes, and the flow's ``check_antennas`` passed it, but
sign-off's antenna rule gives the diodes no credit on that Metal2 piece.

4. Own Checks
=============

Flat timing misses at the slow corner in func mode by the tracker's own
path, and passes everywhere else:

::

    mode   corner setup_wns setup_tns  hold_wns  hold_tns   ins_min   ins_max      skew  result
    func   slow     -0.013    -0.052     0.171     0.000     3.216     3.653     0.436  FAIL
    func   typ       1.510     0.000     0.102     0.000     2.005     2.293     0.288  PASS
    func   fast      2.157     0.000     0.054     0.000     1.386     1.629     0.243  PASS
    shift  slow      2.054     0.000     0.171     0.000     3.216     3.653     0.436  PASS
    shift  typ       3.052     0.000     0.102     0.000     2.005     2.293     0.288  PASS
    shift  fast      3.518     0.000     0.054     0.000     1.386     1.629     0.243  PASS

Every other own check passed: the floorplan and scan checks, the refused
bad cases, scan shift (8 and 9 chains), the added IR drop (VDD 0.173%, VSS
0.178% of 3%), TopMetal2 spacing (0 wide parts) and the four-state reset
check. The whole run took 2 hours 3 minutes, and ``make signoff`` ended
with

::

    signoff: not signed off: rls_tracker lovosice own-checks

5. Run 22
=========

Run 22 rebuilt the tracker of commit fee87e2 at 6 threads with a setup
margin of 0.1 ns before routing and three ECO rounds, to leave the ECO less
to do. Global route reached +0.056 ns against +0.009 ns, with hold at
+0.081 ns at fast, the same area and zero overflow. Routed and extracted,
it came out far worse:

::

    eco round 0 extracted: slow setup WNS -0.486 ns, fast hold WNS 0.025 ns, 0 slew and capacitance violations
    eco_round0 slow  setup WNS  -0.486 ns  TNS   -12.186 ns  hold WNS   0.165 ns

The margin was not kept, and the run was stopped in its first ECO round.
The paths that routing cost were not analysed.

6. Run 23
=========

Run 23 repeated the ECO stage on the routed tracker of run 21 with a third
round, at 6 threads. Its first two rounds repeated run 21 exactly, and the
third round went further from zero:

::

    eco round 1 extracted: slow setup WNS -0.001 ns, fast hold WNS 0.038 ns, 0 slew and capacitance violations
    eco round 2 extracted: slow setup WNS -0.013 ns, fast hold WNS 0.038 ns, 0 slew and capacitance violations
    eco round 3 extracted: slow setup WNS -0.021 ns, fast hold WNS 0.038 ns, 0 slew and capacitance violations

Each round sizes to its 0.05 ns margin on the extraction it reads, and the
reroute of the resized cells' nets then takes that margin back. More rounds
were not kept.

7. Run 24
=========

Run 24 repeated the ECO stage on the routed tracker of run 21 at 8 threads,
with the rounds' setup margin raised from 0.05 ns to 0.12 ns so that the
reroute's loss is allowed for:

::

    eco round 1 extracted: slow setup WNS 0.067 ns, fast hold WNS 0.038 ns, 0 slew and capacitance violations
    eco round 2 extracted: slow setup WNS 0.036 ns, fast hold WNS 0.038 ns, 0 slew and capacitance violations

The tracker's ECO settings now size to 0.12 ns. The tracker has not yet
passed sign-off in a clean build, so the miss of run 21 stays listed.

8. Open
=======

Two causes remain, each listed in ``signoff/pending``:

* The tracker leaves routing at -0.062 ns, and the ECO's sizing settles
  within about 0.06 ns of zero either way (+0.059 ns in run 18, -0.013 ns
  in run 21, where the slew buffer changed the reroutes). A margin before
  routing made it worse (run 22), and a third round did not help (run 23).
  The ECO's reroute costs as much as its sizing gains, and sizing to
  0.12 ns instead of 0.05 ns ended at +0.036 ns (run 24).
* The top's long Metal2 run to a north-edge port buffer needs a layer
  change or a buffer near the port, not another diode.
