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
     - routed top of run 50, release 1.1: ``rx_ready`` +1.98 ns at slow (``runs/release_1_1.rst``); run 13 had +2.11 ns (``runs/top_signoff_pass.rst``)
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
     - routed top of run 50, release 1.1: ``rx_ready`` +1.98 ns at slow (``runs/release_1_1.rst``), and sign-off port budgets and slack at every mode and corner
   * - W2
     - ``wt_valid`` and ``wt_data`` were said to miss their 3.0 ns output budget for a trunk latency above 1.8 ns
     - not a fault
     - As for W1
     - routed top of run 50, release 1.1: ``wt_data`` +2.54 ns at slow (``runs/release_1_1.rst``)
   * - W3
     - ``wt_ready`` was said to miss hold at the slow corner if one delay served as minimum and maximum
     - not a fault
     - The constraints give every input a minimum delay of 0 ns, and hold is checked at the slow and fast corners
     - routed top of run 50, release 1.1: ``wt_ready`` hold +0.25 ns at fast and +0.76 ns at slow (``runs/release_1_1.rst``)
   * - W4
     - The specification explained the 270 nets south of the centre as configuration and status words, which never cross south of the centre
     - minor
     - Section 7.2 derives the arms from the data-flow cuts (about 240 nets north and 110 south of the centre) and the usable track density, and states that the arms are not plain channels
     - congestion map of the top's global route (``runs/lovosice_congestion.png``)
   * - W5
     - Section 7.3 gave only the limits, and the trunk of 13 buffers costs more than the plan's 1.0 ns
     - minor
     - Section 7.3 gives the measured split of the insertion delay between trunk, branch and tracker
     - flat timing of both routed levels, run 50 (section 7.3)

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
     - Section 7.3 takes its figures from flat timing of run 50, the build of release 1.1
     - flat timing of run 50: insertion 3.160 to 3.549 ns and skew 0.389 ns at the slow corner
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
