.. ============================================================================
.. strong_bin_mend.rst  P update on strong bins, mended
.. ============================================================================

===================================
P Update on Strong Bins, Mended
===================================

1. Fault
========

Release 1.4's arithmetic kept P positive definite at the documented
operating point, but a bin whose signal is strong, with every sample inside
the input range, lost it within a few hundred updates. The model, which the
RTL follows bit for bit, was run on one bin of h1 = 2.3 + 2.4j, h2 = -2.9 -
1.6j (signal power 1.38), QPSK d of +-362 LSB, complex Gaussian noise of
6.25e-4 per branch, S = 4, P0 = 1.0, 30 noise seeds of 2,000 updates at
each m:

=======  ========================  =========================
m        Seeds with P indefinite   First loss (updates)
=======  ========================  =========================
2        27 of 30                  25, 34, 35, 39, 45, ...
3        29 of 30                  108, 131, 161, 181, 198, ...
4        1 of 30                   844
5        14 of 30                  237, 418, 544, 610, 616, ...
=======  ========================  =========================

E then ends at its limit (about 2.0) in the seeds that lose P. On the six
channels of the check's edge case (largest clean component 0.885, signal
power 1.56 to 3.13, section 4), 22, 25, 16 and 17 of 30 bins lost P at m
= 2 to 5, the first after 9 updates.

The signal-direction eigenvalue of P is about 2^-m divided by the signal
power, 2^(f-m)/Ps units of 2^-f: 6 to 13 units on the channel above and 2.6
to 5 units at the edge of the input range. The roundings of S', rn S' and
the dithered division by lambda each moved an element by up to half an LSB
(a whole LSB for the dither) in either direction. On the channel above at
m = 3 the small eigenvalue moved by about 0.6 units an update around a mean
of a few units, and crossed zero.

2. Ways Compared
================

Each way was put into a copy of the model and run on the fixed channel
above (30 seeds of 2,000 updates) and on 28 bins of each of five kinds:
the fixed channel, static Rayleigh bins scaled to a largest clean
component of 0.5 to 0.9, fading bins (gain times 0.99 plus 0.141 of a new
draw every block) scaled the same way, and fading bins at a mean branch
signal power of 0.25 and of 0.5, all at the documented noise and m = 2 to
5. E/ref is the model's mean E over the second half against that of a
double-precision RLS on the same rounded inputs.

===========================================  =====================  ===========================
Way                                          Seeds lost, fixed      E/ref over the 28-bin kinds
                                             channel, m = 2/3/4/5
===========================================  =====================  ===========================
Release 1.4 (dithered division by lambda)    27 / 29 / 1 / 14       up to 1e5 (bins lost)
Division by lambda rounded to nearest        17 / 13 / 0 / 1        not run
Release 1.4 plus 1 LSB on the diagonal       0 / 0 / 0 / 0          0.62 to 1.27
Release 1.4 plus 2 LSB on the diagonal       0 / 0 / 0 / 0          not run
Division by lambda directed (rup diagonal,   0 / 0 / 0 / 0 (28)     0.59 to 1.31
nearest off-diagonal)
Division and rn S' directed                  0 / 0 / 0 / 0 (28)     0.49 to 1.30
Division, rn S' and S' directed, and the     0 / 0 / 0 / 0          0.48 to 1.32
division by four of rule 1 (the mend)
===========================================  =====================  ===========================

On the fixed channel (30 seeds of 2,000 updates) the mend held the small
eigenvalue's mean over the second half at 16.7 units at m = 3 and 38.6 at
m = 5, against the exact 2^(f-m)/Ps of 5.8 and 11.6, with a standard
deviation over the second half of 0.69 and 0.96 units. At m = 2 the quarter-trace rule of
section 2.8 acts on a few updates and lifts it far higher for a while.

The rows marked (28) count the 28 fixed-channel bins of the five-kind run
in place of the 30 seeds. Release 1.4's run of the five kinds covered the
first three only.

A fixed addition to the diagonal holds P positive definite on these bins,
but only by its size, not by the form of the error. Directing each
rounding makes the error of that rounding a positive definite matrix
(diagonal entries of 3/4 to 7/4 of an LSB, off-diagonal entries within
sqrt(2)/2), so it raises every eigenvalue of P wherever it occurs. The mend
directs every rounding of the P path that lands in units of P or of S'.
E/ref below 1 is on fading bins, which the design now follows a little
faster than the reference does, because the upward roundings raise the
small eigenvalue.

3. Fix
======

Commit bb16400 changes the model and the RTL, and d984304 the
specification's section 2.

* S11' and S22' are rounded down by 3/4 to 7/4 of an LSB, S12' to nearest.
* The diagonal terms rn S11' and rn S22' are rounded down by as much before
  they are taken from P, the off-diagonal terms to nearest.
* The division by lambda rounds P11 and P22 up by 3/4 to 7/4 of an LSB and
  P12 to nearest. The P update no longer takes bits of the dither, so the
  tracker's copies of the draw for the division go.
* The division by four of section 2.8's first rule rounds the diagonal up
  in the same way.

4. Tests
========

``scripts/check_reference.py`` gains 16 strong-bin cases at the documented
noise, S = 4, m = 2 to 5: the fixed channel (30 seeds, 2,000 updates), the
six edge channels (5 seeds each, 2,000 updates), 50 static Rayleigh bins
scaled to a largest clean component of 0.5 to 0.9, and 50 fading bins
scaled the same way with 50 at a mean branch signal power of 0.25 (3,000
updates). A case fails if P loses definiteness in any update of any bin
or the mean E over the second half strays over 3 times from the
reference's. On release 1.4's model (``make reference-cases``, commit
bf044b8's ``model/lovosice_model.py``) 15 of the 16 fail, in 11 s::

    FAIL  strong   fixed   m=3  30 bins  signal power 1.38..1.38  E/ref 0.82..66527.57 (worst bin 20)  P indefinite 28
    FAIL  strong   edge    m=2  30 bins  signal power 1.56..3.12  E/ref 0.78..129377.96 (worst bin 19)  P indefinite 22
    FAIL  strong   static  m=3  50 bins  signal power 0.36..2.34  E/ref 0.91..106111.52 (worst bin 15)  P indefinite 10
    FAIL  strong   fading  m=2  100 bins  signal power 0.06..0.65  E/ref 1.01..1017.69 (worst bin 7)  P indefinite 6
    PASS  strong   fading  m=4  100 bins  signal power 0.06..0.62  E/ref 0.99..1.01 (worst bin 41)  P indefinite 0

On the mended model all 66 cases pass in 157 s (``make reference``, 6
jobs), the 16 strong cases with E/ref from 0.62 to 1.41 and no bin
indefinite::

    PASS  strong   fixed   m=3  30 bins  signal power 1.38..1.38  E/ref 0.86..1.36 (worst bin 11)  P indefinite 0
    PASS  strong   edge    m=2  30 bins  signal power 1.56..3.12  E/ref 0.80..1.41 (worst bin 20)  P indefinite 0
    PASS  strong   static  m=3  50 bins  signal power 0.36..2.34  E/ref 0.91..1.23 (worst bin 9)  P indefinite 0
    PASS  strong   fading  m=5  100 bins  signal power 0.06..0.68  E/ref 0.62..0.91 (worst bin 33)  P indefinite 0

The earlier 50 cases keep passing. At the operating point the static bins
give E/ref 0.95 to 1.16, and the fading bins 0.79 to 1.00, against 0.92 to
1.09 and 0.99 to 1.03 on release 1.4's model.

The top bench's ``midblock`` run now carries four carriers at M = 2, 3, 4
and 5, each with the fixed channel, the six edge channels and one fading
bin scaled to a largest clean component of 0.9, for 600 blocks, bit-true.
Its generator refuses the stimulus if P loses definiteness in any update
or a bin's mean E over the second half strays over 3 times from a
double-precision RLS; it gives E/ref from 0.52 to 1.56, and on release
1.4's model it stops at block 16 (carrier 0, bin 111). The tracker's and
the top's benches pass on the mended RTL (``signoff run --only
lock,design,bench,mutants,coverage``).

5. Limits
=========

* The roundings of u', of the inputs to q and of the reciprocal are not
  directed. Their effect in the signal direction is a small fraction of an
  LSB, and the strong-bin cases are the evidence that it is enough; it is
  not a proof.
* On the edge channels the MMSE (1.2e-5 to 2e-5) lies below one LSB of E
  (3.05e-5). ee rounds ``|e'|^2`` to nearest, so over short windows E reads
  from about 0.4 to 1.6 times the reference's on those bins; over the
  1,000 updates of the check's window it stays within 0.63 to 1.41.
