.. ============================================================================
.. clean_signoff_first.rst  First clean make signoff and its fixes
.. ============================================================================

==================================================
Runs 18 to 20: First Clean make signoff and Fixes
==================================================

1. Run 18
=========

``make -j2 signoff THREADS=8`` ran from a fresh clone of commit e922dc7,
with ``build/`` linked to an empty folder, on 11 cores. The tracker was
built, extracted, repaired by the ECO and signed off while the top was
built. Stage wall times in seconds:

=============  =======  =======  =====  ======  =======  =====  =====  ======  ========
Level          synth    g.place  place  cts     g.route  route  eco    finish  sign-off
=============  =======  =======  =====  ======  =======  =====  =====  ======  ========
rls_tracker    52       219      34     250     280      1543   979    71      1751
lovosice       5        180      10     52      154      1459   595    43      1551
=============  =======  =======  =====  ======  =======  =====  =====  ======  ========

The tracker's build up to global route repeated run 15 exactly (the same
DEF), so the stamps and the pinned thread count give a repeatable build.
Both levels failed sign-off:

::

    SIGNOFF FAIL rls_tracker (not signed off): 28 passed; failed: electrical
    SIGNOFF FAIL lovosice (not signed off): 24 passed; failed: routing, drc, lvs,
      parasitics, slack, levels

==========================  ==================================================  ==========================
Class                       Finding                                             Cause
==========================  ==================================================  ==========================
Tracker electrical          ``u_state.u_wgt1.u_macro/A_MEN`` slew 0.619 ns      a 250 um net estimated at
                            against 0.5952 ns, slow                             33 fF before routing and
                                                                                extracted at 72 fF
Top setup                   -0.185 ns, ``rx_data[80]`` to                       a 470 um spine net driven
                            ``u_demux.g_lane[1].kept_reg``                      by an ``sg13g2_nand3_1``,
                                                                                65 fF estimated, 96 fF
                                                                                extracted
Top routing, LVS, DRC,      ``core_clk``, ``clock_trunk_net_2`` and             the ECO's detailed route
parasitics                  ``clock_trunk_net_6`` open, 6 minimum-area          patched the trunks'
                            markers on them                                     non-default-rule wires
Top levels                  the tracker's run failed                            tracker electrical
Flat timing (own)           -0.252 ns at slow, 3 partially annotated drivers    the two top findings
==========================  ==================================================  ==========================

The other own checks that ran passed: floorplan and scan checks at both
levels, the refused bad cases, scan shift (8 and 9 chains) and the added IR
drop (VDD 0.173%, VSS 0.178% of the 3% limit). The TopMetal2 and four-state
checks did not run, because the run was stopped once the causes were known.

The tracker's ECO went from -0.062 ns after routing to +0.059 ns in two
rounds (run 9 had started it from -0.445 ns), so the corner-scaled repair
before routing did leave the ECO a small cleanup there. At the top the same
scale made the result worse than run 13's +0.144 ns, and the ECO could not
recover it by sizing: three rounds stayed at -0.16 ns while their reroutes
broke the clock trunks.

2. Fixes
========

ECO slew repair. ``repair_design`` was tried first in each ECO round
(commit c48acc9). On the extracted parasitics it found the slew violation
and changed nothing, and in the next round it stopped with RSZ-0074. That
build was stopped. Each round now places an ``sg13g2_buf_4`` beside every
input pin over its slew limit (``insert_buffer`` with explicit names, which
crashes without them), and the rounds go on while a slew or capacitance
violation remains (commit b854dd4). On the routed tracker of run 18 the
first round placed the buffer before ``A_MEN``.

Open wires. The ECO now fails when its last extraction leaves a driver
partially annotated. On the top of run 18 the same report finds the three
drivers:

::

    Found 161 unannotated drivers.
    Found 3 partially unannotated drivers.

Top repair RC. Run 19 rebuilt the top with the extraction's scale before
routing and a setup margin of 0.35 ns, on the tracker views of run 18. It
reached global route at -0.351 ns on the same demultiplexer paths, worse
than without the margin (-0.018 ns), and was stopped. The scale before
routing became a per-level setting: the tracker keeps the extraction's
scale, and the top goes back to the kit's nominal values and no margin.
Run 20 rebuilt the top so, again on the tracker views of run 18:

==========================  ==============  ==============  ==============
Top at global route, slow   Run 18          Run 19          Run 20
==========================  ==============  ==============  ==============
Repair RC before routing    scaled          scaled          nominal
Setup margin                0               0.35 ns         0
Setup WNS                   -0.018 ns       -0.351 ns       +0.004 ns
Hold WNS, fast              +0.081 ns       +0.080 ns       +0.080 ns
ECO round 0, extracted      -0.164 ns       --              +0.113 ns
==========================  ==============  ==============  ==============

Run 20 went on to GDS. Its ECO found setup at +0.113 ns and hold at
+0.079 ns on the extraction with no slew or capacitance violation, so it
rerouted nothing and the clock trunks kept their wires.

Each clean build started after a fix began again from an empty folder. The
builds of commits c48acc9 and b854dd4 were stopped before routing, and the
build of commit 666b9b6 stopped at once on a quoting error in the new
setting (fixed in commit fee87e2).
