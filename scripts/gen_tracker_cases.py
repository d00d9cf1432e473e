#!/usr/bin/env python3
# ============================================================================
# gen_tracker_cases.py  Vector files for the rls_tracker testbench
# ============================================================================

import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import lovosice_model as model  # noqa: E402

OP_BIN = 0
OP_RESET = 1
OP_SYNC = 2
OP_STALL = 3
OP_READY = 4

P0_ONE = 0x0200


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------

# Each run of tb/rls_tracker_tb.sv reads two files from tests/cases/:
#
#   trk_NAME_in.hex   128-bit stimulus lines
#   trk_NAME_exp.hex  108-bit expected lines, one per data bin in input order
#
# The first word of each file is the count of lines that follow.
#
# Stimulus line:
#   [127:124] op      0 bin, 1 core reset, 2 sync, 3 stall, 4 out_ready mode
#   [123:108] gap     idle cycles after the previous input handshake
#   [107:105] phase   in_phase from this reset on (op 1)
#   [104]     init
#   [103:100] m       (op 4: probability of out_ready low, in sixteenths)
#   [99:96]   s
#   [95:80]   p0
#   [79:72]   bin
#   [71:0]    x1, x2, d as in the rx_data word
#
# Expected line:
#   [107:104] saturation flag
#   [103:96]  bin
#   [95:32]   w1, w2 (16-bit components, real part above imaginary part)
#   [31:16]   E
#   [15:0]    R
# The sync op waits until every accepted bin has left, and the stall op holds
# out_ready low for gap cycles while the lines after it go on.

class Case:
    def __init__(self, name):
        self.name = name
        self.lines = []
        self.expected = []
        self.tracker = model.TrackerModel()
        self.m = 4
        self.s = 4
        self.p0 = P0_ONE
        self.corners = {}

    def line(self, op, gap=0, phase=0, init=0, m=0, s=0, p0=0, bin=0, x1=(0, 0), x2=(0, 0),
             d=(0, 0)):
        word = op & 0xF
        word = (word << 16) | (gap & 0xFFFF)
        word = (word << 3) | (phase & 0x7)
        word = (word << 1) | (init & 1)
        word = (word << 4) | (m & 0xF)
        word = (word << 4) | (s & 0xF)
        word = (word << 16) | (p0 & 0xFFFF)
        word = (word << 80) | (model.pack_rx(0, bin, x1, x2, d) & ((1 << 80) - 1))
        self.lines.append(word)

    def config(self, m=None, s=None, p0=None):
        if m is not None:
            self.m = m
        if s is not None:
            self.s = s
        if p0 is not None:
            self.p0 = p0

    def init(self, bins, gap=0, p0=None):
        p0 = self.p0 if p0 is None else p0
        for bin in bins:
            self.tracker.process(True, bin, None, None, None, self.m, self.s, p0)
            self.line(OP_BIN, gap=gap, init=1, m=self.m, s=self.s, p0=p0, bin=bin)

    def data(self, bin, x1, x2, d, gap=0):
        trace = {}
        state = self.tracker.state[bin]
        new, saturated = model.update(state, *x1, *x2, *d, self.m, self.s,
                                      dither=self.tracker.dither, trace=trace)
        output, monitor = self.tracker.process(False, bin, x1, x2, d, self.m, self.s, self.p0)
        assert output[1:] == (new.w1r, new.w1i, new.w2r, new.w2i, new.e)
        self.note(state, new, saturated, trace)
        self.line(OP_BIN, gap=gap, m=self.m, s=self.s, p0=self.p0, bin=bin, x1=x1, x2=x2, d=d)
        word = int(saturated)
        word = (word << 8) | bin
        for value in (new.w1r, new.w1i, new.w2r, new.w2i):
            word = (word << 16) | model.to_unsigned(value, 16)
        word = (word << 16) | new.e
        word = (word << 16) | new.r
        self.expected.append(word)

    def channel(self, channel, bins, rounds, gap=0):
        for _ in range(rounds):
            for bin in bins:
                x1, x2, d = channel.sample(bin)
                self.data(bin, x1, x2, d, gap=gap)

    def reset(self, gap=0, phase=0, in_flight=None):
        """in_flight maps each bin in flight to the cycle in which the reset
        is asserted. Without it the words are taken as unknown, and every bin
        needs an init before its next data."""
        self.line(OP_RESET, gap=gap, phase=phase)
        if in_flight is None:
            self.tracker = model.TrackerModel()
        else:
            self.tracker.core_reset(in_flight)

    def sync(self, gap=0):
        self.line(OP_SYNC, gap=gap)

    def stall(self, cycles):
        self.line(OP_STALL, gap=cycles)

    def ready(self, low_sixteenths):
        self.line(OP_READY, m=low_sixteenths)

    # corner hits over every data bin of the case
    def note(self, state, new, saturated, trace):
        def hit(name, condition=True):
            if condition:
                self.corners[name] = self.corners.get(name, 0) + 1

        meff = model.m_effective(self.m)
        hit("q < 0", trace["q"] < 0)
        hit(f"lead {trace['lead']}")
        for part, value in enumerate(trace["u"]):
            hit(f"u'{part} clamped", value in ((1 << 16) - 1, -(1 << 16)))
        hit("e' saturated", any(v in (8191, -8192) for v in trace["e"]))
        hit("t' saturated", any(v in ((1 << 17) - 1, -(1 << 17)) for v in trace["t"]))
        hit("S' saturated", any(v in ((1 << 17) - 1, -(1 << 17)) for v in trace["S"]))
        hit("B over 16 bits", not all(model.fits(b, 16) for b in trace["B"]))
        hit("gain over", trace["gain_over"])
        hit("w saturated", trace["w_over"])
        hit("w saturated alone", trace["w_over"] and all(model.fits(b, 16) for b in trace["B"]))
        hit("E clamped", new.e == 65535)
        hit("R clamped", new.r == 65535)
        hit("rr 2^17", trace["rr"] == 1 << 17)
        hit(f"m {self.m}")
        hit(f"s {self.s}")
        hit("m < 2", self.m < 2)
        hit("A >> 2m non-zero", any((a >> (2 * meff)) not in (0, -1) for a in trace["A"]))

    def write(self, folder):
        header = [f"// generated by scripts/gen_tracker_cases.py, case {self.name}"]
        for suffix, words, digits in (("in", self.lines, 32), ("exp", self.expected, 27)):
            path = os.path.join(folder, f"trk_{self.name}_{suffix}.hex")
            with open(path, "w") as handle:
                handle.write("\n".join(header + [f"{len(words):0{digits}x}"]))
                handle.write("\n")
                for word in words:
                    handle.write(f"{word:0{digits}x}\n")
        return len(self.lines) + len(self.expected) + 4


# ----------------------------------------------------------------------------
# Stimulus helpers
# ----------------------------------------------------------------------------

def full_scale(rng, low=-2048, high=2047):
    return (rng.randint(low, high), rng.randint(low, high))


def stress(case, rng, bins, count, gap=0):
    """Full-scale random bins that drive the saturating paths."""
    for index in range(count):
        bin = bins[index % len(bins)]
        x1 = full_scale(rng)
        if rng.random() < 0.5:
            x2 = (-x1[0], -x1[1]) if rng.random() < 0.5 else (x1[1], -x1[0])
        else:
            x2 = full_scale(rng)
        d = full_scale(rng)
        case.data(bin, x1, x2, d, gap=gap)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def gain_saturation(case, bins, rounds=36):
    """Drives P12 to the rails with correlated branches, then saturates u'.

    Each bin sees x2 = x1 rotated by 45, 135, 225 or 315 degrees, which leaves
    P at its rails in the orthogonal direction with both parts of P12 near 44.
    Full-scale inputs are then chosen so that every part of u1' and u2' clamps
    at both ends of its range.
    """
    angles = [cmath.exp(1j * math.pi * (45 + 90 * i) / 180) for i in range(len(bins))]
    for round in range(rounds):
        for bin, angle in zip(bins, angles):
            x1 = (0.4 - 0.2j) * (1 + 0.05 * math.sin(round + bin))
            case.data(bin, model.quantize(x1), model.quantize(x1 * angle), (100, 100))
    wanted = [(part, sign) for part in range(4) for sign in (1, -1)]
    limits = {1: (1 << 16) - 1, -1: -(1 << 16)}
    grid = [cmath.exp(1j * math.pi * step / 12) * 1.414 for step in range(24)]
    for bin in bins:
        for _ in range(3):
            best = None
            for z1 in grid:
                for z2 in grid:
                    x1, x2 = model.quantize(z1), model.quantize(z2)
                    trace = {}
                    model.update(case.tracker.state[bin], *x1, *x2, 0, 0, case.m, case.s, trace=trace)
                    hits = [(part, sign) for part, sign in wanted if trace["u"][part] == limits[sign]]
                    if hits and (best is None or len(hits) > len(best[2])):
                        best = (x1, x2, hits)
            if best is None:
                break
            case.data(bin, best[0], best[1], (-1500, 1800))
            wanted = [hit for hit in wanted if hit not in best[2]]
    if wanted:
        raise SystemExit(f"u' saturation not reached for {wanted}")


def long_fade(case, channel, bins, rounds):
    """Runs a fade in which the division by lambda overflows only late.

    P grows by 1/lambda in every faded bin until B leaves 16 bits, and is
    then held. The case is refused unless every bin overflows after the
    first quarter of the fade.
    """
    first = {}
    for round in range(rounds):
        for bin in bins:
            before = case.corners.get("B over 16 bits", 0)
            case.data(bin, *channel.sample(bin))
            if case.corners.get("B over 16 bits", 0) > before:
                first.setdefault(bin, round)
    if len(first) < len(bins) or min(first.values()) < rounds // 4:
        raise SystemExit(f"fade: B overflow not reached late in the fade, first rounds {first}")


def largest_denominator(case, bins, rounds=40):
    """Grows P to its rails along (1, 1), then sends x1 = x2 = -1 - 1j.

    With x2 = -x1 only the other direction is trained. Each bin takes the
    fastest forgetting for which B still fits, so P climbs to within a few
    LSB of its rails, and the final input gives a leading one at bit 32 (bit 31 for odd bins).
    """
    corner = (-2048, -2048)
    inputs = [(-1800, 600), (700, 1500), (-1200, -1100), (1900, -300)]
    pending = list(bins)
    for _ in range(rounds):
        for index, bin in enumerate(bins):
            if bin not in pending:
                continue
            trace = {}
            model.update(case.tracker.state[bin], *corner, *corner, 0, 0, 9, case.s, trace=trace)
            if trace["lead"] >= 32 - index % 2:
                case.config(m=9)
                case.data(bin, corner, corner, (2047, -2048))
                pending.remove(bin)
                continue
            x1 = inputs[index % len(inputs)]
            x2 = (-x1[0], -x1[1])
            d = (x1[1] // 2, -x1[0] // 2)
            for m in range(2, 16):
                trace = {}
                model.update(case.tracker.state[bin], *x1, *x2, *d, m, case.s, trace=trace)
                if all(model.fits(b, 16) for b in trace["B"]):
                    break
            case.config(m=m)
            case.data(bin, x1, x2, d)
    if pending:
        raise SystemExit(f"leading bit 31 or 32 not reached for bins {pending}")


def weight_saturation(case, bins, rounds=18):
    """A weak first branch and a strong reference push w1 past its range.

    With m = 15 the division by lambda leaves P unchanged, so P only shrinks
    from p0 while w1 heads for about 8, and the flag is raised by the weights
    alone.
    """
    for round in range(rounds):
        for index, bin in enumerate(bins):
            sign = 1 if index % 2 == 0 else -1
            x1 = (250 + 50 * (index // 2), 40 * (round % 3 - 1))
            x2 = (30 * (round % 2), -20)
            case.data(bin, x1, x2, (sign * 2047, -sign * 1500))


def rounding_steps(case, rng, bins, wanted=8, tries=40000):
    """Bins whose S12i product sum lies less than 64 LSB under a step of its
    rounded shift by 13, with the P12i decrement also on a step of its own
    rounded shift.

    Inputs at a third of full scale keep den under 1 after an init with
    p0 = 1, so the decrement takes rn >> 20 per LSB of S12i and often moves.
    Each hit is followed by a full-scale bin of the same number, which
    carries the P12i of the first into the weights.
    """
    case.config(m=4, s=4, p0=P0_ONE)
    case.init(bins)
    found = 0
    for attempt in range(tries):
        bin = bins[attempt % len(bins)]
        x1, x2, d = full_scale(rng, -700, 700), full_scale(rng, -700, 700), full_scale(rng)
        trace = {}
        model.update(case.tracker.state[bin], *x1, *x2, *d, case.m, case.s, trace=trace)
        u1r, u1i, u2r, u2i = trace["u"]
        total = u1i * u2r - u1r * u2i
        shift = trace["lead"] - 3
        s12i = trace["S"][3]
        if (total + 4096) % 8192 < 8128 or not -(1 << 17) <= s12i < (1 << 17) - 1:
            continue
        if (model.shift_round(trace["rn"] * (s12i + 1), shift)
                == model.shift_round(trace["rn"] * s12i, shift)):
            continue
        case.data(bin, x1, x2, d)
        case.data(bin, full_scale(rng), full_scale(rng), full_scale(rng))
        found += 1
        if found == wanted:
            return
    raise SystemExit(f"rounding steps: {found} of {wanted} bins found")


def case_workload():
    case = Case("workload")
    case.config(m=4, s=4, p0=P0_ONE)
    case.init(range(256))
    channel = model.TwoBranchChannel(11, gains=(0.4, 0.3j), snr_db=20.0, amplitude=0.5)
    case.channel(channel, range(256), 2)
    return case


def case_phases():
    case = Case("phases")
    rng = random.Random(21)
    bins = list(range(16))
    case.config(m=5, s=3, p0=0x0300)
    case.init(bins, gap=3)
    channel = model.TwoBranchChannel(
        22, gains=(0.35 - 0.1j, 0.2 + 0.3j), snr_db=15.0, amplitude=0.6,
        events=[model.ChannelEvent(48, "change", (-0.3j, 0.45))])
    for index in range(112):
        bin = bins[index % len(bins)]
        x1, x2, d = channel.sample(bin)
        gap = 7 + (index * 3) % 9 if index % 13 else rng.choice((0, 1))
        case.data(bin, x1, x2, d, gap=gap)
    return case


def case_backpressure():
    case = Case("backpressure")
    bins = list(range(24))
    case.config(m=4, s=2, p0=P0_ONE)
    case.init(bins)
    channel = model.TwoBranchChannel(31, gains=(0.5, -0.25 + 0.2j), snr_db=18.0, amplitude=0.55)
    case.channel(channel, bins[:8], 1)
    case.ready(8)
    case.channel(channel, bins, 3)
    case.sync(4)
    case.ready(0)
    case.stall(240)
    case.channel(channel, bins[:12], 1)
    case.ready(13)
    case.channel(channel, bins, 2)
    case.ready(3)
    case.channel(channel, bins, 1, gap=5)
    return case


def case_samebin():
    case = Case("samebin")
    bins = list(range(8))
    case.config(m=3, s=1, p0=0x0280)
    case.init(bins)
    channel = model.TwoBranchChannel(41, gains=(0.45j, 0.3), snr_db=16.0, amplitude=0.6)
    case.channel(channel, bins, 2)
    patterns = [
        [5, 5], [5, 6, 5], [5, 6, 7, 5], [5, 6, 7, 0, 5], [3, 3, 3], [1, 2, 1, 2, 1, 2],
        [4, 4, 6, 4], [7, 0, 7, 0, 0, 7],
    ]
    for round in range(2):
        for pattern in patterns:
            for index, bin in enumerate(pattern):
                x1, x2, d = channel.sample(bin)
                case.data(bin, x1, x2, d, gap=(0 if round == 0 else 3 + 4 * index))
            case.sync(round * 5)
    # data right behind the init of the same bin
    case.init([2])
    case.channel(channel, [2, 2], 1)
    case.init([6], gap=9)
    case.channel(channel, [6], 1, gap=12)
    case.channel(channel, [6], 1, gap=17)
    rounding_steps(case, random.Random(42), bins)
    return case


def case_config():
    case = Case("config")
    rng = random.Random(51)
    bins = list(range(8))
    extremes = [0x7FFF, 0x8000, 0x0001, 0x0000, P0_ONE, 0x4000, 0xFE00, 0x0100]
    case.config(m=4, s=4)
    for bin, p0 in zip(bins, extremes):
        case.init([bin], p0=p0)
    channel = model.TwoBranchChannel(52, gains=(0.6, 0.5j), snr_db=12.0, amplitude=0.7)
    settings = [(m, s) for m in range(16) for s in (0, 15, 1, 7)]
    rng.shuffle(settings)
    for index, (m, s) in enumerate(settings):
        case.config(m=m, s=s)
        for bin in (bins[(2 * index) % 8], bins[(2 * index + 1) % 8]):
            x1, x2, d = channel.sample(bin)
            case.data(bin, x1, x2, d)
    case.config(m=2, s=0, p0=0x7FFF)
    case.init(bins[:4])
    for index in range(48):
        case.config(m=rng.choice((0, 1, 2, 3, 15)), s=rng.choice((0, 15, 3)))
        stress(case, rng, [bins[index % 8]], 1)
    case.config(p0=0x8000)
    case.init(bins[4:])
    case.config(m=6, s=5)
    case.channel(channel, bins, 4)
    return case


def case_saturation():
    case = Case("saturation")
    rng = random.Random(61)
    bins = [10, 20, 30, 40]
    case.config(m=4, s=4, p0=P0_ONE)
    case.init(bins)
    channel = model.TwoBranchChannel(
        62, gains=(0.4, 0.3j), snr_db=20.0, amplitude=0.5,
        events=[model.ChannelEvent(48, "fade"), model.ChannelEvent(48 + 144, "change", (0.4, 0.3j)),
                model.ChannelEvent(48 + 144 + 32, "change", (0.03, 0.02j))])
    case.channel(channel, bins, 12)
    case.config(m=3)
    long_fade(case, channel, bins, 36)
    case.config(m=4)
    case.channel(channel, bins, 8)
    case.config(s=0)
    case.channel(channel, bins, 12)

    # indefinite and negative P
    case.config(m=5, s=2, p0=0xFC00)
    case.init(bins)
    channel = model.TwoBranchChannel(63, gains=(0.5, 0.4j), snr_db=20.0, amplitude=0.6)
    case.channel(channel, bins, 4)

    # weights at their limits
    case.config(m=15, s=0, p0=0x7FFF)
    case.init(bins)
    weight_saturation(case, bins)

    # gain vector at its limits
    case.config(m=4, s=0, p0=0x7FFF)
    case.init(bins)
    gain_saturation(case, bins)

    # largest denominator
    case.config(s=0, p0=P0_ONE)
    case.init(bins[:2])
    largest_denominator(case, bins[:2])

    # full-scale inputs
    case.config(m=2, s=0, p0=0x7FFF)
    case.init(bins)
    for bin in bins:
        case.data(bin, (-2048, -2048), (-2048, -2048), (2047, 2047))
    for bin in bins:
        case.data(bin, (2047, -2048), (-2048, 2047), (-2048, 2047))
    stress(case, rng, bins, 64)
    return case


def case_reset():
    case = Case("reset")
    bins = list(range(8))
    channel = model.TwoBranchChannel(71, gains=(0.4, -0.2 + 0.25j), snr_db=20.0, amplitude=0.5)
    case.config(m=4, s=3, p0=P0_ONE)
    case.init(bins)
    case.channel(channel, bins, 3)
    case.reset(gap=2, phase=5)
    case.config(m=5, s=2, p0=0x0300)
    case.init(bins)
    case.channel(channel, bins, 3, gap=4)
    case.reset(gap=11, phase=0)
    case.config(m=6, s=4, p0=0x0180)
    case.init(bins)
    case.channel(channel, bins, 2)
    case.reset(gap=0, phase=6)
    case.init(bins)
    case.channel(channel, bins, 2, gap=1)

    # A bin is cut by a reset in each cycle from 15 to 22 of its schedule,
    # with no init after the reset, and the next bin of the same number reads
    # what it left. At in_phase 3 the first bin after a release starts in the
    # cycle after its handshake, so a reset gap of g cuts it in cycle g - 1.
    case.sync()
    case.reset(gap=4, phase=3, in_flight={})
    for cycle in range(15, 23):
        case.channel(channel, [5], 1)
        case.reset(gap=cycle + 1, phase=3, in_flight={5: cycle})
    case.channel(channel, [5, 6], 1)
    return case


CASES = [case_workload, case_phases, case_backpressure, case_samebin, case_config,
         case_saturation, case_reset]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      "..", "tests", "cases"))
    parser.add_argument("--corners", action="store_true", help="print corner hits per case")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    total = 0
    corners = {}
    for build in CASES:
        case = build()
        total += case.write(args.out)
        for name, count in case.corners.items():
            corners[name] = corners.get(name, 0) + count
        if args.corners:
            print(case.name, dict(sorted(case.corners.items())))
    print(f"{len(CASES)} cases, {total} lines")

    required = ["q < 0"] + [f"u'{part} clamped" for part in range(4)] + [ "e' saturated", "t' saturated", "S' saturated",
                "B over 16 bits", "gain over", "w saturated", "w saturated alone", "E clamped", "R clamped", "m < 2",
                "A >> 2m non-zero"] + [f"lead {lead}" for lead in range(19, 33)] + [
                f"m {m}" for m in range(16)] + [f"s {s}" for s in (0, 15)]
    missing = [name for name in required if name not in corners]
    if missing:
        sys.exit(f"corners not reached: {', '.join(missing)}")


if __name__ == "__main__":
    main()
