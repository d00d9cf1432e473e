# ============================================================================
# lovosice_model.py  Bit-true reference model of the Lovosice-CE tracker
# ============================================================================

import cmath
import math
import random
from dataclasses import dataclass

BINS = 256
X_BITS = 12
X_FRAC = 11
P_FRAC = 9
W_FRAC = 13


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def m_effective(m):
    return min(max(m, 2), 5)


# Fraction bits of the stored P for m_eff = 2 to 5
P_FRACTIONS = {2: 5, 3: 6, 4: 8, 5: 9}


def p_frac(m):
    return P_FRACTIONS[m_effective(m & 0xF)]


def shift_round(value, bits):
    # floor(value / 2^bits + 1/2)
    if bits <= 0:
        return value << -bits
    return (value + (1 << (bits - 1))) >> bits


# Rounding of the P path (specification section 2.6 and 2.8). A diagonal
# element that is added to P is rounded to floor(v + 7/4), one that is taken
# from P to floor(v - 3/4), and an off-diagonal element to nearest. The error
# of each diagonal element then lies from 3/4 to 7/4 of an LSB in the
# direction that raises P, that of each off-diagonal part within 1/2, so the
# error matrix is positive definite and no rounding lowers an eigenvalue of P.

def round_up(value, bits):
    # floor(value / 2^bits + 7/4)
    return (value + (7 << (bits - 2))) >> bits


def round_down(value, bits):
    # floor(value / 2^bits - 3/4)
    return (value - (3 << (bits - 2))) >> bits


# ----------------------------------------------------------------------------
# Dither generator
# ----------------------------------------------------------------------------

# 31-bit Fibonacci LFSR, x^31 + x^28 + 1, advanced 31 steps for every update
# so that consecutive updates draw disjoint bits.
DITHER_SEED = 0x2F5A_C3E1
DITHER_STEPS = 31



def dither_advance(state):
    for _ in range(DITHER_STEPS):
        bit = ((state >> 30) ^ (state >> 27)) & 1
        state = ((state << 1) | bit) & 0x7FFF_FFFF
    return state


# ----------------------------------------------------------------------------
# Range claims
# ----------------------------------------------------------------------------

# Claims of the specification that are checked on every update. A claim that
# fails raises at once when STRICT is set, else it is counted here so that a
# long stimulus can report every failure at the end.
STRICT = True
claim_failures = {}


def claim(condition, name, detail=""):
    if condition:
        return
    if STRICT:
        raise AssertionError(f"range claim failed: {name} {detail}")
    entry = claim_failures.setdefault(name, [0, detail])
    entry[0] += 1


# ----------------------------------------------------------------------------
# Bin state
# ----------------------------------------------------------------------------

@dataclass
class BinState:
    p11: int = 0
    p22: int = 0
    p12r: int = 0
    p12i: int = 0
    w1r: int = 0
    w1i: int = 0
    w2r: int = 0
    w2i: int = 0
    e: int = 0
    r: int = 0


def init_state(p0, m=4):
    p0 = shift_round(to_signed(p0, 16), P_FRAC - p_frac(m))
    return BinState(p11=p0, p22=p0)


# ----------------------------------------------------------------------------
# Reciprocal tables
# ----------------------------------------------------------------------------

def seed_tables():
    seed = []
    square = []
    for i in range(64):
        value = ((1 << 25) // (129 + 2 * i) + 1) // 2
        seed.append(value)
        square.append((value * value + (1 << 16)) >> 17)
    return seed, square


SEED, SQUARE = seed_tables()


def reciprocal(den):
    """Returns (rn, lead, M) for an unsigned den."""
    if den >= 1 << 34:
        lead = 33
        mantissa = (1 << 17) - 1
    else:
        lead = den.bit_length() - 1
        mantissa = den >> (lead - 16)
    claim(19 <= lead <= 33, "L in 19..33", f"L={lead} den={den:#x}")
    claim((1 << 16) <= mantissa < (1 << 17), "M in [2^16, 2^17)", f"M={mantissa:#x}")
    index = (mantissa >> 10) & 0x3F
    rn = 2 * SEED[index] - ((mantissa * SQUARE[index]) >> 16)
    # rn falls one LSB under 0.5 (0x0FFFF) for M = 0x1FFFF, so the lower bound
    # checked here is 2^16 - 1.
    claim((1 << 16) - 1 <= rn < (1 << 17), "rn in [2^16 - 1, 2^17)", f"rn={rn:#x} M={mantissa:#x}")
    return rn, lead, mantissa


# ----------------------------------------------------------------------------
# One bin update
# ----------------------------------------------------------------------------

def update(state, x1r, x1i, x2r, x2i, dr, di, m, s, dither=0, trace=None):
    """Updates one bin and returns (new_state, sat).

    dither is the state of the dither generator drawn for this update.
    """
    x1r, x1i, x2r, x2i, dr, di = (to_signed(v, 12) for v in (x1r, x1i, x2r, x2i, dr, di))
    meff = m_effective(m & 0xF)
    frac = P_FRACTIONS[meff]
    s &= 0xF

    # input stage
    a1 = x1r * x1r + x1i * x1i
    a2 = x2r * x2r + x2i * x2i
    cr = x1r * x2r + x1i * x2i
    ci = x1r * x2i - x1i * x2r
    a1s, a2s, crs, cis = (shift_round(v, 7) for v in (a1, a2, cr, ci))
    rr = shift_round(a1 + a2, 7)
    for name, value in (("a1'", a1s), ("a2'", a2s), ("cr'", crs), ("ci'", cis)):
        claim(fits(value, 18), f"{name} (18,15)", f"{value:#x}")
    # rr reaches 2^17 when all four input components are -1, one past the
    # signed 18-bit range, so it is checked as an unsigned 18-bit value.
    claim(0 <= rr <= 1 << 17, "rr unsigned 18 bits", f"rr={rr:#x}")

    # quadratic form and denominator, F = frac + 15
    q = state.p11 * a1s + state.p22 * a2s + 2 * (state.p12r * crs - state.p12i * cis)
    qc = max(q, 0)
    den_frac = frac + 15
    den = (1 << den_frac) - (1 << (den_frac - meff)) + qc
    claim(3 << 18 <= den < 1 << 34, "den in [3 * 2^18, 2^34)", f"den={den:#x}")

    # reciprocal
    rn, lead, _ = reciprocal(den)

    # gain vector
    u1r = state.p11 * x1r + (state.p12r * x2r - state.p12i * x2i)
    u1i = state.p11 * x1i + (state.p12r * x2i + state.p12i * x2r)
    u2r = (state.p12r * x1r + state.p12i * x1i) + state.p22 * x2r
    u2i = (state.p12r * x1i - state.p12i * x1r) + state.p22 * x2i
    u1r, u1i, u2r, u2i = (sat(shift_round(v, 7), 17) for v in (u1r, u1i, u2r, u2i))

    # a priori error
    yr = (state.w1r * x1r + state.w1i * x1i) + (state.w2r * x2r + state.w2i * x2i)
    yi = (state.w1r * x1i - state.w1i * x1r) + (state.w2r * x2i - state.w2i * x2r)
    er = sat(shift_round((dr << 13) - yr, 13), 14)
    ei = sat(shift_round((di << 13) - yi, 13), 14)

    # outer products
    t1r = sat(shift_round(u1r * er + u1i * ei, 10), 18)
    t1i = sat(shift_round(u1i * er - u1r * ei, 10), 18)
    t2r = sat(shift_round(u2r * er + u2i * ei, 10), 18)
    t2i = sat(shift_round(u2i * er - u2r * ei, 10), 18)
    s11_wide = round_down(u1r * u1r + u1i * u1i, 13)
    s22_wide = round_down(u2r * u2r + u2i * u2i, 13)
    s11 = sat(s11_wide, 18)
    s22 = sat(s22_wide, 18)
    s12r = sat(shift_round(u1r * u2r + u1i * u2i, 13), 18)
    s12i = sat(shift_round(u1i * u2r - u1r * u2i, 13), 18)
    gain_over = not (fits(s11_wide, 18) and fits(s22_wide, 18))

    # weight update
    weights_wide = [w + shift_round(rn * t, lead - 6)
                    for w, t in ((state.w1r, t1r), (state.w1i, t1i), (state.w2r, t2r), (state.w2i, t2i))]
    saturated = not all(fits(w, 16) for w in weights_wide)
    weights = [sat(w, 16) for w in weights_wide]

    # inverse correlation update
    old_p = (state.p11, state.p22, state.p12r, state.p12i)
    wide = [state.p11 - round_down(rn * s11, lead - 3), state.p22 - round_down(rn * s22, lead - 3)]
    wide += [p - shift_round(rn * term, lead - 3) for p, term in zip(old_p[2:], (s12r, s12i))]
    # division by lambda, A * (1 + 2^-m + 2^-2m), rounded as P is
    divided = [a + round_up(a * ((1 << meff) + 1), 2 * meff) for a in wide[:2]]
    divided += [a + shift_round(a * ((1 << meff) + 1), 2 * meff) for a in wide[2:]]
    trace_part = shift_round(wide[0] + wide[1], 3)
    mixed = [a - shift_round(a, 2) + (trace_part if k < 2 else 0) for k, a in enumerate(wide)]
    if gain_over:
        new_p = [round_up(p, 2) for p in old_p[:2]] + [shift_round(p, 2) for p in old_p[2:]]
        saturated = True
    elif all(fits(b, 16) for b in divided):
        new_p = divided
    else:
        new_p = [sat(v, 16) for v in mixed]
        saturated = True

    # power smoothing
    ee = shift_round(er * er + ei * ei, 7)
    mask = (1 << s) - 1
    dither_e = dither & mask
    dither_r = (dither >> 15) & mask
    new_e = min(65535, state.e + ((ee - state.e + dither_e) >> s))
    new_r = min(65535, state.r + ((rr - state.r + dither_r) >> s))
    claim(new_e >= 0 and new_r >= 0, "E, R non-negative", f"E={new_e} R={new_r}")

    if trace is not None:
        trace.update(a1=a1, a2=a2, cr=cr, ci=ci, rr=rr, q=q, den=den, rn=rn, lead=lead,
                     u=(u1r, u1i, u2r, u2i), e=(er, ei), t=(t1r, t1i, t2r, t2i),
                     S=(s11, s22, s12r, s12i), A=tuple(wide), B=tuple(divided), ee=ee,
                     gain_over=gain_over, mixed=tuple(mixed),
                     w_over=any(not fits(w, 16) for w in weights_wide))

    new_state = BinState(p11=new_p[0], p22=new_p[1], p12r=new_p[2], p12i=new_p[3],
                         w1r=weights[0], w1i=weights[1], w2r=weights[2], w2i=weights[3],
                         e=new_e, r=new_r)
    return new_state, saturated


# ----------------------------------------------------------------------------
# Tracker with 256 bins
# ----------------------------------------------------------------------------

# A bin in flight at a core reset keeps each word that its write cycle had
# completed before the reset was asserted, and its old value otherwise.
CYCLE_W_WRITE = 18
CYCLE_P_WRITE = 20


class TrackerModel:
    def __init__(self):
        self.state = [None] * BINS
        self.before = {}
        self.dither = DITHER_SEED

    def process(self, init, bin, x1, x2, d, m, s, p0):
        """Returns (output, monitor), or None for an init bin.

        output is (bin, w1r, w1i, w2r, w2i, e) and monitor is (bin, e, r, sat).
        """
        bin &= 0xFF
        if init:
            self.state[bin] = init_state(p0, m)
            self.dither = DITHER_SEED
            return None
        current = self.state[bin]
        if current is None:
            raise ValueError(f"bin {bin} used before its init")
        new, saturated = update(current, x1[0], x1[1], x2[0], x2[1], d[0], d[1], m, s,
                                dither=self.dither)
        self.dither = dither_advance(self.dither)
        self.before[bin] = current
        self.state[bin] = new
        output = (bin, new.w1r, new.w1i, new.w2r, new.w2i, new.e)
        monitor = (bin, new.e, new.r, saturated)
        return output, monitor

    def core_reset(self, in_flight):
        """Applies a core reset asserted in the given cycle of each bin in flight.

        in_flight maps a bin to the cycle of its schedule in which the reset
        is asserted. Every other bin keeps its words.
        """
        for bin, cycle in in_flight.items():
            old = self.before[bin]
            new = self.state[bin]
            if cycle <= CYCLE_W_WRITE:
                self.state[bin] = old
            elif cycle <= CYCLE_P_WRITE:
                self.state[bin] = BinState(p11=old.p11, p22=old.p22, p12r=old.p12r, p12i=old.p12i,
                                           w1r=new.w1r, w1i=new.w1i, w2r=new.w2r, w2i=new.w2i,
                                           e=new.e, r=new.r)
        self.before.clear()
        self.dither = DITHER_SEED


# ----------------------------------------------------------------------------
# Stream words
# ----------------------------------------------------------------------------

def pack_complex(value, bits):
    return (to_unsigned(value[0], bits) << bits) | to_unsigned(value[1], bits)


def unpack_complex(word, bits):
    return to_signed(word >> bits, bits), to_signed(word, bits)


def pack_rx(carrier, bin, x1, x2, d):
    word = carrier & 0x3
    word = (word << 8) | (bin & 0xFF)
    word = (word << 24) | pack_complex(x1, 12)
    word = (word << 24) | pack_complex(x2, 12)
    word = (word << 24) | pack_complex(d, 12)
    return word


def unpack_rx(word):
    return ((word >> 80) & 0x3, (word >> 72) & 0xFF, unpack_complex(word >> 48, 12),
            unpack_complex(word >> 24, 12), unpack_complex(word, 12))


def pack_wt(carrier, bin, w1, w2, e):
    word = carrier & 0x3
    word = (word << 8) | (bin & 0xFF)
    word = (word << 32) | pack_complex(w1, 16)
    word = (word << 32) | pack_complex(w2, 16)
    word = (word << 16) | (e & 0xFFFF)
    return word


def unpack_wt(word):
    return ((word >> 88) & 0x3, (word >> 80) & 0xFF, unpack_complex(word >> 48, 16),
            unpack_complex(word >> 16, 16), word & 0xFFFF)


def output_to_wt(carrier, output):
    bin, w1r, w1i, w2r, w2i, e = output
    return pack_wt(carrier, bin, (w1r, w1i), (w2r, w2i), e)


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def quantize(value, frac=X_FRAC, bits=X_BITS):
    scale = 1 << frac
    return (sat(round(value.real * scale), bits), sat(round(value.imag * scale), bits))


def to_complex(pair, frac):
    return complex(pair[0], pair[1]) / (1 << frac)


@dataclass
class ChannelEvent:
    index: int
    kind: str
    gains: tuple = None


class TwoBranchChannel:
    """QPSK through a two-branch frequency-selective channel, d = s.

    spread is the relative size of a second path delayed by delay samples,
    snr_db is per branch, and amplitude is the QPSK component. An event of
    kind 'fade' sets both gains to zero from its bin index on, leaving only
    fade_noise, and 'change' sets new gains.
    """

    def __init__(self, seed, gains=(0.4, 0.3j), spread=0.3, delay=5.0, snr_db=20.0,
                 amplitude=0.5, events=(), fade_noise=0.0):
        self.rng = random.Random(seed)
        self.gains = tuple(complex(g) for g in gains)
        self.spread = spread
        self.delay = delay
        self.snr_db = snr_db
        self.amplitude = amplitude
        self.events = sorted(events, key=lambda event: event.index)
        self.fade_noise = fade_noise
        self.index = 0

    def gain(self, bin, gains=None):
        gains = self.gains if gains is None else gains
        shape = 1 + self.spread * cmath.exp(-2j * math.pi * bin * self.delay / BINS)
        shape /= math.sqrt(1 + self.spread * self.spread)
        return tuple(g * shape for g in gains)

    def noise_sigma(self):
        mean_gain = sum(abs(g) ** 2 for g in self.gains) / len(self.gains)
        signal = 2 * self.amplitude ** 2 * max(mean_gain, 1e-12)
        return math.sqrt(signal / 10 ** (self.snr_db / 10) / 2)

    def sample(self, bin):
        """Returns (x1, x2, d) as 12-bit component pairs for one bin."""
        for event in self.events:
            if event.index == self.index:
                if event.kind == "fade":
                    self.gains = (0j, 0j)
                elif event.kind == "change":
                    self.gains = tuple(complex(g) for g in event.gains)
                else:
                    raise ValueError(f"unknown channel event {event.kind}")
        self.index += 1
        sigma = self.noise_sigma() if any(self.gains) else self.fade_noise
        symbol = complex(self.rng.choice((-1, 1)), self.rng.choice((-1, 1))) * self.amplitude
        h1, h2 = self.gain(bin)
        n1 = complex(self.rng.gauss(0, sigma), self.rng.gauss(0, sigma))
        n2 = complex(self.rng.gauss(0, sigma), self.rng.gauss(0, sigma))
        return quantize(h1 * symbol + n1), quantize(h2 * symbol + n2), quantize(symbol)

    def mmse(self, bin):
        """Returns the MMSE weights (w1, w2) and error power for y = w^H x."""
        h1, h2 = self.gain(bin)
        signal = 2 * self.amplitude ** 2
        noise = 2 * self.noise_sigma() ** 2
        norm = abs(h1) ** 2 + abs(h2) ** 2
        scale = signal / (noise + signal * norm)
        error = signal * noise / (noise + signal * norm)
        return h1 * scale, h2 * scale, error


def state_values(state, m=4):
    """Returns the state of a bin as real numbers."""
    p_scale = 1 << p_frac(m)
    w_scale = 1 << W_FRAC
    return {
        "p11": state.p11 / p_scale, "p22": state.p22 / p_scale,
        "p12": complex(state.p12r, state.p12i) / p_scale,
        "w1": complex(state.w1r, state.w1i) / w_scale,
        "w2": complex(state.w2r, state.w2i) / w_scale,
        "e": state.e / (1 << 15), "r": state.r / (1 << 15),
    }


# ----------------------------------------------------------------------------
# Convergence check
# ----------------------------------------------------------------------------

def convergence(m, s=4, p0=1 << P_FRAC, snr_db=20.0, gains=(0.4, 0.3j), amplitude=0.5,
                blocks=200, bins=(0, 37, 101, 200), seed=1):
    """Runs a stationary channel and returns figures of the last block."""
    channel = TwoBranchChannel(seed, gains=gains, snr_db=snr_db, amplitude=amplitude)
    tracker = TrackerModel()
    for bin in bins:
        tracker.process(True, bin, None, None, None, m, s, p0)
    saturated = [0] * blocks
    for block in range(blocks):
        for bin in bins:
            x1, x2, d = channel.sample(bin)
            _, monitor = tracker.process(False, bin, x1, x2, d, m, s, p0)
            saturated[block] += monitor[3]
    weight_error = []
    error_ratio = []
    for bin in bins:
        values = state_values(tracker.state[bin], m)
        w1, w2, mmse = channel.mmse(bin)
        distance = abs(values["w1"] - w1) ** 2 + abs(values["w2"] - w2) ** 2
        weight_error.append(math.sqrt(distance / (abs(w1) ** 2 + abs(w2) ** 2)))
        error_ratio.append(values["e"] / mmse)
    tail = blocks // 4
    return {
        "weight_error": sum(weight_error) / len(bins),
        "e_over_mmse": sum(error_ratio) / len(bins),
        "mmse": mmse,
        "sat_fraction": sum(saturated[-tail:]) / (tail * len(bins)),
        "p11": state_values(tracker.state[bins[0]], m)["p11"],
    }


if __name__ == "__main__":
    print(f"{'snr_db':>6} {'m':>2} {'w error':>8} {'E/mmse':>7} {'mmse':>8} {'sat':>6} {'P11':>6}")
    for snr_db in (20.0, 10.0):
        for m in (4, 5, 6, 8):
            f = convergence(m, snr_db=snr_db)
            print(f"{snr_db:6.1f} {m:2d} {f['weight_error']:8.4f} {f['e_over_mmse']:7.3f} "
                  f"{f['mmse']:8.5f} {f['sat_fraction']:6.3f} {f['p11']:6.3f}")
