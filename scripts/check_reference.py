#!/usr/bin/env python3
# ============================================================================
# check_reference.py  Model arithmetic against a double-precision RLS
# ============================================================================

# ----------------------------------------------------------------------------
# Acceptance
# ----------------------------------------------------------------------------
#
# The reference is an exponentially weighted RLS in double precision with the
# model's lambda, initial P (p0 times I) and rounded inputs. It smooths E from
# the a priori error e = d - w^H x as the model does. A case passes only on
# these terms.
#
# tracking  Static and fading Rayleigh bins, m = 2 to 5, 20 and 10 dB, S = 4,
#           3,000 updates. In every bin the model's mean E over the second
#           half lies within a factor of 3 of the reference's mean E over the
#           same updates. P11 > 0 and P11*P22 - |P12|^2 > 0 hold after every
#           update. The reference's median E/MMSE over the static bins lies
#           in [1.0, 1.5].
# fade      M = 4 and 5, S = 4, 30 trials of 300 blocks of one channel, 100
#           blocks of x1 = x2 = 0 and 500 blocks of a new channel. From block
#           464 to the end, the trial mean of |e|^2/MMSE at every block lies
#           within a factor of 3 of the reference's, and so does that of
#           E/MMSE. In every trial the means of |e|^2 and of E over those
#           blocks lie within a factor of 3 of the reference's. e is the a
#           priori error of the weights held before the update. P stays
#           positive definite, and the reference's trial mean of |e|^2/MMSE
#           stays below 3.
# strong    Strong bins with every clean sample inside the input range, at
#           the documented noise (6.25e-4 per branch), m = 2 to 5, S = 4:
#           fixed   h1 = 2.3 + 2.4j, h2 = -2.9 - 1.6j (signal power 1.38),
#                   30 noise seeds of 2,000 updates;
#           edge    six fixed channels whose largest clean component is
#                   0.885, in phase, in quadrature, opposed, one branch weak
#                   either way and both at 45 degrees, 5 seeds each of
#                   2,000 updates;
#           static  50 static Rayleigh bins, each scaled so that its largest
#                   clean component is drawn from 0.5 to 0.9, 3,000 updates;
#           fading  50 fading bins scaled in the same way over the whole run,
#                   and 50 at a mean branch signal power of 0.25, 6 dB above
#                   the operating point's (their rare peaks are clipped to
#                   the input format, for both the model and the reference),
#                   3,000 updates.
#           In every bin P11 > 0 and P11*P22 - |P12|^2 > 0 hold after every
#           update, and the model's mean E over the second half lies within
#           a factor of 3 of the reference's.
# power     M = 4, static bins, S = 0 to 15, 20 and 10 dB, windows of at least
#           4 * 2^s updates after a warm-up of 512. ee is the model's own error
#           power, read as E of a second tracker at S = 0 that takes the same
#           updates in the same order.
#           E starts the window from the window's mean ee, so no settling
#           enters the mean. Over the window |sum(E)/sum(ee) - 1| stays below
#           max(0.01, 4 sigma), where sigma = 2^s * sqrt(sum f(1 - f)) / sum(ee)
#           is the spread of the dithered rounding alone and f is the fraction
#           of 2^s that an update's shift drops. The bound must stay under
#           0.15, or the run is too short. In every bin E is 0 in at most 1%
#           more updates than ee, the mean ee lies within 1 LSB of the mean
#           |e|^2 of the model's weights, and S changes no weight and no
#           element of P.

import argparse
import heapq
import importlib.util
import math
import sys
import time
import traceback
from concurrent.futures import FIRST_COMPLETED, ProcessPoolExecutor, wait

import numpy as np

# ----------------------------------------------------------------------------
# Operating point
# ----------------------------------------------------------------------------

X_FRAC     = 11
X_MAX      = 2047
E_FRAC     = 15
D_LEVEL    = 362
P0         = 0x0200
P0_VALUE   = 1.0
SMOOTHING  = 4
NOISE      = {20: 6.25e-4, 10: 6.25e-3}
FACTOR     = 3.0
SEED       = 0x4C43

D_POWER     = 2 * (D_LEVEL / 2 ** X_FRAC) ** 2
ROUND_NOISE = 2 * 2.0 ** (-2 * X_FRAC) / 12

TRACKING_BINS    = 100
TRACKING_CHUNK   = 25
TRACKING_UPDATES = 3000
FADING_KEEP      = 0.99
FADING_DRAW      = 0.141
REFERENCE_STATIC = (1.0, 1.5)

FADE_TRIALS  = 30
FADE_BEFORE  = 300
FADE_LENGTH  = 100
FADE_AFTER   = 500
FADE_SETTLE  = 64

STRONG_NOISE   = NOISE[20]
STRONG_CHUNK   = 25
STRONG_FIXED   = (2.3 + 2.4j, -2.9 - 1.6j)
STRONG_EDGE    = ((5.0, 5.0), (5.0, 5.0j), (5.0, -5.0), (5.0, 0.2), (0.2, 5.0),
                  (2.5 + 2.5j, 2.5 - 2.5j))
STRONG_PEAK    = (0.5, 0.9)
STRONG_MEAN    = 0.25
STRONG_RUNS    = {"fixed": (30, 2000), "edge": (30, 2000), "static": (50, 3000), "fading": (100, 3000)}

POWER_M         = 4
POWER_BINS      = 16
POWER_BINS_LOW  = 4
POWER_LOW_TOTAL = 1 << 18
POWER_WINDOW    = 4096
POWER_WARMUP    = 512
POWER_FLOOR     = 0.01
POWER_CAP       = 0.15
POWER_ZEROS     = 0.01
POWER_LSB       = 1.0


# ----------------------------------------------------------------------------
# Model loading
# ----------------------------------------------------------------------------

MODELS = {}


def load_model(path):
    if path not in MODELS:
        spec = importlib.util.spec_from_file_location("model_under_check", path)
        if spec is None:
            raise ImportError(f"cannot load {path}")
        module = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(module)
        for name in ("TrackerModel", "W_FRAC"):
            if not hasattr(module, name):
                raise AttributeError(f"{path} has no {name}")
        MODELS[path] = module
    return MODELS[path]


def definite(state):
    return state.p11 > 0 and state.p11 * state.p22 - state.p12r ** 2 - state.p12i ** 2 > 0


def weights(state, w_scale):
    return (complex(state.w1r, state.w1i) / w_scale, complex(state.w2r, state.w2i) / w_scale)


def weights_and_p(state):
    return (state.p11, state.p22, state.p12r, state.p12i, state.w1r, state.w1i, state.w2r, state.w2i)


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def bin_rng(*key):
    return np.random.default_rng([SEED, *key])


def gaussian(rng, shape, power=1.0):
    return (rng.standard_normal(shape) + 1j * rng.standard_normal(shape)) * math.sqrt(power / 2)


def fading_gains(rng, updates):
    gains = np.empty(updates, dtype=complex)
    gain = gaussian(rng, ())
    draws = gaussian(rng, updates)
    for n in range(updates):
        gains[n] = gain
        gain = FADING_KEEP * gain + FADING_DRAW * draws[n]
    return gains


def quantize(values):
    real = np.clip(np.rint(values.real * 2 ** X_FRAC), -X_MAX - 1, X_MAX).astype(np.int64)
    imag = np.clip(np.rint(values.imag * 2 ** X_FRAC), -X_MAX - 1, X_MAX).astype(np.int64)
    return real, imag


def stream(rng, h1, h2, noise, live=None):
    """Returns integer and real views of x1, x2 and d for one bin."""
    updates = len(h1)
    dr = D_LEVEL * rng.choice((-1, 1), updates)
    di = D_LEVEL * rng.choice((-1, 1), updates)
    d = (dr + 1j * di) / 2 ** X_FRAC
    x1 = h1 * d + gaussian(rng, updates, noise)
    x2 = h2 * d + gaussian(rng, updates, noise)
    if live is not None:
        x1 = np.where(live, x1, 0)
        x2 = np.where(live, x2, 0)
    x1r, x1i = quantize(x1)
    x2r, x2i = quantize(x2)
    words = list(zip(zip(x1r.tolist(), x1i.tolist()), zip(x2r.tolist(), x2i.tolist()),
                     zip(dr.tolist(), di.tolist())))
    scale = 2.0 ** -X_FRAC
    return words, (x1r + 1j * x1i) * scale, (x2r + 1j * x2i) * scale, d


def mmse(h1, h2, noise):
    noise = noise + ROUND_NOISE
    return D_POWER * noise / (noise + D_POWER * (np.abs(h1) ** 2 + np.abs(h2) ** 2))


# ----------------------------------------------------------------------------
# Double-precision reference
# ----------------------------------------------------------------------------

def reference(x1, x2, d, m, s):
    """Returns the a priori errors and E of arrays shaped (bins, updates)."""
    lam = 1 - 2.0 ** -max(m, 2)
    alpha = 2.0 ** -s
    bins, updates = x1.shape
    p11 = np.full(bins, P0_VALUE)
    p22 = np.full(bins, P0_VALUE)
    p12 = np.zeros(bins, dtype=complex)
    w1 = np.zeros(bins, dtype=complex)
    w2 = np.zeros(bins, dtype=complex)
    power = np.zeros(bins)
    errors = np.empty((bins, updates), dtype=complex)
    powers = np.empty((bins, updates))
    for n in range(updates):
        a = x1[:, n]
        b = x2[:, n]
        u1 = p11 * a + p12 * b
        u2 = np.conj(p12) * a + p22 * b
        den = lam + (np.conj(a) * u1 + np.conj(b) * u2).real
        e = d[:, n] - (np.conj(w1) * a + np.conj(w2) * b)
        w1 = w1 + u1 * np.conj(e) / den
        w2 = w2 + u2 * np.conj(e) / den
        p11 = (p11 - np.abs(u1) ** 2 / den) / lam
        p22 = (p22 - np.abs(u2) ** 2 / den) / lam
        p12 = (p12 - u1 * np.conj(u2) / den) / lam
        power = power + (np.abs(e) ** 2 - power) * alpha
        errors[:, n] = e
        powers[:, n] = power
    return errors, powers


# ----------------------------------------------------------------------------
# Tracking case
# ----------------------------------------------------------------------------

def run_tracking(path, kind, m, snr, chunk):
    model = load_model(path)
    noise = NOISE[snr]
    bins = range(chunk * TRACKING_CHUNK, (chunk + 1) * TRACKING_CHUNK)
    words, x1, x2, d, floor = [], [], [], [], []
    for bin in bins:
        rng = bin_rng(1, kind == "fading", m, snr, bin)
        if kind == "static":
            h1 = np.full(TRACKING_UPDATES, gaussian(rng, ()))
            h2 = np.full(TRACKING_UPDATES, gaussian(rng, ()))
        else:
            h1 = fading_gains(rng, TRACKING_UPDATES)
            h2 = fading_gains(rng, TRACKING_UPDATES)
        bin_words, a, b, c = stream(rng, h1, h2, noise)
        words.append(bin_words)
        x1.append(a)
        x2.append(b)
        d.append(c)
        floor.append(mmse(h1, h2, noise))

    tracker = model.TrackerModel()
    for bin in bins:
        tracker.process(True, bin, None, None, None, m, SMOOTHING, P0)
    half = TRACKING_UPDATES // 2
    power = [0] * len(bins)
    indefinite = [None] * len(bins)
    for n in range(TRACKING_UPDATES):
        for k, bin in enumerate(bins):
            tracker.process(False, bin, *words[k][n], m, SMOOTHING, P0)
            state = tracker.state[bin]
            if indefinite[k] is None and not definite(state):
                indefinite[k] = n
            if n >= half:
                power[k] += state.e

    _, powers = reference(np.array(x1), np.array(x2), np.array(d), m, SMOOTHING)
    reference_power = powers[:, half:].mean(axis=1)
    floor = np.array(floor)[:, half:].mean(axis=1)
    return [{"bin": bin, "power": power[k] / (TRACKING_UPDATES - half) / 2 ** E_FRAC,
             "reference": float(reference_power[k]), "mmse": float(floor[k]),
             "indefinite": indefinite[k]} for k, bin in enumerate(bins)]


def outside(ratio):
    """Counts the ratios beyond FACTOR either way, counting any that is not finite."""
    with np.errstate(divide="ignore", invalid="ignore"):
        return int(np.sum(~(np.abs(np.log(ratio)) <= math.log(FACTOR))))


def log_distance(ratio):
    with np.errstate(divide="ignore", invalid="ignore"):
        return np.nan_to_num(np.abs(np.log(ratio)), nan=np.inf)


def judge_tracking(kind, m, snr, rows):
    with np.errstate(divide="ignore", invalid="ignore"):
        ratio = np.array([row["power"] for row in rows]) / np.array([row["reference"] for row in rows])
        quality = np.array([row["reference"] / row["mmse"] for row in rows])
    worst = int(np.argmax(log_distance(ratio)))
    lost = [row for row in rows if row["indefinite"] is not None]
    median = float(np.median(quality))
    problems = []
    if outside(ratio):
        problems.append(f"E outside x{FACTOR:g} of the reference in {outside(ratio)} bins")
    if lost:
        first = min(lost, key=lambda row: row["indefinite"])
        problems.append(f"P indefinite in {len(lost)} bins (first bin {first['bin']} "
                        f"at update {first['indefinite']})")
    if kind == "static" and not REFERENCE_STATIC[0] <= median <= REFERENCE_STATIC[1]:
        problems.append(f"reference median E/MMSE {median:.2f} outside {REFERENCE_STATIC}")
    figures = (f"{len(rows)} bins  E/ref {ratio.min():.2f}..{ratio.max():.2f} "
               f"(worst bin {rows[worst]['bin']})  P indefinite {len(lost)}  "
               f"ref E/MMSE median {median:.2f}")
    return figures, problems


# ----------------------------------------------------------------------------
# Strong case
# ----------------------------------------------------------------------------

def peak_scaled(h1, h2, peak):
    """Scales both gains so that the largest clean sample component is peak."""
    largest = max(np.max(np.abs(h1.real) + np.abs(h1.imag)), np.max(np.abs(h2.real) + np.abs(h2.imag)))
    scale = peak / (D_LEVEL / 2 ** X_FRAC) / largest
    return h1 * scale, h2 * scale


def strong_gains(kind, m, bin, updates):
    rng = bin_rng(4, ("fixed", "edge", "static", "fading").index(kind), m, bin)
    if kind == "fixed":
        h1, h2 = (np.full(updates, complex(g)) for g in STRONG_FIXED)
    elif kind == "edge":
        h1, h2 = (np.full(updates, complex(g)) for g in STRONG_EDGE[bin % len(STRONG_EDGE)])
    elif kind == "static":
        h1, h2 = (np.full(updates, gaussian(rng, ())) for _ in range(2))
        h1, h2 = peak_scaled(h1, h2, rng.uniform(*STRONG_PEAK))
    elif bin % 2 == 0:
        h1, h2 = fading_gains(rng, updates), fading_gains(rng, updates)
        h1, h2 = peak_scaled(h1, h2, rng.uniform(*STRONG_PEAK))
    else:
        gain = math.sqrt(STRONG_MEAN / D_POWER)
        h1, h2 = gain * fading_gains(rng, updates), gain * fading_gains(rng, updates)
    return rng, h1, h2


def run_strong(path, kind, m, chunk):
    model = load_model(path)
    count, updates = STRONG_RUNS[kind]
    bins = range(chunk * STRONG_CHUNK, min(count, (chunk + 1) * STRONG_CHUNK))
    words, x1, x2, d, peaks = [], [], [], [], []
    for bin in bins:
        rng, h1, h2 = strong_gains(kind, m, bin, updates)
        bin_words, a, b, c = stream(rng, h1, h2, STRONG_NOISE)
        words.append(bin_words)
        x1.append(a)
        x2.append(b)
        d.append(c)
        peaks.append(float(np.mean(np.abs(h1) ** 2 + np.abs(h2) ** 2) * D_POWER))

    tracker = model.TrackerModel()
    for bin in bins:
        tracker.process(True, bin, None, None, None, m, SMOOTHING, P0)
    half = updates // 2
    power = [0] * len(bins)
    indefinite = [None] * len(bins)
    for n in range(updates):
        for k, bin in enumerate(bins):
            tracker.process(False, bin, *words[k][n], m, SMOOTHING, P0)
            state = tracker.state[bin]
            if indefinite[k] is None and not definite(state):
                indefinite[k] = n
            if n >= half:
                power[k] += state.e

    _, powers = reference(np.array(x1), np.array(x2), np.array(d), m, SMOOTHING)
    reference_power = powers[:, half:].mean(axis=1)
    return [{"bin": bin, "power": power[k] / (updates - half) / 2 ** E_FRAC,
             "reference": float(reference_power[k]), "signal": peaks[k],
             "indefinite": indefinite[k]} for k, bin in enumerate(bins)]


def judge_strong(kind, m, rows):
    with np.errstate(divide="ignore", invalid="ignore"):
        ratio = np.array([row["power"] for row in rows]) / np.array([row["reference"] for row in rows])
    worst = int(np.argmax(log_distance(ratio)))
    lost = [row for row in rows if row["indefinite"] is not None]
    problems = []
    if len(rows) != STRONG_RUNS[kind][0]:
        problems.append(f"{len(rows)} bins judged of {STRONG_RUNS[kind][0]}")
    if outside(ratio):
        problems.append(f"E outside x{FACTOR:g} of the reference in {outside(ratio)} bins")
    if lost:
        first = min(lost, key=lambda row: row["indefinite"])
        problems.append(f"P indefinite in {len(lost)} bins (first bin {first['bin']} "
                        f"at update {first['indefinite']})")
    signal = [row["signal"] for row in rows]
    figures = (f"{len(rows)} bins  signal power {min(signal):.2f}..{max(signal):.2f}  "
               f"E/ref {ratio.min():.2f}..{ratio.max():.2f} (worst bin {rows[worst]['bin']})  "
               f"P indefinite {len(lost)}")
    return figures, problems


# ----------------------------------------------------------------------------
# Fade case
# ----------------------------------------------------------------------------

def run_fade(path, m):
    model = load_model(path)
    w_scale = 2 ** model.W_FRAC
    noise = NOISE[20]
    updates = FADE_BEFORE + FADE_LENGTH + FADE_AFTER
    back = FADE_BEFORE + FADE_LENGTH
    start = back + FADE_SETTLE
    live = np.arange(updates) < FADE_BEFORE
    live |= np.arange(updates) >= back
    words, x1, x2, d, floor = [], [], [], [], []
    for trial in range(FADE_TRIALS):
        rng = bin_rng(2, m, trial)
        old = gaussian(rng, 2)
        new = gaussian(rng, 2)
        h1 = np.where(np.arange(updates) < back, old[0], new[0])
        h2 = np.where(np.arange(updates) < back, old[1], new[1])
        trial_words, a, b, c = stream(rng, h1, h2, noise, live)
        words.append(trial_words)
        x1.append(a)
        x2.append(b)
        d.append(c)
        floor.append(float(mmse(new[0], new[1], noise)))

    tracker = model.TrackerModel()
    for trial in range(FADE_TRIALS):
        tracker.process(True, trial, None, None, None, m, SMOOTHING, P0)
    error = np.empty((FADE_TRIALS, updates))
    power = np.empty((FADE_TRIALS, updates))
    indefinite = [None] * FADE_TRIALS
    for n in range(updates):
        for trial in range(FADE_TRIALS):
            w1, w2 = weights(tracker.state[trial], w_scale)
            e = d[trial][n] - (w1.conjugate() * x1[trial][n] + w2.conjugate() * x2[trial][n])
            tracker.process(False, trial, *words[trial][n], m, SMOOTHING, P0)
            state = tracker.state[trial]
            if indefinite[trial] is None and not definite(state):
                indefinite[trial] = n
            error[trial, n] = abs(e) ** 2
            power[trial, n] = state.e / 2 ** E_FRAC

    errors, powers = reference(np.array(x1), np.array(x2), np.array(d), m, SMOOTHING)
    return {"error": error[:, start:], "power": power[:, start:],
            "ref_error": np.abs(errors[:, start:]) ** 2, "ref_power": powers[:, start:],
            "mmse": np.array(floor), "indefinite": indefinite}


def judge_fade(m, result):
    floor = result["mmse"][:, None]
    with np.errstate(divide="ignore", invalid="ignore"):
        ref_block = (result["ref_error"] / floor).mean(axis=0)
        error_block = (result["error"] / floor).mean(axis=0) / ref_block
        power_block = (result["power"] / floor).mean(axis=0) / (result["ref_power"] / floor).mean(axis=0)
        error_trial = result["error"].mean(axis=1) / result["ref_error"].mean(axis=1)
        power_trial = result["power"].mean(axis=1) / result["ref_power"].mean(axis=1)
    lost = [k for k, n in enumerate(result["indefinite"]) if n is not None]
    problems = []
    for name, ratio, unit in (("block |e|^2", error_block, "blocks"), ("block E", power_block, "blocks"),
                              ("trial |e|^2", error_trial, "trials"), ("trial E", power_trial, "trials")):
        if outside(ratio):
            problems.append(f"{name} outside x{FACTOR:g} of the reference in {outside(ratio)} {unit}")
    if lost:
        problems.append(f"P indefinite in {len(lost)} trials")
    if not ref_block.max() < FACTOR:
        problems.append(f"reference |e|^2/MMSE reaches {ref_block.max():.2f}")
    worst = int(np.argmax(log_distance(error_trial)))
    figures = (f"{FADE_TRIALS} trials  block |e|^2/ref {error_block.min():.2f}..{error_block.max():.2f}  "
               f"block E/ref {power_block.min():.2f}..{power_block.max():.2f}  "
               f"trial |e|^2/ref {error_trial.min():.2f}..{error_trial.max():.2f} (worst trial {worst})  "
               f"P indefinite {len(lost)}  ref |e|^2/MMSE max {ref_block.max():.2f}")
    return figures, problems


# ----------------------------------------------------------------------------
# Power smoothing case
# ----------------------------------------------------------------------------

def power_run(snr, s):
    """Returns the bins and the window length of one power case."""
    window = max(POWER_WINDOW, 4 << s)
    if snr == 10:
        return max(POWER_BINS_LOW, min(POWER_BINS, POWER_LOW_TOTAL // window)), window
    return POWER_BINS, window


def power_stream(snr, s, bin, updates):
    rng = bin_rng(3, snr, s, bin)
    h1 = np.full(updates, gaussian(rng, ()))
    h2 = np.full(updates, gaussian(rng, ()))
    return stream(rng, h1, h2, NOISE[snr])


def power_companion(path, snr, s):
    """Runs every bin of a power case at S = 0 in the order of the main run.

    At S = 0 E takes no dither and equals ee. The weights and P take none
    either, so the companion holds the same weights and P as the main run,
    which the judge checks.
    """
    model = load_model(path)
    w_scale = 2 ** model.W_FRAC
    bins, window = power_run(snr, s)
    streams = [power_stream(snr, s, bin, POWER_WARMUP + window) for bin in range(bins)]
    tracker = model.TrackerModel()
    for bin in range(bins):
        tracker.process(True, bin, None, None, None, POWER_M, 0, P0)
    ee = np.empty((bins, window), dtype=np.int64)
    exact = [0.0] * bins
    for n in range(POWER_WARMUP + window):
        k = n - POWER_WARMUP
        for bin in range(bins):
            words, x1, x2, d = streams[bin]
            if k >= 0:
                w1, w2 = weights(tracker.state[bin], w_scale)
                e = d[n] - (w1.conjugate() * x1[n] + w2.conjugate() * x2[n])
                exact[bin] += abs(e) ** 2 * 2 ** E_FRAC
            tracker.process(False, bin, *words[n], POWER_M, 0, P0)
            if k >= 0:
                ee[bin, k] = tracker.state[bin].e
    return [{"ee": ee[bin], "exact": exact[bin], "held": weights_and_p(tracker.state[bin])}
            for bin in range(bins)]


def power_main(path, snr, s, companions):
    model = load_model(path)
    bins, window = power_run(snr, s)
    words = [power_stream(snr, s, bin, POWER_WARMUP + window)[0] for bin in range(bins)]

    # Every bin of the case shares one tracker, so that no two updates draw
    # the same dither and the bins' rounding noise stays independent.
    tracker = model.TrackerModel()
    for bin in range(bins):
        tracker.process(True, bin, None, None, None, POWER_M, s, P0)
    for n in range(POWER_WARMUP):
        for bin in range(bins):
            tracker.process(False, bin, *words[bin][n], POWER_M, s, P0)

    # E starts from the window's mean ee
    for bin in range(bins):
        tracker.state[bin].e = int(round(companions[bin]["ee"].mean()))
    before = np.empty((bins, window), dtype=np.int64)
    after = np.empty((bins, window), dtype=np.int64)
    for k in range(window):
        for bin in range(bins):
            before[bin, k] = tracker.state[bin].e
            tracker.process(False, bin, *words[bin][POWER_WARMUP + k], POWER_M, s, P0)
            after[bin, k] = tracker.state[bin].e

    rows = []
    for bin in range(bins):
        ee = companions[bin]["ee"]
        dropped = ((ee - before[bin]) % (1 << s)) / (1 << s)
        rows.append({"sum_e": int(after[bin].sum()), "sum_ee": int(ee.sum()),
                     "exact": companions[bin]["exact"], "updates": window,
                     "rounding": float(np.sum(dropped * (1 - dropped))),
                     "zero_e": int(np.sum(after[bin] == 0)), "zero_ee": int(np.sum(ee == 0)),
                     "same": weights_and_p(tracker.state[bin]) == companions[bin]["held"]})
    return rows


def judge_power(snr, s, rows):
    sum_e = sum(row["sum_e"] for row in rows)
    sum_ee = sum(row["sum_ee"] for row in rows)
    updates = sum(row["updates"] for row in rows)
    problems = []
    if sum_ee <= 0:
        problems.append("ee is 0 throughout")
        sum_ee = 1
    offset = sum_e / sum_ee - 1
    sigma = 2 ** s * math.sqrt(sum(row["rounding"] for row in rows)) / sum_ee
    bound = max(POWER_FLOOR, 4 * sigma)
    excess = max((row["zero_e"] - row["zero_ee"]) / row["updates"] for row in rows)
    drift = max(abs(row["sum_ee"] - row["exact"]) / row["updates"] for row in rows)
    if bound > POWER_CAP:
        problems.append(f"bound {bound:.3f} over {POWER_CAP}, run too short")
    if abs(offset) > bound:
        problems.append(f"E/ee - 1 = {offset:+.4f} outside {bound:.4f}")
    if excess > POWER_ZEROS:
        problems.append(f"E is 0 in {100 * excess:.1f}% more updates than ee")
    if drift > POWER_LSB:
        problems.append(f"mean ee is {drift:.2f} LSB from |e|^2")
    if not all(row["same"] for row in rows):
        problems.append("the weights or P differ from those of the S = 0 tracker")
    figures = (f"{len(rows)} bins x {updates // len(rows)}  E/ee - 1 = {offset:+.4f} "
               f"(bound {bound:.4f})  mean ee {sum_ee / updates:.1f} LSB  "
               f"E zero excess {100 * max(excess, 0):.1f}%  ee vs |e|^2 {drift:.2f} LSB")
    return figures, problems


# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------

def cases(path):
    """Returns (name, tasks, follow, judge) for every case.

    A task is (cost, call). follow, when given, turns the results of the tasks
    into one more task, and judge takes the results of all of them.
    """
    found = []
    for kind in ("static", "fading"):
        for m in (2, 3, 4, 5):
            for snr in (20, 10):
                tasks = [(TRACKING_CHUNK * TRACKING_UPDATES, (run_tracking, path, kind, m, snr, chunk))
                         for chunk in range(TRACKING_BINS // TRACKING_CHUNK)]
                found.append((f"tracking {kind:<7} m={m} {snr} dB", tasks, None,
                              lambda results, kind=kind, m=m, snr=snr:
                              judge_tracking(kind, m, snr, [row for rows in results for row in rows])))
    for kind in ("fixed", "edge", "static", "fading"):
        for m in (2, 3, 4, 5):
            count, updates = STRONG_RUNS[kind]
            tasks = [(STRONG_CHUNK * updates, (run_strong, path, kind, m, chunk))
                     for chunk in range(-(-count // STRONG_CHUNK))]
            found.append((f"strong   {kind:<7} m={m}", tasks, None,
                          lambda results, kind=kind, m=m:
                          judge_strong(kind, m, [row for rows in results for row in rows])))
    for m in (4, 5):
        tasks = [(FADE_TRIALS * (FADE_BEFORE + FADE_LENGTH + FADE_AFTER), (run_fade, path, m))]
        found.append((f"fade     M={m} S={SMOOTHING}", tasks, None,
                      lambda results, m=m: judge_fade(m, results[0])))
    for snr in (20, 10):
        for s in range(16):
            bins, window = power_run(snr, s)
            cost = POWER_WARMUP + window
            tasks = [(cost * bins, (power_companion, path, snr, s))]
            found.append((f"power    S={s:<2} {snr} dB", tasks,
                          lambda results, snr=snr, s=s, cost=cost * bins:
                          (cost, (power_main, path, snr, s, results[0])),
                          lambda results, snr=snr, s=s: judge_power(snr, s, results[-1])))
    return found


def work(call):
    try:
        return True, call[0](*call[1:])
    except Exception:
        return False, traceback.format_exc()


def run(found, jobs):
    """Runs every task, largest first, and returns the results and errors of each case."""
    results = [[None] * len(tasks) for _, tasks, _, _ in found]
    errors = [[] for _ in found]
    ready = []
    for number, (_, tasks, _, _) in enumerate(found):
        for position, (cost, call) in enumerate(tasks):
            heapq.heappush(ready, (-cost, number, position, call))
    running = {}
    with ProcessPoolExecutor(max_workers=jobs) as pool:
        while ready or running:
            while ready and len(running) < jobs:
                _, number, position, call = heapq.heappop(ready)
                running[pool.submit(work, call)] = (number, position)
            finished, _ = wait(running, return_when=FIRST_COMPLETED)
            for future in finished:
                number, position = running.pop(future)
                try:
                    fine, value = future.result()
                except Exception as error:
                    fine, value = False, f"{type(error).__name__}: {error}"
                if not fine:
                    errors[number].append(value)
                    continue
                if position < len(results[number]):
                    results[number][position] = value
                else:
                    results[number].append(value)
                follow = found[number][2]
                complete = all(result is not None for result in results[number])
                if follow and complete and position < len(found[number][1]) and not errors[number]:
                    cost, call = follow(results[number])
                    heapq.heappush(ready, (-cost, number, len(results[number]), call))
    return results, errors


def main():
    parser = argparse.ArgumentParser(description="Check the model's arithmetic against a double-precision RLS.")
    parser.add_argument("--model", default="model/lovosice_model.py")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--case", action="append", choices=("tracking", "strong", "fade", "power"),
                        help="run only this kind of case, repeatable")
    args = parser.parse_args()
    started = time.time()

    found = [case for case in cases(args.model) if not args.case or case[0].split()[0] in args.case]
    if not found:
        print("check_reference: FAIL, no case selected")
        return 1
    results, errors = run(found, args.jobs)

    failed = 0
    for number, (name, tasks, follow, judge) in enumerate(found):
        if errors[number]:
            last = errors[number][0].strip().splitlines()[-1]
            print(f"FAIL  {name}  {len(errors[number])} runs raised: {last}")
            failed += 1
            continue
        try:
            figures, problems = judge(results[number])
        except Exception:
            last = traceback.format_exc().strip().splitlines()[-1]
            print(f"FAIL  {name}  judging raised: {last}")
            failed += 1
            continue
        print(f"{'FAIL' if problems else 'PASS'}  {name}  {figures}")
        for problem in problems:
            print(f"      {name.split()[0]}: {problem}")
        failed += bool(problems)

    seconds = time.time() - started
    if failed:
        print(f"check_reference: FAIL, {failed} of {len(found)} cases failed in {seconds:.0f} s")
        return 1
    print(f"check_reference: PASS, {len(found)} cases in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
