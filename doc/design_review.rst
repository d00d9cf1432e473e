.. ============================================================================
.. design_review.rst  Review findings on the plan and their cover
.. ============================================================================

==========================
Lovosice-CE Design Review
==========================

1. Method
=========

The plan was reviewed twice before design work by readers who had only the
requirements and the plan. Each finding below is a case that was worked
through the plan and failed, with the fix now in the specification and the
test or run that covers it. Test names are runs of the testbenches of
``lovosice`` and ``rls_tracker``. Runs are recorded in ``runs/``.

2. Findings
===========

The table lists every finding, its severity and its cover.

.. list-table::
   :header-rows: 1
   :widths: 5 30 12 30 23

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - R1
     - Carriers off the start-slot grid waited 6 to 7 cycles a bin, 37 cycles in all, 40 when all four trackers finished together
     - blocks a requirement
     - Fixed start phase 2c per tracker and q formed from P and the input stage, so the tracker chain is 18 cycles and the worst case 30
     - lovosice phases (every slot phase, a one-cycle ``rx_valid`` gap, latency checked on every bin), workload
   * - R2
     - The first AHB write after ``hresetn`` was lost while the register file was still held in reset
     - blocks a requirement
     - The hclk logic uses ``hresetn`` directly, with recovery and removal timed
     - lovosice ahb (write and read-back in the first cycle), recovery and removal in sign-off timing
   * - R3
     - Init after a core reset ran before the configuration was resent, so early bins took the reset p0 and m
     - blocks a requirement
     - Configuration-loaded flag; the sequencer and demultiplexer wait for it; fabric writes wait for the core side
     - lovosice core_reset (non-default p0 and m, a command in the first cycle after the reset)
   * - R4
     - A one-domain reset could deliver a half-reset configuration word (m = 0, lambda = 0)
     - blocks a requirement
     - Held words without reset, load only on a completed transfer, full resend after either reset
     - lovosice config_sweep (``hresetn`` in each core cycle of a transfer), status_sweep (``core_rst_n`` in each hclk cycle of a snapshot)
   * - R5
     - A new m reached a bin between its den and its division by lambda
     - minor
     - m, s and p0 latched at the start of a bin and carried with it
     - lovosice midblock, bit-true with a single switch point; rls_tracker config
   * - R6
     - After an init every bin counted as divergent, so auto re-initialization looped
     - blocks the function
     - Hold-off of HOLDOFF blocks (2^s when zero) after each init sequence
     - lovosice divergence
   * - R7
     - The south half of the vertical arm had to carry about 388 nets through 255 tracks
     - blocks top routing
     - Monitors, sequencer and core ends of the crossings moved to the horizontal arm. The first top global route still failed at 60 um with 291 and 271 nets on either side of the centre, so the arms are now 150 um and 240 um. That change was reviewed on its own (section 3)
     - runs/top_clock_first.rst (no convergence at 60 um), runs/top_spine_width.rst (zero overflow at 150 / 242 um), congestion map of the routed top (``runs/lovosice_congestion.png``, no gcell over capacity)
   * - R8
     - ``rx_ready`` output path said to miss its budget
     - not a fault
     - Port budgets count from the mean clock arrival; ``rx_ready`` is driven from a flop of the west skid buffer
     - sign-off of the routed top of run 53, release 1.2: ``rx_ready`` +1.96 ns at slow; release 1.1's views read back +1.98 ns (``runs/release_1_1.rst``) and run 13 had +2.11 ns (``runs/top_signoff_pass.rst``)
   * - R9
     - ``MUL_COUNT`` chosen to reach the cell estimate gives a 6-cycle interval
     - minor, not changed
     - 4 to 8 multipliers are accepted and 6 gives the 8-cycle interval
     - first synthesis, runs/synthesis_mul_count.rst
   * - S1
     - A carrier enabled by software after reset was never initialized and ran on random SRAM state
     - blocks the function
     - Initialized bit per carrier, cleared by core reset and by disable; the sequencer starts whenever an enabled carrier is not initialized
     - lovosice samebin (carriers enabled after reset, disable and re-enable), workload
   * - S2
     - A reset of one domain cleared the other domain's handshake flops asynchronously, inside the setup window of the unreset configuration flops
     - blocks a requirement
     - The other domain's reset is synchronized and used as a synchronous clear with priority; a request is acted on two cycles after it is seen
     - lovosice config_sweep, status_sweep, both_resets; crossings in sign-off
   * - S3
     - A long fade saturated P element by element into an indefinite matrix, so q went negative and den reached zero
     - blocks the function
     - q clamped at zero; when any element of the divided P would overflow, P - rS is written undivided for the whole bin
     - rls_tracker saturation (long fade, q < 0, ``mon_sat``)
   * - S4
     - The ``rx_ready`` output path left 0.2 ns after the planned insertion delay
     - wrong
     - The budget counts from the mean clock arrival at the registers, which leaves 3.5 ns from the flop
     - same run as R8
   * - S5
     - The P saturation flag was known only after the weights had left the output queue
     - blocks the function
     - A ``mon_`` port at write-back carries bin, E, R and the flag to the monitor
     - rls_tracker saturation, lovosice divergence
   * - S6
     - The 32-cycle bound could not hold for a carrier's bins sent back to back or a repeated bin
     - blocks a requirement
     - The bound covers traffic at the required rate (one bin of a carrier per interval, none repeated in flight); other traffic is back-pressured
     - lovosice samebin (back-to-back and repeated bins correct and back-pressured), phases

3. Review of the Widened Spine
==============================

The change of the spine's arms from 60 um and 120 um to 150.24 um and 241.92
um was reviewed on its own, by a reader who had only the requirements, the
plan, the floorplan and clock sections of this specification and the run
record of the change. The table lists its findings and their cover.

.. list-table::
   :header-rows: 1
   :widths: 5 30 12 30 23

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - W1
     - ``rx_ready``, launched by a spine flop balanced to the trackers' mean arrival, was said to miss its 3.8 ns output budget by 0.31 to 0.45 ns
     - not a fault
     - The case took the budget from an ideal clock at the corner pin. Port budgets count from the mean clock arrival at the registers, so the flop's latency is not charged to the port
     - sign-off of the routed top of run 53, release 1.2: ``rx_ready`` +1.96 ns at slow, and sign-off port budgets and slack at every mode and corner
   * - W2
     - ``wt_valid`` and ``wt_data`` were said to miss their 3.0 ns output budget for a trunk latency above 1.8 ns
     - not a fault
     - As for W1
     - hand-off views of run 53, release 1.2: ``wt_data`` +2.46 ns at slow (``runs/release_1_2.rst``)
   * - W3
     - ``wt_ready`` was said to miss hold at the slow corner if one delay served as minimum and maximum
     - not a fault
     - The constraints give every input a minimum delay of 0 ns, and hold is checked at the slow and fast corners
     - hand-off views of run 53, release 1.2: ``wt_ready`` hold +0.20 ns at fast and +0.69 ns at slow (``runs/release_1_2.rst``)
   * - W4
     - The specification explained the 270 nets south of the centre as configuration and status words, which never cross south of the centre
     - minor
     - Section 7.2 derives the arms from the data-flow cuts (about 240 nets north and 110 south of the centre) and the usable track density, and states that the arms are not plain channels
     - congestion map of the top's global route (``runs/lovosice_congestion.png``)
   * - W5
     - Section 7.3 gave only the limits, and the trunk of 13 buffers costs more than the plan's 1.0 ns
     - minor
     - Section 7.3 gives the measured split of the insertion delay between trunk, branch and tracker
     - flat timing of both routed levels, run 53 (section 7.3)

4. Review of the Release 1.1 Outline
====================================

The smaller tracker outline of release 1.1 (1,320.00 x 1,050.84 um, die
2,820.96 x 2,381.28 um) was reviewed on its own, by a reader who had only
this specification and the plan's floorplan section. The reader recomputed
the outline, the SRAM rows and the band between them, the arms' track
budgets, the clock trunk and the power grid's pitches against the new
height. The table lists the findings and their cover.

.. list-table::
   :header-rows: 1
   :widths: 5 30 12 30 23

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - O1
     - The width sum 3 x 416.64 + 2 x 25.0 + 2 x 10.0 gives 1,319.92 um and the core formula 1,041.06 um, not the 1,320.00 and 1,043.28 um stated, because the rounding to a site and a row was not written
     - minor
     - Section 7.1 writes both roundings
     - floorplan outline report and floorplan check of runs 47 and 50
   * - O2
     - Section 7.4 put the aspect limit at a tracker of about 865 um, but 865.62 um gives a die aspect of 1.403
     - minor
     - Section 7.4 gives 869.40 um, the lowest row count that keeps the die within 1.4
     - aspect in the top's floorplan check of runs 47 and 50 (1.185)
   * - O3
     - The rule of section 7.2 (2.27 usable tracks per um at 85% use) sizes the north cut of the vertical arm at 124 um for 240 nets, and at 151 um for the 291 nets measured on the first placed top, above its 150.24 um
     - minor
     - The arm is sized by the global router's result, not by the rule alone, and the rule is an estimate. The arm keeps 150.24 um
     - the top's global route of runs 47 and 50 with no overflow
   * - O4
     - The horizontal arm's budget cannot be closed from the stated figures: 540 to 610 nets along it against 549 tracks at the only density given
     - minor
     - As for O3. The horizontal arm keeps 241.92 um, the narrowest at which global route converged
     - the top's global route of runs 47 and 50 with no overflow
   * - O5
     - The plan's floorplan figures (tracker 850 to 950 um high, 60 um vertical arm, 120 um horizontal arm, 20 um south channel) break its own aspect limit and track budget
     - minor
     - The plan is kept as reviewed. Sections 7.1 to 7.4 of this specification supersede its floorplan figures
     - none needed
   * - O6
     - The clock figures of section 7.3 came from an earlier outline. The new outline shortens the trunk's vertical leg by 15.12 um and every path inside a tracker by up to 15 um, so insertion can only fall and skew is unchanged
     - not a fault
     - Section 7.3 takes its figures from flat timing of run 68, the build of release 1.5
     - flat timing of run 68: insertion 3.186 to 3.683 ns and skew 0.497 ns at the slow corner, within 5.1 and 0.7 ns. Run 53 (release 1.2), whose tree of ``sg13g2_buf_8`` raised both against run 50's 3.160 to 3.549 ns and 0.389 ns, had 3.262 to 3.810 ns and 0.548 ns
   * - O7
     - The specification did not state the port budgets (3.8 ns, 3.0 ns, 9 ns)
     - minor
     - Section 5.1 states them
     - sign-off port budgets of runs 48 and 50
   * - O8
     - If placement repair brought the tracker's cell area back to release 1.0's 485,495 um2, the new core would start at 53.6%
     - not a fault
     - The limit is a starting utilization, taken from the synthesized netlist as section 7.1 states
     - floorplan outline report of runs 47 and 50 (52.9% at start)

5. Review of the CARRIER_CONFIG.M Change
========================================

The plan of the metal-only change that holds CARRIER_CONFIG.M to 5
(``eco/PLAN.rst``) was worked through by a reader who had only the
specification, the interface specification, the memory map, the
integration notes and the plan, before the netlist was touched. The table
lists the findings and their cover. The ECO's function checks are
recorded in ``runs/eco_function.rst`` and its layout stage in
``runs/eco_carrier_m.rst``. The ECO runs at commit 91863d8. Release 1.3
carries the same register rule in its RTL and is built afresh, so the
findings on the spare cells, held layers and frozen wiring apply
to that ECO only, and release 1.3's tests of the rule are the released
bench's ``ahb`` run on vectors from the model.

.. list-table::
   :header-rows: 1
   :widths: 5 30 12 30 23

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Test or run
   * - E1
     - A write during a configuration transfer would skip the clamp if any path ran from HWDATA[3:0] to the held word or the read data other than through the M registers
     - not a fault
     - The held word and HRDATA are fed from the M registers; the change moves only their next state. The transfer in flight carries the old value and the next one the clamped value
     - equivalence of the ECO netlist with the patched RTL; ``ahb`` run of the patched bench (every write read back in the next transfer, M of 12 traffic bit-true at m = 5)
   * - E2
     - A byte write to bytes 1 to 3 or a halfword write at offset 2 must leave M and S alone
     - not a fault
     - With the byte-0 enable low the o21ai passes Q whatever A1 carries; the enable and the S gates are untouched
     - ``ahb`` run: after each M write, a byte 1 write and a halfword write at offset 2 whose bits 3:0 carry another M, each read back; the cone check of the ECO stage (enable the same function in both netlists)
   * - E3
     - A core reset in mid-transfer must resend the clamped value
     - not a fault
     - The resend copies the register file, which holds the clamped value
     - ``core_reset`` and ``both_resets`` runs of the patched bench; no run writes M above 5 immediately ahead of a core reset, which is a gap in the tests
   * - E4
     - Scan shift through the changed registers
     - not a fault
     - No flop, scan net or chain order changes, and the spare cells are combinational
     - scan shift through every chain of the ECO's netlist
   * - E5
     - Production test patterns of release 1.2 expect the old capture values of the M registers
     - minor, not covered
     - The project generates no production patterns; the integrator must generate them on release 1.3's netlist
     - none
   * - E6
     - The spare cells' distance from the M registers could break ``hclk`` setup or the data transition limit
     - minor
     - The nearest cluster (``spare_012``, at most 258 um from the 16 gates) is used, and its paths are timed at every corner
     - hclk paths through the spares and electrical checks of the ECO stage and its sign-off
   * - E7
     - The plan's list of rerouted nets missed the write-data nets that gain spare inputs and the cluster's internal nets
     - blocks the function as written
     - The plan lists every touched net, and the stage takes the spares' inputs from the nets that lose their A1 pins
     - the ECO stage's record of nets and layers; LVS of the ECO's GDS
   * - E8
     - Moving A1 pins changes the load of the write-data nets and the hold slack of their other endpoints
     - minor
     - Timed after the change
     - hold at the fast corner and setup at the slow corner of every endpoint, ECO stage and sign-off
   * - E9
     - Pin order of the MUX2 and the choice of inputs are proved only after the change
     - not a fault
     - Exhaustive simulation of each changed cone before routing, and equivalence after
     - cone and layout checks of the ECO stage; equivalence of the ECO netlist with the patched RTL
   * - E10
     - Synthesis of the patched RTL could drop the four M[3] registers, which now only ever hold 0
     - not a fault
     - The release's synthesis keeps a flop without an initial value, so the patched netlist has the same 16 M registers
     - the ECO stage's cone report (16 of 16 registers compared); equivalence
   * - E11
     - Values 0 and 1, the reset value, a word write with S, K and HOLDOFF, and the whole-word read-back
     - not a fault
     - 0 and 1 are stored as written, the reset value is the flop's own, and the other fields are written as before
     - ``ahb`` run (word, halfword and byte writes of every M, each read back whole)
   * - E12
     - The documents state the rule of releases 1.0 to 1.2
     - blocks a requirement
     - The memory map and the interface specification give both rules, by release
     - memory map section 5.3, interface specification section 2.3
   * - E13
     - Software that verified its write by reading it back sees 5 for 6 to 15, and the ID does not change
     - minor
     - The change is in metal only and leaves the ID as it is; the documents tell software how the two rules differ
     - memory map section 5.3
   * - E14
     - Tests or bring-up that forced divergence with M of 6 or more no longer diverge
     - minor
     - The released runs that did so run at M of 5 or below on the patched model
     - ``divergence``, ``samebin`` and ``status_sweep`` runs pass on both register files (``runs/eco_function.rst``)
   * - E15
     - Long new nets could break antenna rules with no diode to add
     - minor
     - Checked after routing
     - antenna, DRC and LVS of the ECO's sign-off
   * - E16
     - The top's Liberty view, SPEF and netlist change with the ECO
     - minor
     - The ECO's hand-off writes the top's views again
     - ``make handoff`` with the ECO's views and their read-back
