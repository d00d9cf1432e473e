.. ============================================================================
.. antenna_diodes.rst  Antennas across hardened block edges, runs 69 and 70
.. ============================================================================

=================================================
Antennas Across Hardened Block Edges, Runs 69, 70
=================================================

1. The Fault
============

OpenROAD's abstract of a hardened block carries no antenna areas of the
wire and gates inside it, and sign-off's ``antenna`` check runs
``check_antennas`` on each level's routed database, so neither sees a net
whose gate lies inside an SRAM or a tracker and whose wire lies partly
outside it. Sign-off's ``drc`` check treats the SRAMs as black boxes. The
kit's ``antenna.drc`` counts a diode or a driver as protection once any
metal joins it to the gate, although a diode protects a gate only on the
layers that join the two.

Run 69 was a ``make -j2 signoff THREADS=8`` of commit 08d88c5 (release
1.5's flow and RTL, so run 68's layouts) in a fresh clone on a new
machine. The tracker passed sign-off with run 68's figures (24.947 mW,
+0.139 ns setup, +0.070 ns hold). The top's ECO stage was stopped by an
edit of the working tree during the run and was run again from the routed
database to GDS; the top's sign-off and the own checks were not run on
run 69.

The stricter reading (section 2) of run 69's top GDS, with the metal and
gates inside the trackers and the SRAMs, took 1,460 s at 4 threads and
failed. ``scripts/antenna_nets.py`` named the gates:

==========================================  ==================================  ============  ==========================
Gate (cell/pin, net)                        Where                               Summed ratio  Largest layer ratio
==========================================  ==================================  ============  ==========================
``u_trk2/hold22358/A`` (``scan_in[2]``)     tracker input, top net              324.30        Metal3 310.46
                                            ``scan_link1[2]``
``core_p0[61]_reg/SCD`` (``core_p0[59]``)   top                                 202.29        Metal2 199.84
near ``u_state.u_pdiag.u_macro/A_ADDR[6]``  inside the SRAM, tracker net        213.79        Metal3 141.35
                                            ``net18016``
near ``u_state.u_wgt1.u_macro/A_DIN[28]``   inside the SRAM, tracker net        201.53        Metal3 146.80
                                            ``net18936``
==========================================  ==================================  ============  ==========================

Each gate is reported as two polygons. The SRAM gates lie under their
macros; the pin named is the nearest input pin, which need not be the
gate's. The tracker alone (run 69's tracker GDS, 819 s) marked the same
two SRAM gates and nothing else.

The first gate is the fault of the top: ``u_trk1``'s ``scan_out[2]`` runs
150.7 um on Metal3 (6.3 um of Metal2) to ``u_trk2``'s ``scan_in[2]``. The
top's diode beside that pin was legalized 10.9 um north of it, and the
router joined it through Metal4, so no diode joins the gate below Metal4.
Inside ``u_trk2`` the pin's net feeds the hold buffer ``hold22358`` about
9 um from the pin, with no diode. The route figures are those of the
top's routed database before the ECO.

2. The Check
============

``make antenna-gds`` (``scripts/antenna_gds.sh``) writes a run-time copy
of the kit's ``antenna.drc`` (``scripts/antenna_deck.py``) in which a
layer's metal or via area counts against a gate unless a diffusion of
more than 0.16 um2, a diode or a driver, joins the gate through that
layer and those below it; no net counts as protected as a whole, so every
gate is judged against Ant.b's summed ratio of 200 and Ant.d's 20. Each of
the three edits must match the kit's deck exactly once. The copy runs in
KLayout on both levels' GDS, 4 threads each, side by side, and
``scripts/antenna_gds.py`` judges the reports: a gate whose summed metal
ratio is over 200 and not over 220 is listed as a miss and may stand,
since the reading gives no credit below a diode's joining layer; any
other mark fails, as do a missing report, a deck log that ends before its
last rule and any error line (KLayout exits 0 where the deck stops).

Its cases (``tests/cases/antenna_gates.py``, ``make antenna-gds-cases``,
also in CI) are a gate with 100 um of Metal3 and no diode, the same with a
diode that only Metal4 joins, and the same with a diode that Metal1
joins. The first two are marked (summed ratios 314.77 and 316.31) and the
third is not; the kit's own deck passes the second.

3. The Mend
===========

``flow/diodes.tcl`` serves both levels (commit 8fc11f5):

* A diode beside every input pin of a hardened block (the SRAMs in the
  tracker, the trackers in the top) and beside every gate that an output
  of a block drives, as the top had before.
* Each input port of the tracker but the clock gets a diode of its own,
  FIRM in the pin's row next to the east edge, or in the top rows under a
  north pin, before global placement: 121 diodes, 5.5 to 13.6 um from
  their pins in a trial of the global placement. The wire that the top
  joins to such a pin is then judged with that diode on every layer from
  the pin's up, however the top routes it.
* ``ensure_diodes`` runs before global route, after the global-route
  repairs and in every ECO round, and adds a diode wherever a repair left
  a pin without one on its net within 20 um.

The top's ``test_mode`` net, which carries four tracker-edge diodes, came
over its slew limit in the first ECO round of run 70. The ECO's slew
repair put a buffer beside the port and then met a later entry of its
list that had no database net any more, and the stage stopped. Commit
5709c67 leaves such a net to the next round.

4. Runs 70 and 71
=================

Run 70 was ``make -j2 signoff THREADS=8`` with the flow of commit 8fc11f5
in a copy of the working tree beside the locked copy, on run 69's
synthesized tracker netlist. The tracker's global placement put its 121 port
diodes; global route added 592 diodes beside SRAM pins and SRAM-driven
gates before routing and 254 after its repairs; the ECO added 266 more
(section 5). The tracker passed sign-off (29 checks): +0.179 ns setup,
+0.075 ns hold, 25.04 mW. The stricter reading of its GDS marked nothing
(761 s at 3 threads).

The top's first ECO round stopped (section 3). With commit 5709c67 the
tracker's ECO ran again and gave the same database, so no later tracker
stage and no view changed, and the top's ECO ended its two rounds with
ten pins over the slew limit: the north trackers' ``test_mode`` pins at
0.84 ns against 0.75, and ``u_trk0``'s ``in_bin[3]``, whose net had
taken a diode in every round. The stricter reading of that top GDS marked
nothing (1,378 s at 4 threads); its sign-off was not run.

Commit 9923949 buffers the top's ``test_mode`` port amid the trackers at
the floorplan, and counts a top diode within 100 um of its pin as beside
it. The new tracker's ``test_mode`` input drives 341 um of wire inside it
(37 um in run 69), which raised the pin load that the top's port drove
over 2.1 mm.

Run 71 was ``make -j2 signoff THREADS=8`` with the flow of commit
9923949 on run 70's build folder: every tracker stage was up to date, and
the top was built from its floorplan, with 1,046 diodes before global
route, 3 after its repairs, none in its one ECO round and 40 from antenna
repair. The top's ECO read +0.226 ns setup and +0.090 ns hold with no
slew violation. Results::

    SIGNOFF PASS rls_tracker: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS lovosice: 30 passed; not applicable: frozen, rebuilt, faults, record
    own checks: all passed
    signoff: both levels signed off and every own check passed

Stricter antenna reading (``make antenna-gds``, part of the own checks):
the tracker's GDS marked nothing (785 s), the top's marked no gate over a
summed ratio of 220 and one gate at 200.05, the input of the placement
buffer ``place6504`` (net ``net2172``, a top net, Metal3 190.00), which is
listed as a miss and stands (1,231 s, both at 4 threads side by side).
The own checks took 3,260 s, the top's sign-off 1,084 s. CI (``.ci/run``,
empty HOME) passed 12 of 12 in 1,068 s on a fresh clone of commit
73a4b53, beside the run.

Flat timing:
+0.179 ns setup (func, slow), +5.988 ns (shift, slow), +0.075 ns hold
(fast), skew 0.476/0.294/0.196 ns, insertion 3.173 to 3.649 ns at the slow
corner. Added IR drop 0.298% (VDD) and 0.241% (VSS).

5. Left Open
============

* Where the legalizer put a diode farther than the level's reach from its
  pin, a later round gave the pin another. Each of the tracker's 266 ECO
  diodes and 254 diodes from after global route's repairs shares its net
  with an earlier diode (about 2,800 um2 in all); whether that earlier
  diode lies beside another pin of the same net was not counted. The
  tracker's reach (20 um) was not changed, since that rebuilds the
  tracker.
* Nothing in the flow checks the layer on which the router joins a diode;
  only the reading of the GDS does, after the flow.
* Run 71 is not a build from an empty folder, and not a release. Commit
  a65ea43 rewords two comments of ``flow/lovosice.tcl``, which the top's
  stamps read, so ``make`` on it builds the top again; that build, run 72,
  ended with the session during its detailed route. Run 73, a clean build
  of commit 8bd4b37, gave final databases with the SHA-256 of run 71's and
  is the build of release 1.6 (``clean_signoff_twelfth``,
  ``release_1_6``).
