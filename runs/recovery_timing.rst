.. ============================================================================
.. recovery_timing.rst  Setup margin at its cause, and the ECO's loss
.. ============================================================================

=================================================
Run 34: Transition Limit, Repair Margin and ECO
=================================================

1. Cause
========

Release 1.0's worst tracker path (run 33, ``exponent[0]_reg`` to
``out_w2[11]_reg``, +0.036 ns) spent 1.248 ns in one ``sg13g2_o21ai_1``
(``_49588_``) driving 101 fF at a slew of 1.527 ns. The SDC set no
transition limit on data nets, so Liberty's 2.507 ns was the only bar, and
every repair before the ECO ran with a setup margin of 0.0 ns. Read with
the limit that release 1.1 sets, run 33's routed tracker has 1,177 pins
over 0.75 ns at the slow corner on its extracted RC, the worst at 1.57 ns
(``g_mul[3].u_mul.product[9]_reg/D``), and the routed top 503 pins, the
worst at 1.62 ns (``u_cfg_cdc.u_held_gate.u_cell/GATE``).

The ECO then started at -0.062 ns, reached +0.067 ns in round 1 and fell
to +0.036 ns in round 2 (``eco_rounds.rpt``)::

    eco round 1 extracted: slow setup WNS 0.067 ns, fast hold WNS 0.038 ns, ...
    eco round 2: 10 nets rerouted
    eco round 2 extracted: slow setup WNS 0.036 ns, fast hold WNS 0.038 ns, ...

2. Diagnosis of Round 2
=======================

Round 2 resized one cell and swapped pins on four. The ten rerouted nets
are those on the changed pins, and each kept its extracted capacitance
within 2 fF of round 1, so the reroute did not cost the slack. Two of the
swaps, on ``_49588_`` (A1 and A2) and ``_50055_`` (A and B), put the late
``exponent[0]`` path on the slower input and cost it 33 of the 38 ps it
lost. The timer did not see this because the SPEF read back still named the
old pins: after the repair, eight drivers were partly unannotated and the
swapped pins were timed without wire. Replayed on run 33's round-1
database (run 34), the same repair predicted +0.140 ns, against the
+0.036 ns that round 2's extraction gave.

The same round with sizing alone (``-skip_pin_swap``) resized two cells,
rerouted five nets with no router or antenna violation, and extracted at
+0.120 ns against +0.122 ns predicted, with fast hold at +0.038 ns.

=========================  ===========  ==========  =========
Round 2 on run 33          Predicted    Extracted   Swaps
=========================  ===========  ==========  =========
Sizing and pin swaps       +0.140       +0.036      4
Sizing alone (run 34)      +0.122       +0.120      0
=========================  ===========  ==========  =========

3. Fix
======

* Both SDCs limit data transitions to 0.75 ns, a tenth of the core period,
  which keeps every lookup below the delay tables' 1.263 ns point
  (section 5.1 of the specification). Clock paths keep the Liberty limit.
* The tracker repairs with a setup margin of 0.1 ns in placement, clock
  tree and global route, on the extraction's per-corner RC, and with a
  slew margin of 20%, which repairs to 0.6 ns. Run 43 used 10%, and its
  routed wires took repaired nets up to 32% past their estimate.
* The ECO repairs setup by sizing alone at both levels.

4. Run 42
=========

Run 42, the first clean ``make signoff`` with these settings, was stopped
after the tracker's global route. Its placement, tree and global route
repaired no slew violation against the new limit, and the global-routed
tracker kept 480 pins over 0.75 ns, up to 1.36 ns on clock-gate enables
(``grt_electrical.rpt``)::

    u_accum.u_den_gate.u_cell/GATE          0.75    1.36   -0.61 (VIOLATED)
    [INFO RSZ-0036] Found 2 capacitance violations.
    [INFO RSZ-0037] Found 44 long wires.

``repair_design`` repairs to the design's and Liberty's limits but not to a
clock's data-path limit, which only the timer reads. The SDC's flow mode
now also sets the limit on the whole design, and sign-off's modes keep the
data-path limit alone. In run 43 the ECO then left ten pins over the
limit, because it buffered each far load and left the long wire on a weak
driver; it now sizes the driver up (``clean_signoff_sixth``).
