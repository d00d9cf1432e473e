.. ============================================================================
.. specification.rst  Lovosice-CE design specification
.. ============================================================================

==========================================
Lovosice-CE Channel Tracker Specification
==========================================

1. Design
=========

Lovosice-CE computes the per-bin combining weights of the two-branch
equalizer of an SC-FDE receiver for four carriers. Each carrier has its own
recursive least-squares (RLS) tracker, hardened once as the partition
``rls_tracker`` and placed four times (``u_trk0`` to ``u_trk3``) under the top
level ``lovosice``. The block runs from one core clock (``core_clk``,
133 MHz) on IHP SG13G2. An AHB-Lite register file runs on the asynchronous
fabric clock (``hclk``, 50 MHz).

A received bin carries the carrier number, the bin number (0 to 255), the two
branch samples x1 and x2 and the decision-directed reference d. The tracker of
that carrier reads the state of the bin from five 256x32 SRAMs, updates the
2x2 Hermitian inverse correlation P, the weights w1 and w2 and the smoothed
error and received powers E and R, and writes them back. The new weights and
E leave on the weights stream. The ports, stream words and registers are
given in the interface specification.

1.1 Main figures
----------------

The figures below are the design targets.

=====================================  ==================================
Item                                   Value
=====================================  ==================================
Core clock                             7.5 ns (133 MHz)
Fabric clock                           20 ns (50 MHz), asynchronous
Bin interval per tracker               8 cycles (``MUL_COUNT`` = 6)
Shared stream rate                     one bin every 2 cycles
Block time per carrier                 2,048 cycles (256 bins)
Latency, ``rx`` to ``wt`` handshake    32 cycles at most (23 to 30 built)
SRAMs                                  5 per tracker, 20 in all, none at
                                       the top
Size at first synthesis                48,166 cells per tracker (38,291
                                       without synthesis buffers), 7,631
                                       at the top
=====================================  ==================================

2. Arithmetic
=============

All quantities are two's complement integers with an implied binary point. A
quantity with F fraction bits has the value ``integer * 2^-F``. The format of
each quantity is given as (width, F). Every product is exact. Rounding happens
only where this section shows a shift. ``v >> k`` is the floor of ``v *
2^-k``, and ``rnd(v, k) = (v + 2^(k-1)) >> k`` rounds to nearest, ties
upwards. ``rup(v, k) = (v + 7 * 2^(k-2)) >> k`` is the floor of ``v * 2^-k
+ 7/4`` and ``rdn(v, k) = (v - 3 * 2^(k-2)) >> k`` the floor of ``v * 2^-k
- 3/4``: the first lies 3/4 to 7/4 of an LSB above ``v * 2^-k``, the second
as far below it. ``sat_n(v)`` clamps v to the n-bit signed range. Complex quantities
hold the real part in the upper half of their field. The reference model in
``model/lovosice_model.py`` is bit-true to this section.

2.1 Formats
-----------

The stored and streamed quantities use the formats below.

==================  ==========  ========  ====================================
Quantity            Width       F         Range
==================  ==========  ========  ====================================
x1, x2, d           12+12       11        [-1, 1) per component
P11, P22            16          f         [-2^(15-f), 2^(15-f))
P12                 16+16       f         the same per component
w1, w2              16+16       13        [-4, 4) per component
E, R                16 (uns.)   15        [0, 2)
p0 (init value)     16          9         [-64, 64)
==================  ==========  ========  ====================================

The forgetting factor is lambda = 1 - 2^-m with ``m_eff = min(max(m, 2), 5)``,
so lambda lies from 0.75 to 0.969. The smoothing exponent s (0 to 15) is used
as given.

P settles near 2^-m times the inverse of the received correlation. Its
largest eigenvalue is about 2^-m divided by the noise power of one branch, and
its smallest about 2^-m divided by the signal power of the bin. The fraction
width f of P follows m_eff, as the table below gives, so that the largest
eigenvalue keeps a margin of 2.6 (m of 2 and 3) or 1.3 (m of 4 and 5) to the
range at the operating point, and the smallest keeps 8 or 16 units of 2^-f
per unit of 2^-m divided by the signal power. On a strong bin that is only
2 to 13 units, so every rounding of the update is directed so that it never
lowers an eigenvalue of P (section 2.8). The operating point is branch
noise 32 dB below full scale, 20 dB below a mean branch signal power of
0.0625 (noise power 6.25e-4 per branch).

=======  ======  =============  ==========================
m_eff    f       Range of P     Largest eigenvalue at the
                                operating point
=======  ======  =============  ==========================
2        5       1,024          400
3        6       512            200
4        8       128            100
5        9       64             50
=======  ======  =============  ==========================

The supported range of m is 2 to 5 (lambda from 0.75 to 0.969), which covers
a channel that changes from block to block. From release 1.3 the register
field stores 5 for any write above 5, and the tracker takes 5 for any m above
5. A change of m between blocks leaves the stored words of P as they are.
Since f - m is 3 or 4 at every m, the words then lie within a factor of two
of the new steady state, and the bins settle again within a few blocks.

2.2 Input stage
---------------

The input stage has its own 12-bit multipliers. It forms exactly

::

    a1  = x1r*x1r + x1i*x1i                      (25, 22)
    a2  = x2r*x2r + x2i*x2i                      (25, 22)
    cr  = x1r*x2r + x1i*x2i                      (25, 22)  c = conj(x1) x2
    ci  = x1r*x2i - x1i*x2r                      (25, 22)

and passes ``a1' = rnd(a1, 7)``, ``a2' = rnd(a2, 7)``, ``cr' = rnd(cr, 7)`` and
``ci' = rnd(ci, 7)`` (18, 15) to the shared array. The received-power sample
is ``rr = rnd(a1 + a2, 7)`` (18, 15).

2.3 Quadratic form and denominator
----------------------------------

::

    q    = P11*a1' + P22*a2' + 2*(P12r*cr' - P12i*ci')      (F = f + 15)
    qc   = max(q, 0)
    den  = 2^(f+15) - 2^(f+15-m_eff) + qc                   (F = f + 15, unsigned)

q is the quadratic form x^H P x. The update keeps P positive definite, so q
is never negative in operation. The clamp at zero stays as a guard, since a
negative q could bring den to zero.

2.4 Reciprocal
--------------

den lies in [3 * 2^18, 2^34) for every state, so its leading one is at a
bit position L from 19 to 33. The reciprocal is formed from a 64-entry seed
table and one Newton step.

::

    L    = position of the leading one of den
    M    = den >> (L - 16)                      (17 bits, 2^16 <= M < 2^17)
    i    = M[15:10]                             (seed index)
    R0   = seed[i]                              (17, 17)
    R0SQ = square[i]                            (17, 17)
    rn   = 2*R0 - ((M * R0SQ) >> 16)            (18, 17)

    seed[i]   = floor((2^25 / (129 + 2*i) + 1) / 2)
    square[i] = floor((seed[i]^2 + 2^16) / 2^17)

The reciprocal is r = rn * 2^-17 * 2^-(L - f - 15). rn lies from 2^16 - 1 to
2^17 - 1 for every M (it falls one unit below 2^16 for M =
0x1FFFF), so it fits an 18-bit signed operand. The array multiplies by rn
and applies L as a shift of the product. Because q is at most 3 * 2^32 for
any P, den stays below 2^34.

2.5 Gain vector and a priori error
----------------------------------

::

    u1   = P11*x1 + P12*x2                      (complex, F = f + 11)
    u2   = conj(P12)*x1 + P22*x2                (complex, F = f + 11)
    u1'  = sat17(rnd(u1, 7)),  u2' = sat17(rnd(u2, 7))      (17, f + 4) per part

    y    = conj(w1)*x1 + conj(w2)*x2            (complex, F = 24)
    e    = (d << 13) - y                        (complex, F = 24)
    e'   = sat14(rnd(e, 13))                    (14, 11) per part

2.6 Outer products
------------------

::

    t1   = u1' * conj(e'),  t2 = u2' * conj(e')             (F = f + 15)
    t1'  = sat18(rnd(t1, 10)), t2' = sat18(rnd(t2, 10))     (18, f + 5) per part

    S11  = |u1'|^2,  S22 = |u2'|^2,  S12 = u1' * conj(u2')  (F = 2f + 8)
    S'   = sat18(rdn(S, 13)) for S11 and S22                 (18, 2f - 5)
    S'   = sat18(rnd(S, 13)) for S12r and S12i               (18, 2f - 5)

S11 or S22 leaves the 18-bit range only when P is far larger than the
received power calls for, as after a fade. The update of P then follows
section 2.8's first rule.

2.7 Weight update
-----------------

Each of the four weight components is updated as

::

    dw   = rnd(rn * t', L - 6)                  (F = 13)
    w    = sat16(w + dw)

A weight component that saturates sets the saturation flag of the bin.

2.8 Inverse correlation update
------------------------------

Each of P11, P22, P12r and P12i is updated as

::

    A    = P - rdn(rn * S', L - 3)                          (P11, P22; F = f, wide)
    A    = P - rnd(rn * S', L - 3)                          (P12r, P12i)
    B    = A + rup(A * (2^m_eff + 1), 2*m_eff)              (P11, P22; division by lambda)
    B    = A + rnd(A * (2^m_eff + 1), 2*m_eff)              (P12r, P12i)

Every rounding on the path of P is directed in the same way. A diagonal
term that is taken from P (S11', S22' and their rn * S' terms) is rounded
down by 3/4 to 7/4 of an LSB, one that is added to P (the division by
lambda) is rounded up by as much, and an off-diagonal part is rounded to
nearest, within 1/2 of an LSB. The error that one such rounding leaves in
P is then a Hermitian matrix whose diagonal entries are at least 3/4 and
whose off-diagonal entry is at most sqrt(2)/2 in magnitude, so it is
positive definite, and the rounding raises every eigenvalue of P. The
small eigenvalue of a strong bin, a few units of 2^-f, is thus never
rounded through zero. The roundings of u' (section 2.5), of the inputs to q
and of the reciprocal are not directed. They move the update in the signal
direction by a small fraction of an LSB, and the exact update keeps its
denominator above q by lambda. The strong-bin cases of the reference check
(``make reference``) run the fixed channel of signal power 1.38, channels
at the edge of the input range (signal power up to 3.1) and static and
fading strong bins at m of 2 to 5, and P stays positive definite in every
update of every one. Each directed rounding moves a diagonal element by
1.25 LSB of its own format on average, towards a larger P, which raises
the small eigenvalue of a strong bin to about three times its exact value
(``runs/strong_bin_mend.rst``).

The four new elements are chosen together, by the first rule that applies.

1. If S11 or S22 left the 18-bit range (section 2.6), the update of P is
   dropped and ``rup(P, 2)`` is written for P11 and P22 and ``rnd(P, 2)``
   for P12r and P12i. This brings a P grown during a fade back into the
   range of u' and S' within a few blocks, and dividing a positive definite
   matrix by four with these roundings keeps it so.
2. If every B fits 16 bits, all four B are written.
3. Otherwise ``sat16(C)`` is written, where ``C = A - rnd(A, 2)`` for P12r
   and P12i, and ``C = A - rnd(A, 2) + rnd(A11 + A22, 3)`` for P11 and P22.
   C moves A a quarter of the way towards half its trace times the identity,
   which lowers its largest eigenvalue, raises its smallest and keeps it
   positive definite. During a fade P thus grows towards a multiple of the
   identity, as in exact arithmetic, instead of keeping the small eigenvalue
   of the channel before the fade.

Rules 1 and 3 set the saturation flag of the bin. The series of B stops at
the 2^-2m term, which leaves a relative error below 2^-6 at m = 2 and below
2^-12 at m = 4. Rule 3 acts only when an element of B has left 16 bits, so
the trace of A is then above 2^15 units and C's small eigenvalue, at least
an eighth of that trace, is far above its rounding.

2.9 Power smoothing
-------------------

::

    ee   = rnd(e'r*e'r + e'i*e'i, 7)            (F = 15)
    E    = min(65535, E + ((ee - E + dE) >> s))
    R    = min(65535, R + ((rr - R + dR) >> s))

The differences are formed at full width before the shift. dE and dR are
drawn from a dither generator in each tracker, a 31-bit Fibonacci LFSR with
the polynomial x^31 + x^28 + 1 and the seed 0x2F5AC3E1. The core reset and
every init bin set it to the seed, and it is advanced by 31 steps for every
other update, after the update has taken its draw. The E and R roundings of
one update use the same draw; the update of P takes none. dE is bits 14:0
of the state and dR bits 29:15, each masked to their low s bits. The
dither makes each step of E and R unbiased, so over a long run the mean of
E equals the mean of ee and the mean of R that of rr, for every s. The noise power on the weights stream is
the new E.

2.10 Initialization
-------------------

An init bin writes P11 = P22 = rnd(p0, 9 - f), P12 = 0, w1 = w2 = 0 and
E = R = 0 to its bin, so that P starts at p0 times the identity in every
format. It produces no output and no monitor event.

3. Tracker
==========

3.1 Schedule
------------

The shared array has ``MUL_COUNT`` 18x18 signed multipliers, each with an
operand register, a carry-save register and a product register (three cycles
from operand to product). The bin interval is ``48 / MUL_COUNT`` cycles.
``MUL_COUNT`` = 6 gives 8 cycles and is the built value. The operations below
take 47 of the 48 slots of one interval.

=====  ============================================  ==============
Step   Operation                                     Multiplies
=====  ============================================  ==============
1      q (4 products)                                4
2      Newton product M * R0SQ                       1
3      u1, u2 (3-multiply complex products)          10
4      y (3-multiply complex products)               6
5      t1, t2 and S (4-multiply complex products)    16
6      rn * t' (four weight components)              4
7      rn * S' (four P elements)                     4
8      \|e'\|^2                                      2
=====  ============================================  ==============

The slot of every operation is fixed by a modulo reservation table in the
package ``trk_schedule_pkg``. Its generator ``scripts/gen_schedule.py`` writes
one table for each allowed ``MUL_COUNT`` (4, 6 and 8) and checks that no
residue of the interval holds more operations than there are multipliers,
that every operand is ready when it is used, and that each SRAM is read and
written in different cycles of the interval.

3.2 Timing of one bin
---------------------

Cycle 0 is the start cycle of the bin, in which the SRAM address is
presented. The chain that sets the latency at the built ``MUL_COUNT`` of 6
is as follows.

=====  =========================================================
Cycle  Event
=====  =========================================================
0      SRAM read presented (all five macros, residue 0)
1      SRAM read data at the macro pins
2      read data registered next to the macro, q issued
5      q products
6      den
7      normalize and seed table, Newton product issued
10     Newton product
11     rn and ed in the operand stage
12-13  t1' and t2' ready
14     rn * t' products issued
17     rn * t' products, w sum and saturation into the queue
18     ``out_valid``, weight and power SRAM writes
20     P SRAM writes, ``mon_`` event
=====  =========================================================

The 20 products of q, u and y fill the array up to cycle 5, so the t products
can issue only once u' and e' are formed in cycle 8, and the weight products
follow in cycle 14. Every SRAM is read in residue 0 and written in residue 2
or 4 of the interval, so the single port never sees a read and a write
together. A bin stays in flight for at most 20 cycles after its start, which
covers the two previous start slots. The weights of a bin are visible at
``out_valid`` exactly 18 cycles after its start cycle, so the tracker adds 19
to 26 cycles from its input handshake to ``out_valid``.

The other allowed values of ``MUL_COUNT`` place the late events in the
cycles below, counted from the same start cycle.

=========  ========  =============  ==============  ==============  ========
MUL_COUNT  Interval  ``out_valid``  w, E, R writes  ``mon_`` event  P writes
=========  ========  =============  ==============  ==============  ========
4          12        24             25              25              25
8          6         21             21              24              25
=========  ========  =============  ==============  ==============  ========

3.3 Start slots and hazards
---------------------------

A tracker starts a bin only in its own start slot, once every interval,
because the array is fully booked while bins are in flight. Its slot counter
runs from core reset, and tracker c starts when the counter equals its static
``in_phase`` input, tied to 2c at the top (0, 2, 4 and 6). The four
trackers therefore never deliver weights in the same cycle. The ties suit
the built interval of 8. A top built for an interval of 6 would need the
ties 0, 2, 4 and 1, since in_phase must lie from 0 to the interval minus 1.

The input register holds a bin while a bin of the same number is still in
flight (``in_ready`` low), so a repeated bin reads the state that the earlier
one wrote. A bin is admitted only when its result has a reserved entry in the
four-entry output queue, so the array never stalls. Init bins need no entry.

3.4 Monitor port
----------------

For every data bin the tracker presents the bin number, the new E and R and
the saturation flag on the ``mon_`` port for one cycle. The event comes in
the cycle of the bin's P writes at a ``MUL_COUNT`` of 4 or 6, and in the
cycle before them at 8 (section 3.2). The flag is set by a saturated weight
or P update of the bin. The P update completes after the weights may already
have left the output queue, so the flag cannot travel with the weights.

3.5 Configuration
-----------------

m, s and p0 are sampled from the ``cfg_`` port in the start cycle of a bin and
travel with it, so each bin uses the configuration in force at its start.

4. Top Level
============

4.1 Data path
-------------

The ``rx`` stream enters a skid buffer at the west edge. The carrier
demultiplexer passes each bin to a per-carrier skid buffer in front of its
tracker, or drops it (section 4.3). The weight multiplexer captures each
tracker's result in a one-entry register of its own and passes one a cycle,
in round-robin order when several are waiting, to the ``wt`` skid buffer at
the east edge. Each tracker's ``out_ready`` comes from the multiplexer's own
flops, so no path runs from one tracker's outputs to another's inputs.
``rx_ready`` is driven straight from a flop of the west skid buffer.

4.2 Latency budget
------------------

The latency bound holds for traffic at the required rate: the bins of one
carrier are at least one interval (8 cycles) apart and no bin is repeated
while the earlier one is in flight, with ``wt_ready`` high. Other traffic is
processed correctly but is back-pressured, and its latency is not bounded.

=======================================================  ========
Segment                                                  Cycles
=======================================================  ========
``rx`` skid buffer at the west edge                      1
Carrier demultiplexer and per-carrier skid buffer        1
Tracker input register                                   1
Wait for the start slot                                  0 to 7
Tracker, start to output queue                           18
Weight multiplexer register and ``wt`` skid buffer       2
Total                                                    23 to 30
=======================================================  ========

4.3 Initialization and dropped bins
-----------------------------------

Each carrier has an initialized bit in the core domain, cleared by core reset
and whenever the carrier is disabled. The init sequencer starts the init
sequence of a carrier when:

* the carrier is enabled, its initialized bit is clear and the configuration
  has been loaded since the last core reset,
* software writes its INIT command bit, or
* its divergence monitor reports divergence and auto re-initialization is
  enabled.

A sequence sends the 256 init bins through the tracker's input port, one each
interval, and sets the initialized bit when the last one has been admitted.
An INIT command for a carrier that is already initializing is ignored. The
four carriers can initialize at the same time.

Bins for a carrier that is disabled, not initialized or initializing, and all
bins before the first configuration transfer after a core reset, are accepted
and dropped, and counted per carrier. One carrier therefore never stalls the
shared stream.

4.4 Divergence monitor
----------------------

Each carrier's monitor reads the ``mon_`` port of its tracker. It counts the
bins whose new E exceeds ``R >> k`` or whose saturation flag is set. At the
event of bin 255 the count closes a block: a count at or above the limit sets
the carrier's divergence event, and the count restarts at zero. An event sets
the sticky DIVERGED flag in the register file, which can raise ``irq``, and
starts re-initialization when that is enabled.

After the init sequence of a carrier the monitor discards the counts of a
hold-off of H blocks (H from the register field HOLDOFF, or 2^s when that
field is zero), because E and R start from zero and every bin would count.

5. Clocks, Resets and Crossings
===============================

5.1 Clocks
----------

``core_clk`` clocks the trackers and all spine logic except the register
file side. ``hclk`` clocks the AHB register file, the fabric ends of the
crossings and ``irq``. The two clocks are asynchronous. In ``shift`` mode
``scan_en`` and ``test_mode`` are 1 and both clocks run at 40 ns.

The chip's share of each cycle at the ports is 3.8 ns on the reference
stream, 3.0 ns on the weights stream and 9 ns on AHB-Lite, ``hresetn`` and
``irq``, each way and the ready signals included, counted from the mean clock
arrival at the block's registers. The integration notes give the measured
slack at each port.

Data transitions are limited to 0.75 ns at both levels and in every mode,
a tenth of the core period. The kit's delay tables are characterized at
input transitions of 0.019, 0.097, 0.174, 0.329, 0.641, 1.263 and 2.507 ns,
and its flops' setup tables at 0.019, 0.516, 1.263 and 2.507 ns. At 0.75 ns
every lookup stays below the 1.263 ns point, where the tables are still
closely spaced, and a stage's slew-driven delay stays a small share of the
period. The Liberty limit of 2.507 ns alone let a single ``sg13g2_o21ai_1``
take 1.248 ns at a slew of 1.527 ns in release 1.0. The limit applies to
data paths of both clocks (``set_max_transition -data_path``). Clock paths
keep the Liberty limit, and sign-off holds clock pins to 150 ps at the
typical corner.

5.2 Configuration transfer
--------------------------

All configuration lives in the ``hclk`` domain. A transfer copies the whole
configuration and any pending INIT command bits into a held word, toggles a
request, and waits for the acknowledge to return through two-flop
synchronizers. The core side loads its configuration registers from the held
word when it sees the request, and only then, so the core configuration is
always a whole word. A register write while a transfer is in progress updates
the register file at once and starts a new transfer when the current one
ends.

The first completed transfer after a core reset sets the configuration-loaded
flag in the core domain. After either reset the whole configuration is sent
again.

5.3 Status transfer
-------------------

Level flags (initialized, initializing, configuration loaded) cross to
``hclk`` through two-flop synchronizers. Divergence events cross as toggles
and set the sticky flags on their edge. The dropped-bin counters and the last
block counts cross as a held snapshot with a toggle request and acknowledge.

5.4 Resets
----------

``core_rst_n`` is asserted asynchronously and released through a
``reset_sync``. ``hresetn`` is released synchronously to ``hclk``, as
AHB-Lite requires, so the ``hclk`` logic uses it directly and the first
transfer after it is served.

A reset never reaches the other domain asynchronously. Each domain passes the
other domain's reset through a two-flop synchronizer and uses it as a
synchronous clear, with priority, of its own ends of the handshakes. A reset
can leave a request toggle of its own domain changed while the held word is
not complete, so each receiving side acts on a request two cycles after its
synchronizer shows it. By then the synchronized reset of the sending domain
has cleared the receiving end, and the false request is dropped. The held
words and snapshots have no reset, so a reset of one domain can never deliver
a half-reset word. The fabric side starts its first transfer four ``hclk``
cycles after it sees the core domain out of reset, which covers the core
side's synchronizer at any core clock of 50 MHz or more.

``hresetn`` clears only ``hclk`` registers, so it keeps the whole AHB-Lite
budget at its port. The core domain's synchronizer takes the fabric reset
from one of them, a register that ``hresetn`` clears and the first ``hclk``
edge after the release sets. Assertion therefore reaches the synchronizer
at once, and the release one ``hclk`` cycle after the ``hclk`` logic sees
it. The fabric side's first request after a fabric reset comes at the
seventh ``hclk`` edge after the release, when the core side's synchronizer
has passed the release at any core clock of 50 MHz or more.

Each reset must be held for at least 4 ``hclk`` cycles (80 ns), long enough
for the other domain's synchronizer to see it. While the core domain is in
reset ``rx_ready`` and ``wt_valid`` are low, so no bin is accepted or
delivered.

6. Test
=======

Scan is full, with scan flops from the kit. The clock gates' test enable is
``scan_en`` or ``test_mode``. Each tracker has 8 chains of 417 to 420 flops.
At the top, core chain i passes through chain i of ``u_trk0`` to ``u_trk3``,
as the RTL connects them, and then through a share of about 260 of the
spine's core flops to ``scan_out[i]``. Chain 8 holds the 561 ``hclk`` flops.
No chain ends on a synchronizer's first stage. Shift runs at 25 MHz on both
clocks in phase, with ``scan_en`` and ``test_mode`` high.

The test controls take the values below in each timing mode. Sign-off holds
them by case analysis, so each of its modes times a fixed configuration of
the scan multiplexers and clock gates. Flat timing adds the change of
``scan_en`` between shift and capture.

==============  ===========  =============  ==================  =====================
Mode            ``scan_en``  ``test_mode``  Clock periods       Timed by
==============  ===========  =============  ==================  =====================
func            0            0              7.5 ns and 20 ns    sign-off, flat timing
shift           1            1              40 ns, both         sign-off, flat timing
scan_en change  changing     1              40 ns, both         flat timing
flow            free         0              7.5 ns and 20 ns    repair in the flow
==============  ===========  =============  ==================  =====================

The flow's own mode leaves ``scan_en`` free, so placement, clock tree, global
route and ECO repair cover the shift paths and their hold together with the
functional paths. It times ``scan_en`` against ``hclk`` with the 7.5 ns bound
of the crossings into the core domain. That bound is a repair aid only. It is
not met across the hierarchy, because ``scan_en`` crosses the whole top to
reach the far tracker's flops, and it is not a requirement.

The tester changes ``scan_en`` between shift and capture at the falling edge
of the shift clocks, 20 ns after a rising edge at the pins, with a tolerance
of 2.0 ns either way. The change is kept half a period from both edges
because the core clock reaches its flops 1.42 to 3.81 ns after its pin
(section 7.3), so a change at a rising edge could reach a near flop before
that edge does. Where the tester stops the clocks for the change, it must
still come at least 18 ns after the last rising edge and 18 ns before the
next. The tester must hold ``test_mode`` high through shift and capture, and
hold ``core_rst_n`` and ``hresetn`` high while it shifts. Capture runs at the
shift rate. At-speed capture is not supported.

Flat timing checks the change in its shift sessions. It frees ``scan_en``
from the case analysis, launches it from a virtual clock in phase with both
clock pins 18 to 22 ns after the rising edge, and checks setup and hold at
the scan-enable pin of every scan flop of both domains. The check fails on a
negative slack at the slow or fast corner, or on a scan flop that no path
reaches.

The following are not checked by sign-off or by the project's own scripts:

* capture with ``scan_en`` low and ``test_mode`` high, in which the reset
  synchronizers' test bypass and the transparent clock gates are active,
* hold between the two clock domains during capture, when both clocks run in
  phase and the synchronizers' first stages see real paths from the other
  domain. Test patterns must mask those first stages.

7. Floorplan
============

7.1 Tracker
-----------

The tracker is drawn as ``u_trk0`` in orientation R0. Its width is set by
three SRAMs in a row, 25 um apart and 10 um from the edges. Its height is set
by a starting utilization of 53% over the synthesized cell area (without
synthesis buffers) and the macro area.

::

    width   = 3 * 416.64 + 2 * 25.0 + 2 * 10.0 = 1,319.92, up to a site (0.48)  = 1,320.00 um
    core    = (475,586.9 + 247,442.5) / 0.53 / 1,310.40 = 1,041.06, up to a row    = 1,043.28 um
    height  = core + 2 * 3.78 (margins)                                          = 1,050.84 um

The synthesized cell area comes from the mapping of release 1.1, which
adds no synthesis buffers and sizes nothing up. Release 1.0 mapped for
delay with buffering and upsizing and had 485,495.3 um2, for a height of
1,065.96 um. The outline is frozen at these figures. The arithmetic of
release 1.3 synthesizes to 534,420.6 um2, which the frozen outline holds
at a starting utilization of 57.2% (53% would need a height of
1,134.00 um).

The south row holds ``u_psd``, ``u_pdiag`` and ``u_poff`` from west to east
with their pins facing north. The north row holds ``u_wgt2`` and ``u_wgt1`` in
its west part with their pins facing south. The band between the rows holds
the read registers in front of each pin edge, the operand multiplexers, the
multiplier array and the sum networks beside ``u_pdiag`` and ``u_poff``, and
the update and output queue towards the ports. Stream ports lie on the north
edge east of the north row, the clock at the northeast corner, and reset,
configuration and scan on the east edge near that corner. Signals route on
Metal2 to TopMetal1.

7.2 Top level
-------------

The four trackers stand in a 2x2 array around a cross-shaped spine, each
mirrored so that its ports face the spine and its clock pin lies at the spine
centre (``u_trk0`` southwest R0, ``u_trk1`` northwest MX, ``u_trk2`` northeast
R180, ``u_trk3`` southeast MY).

::

    width   = 2 * 1,320.00 + 150.24 (vertical arm) + 2 * 15.36          = 2,820.96 um
    height  = 22.68 (south channel) + 2 * 1,050.84 + 241.92 (arm) + 15.0 = 2,381.28 um
    aspect  = 2,820.96 / 2,381.28                                       = 1.185

The arms are sized for routing. The tracker abstracts block Metal1 to
TopMetal1, so every net between the spine's parts runs in the arms. By the
data flow about 240 nets cross the vertical arm just north of the centre (the
configuration and status words between the register file and the centre, and
43 side ports of each north tracker) and about 110 just south of it (the side
ports of the south trackers and the south-edge pins). About 540 to 610 nets
run along the horizontal arm near the centre (the ``rx`` bus, two trackers'
``out_`` and ``mon_`` ports, the ``wt`` bus and configuration). The first
placed top counted 291 and 271 nets at the two vertical cuts, because the
placer spread crossing logic and repair buffers down the arm. After the
TopMetal1 straps and the global-route adjustments an arm offers about 2.27
usable vertical tracks per um, so the north cut needs about 122 um at 85%
use. The vertical arm is 150.24 um and the horizontal arm 241.92 um, the
narrowest pair at which global route converged with no overflow.

The arms hold spine logic and are not plain channels. The plain channels
are the south channel (22.68 um) and the east, west and north edges (15.36 um
and 15.0 um), none of which lies between two trackers.

The horizontal arm holds the ``rx`` skid buffer and demultiplexer at its west end, the
per-carrier skid buffers, init sequencer, core ends of the crossings,
divergence monitors and weight multiplexer at the centre, and the ``wt`` skid
buffer at its east end. The north half of the vertical arm holds the register
file and the fabric ends of the crossings. The south half holds the clock
trunk, the core reset synchronizer and test control. ``rx_`` ports lie on the
west edge, ``wt_`` ports on the east edge, AHB-Lite, ``irq``, ``hclk`` and
``hresetn`` on the north edge, and ``core_clk`` at the southwest corner with
reset and scan at the south end of the vertical arm. Signals route on Metal2
to TopMetal2.

7.3 Clock
---------

``core_clk`` runs from the southwest corner pin east along the south channel
and north up the vertical arm to a root buffer at the spine centre, which
drives four equal branches to the trackers' clock pins and the spine's own
tree. Inside a tracker the SRAM clock pins are balanced with the registers,
and the runs of delay buffers with which the tree builder balances the
gated branches are replaced by delay cells of about the same delay.
The spine registers are delayed to the tracker registers' mean arrival, read
from the tracker's Liberty view. The insertion delay from the corner pin to
every flop and macro must stay within 5.1 ns and the skew within 0.7 ns.

The table below gives the measured split at each corner, from flat timing
in func mode of run 68, the build of release 1.5, with the range inside a
tracker from its own final clock report. At the slow corner the latest
sink is a tracker flop of the gain stage (``u_trk2/u1i[0]_reg``) at
3.683 ns and the earliest the dither register of ``u_trk0`` at 3.186 ns.
The tracker's own range and the trunk do not add exactly to the flat
figures, because the two are read from different timing sessions. Release
1.4 (run 64) had 2.906 to 3.507 ns and a skew of 0.600 ns at the slow
corner, release 1.2 (run 53) had 3.262 to 3.810 ns and a skew of 0.548 ns at the slow
corner, release 1.1 (run 50) 3.160 to 3.549 ns and 0.389 ns, release 1.0
(run 33) 3.198 to 3.649 ns and 0.451 ns, and run 13 3.129 to 3.674 ns and
0.544 ns.

=======  ===================  ====================  ==========  ==========
Corner   Insertion, all ns    Inside a tracker ns   Skew ns     Limit ns
=======  ===================  ====================  ==========  ==========
slow     3.186 to 3.683       2.145 to 2.648        0.497       5.1, 0.7
typ      1.969 to 2.261       1.290 to 1.581        0.292       5.1, 0.7
fast     1.382 to 1.577       0.885 to 1.077        0.194       5.1, 0.7
=======  ===================  ====================  ==========  ==========

7.4 Outline
-----------

The outlines below hold from release 1.1. The tracker's follows from its
synthesized cell area at the starting utilization of 53% (section 7.1), and
the die's from four trackers around the spine (section 7.2) at an aspect of
1.185, within the limit of 1.4. The floorplan checks hold both levels to
them. Release 1.0 had 1,320.00 x 1,065.96 um and 2,820.96 x 2,411.52 um.

============  ======================  ======================  ==========
Level         Die um                  Core um                 Aspect
============  ======================  ======================  ==========
rls_tracker   1,320.00 x 1,050.84     1,310.40 x 1,043.28     1.256
lovosice      2,820.96 x 2,381.28     2,790.24 x 2,343.60     1.185
============  ======================  ======================  ==========

The tracker keeps its width of three SRAMs in a row. A tracker lower than
869.40 um would take the die past the aspect limit with the present arms
(865.62 um gives 1.403), so the SRAM rows would then have to be arranged
differently.

8. Power Grid
=============

The static IR drop limit of 3% per rail is shared out as 2.0% inside a
tracker and 1.0% at the top, because the drops of the two levels add.

========================  ==========  =========  =========  =====================
Layer                     Width um    Pitch um   Level      Use
========================  ==========  =========  =========  =====================
Metal1                    0.44        row        both       cell rails
Metal5                    1.2         52.92      tracker    straps across rows
Metal5                    2.0         20.0       tracker    straps over SRAMs
TopMetal1                 4.0         75.6       tracker    block supply pins
TopMetal1                 2.0         25.2       top        spine straps
TopMetal2                 4.0         40.0       top        straps over the die
========================  ==========  =========  =========  =====================

The Metal5 straps over the SRAMs cross the macros' Metal4 supply pins (VDD!,
VDDARRAY! and VSS!). The Metal5 straps across the rows sit midway between
rails and stay under 1.4 um, because a wider strap needs double cuts that
block the rail vias beside it. Every TopMetal2 line is at most 5 um wide, so
the kit's wide-line spacing rule for TopMetal2 never applies between them.
The top joins the trackers' TopMetal1 pins from TopMetal2. The top's supply
pins are its TopMetal2 straps, which the chip grid joins along their whole
length, so the top's drop is taken with every strap as a feed.
