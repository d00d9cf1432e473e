.. ============================================================================
.. arithmetic_mend.rst  P update and power smoothing, mended
.. ============================================================================

==========================================
P Update and Power Smoothing, Mended
==========================================

1. Faults
=========

Release 1.2's arithmetic lost the positive definiteness of P within the
supported m, never recovered a bin whose P had saturated in a fade, and read
E far below the error power. ``scripts/check_reference.py`` runs the model
against an exponentially weighted RLS in double precision with the same
lambda, the same initial P and the same rounded inputs. On release 1.2's model
(``make reference-cases``, commit 91863d8's ``model/lovosice_model.py``) it
failed 44 of its 50 cases in 246 s.

::

    FAIL  tracking static  m=5 20 dB  100 bins  E/ref 0.01..17340.05 (worst bin 91)  P indefinite 11
    FAIL  tracking fading  m=2 20 dB  100 bins  E/ref 0.89..913.72 (worst bin 8)  P indefinite 95
    FAIL  fade     M=4 S=4  30 trials  block |e|^2/ref 637.68..6271.27  block E/ref 86.40..2251.71  P indefinite 16
    FAIL  power    S=4  20 dB  16 bins x 4096  E/ee - 1 = -0.4072 (bound 0.0100)  E zero excess 52.3%
    FAIL  power    S=15 20 dB  16 bins x 131072  E/ee - 1 = -0.9996 (bound 0.1096)  E zero excess 98.3%

Three causes were found in the model, which the RTL follows bit for bit.

* The floor shifts of the update (u', S', rn S', A >> m, A >> 2m) each lose
  half an LSB on average. At m = 5 the small eigenvalue of P is a few tens of
  LSB on a strong bin, and the bias took it through zero.
* At m = 2 and 3 the noise-direction eigenvalue of P (400 and 200) lay above
  the range of 64 that (16, 9) gives. The saturated branch then wrote the
  undivided A on most updates, nothing restored the signal direction, and
  the quantization drove its eigenvalue through zero. After a fade P held
  its limit with the old channel's small eigenvalue, and every update
  overflowed again once the signal returned.
* E and R were smoothed with a floor shift and a state of no more fraction
  bits than the output, so a step below 2^s LSB never moved them.

2. Fix
======

Commits 7bfe6ab, 0f8503c, 9fcfe99 and 56cd991 change the specification's
section 2, the model and the RTL together.

* P is stored with f = 5, 6, 8 or 9 fraction bits for m_eff = 2 to 5. Only
  the denominator's constant, the init value and the range of the leading
  one (bit 19 to 33) change; the product shifts stay L - 6 and L - 3.
* Every shift into a stored or smoothed quantity rounds to nearest.
* If S11' or S22' leaves 18 bits, the update of P is dropped and P is
  divided by 4. If B leaves 16 bits, P takes A a quarter of the way towards
  half its trace times the identity.
* A 31-bit LFSR in each tracker gives one draw per update. E and R add a
  dither below 2^s, and the division by lambda is one rounding with a
  dither below 2^2m. Without the dither on B, a strong static bin at m = 5
  and 10 dB went indefinite at update 242, because a fixed rounding lost
  0.3 LSB an update on elements that hardly change. The core reset and
  every init bin restart the LFSR from its seed.
* The tracker takes m_eff = min(max(m, 2), 5), and the register file stores
  5 for any write of M above 5.

On the mended model ``make reference`` passed all 50 cases in 244 s.

::

    PASS  tracking static  m=5 20 dB  100 bins  E/ref 0.96..1.07 (worst bin 84)  P indefinite 0
    PASS  tracking fading  m=2 20 dB  100 bins  E/ref 1.01..1.03 (worst bin 25)  P indefinite 0
    PASS  fade     M=4 S=4  30 trials  block |e|^2/ref 0.93..1.19  block E/ref 0.95..1.08  P indefinite 0
    PASS  power    S=4  20 dB  16 bins x 4096  E/ee - 1 = +0.0003 (bound 0.0100)  E zero excess 0.0%
    PASS  power    S=15 20 dB  16 bins x 131072  E/ee - 1 = +0.0038 (bound 0.0924)  E zero excess 0.0%

3. Before and After
===================

The table gives the worst case of each kind in ``scripts/check_reference.py``.
A ratio is the model's mean E over the reference's, bin by bin.

======================================  =====================  =====================
Case                                    Release 1.2 model      Mended model
======================================  =====================  =====================
Tracking, static, cases passed          1 of 8                 8 of 8
Tracking, fading, cases passed          2 of 8                 8 of 8
Tracking, worst E ratio                 17,340                 1.09
Tracking, bins indefinite, all cases    459 of 1,600           0 of 1,600
Fade, worst block E ratio, M = 4 / 5    2,252 / 1,514          1.08 / 1.05
Power, cases passed                     3 of 32                32 of 32
Power, worst E / ee - 1                 -0.9996                +0.0285
======================================  =====================  =====================

The tracker's own bench (13 runs) and the top's (16 runs) pass bit-true on
vectors regenerated from the mended model. The top's config_sweep run adds
four carriers at M = 2 to 5 with eight fading Rayleigh bins each for 400
blocks, whose generator refuses the stimulus unless P stays positive definite
and every bin's mean E over the second half lies within 3 times a
double-precision RLS (0.98 to 1.03 seen). The midblock run adds the fade at
M = 4 and 5 and E at S of 0, 2, 4, 5, 6 and 15.

4. Not Checked
==============

The check covers the documented operating point and 10 dB more noise. Less
noise than 20 dB below the signal raises the noise-direction eigenvalue
towards the range of P (margin 1.3 at m = 4 and 5, 2.6 at m = 2 and 3), and
more updates then take rule 3 of section 2.8. The power case's bound at
S = 15 is 0.07 to 0.09, set by the dither's own spread over 131,072
updates, not the 0.02 to 0.05 that a longer run would give.
