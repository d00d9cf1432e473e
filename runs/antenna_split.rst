.. ============================================================================
.. antenna_split.rst  The top's antenna net and the ECO's rule nets
.. ============================================================================

=================================================
Runs 25 to 29: Antenna Splits and ECO Rule Nets
=================================================

1. Cause
========

Run 21's top failed sign-off's antenna check on one net:

::

    net5794  output2130/A (sg13g2_buf_4)  Metal2 cumulative area ratio 266.49, at most 200.00

The flow's own ``check_antennas`` reported the same net after the route
stage (``route_antennas.rpt``), after the ECO and in the final report. The
route stage's three diode rounds had each added a diode beside the gate
(``ANTENNA_29``, ``ANTENNA_34``, ``ANTENNA_36``) and stopped with the
violation left, and no stage failed on it. The routed net, read from the
DEF, runs on Metal2 at x = 1,416.0 um from y = 1,938.3 to 2,356.2 um, about
418 um. The driver ``wire5805/X`` joins that run through a Metal3 jog, and
so does each of the three diodes, whose pins sit one track west of it. The
Metal2 piece, etched before Metal3, is therefore joined to the gate of
``output2130`` alone, and the diodes count only from Metal3 up.

2. Changes
==========

* ``flow/antenna.tcl``: a net that ``check_antennas`` still reports after
  the diode rounds is split by a buffer (``sg13g2_buf_4``) at the middle
  between its driver and the gate. The buffer takes the gate and the net's
  diodes, which halves the Metal2 that the gate sees. A report that cannot
  be read stops the stage.
* ``flow/route.tcl``: after its diode rounds the route stage splits such
  nets, legalizes only the new buffers, and routes the split nets again in
  the same session. It reads the libraries for that.
* ``flow/eco.tcl``: an antenna violation keeps the ECO's rounds going and
  is split the same way. A round that reroutes also destroys the wires of
  every net with a non-default rule (the top's clock trunk) and routes them
  again from their global route (section 3).

3. Runs
=======

All runs below started from run 21's databases (commit fee87e2) with the
flow files of this change, at 8 threads unless stated.

====  ================================================  =========  ========  =========  ===========
Run   What                                              Setup ns   Hold ns   Antennas   Open nets
====  ================================================  =========  ========  =========  ===========
25    top ECO, split in round 1, rules kept             +0.244     +0.067    0          6
26    top ECO, as 25, rules taken off for the route     +0.238     +0.067    0          1
27    top ECO, as 25, rule nets rerouted (4 threads)    +0.233     +0.067    0          0
28    top route stage with the split, then the ECO      +0.233     +0.067    0          0
====  ================================================  =========  ========  =========  ===========

Setup is the slow corner on the ECO's last extraction, hold the fast one.
Open nets are drivers that the last extraction annotated in part, which
the ECO stage reports and fails on.

Run 25 split the net and cleared the antenna violation, but the ECO's
detailed route, started on the routed database, routed the seven clock
trunk nets again although their wires were kept. Their new Metal3 pieces
were written at zero length, for example on ``clock_trunk_net_0``:

::

    before:  NEW Metal3 ( 1410240 220920 200 ) ( 1418880 * 200 )
    after:   NEW Metal3 ( 1413600 220920 200 )

and six trunk drivers were left open. Run 26 took the non-default rule off
those nets while the router ran: six nets kept their wires, but the router
patched ``clock_trunk_net_6`` near the tracker branches and left its branch
to ``u_trk3`` open. Run 27 destroyed the wires of every rule net in the
rerouting round (10 nets in all) and routed them from their global route,
as the route stage does; the extraction then annotated every driver.

Run 28 ran the route stage of run 21's top again with the split. The first
detailed route and the three diode rounds repeated run 21 (13, 2 and 1
violating nets), the split put ``route1_antenna_buffer_06745`` at
(1,417.0, 2,145.0) um, and the reroute ended with no router violation and
no antenna violation:

::

    route: 0 router violations after 3 antenna rounds and 1 splits

The ECO then met its margins on its first extraction, rerouted nothing and
found every driver annotated. A first try of run 28 stopped at the split,
because ``insert_buffer`` adds a number to the net name that it is given;
the split now finds the new net from the gate's pin.

4. Tracker from a Clean Build
=============================

Run 29 built the tracker alone from a fresh clone of commit f0c5604
(``make signoff-trk THREADS=8``, empty build folder), to see the ECO's
setup margin of 0.12 ns in a clean build. Its ECO repeated run 24 to the
picosecond:

::

    eco round 0 extracted: slow setup WNS -0.062 ns, fast hold WNS 0.021 ns, 1 slew and capacitance violations
    eco round 1 extracted: slow setup WNS 0.067 ns, fast hold WNS 0.038 ns, 0 slew and capacitance violations
    eco round 2 extracted: slow setup WNS 0.036 ns, fast hold WNS 0.038 ns, 0 slew and capacitance violations

Sign-off then measured setup +0.036 ns at slow and hold +0.054 ns at fast,
and its only failure was the pending row that the commit still held:

::

    FAIL  slack        42 of 43 items passed, 149 s
            fail pending/*: nothing fails under the pending row rls_tracker:slack: remove the row
    SIGNOFF FAIL rls_tracker (not signed off): 28 passed; failed: slack; not applicable: frozen, rebuilt, levels, faults, record

5. Sign-off of Run 27
=====================

Run 27's top was finished, streamed with run 21's tracker GDS, and given
to ``signoff run signoff/lovosice.toml --only routing,lvs,drc,antenna,timing``
in a scratch folder. Routing, slack, corners, clocks, constraints,
exceptions and SDC passed, and the antenna check found no violation. LVS
passed 10 of 11 items; the eleventh stopped because that folder held no
sign-off of the tracker. DRC, run at the lowest priority beside run 30,
had not ended after three hours and was stopped, so run 27's layout has no
DRC result.
