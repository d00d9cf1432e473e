#!/usr/bin/env python3
# ============================================================================
# gen_top_cases.py  Script files for the lovosice top-level testbench
# ============================================================================

import argparse
import cmath
import math
import os
import random
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, os.path.join(ROOT, "model"))
import lovosice_model as model  # noqa: E402
import lovosice_top as top  # noqa: E402
from lovosice_top import (REG_CONTROL, REG_COMMAND, REG_STATUS, REG_DIVERGED, REG_ID,  # noqa: E402
                          carrier_config, carrier_init, carrier_dropped, carrier_block,
                          config_word, init_word, place_data, BLOCK_MAX)

# ----------------------------------------------------------------------------
# Line format of tb/lovosice_tb.sv
# ----------------------------------------------------------------------------

# A line is one hex number holding fields c, b and a (96 bits each) above an
# 8-bit opcode. A bin line (OP_BIN + kind) holds in a the gap to the previous
# rx handshake [95:88], the latency check [87], the candidate group [86:85],
# the interval measurement [84] and the rx word [81:0], and in b and c the
# expected weights words.

OP_END = 0x00
OP_HEADER = 0x01
OP_SEND = 0x02
OP_RX_WAIT = 0x03
OP_DRAIN = 0x04
OP_WRITE = 0x05
OP_READ = 0x06
OP_POLL = 0x07
OP_WAIT_HCLK = 0x09
OP_DROPPED = 0x0A
OP_RESET = 0x0B
OP_RESET_WAIT = 0x0C
OP_WAIT_RX = 0x0D
OP_IRQ = 0x0E
OP_WT_READY = 0x0F
OP_SNAPSHOT = 0x10
OP_PIPE = 0x11
OP_PRINT = 0x12
OP_WT_STALL = 0x13
OP_CAND_CLEAR = 0x14
OP_WT_ROTATE = 0x15
OP_BIN = 0x80

MUST = 0
DROP = 1
OPTIONAL = 2
CAND = 3
CANDFIX = 4
CANDLINK = 5

ATTR_NO_SELECT = 1
ATTR_NOT_READY = 2
ATTR_IDLE = 4
ATTR_BUSY = 8

CORE = 1
FABRIC = 2
BOTH = 3

FIGURE_LATENCY = 1
FIGURE_INTERVAL = 2

HCLK_PS = 20000
CORE_PS = 7500
MIN_RESET_PS = 4 * HCLK_PS
INIT_TIMEOUT = 2500
POLL_TIMEOUT = 400

STATUS_SETTLED = top.STATUS_CORE_READY | top.STATUS_CONFIG_LOADED


class Bin:
    def __init__(self, carrier, number, rx, kind, word_a=0, word_b=0, gap=2, latency=False,
                 measure=False, group=0):
        self.carrier = carrier
        self.number = number
        self.rx = rx
        self.kind = kind
        self.word_a = word_a
        self.word_b = word_b
        self.gap = gap
        self.latency = latency
        self.measure = measure
        self.group = group


# ----------------------------------------------------------------------------
# Script builder
# ----------------------------------------------------------------------------

class Script:
    def __init__(self, seed, watchdog_us, figures=0, test_mode_reset=False):
        self.rng = random.Random(seed)
        self.top = top.LovosiceTop()
        self.lines = []
        self.core_in_reset = False
        self.now = 0
        self.arrival = {}
        self.emit(OP_HEADER, watchdog_us | figures << 32 | int(test_mode_reset) << 34, seed)
        self.channels = []
        for c in range(top.CARRIERS):
            self.channels.append(self.channel(c))

    def channel(self, c, gains=None, snr_db=24.0):
        if gains is None:
            angle = self.rng.uniform(0, 6.28)
            gains = (complex(0.45 * math.cos(angle), 0.45 * math.sin(angle)),
                     complex(-0.2, 0.3) * self.rng.choice((1, -1, 1j, -1j)))
        return model.TwoBranchChannel(self.rng.randrange(1 << 30), gains=gains, snr_db=snr_db,
                                      spread=0.4, delay=3.0 + c)

    def emit(self, op, a=0, b=0, c=0):
        self.lines.append((op, a, b, c))

    def note(self, text):
        chars = text.encode("ascii")[:24].ljust(24, b"\0")
        value = int.from_bytes(chars, "big")
        self.emit(OP_PRINT, 0, value >> 96, value & ((1 << 96) - 1))

    # register access
    def write(self, address, data, size=2, attr=0):
        """A write that changes the configuration is sent to the core model at
        once, unless the core is in reset, because every bin computed so far
        was accepted before it."""
        if attr == 0:
            if self.top.write(address, data, size) and not self.core_in_reset:
                self.top.transfer()
        self.emit(OP_WRITE, address | size << 12 | attr << 16, data)

    def read(self, address, value=None, mask=0xFFFFFFFF, size=2, attr=0):
        if value is None:
            value = self.top.read(address)
        self.emit(OP_READ, address | size << 12 | attr << 16, mask, value)

    def pipe(self, operations):
        """Runs ('w', address, data[, size]) and ('r', address[, value]) back to back."""
        self.emit(OP_PIPE, len(operations))
        for operation in operations:
            if operation[0] == "w":
                self.write(*operation[1:])
            else:
                self.read(*operation[1:])

    def poll(self, address, value, mask=0xFFFFFFFF, timeout=POLL_TIMEOUT, stable=False):
        self.emit(OP_POLL, address | timeout << 32 | int(stable) << 64, mask, value)

    def poll_status(self, timeout=INIT_TIMEOUT, mask=0xFFFFFFFF):
        self.poll(REG_STATUS, self.top.status() & mask, mask, timeout, stable=True)

    def check_registers(self):
        """Reads CONTROL, DIVERGED and the carrier registers, settled values."""
        self.read(REG_CONTROL)
        self.poll(REG_DIVERGED, self.top.regs.diverged)
        for c in range(top.CARRIERS):
            self.read(carrier_config(c))
            self.read(carrier_init(c))
            self.poll(carrier_block(c), self.top.read(carrier_block(c)))

    def irq(self, value=None):
        if value is None:
            value = self.top.irq()
        self.emit(OP_WAIT_HCLK, 3)
        self.emit(OP_IRQ, value)

    # configuration
    def configure(self, settings, control):
        """settings maps a carrier to (config word, init word)."""
        for c, (config, init) in sorted(settings.items()):
            self.write(carrier_config(c), config)
            self.write(carrier_init(c), init)
        self.write(REG_CONTROL, control)
        self.top.transfer()
        self.top.settle()
        self.poll_status()

    def command(self, carriers):
        self.write(REG_COMMAND, carriers)
        self.top.transfer()

    def start(self):
        self.top.transfer()
        self.poll_status(timeout=POLL_TIMEOUT)

    # stream
    def sample(self, c, number):
        return self.channels[c].sample(number)

    def data_bin(self, c, number=None, gap=2, latency=False, measure=False, inputs=None):
        if number is None:
            number = self.rng.randrange(256)
        x1, x2, d = inputs if inputs is not None else self.sample(c, number)
        rx = model.pack_rx(c, number, x1, x2, d)
        word = self.top.rx(c, number, x1, x2, d)
        if word is None:
            return Bin(c, number, rx, DROP, gap=gap, measure=measure)
        return Bin(c, number, rx, MUST, word, gap=gap, latency=latency, measure=measure)

    def junk_bin(self, c, number=None, gap=2):
        """A bin that the top must drop."""
        if number is None:
            number = self.rng.randrange(256)
        x1, x2, d = [(self.rng.randrange(-2048, 2048), self.rng.randrange(-2048, 2048)) for _ in range(3)]
        word = self.top.rx(c, number, x1, x2, d)
        if word is not None:
            raise ValueError(f"carrier {c} would accept a bin that should be dropped")
        return Bin(c, number, model.pack_rx(c, number, x1, x2, d), DROP, gap=gap)

    def optional_bin(self, c, number, gap=2, latency=False):
        x1, x2, d = self.sample(c, number)
        word = self.top.optional(c, number, x1, x2, d)
        return Bin(c, number, model.pack_rx(c, number, x1, x2, d), OPTIONAL, word, gap=gap, latency=latency)

    def candidate_bin(self, c, number, other, kind=CAND, group=0, gap=2):
        x1, x2, d = self.sample(c, number)
        old, new, states = self.top.candidates(c, number, x1, x2, d, other)
        return Bin(c, number, model.pack_rx(c, number, x1, x2, d), kind, old, new, gap=gap, group=group), states

    def linked_bin(self, c, number, states, gap=2):
        """Second use of a candidate bin: the word follows the first choice."""
        x1, x2, d = self.sample(c, number)
        old, new = self.top.follow(c, number, x1, x2, d, states)
        return Bin(c, number, model.pack_rx(c, number, x1, x2, d), CANDLINK, old, new, gap=gap)

    def send(self, bins, wait=True, fickle=False):
        """Sends bins. The latency bound only holds when the bins of a carrier
        arrive at least 8 cycles apart, so the check is dropped for any bin
        closer than that to the previous bin of its carrier. Unless a drain
        came between, the previous segment is taken to end just before."""
        self.emit(OP_SEND, len(bins) | int(wait) << 32 | int(fickle) << 33)
        for item in bins:
            if not 1 <= item.gap <= 255:
                raise ValueError(f"gap {item.gap} out of range")
            self.now += item.gap
            if self.now - self.arrival.get(item.carrier, -1000) < 8:
                item.latency = False
            self.arrival[item.carrier] = self.now
            a = (item.gap << 88 | int(item.latency) << 87 | item.group << 85 | int(item.measure) << 84
                 | item.rx)
            self.emit(OP_BIN | item.kind, a, item.word_a, item.word_b)

    def drain(self, timeout=20000):
        self.emit(OP_DRAIN, timeout)
        self.arrival = {}

    def check_dropped(self, timeout=POLL_TIMEOUT):
        self.emit(OP_DROPPED, timeout)

    def wait_rx(self, count):
        self.emit(OP_WAIT_RX, count)

    def wait_hclk(self, cycles):
        self.emit(OP_WAIT_HCLK, cycles)

    def reset(self, which, core_ps=MIN_RESET_PS, fabric_ps=MIN_RESET_PS, delay_ps=0, blocking=True,
              after_write=False, apply=True):
        a = which | int(blocking) << 2 | int(after_write) << 3
        b = (delay_ps & 0xFFFFFFFF) | core_ps << 32
        self.emit(OP_RESET, a, b, fabric_ps)
        if not apply:
            return
        if which & CORE:
            self.top.core_reset()
            self.core_in_reset = not blocking
        if which & FABRIC:
            self.top.fabric_reset()

    def reset_wait(self):
        self.emit(OP_RESET_WAIT)
        self.core_in_reset = False

    def end(self):
        self.emit(OP_END)

    def save(self, path):
        with open(path, "w") as handle:
            handle.write(f"// {os.path.basename(path)}: generated by scripts/gen_top_cases.py, do not edit\n")
            for op, a, b, c in self.lines:
                for value, bits in ((a, 96), (b, 96), (c, 96)):
                    if value < 0 or value >> bits:
                        raise ValueError(f"field out of range in opcode {op:#x}")
                handle.write(f"{c << 200 | b << 104 | a << 8 | op:x}\n")


# ----------------------------------------------------------------------------
# Stream patterns
# ----------------------------------------------------------------------------

def rounds(script, count, carriers=(0, 1, 2, 3), gaps=(2,), latency=True, measure=False, first=None):
    """Interleaves count rounds over carriers with consecutive bin numbers."""
    bins = []
    step = 0
    for index in range(count):
        for c in carriers:
            number = (first[c] + index) % 256 if first is not None else index % 256
            gap = gaps[step % len(gaps)]
            step += 1
            bins.append(script.data_bin(c, number, gap=gap, latency=latency, measure=measure))
    return bins


def stored_config(word):
    """Returns the CARRIER_CONFIG value that a word write of word stores."""
    registers = top.RegisterFile()
    registers.write(carrier_config(0), word)
    return registers.config[0]


def default_settings(script, carriers=range(top.CARRIERS), limit=256, holdoff=8):
    settings = {}
    for c in carriers:
        m = script.rng.choice((3, 4, 5, 6))
        s = script.rng.choice((2, 3, 4, 5))
        p0 = script.rng.choice((0x0180, 0x0200, 0x0280, 0x0300))
        settings[c] = (config_word(m, s, k=script.rng.randrange(4), holdoff=holdoff), init_word(p0, limit))
    return settings


# ----------------------------------------------------------------------------
# Fading channels
# ----------------------------------------------------------------------------

QPSK = 362
NOISE_POWER = 6.25e-4
FADE_KEEP = 0.99
FADE_NEW = 0.141


def rayleigh(rng):
    return complex(rng.gauss(0, math.sqrt(0.5)), rng.gauss(0, math.sqrt(0.5)))


class FadingBin:
    """Two Rayleigh branch gains of mean power 1 for one bin, QPSK d."""

    def __init__(self, rng):
        self.rng = rng
        self.gains = [rayleigh(rng), rayleigh(rng)]

    def step(self):
        self.gains = [FADE_KEEP * g + FADE_NEW * rayleigh(self.rng) for g in self.gains]

    def renew(self):
        self.gains = [rayleigh(self.rng), rayleigh(self.rng)]

    def sample(self, faded=False):
        d = (self.rng.choice((-QPSK, QPSK)), self.rng.choice((-QPSK, QPSK)))
        if faded:
            return (0, 0), (0, 0), d
        symbol = model.to_complex(d, model.X_FRAC)
        sigma = math.sqrt(NOISE_POWER / 2)
        x = [model.quantize(g * symbol + complex(self.rng.gauss(0, sigma), self.rng.gauss(0, sigma)))
             for g in self.gains]
        return x[0], x[1], d


class StrongBin(FadingBin):
    """A strong bin: fixed gains, or gains that fade as FadingBin's scaled
    over the whole run so that the largest clean sample component is peak."""

    def __init__(self, rng, gains=None, peak=None, blocks=0):
        self.rng = rng
        if gains is not None:
            self.track = [tuple(complex(g) for g in gains)]
        else:
            fading = FadingBin(rng)
            self.track = []
            for _ in range(blocks):
                self.track.append(tuple(fading.gains))
                fading.step()
            largest = max(abs(g.real) + abs(g.imag) for pair in self.track for g in pair)
            scale = peak / (QPSK / (1 << model.X_FRAC)) / largest
            self.track = [tuple(g * scale for g in pair) for pair in self.track]
        self.index = 0
        self.gains = list(self.track[0])

    def step(self):
        self.index = min(self.index + 1, len(self.track) - 1)
        self.gains = list(self.track[self.index])


# The fixed strong channel (signal power 1.38) and six channels whose largest
# clean sample component is 0.885: in phase, in quadrature, opposed, one
# branch weak either way, and both at 45 degrees
STRONG_CHANNELS = ((2.3 + 2.4j, -2.9 - 1.6j), (5.0, 5.0), (5.0, 5.0j), (5.0, -5.0), (5.0, 0.2),
                   (0.2, 5.0), (2.5 + 2.5j, 2.5 - 2.5j))


class FloatRls:
    """Double-precision RLS of one bin on the rounded inputs."""

    def __init__(self, m, s, p0):
        self.forget = 1 - 2.0 ** -m
        self.smooth = 2.0 ** -s
        self.p = [[p0, 0j], [0j, p0]]
        self.w = [0j, 0j]
        self.e = 0.0

    def update(self, x1, x2, d):
        x = [model.to_complex(x1, model.X_FRAC), model.to_complex(x2, model.X_FRAC)]
        u = [self.p[i][0] * x[0] + self.p[i][1] * x[1] for i in range(2)]
        den = self.forget + (x[0].conjugate() * u[0] + x[1].conjugate() * u[1]).real
        error = model.to_complex(d, model.X_FRAC) - (self.w[0].conjugate() * x[0] + self.w[1].conjugate() * x[1])
        self.w = [self.w[i] + u[i] * error.conjugate() / den for i in range(2)]
        self.p = [[(self.p[i][j] - u[i] * u[j].conjugate() / den) / self.forget for j in range(2)]
                  for i in range(2)]
        self.e += (abs(error) ** 2 - self.e) * self.smooth


def positive_definite(state):
    return state.p11 > 0 and state.p11 * state.p22 > state.p12r ** 2 + state.p12i ** 2


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run_workload():
    script = Script(11, 400, FIGURE_LATENCY | FIGURE_INTERVAL)
    script.start()

    script.note("drops before enable")
    bins = [script.junk_bin(c) for c in range(4) for _ in range(c + 1)]
    script.send(bins)
    script.drain()
    script.check_dropped()

    script.note("enable four carriers")
    settings = {
        0: (config_word(4, 3, k=0, holdoff=1), init_word(0x0400, 200)),
        1: (config_word(5, 4, k=0, holdoff=1), init_word(0x0300, 200)),
        2: (config_word(3, 2, k=0, holdoff=1), init_word(0x0380, 200)),
        3: (config_word(6, 1, k=0, holdoff=1), init_word(0x0280, 200)),
    }
    script.configure(settings, 0xF0F)
    for c in range(4):
        turn = (1, 1j, -1, -1j)[c]
        script.channels[c] = script.channel(c, gains=(0.8 * turn, 0.6j * turn), snr_db=22.0)
    script.irq(0)

    script.note("two blocks per carrier")
    script.send(rounds(script, 512, measure=True))
    script.drain()
    blocks = [carrier.block for carrier in script.top.carriers]
    print(f"  workload: counts of the second block {blocks}", file=sys.stderr)
    if script.top.regs.diverged or not all(blocks):
        raise ValueError("workload: the second block must count some bins and stay under the limit")

    script.check_dropped()
    script.check_registers()
    script.read(REG_DIVERGED, 0)
    script.irq(0)
    script.end()
    return script


def run_phases():
    script = Script(12, 300, FIGURE_LATENCY)
    script.start()
    script.configure(default_settings(script), 0x00F)
    first = [0] * 4

    # a segment starts 8 cycles after the last, so every carrier keeps its
    # bins at least one interval apart across the boundary
    def advance(bins):
        bins[0].gap = max(bins[0].gap, 8)
        for item in bins:
            first[item.carrier] = (item.number + 1) % 256
        return bins

    script.note("spacing 9, every phase")
    script.send(advance(rounds(script, 24, gaps=(2, 2, 2, 3), first=first)))
    script.note("bursts of four")
    script.send(advance(rounds(script, 16, gaps=(1, 1, 1, 5), first=first)))
    script.note("one cycle gap mid-stream")
    bins = rounds(script, 24, first=first)
    bins[len(bins) // 2 + 1].gap = 3
    script.send(advance(bins))

    script.note("each carrier alone")
    for c in range(4):
        bins = []
        for index in range(9):
            bins.append(script.data_bin(c, first[c], gap=8 + index, latency=True))
            first[c] = (first[c] + 1) % 256
        script.send(bins)

    script.note("random order")
    bins = []
    ready = [0] * 4
    now = 0
    for _ in range(160):
        c = script.rng.randrange(4)
        at = max(now + 1, ready[c]) + script.rng.choice((0, 0, 0, 1, 2, 5))
        bins.append(script.data_bin(c, first[c], gap=min(255, at - now) if bins else 8, latency=True))
        first[c] = (first[c] + 1) % 256
        ready[c] = at + 8
        now = at
    script.send(bins)
    script.drain()
    script.check_dropped()
    script.end()
    return script


def run_backpressure():
    script = Script(13, 400)
    script.start()
    script.configure(default_settings(script), 0x00F)

    script.note("wt_ready half the time")
    script.emit(OP_WT_READY, 1 | 50 << 8)
    script.send(rounds(script, 64, gaps=(1, 2, 1, 3), latency=False), fickle=True)
    script.drain()

    script.note("wt_ready one in eight")
    script.emit(OP_WT_READY, 1 | 12 << 8)
    script.send(rounds(script, 32, gaps=(1,), latency=False, first=[96, 96, 96, 96]), fickle=True)
    script.drain()

    script.note("long stalls")
    script.emit(OP_WT_READY, 0)
    for stall in range(3):
        bins = rounds(script, 32, latency=False, first=[144 + 40 * stall % 112] * 4)
        script.send(bins, wait=False)
        script.wait_rx(40 + 9 * stall)
        script.emit(OP_WT_STALL, 64 + 20 * stall)
        script.emit(OP_RX_WAIT)
        script.drain()

    # The first stall fills every output queue. The release of 10 words takes
    # at most three from each queue, and the second stall refills them, so the
    # words from the fifth after the first release to the twelfth after the
    # second are all picked with four queues waiting. Second stalls of
    # 61 to 64 cycles end at every phase of the rotation.
    script.note("rotation across stalls")
    for trial in range(4):
        bins = rounds(script, 32, latency=False, first=[40 * trial] * 4)
        script.send(bins, wait=False)
        script.wait_rx(40)
        script.emit(OP_WT_ROTATE, 64 | 10 << 16 | (61 + trial) << 32 | 4 << 48 | 12 << 56)
        script.emit(OP_RX_WAIT)
        script.drain()

    script.check_dropped()
    script.end()
    return script


def run_samebin():
    script = Script(14, 500)
    script.start()
    settings = default_settings(script)
    # Carrier 3 runs at s = 0, where E and R take no dither. The bins that race
    # its init below may be processed or dropped, so the draws they take stay
    # unknown until the init bins restart the dither.
    settings[3] = (settings[3][0] & ~0xF0, settings[3][1])
    script.configure(settings, 0x00B)

    script.note("same bin in flight")
    bins = []
    for index, spacing in enumerate((1, 2, 3, 4, 6, 8, 10, 12, 16, 20, 24, 28, 32)):
        c = (0, 1, 3)[index % 3]
        number = 10 + index
        bins.append(script.data_bin(c, number, gap=8))
        bins.append(script.data_bin(c, number, gap=spacing))
        if spacing < 8:
            bins.append(script.data_bin(c, number, gap=spacing))
    for repeat in range(6):
        bins.append(script.data_bin(0, 40, gap=1))
    script.send(bins)
    script.drain()

    script.note("disabled carrier")
    bins = []
    first = {0: 50, 1: 50, 3: 50}
    for index in range(40):
        for c in (0, 1, 3):
            bins.append(script.data_bin(c, first[c] + index, gap=1, latency=True))
            bins.append(script.junk_bin(2, gap=1))
        bins.append(script.junk_bin(2, gap=3))
    script.send(bins)
    script.drain()
    script.check_dropped()

    script.note("init with new p0")
    config, init = settings[1]
    script.pipe([("w", carrier_init(1), init_word(0x0140, 256)), ("w", REG_COMMAND, 0x2)])
    script.top.transfer()
    script.poll(REG_STATUS, 0x20, 0x20)
    bins = []
    for index in range(24):
        bins.append(script.data_bin(0, 100 + index, gap=2, latency=True))
        bins.append(script.junk_bin(1, gap=2))
        bins.append(script.data_bin(3, 100 + index, gap=2, latency=True))
        bins.append(script.junk_bin(1, gap=2))
    script.send(bins)
    script.drain()
    script.check_dropped()
    script.top.settle()
    script.poll_status()
    script.send(rounds(script, 16, carriers=(0, 1, 3), first={0: 130, 1: 0, 3: 130}))
    script.drain()

    script.note("init against traffic")
    bins = []
    for index in range(96):
        bins.append(script.data_bin(0, 150 + index, gap=2, latency=True))
        bins.append(script.data_bin(1, 150 + index, gap=2, latency=True))
        bins.append(script.optional_bin(3, 150 + index, gap=2))
    script.send(bins, wait=False)
    script.wait_rx(90)
    script.command(0x8)
    script.emit(OP_RX_WAIT)
    script.drain()
    script.check_dropped()
    script.top.settle()
    script.poll_status()
    script.send(rounds(script, 12, carriers=(0, 1, 3), first={0: 0, 1: 20, 3: 150}))
    script.drain()

    script.note("enable after reset")
    script.write(REG_CONTROL, 0x00F)
    script.top.transfer()
    script.top.settle()
    script.poll_status()
    script.send(rounds(script, 12, first=[12, 40, 0, 12]))
    script.drain()

    script.note("disable and enable")
    script.write(REG_CONTROL, 0x00E)
    script.top.transfer()
    script.poll_status(timeout=POLL_TIMEOUT)
    script.send([script.junk_bin(0, gap=1) for _ in range(7)])
    script.drain()
    script.check_dropped()
    script.write(REG_CONTROL, 0x00F)
    script.top.transfer()
    script.poll(REG_STATUS, 0x10, 0x10)
    script.note("repeated init command")
    script.write(REG_COMMAND, 0x1)
    script.top.settle()
    script.poll_status()
    script.send(rounds(script, 12, first=[12, 60, 12, 30]))
    script.drain()
    script.check_dropped()

    script.note("saturating stimulus")
    script.write(carrier_config(3), config_word(2, 0, k=0, holdoff=1))
    script.write(carrier_init(3), init_word(0x7FFF, 256))
    script.command(0x8)
    script.top.settle()
    script.poll_status()
    script.send(saturating_bins(script, 3, range(200, 210)) + rail_bins(script, 3, range(210, 220)))
    script.send([script.data_bin(3, 255, gap=8)])
    script.drain()
    script.poll(carrier_block(3), script.top.read(carrier_block(3)))

    # weights pinned at a rail, then pushed by a small error, count only
    # through the saturation flag
    script.note("weight saturation flag")
    bins = nudge_bins(script, 3, range(210, 220))
    script.send(bins + [script.data_bin(3, 255, gap=8)])
    script.drain()
    print(f"  samebin: {len(bins)} of {script.top.carriers[3].last_closed} counted bins saturate a weight alone",
          file=sys.stderr)
    script.poll(carrier_block(3), script.top.read(carrier_block(3)))
    script.read(REG_DIVERGED, 0)
    script.check_dropped()
    script.end()
    return script


def run_divergence():
    # every fourth bin and bin 255, so a block takes a quarter of the time
    numbers = list(range(0, 256, 4)) + [255]
    LIMIT = 28
    script = Script(15, 800)
    script.start()
    settings = {
        0: (config_word(4, 1, k=1, holdoff=2), init_word(0x0400, LIMIT)),
        1: (config_word(4, 1, k=1, holdoff=2), init_word(0x0300, LIMIT)),
        2: (config_word(3, 1, k=1, holdoff=0), init_word(0x0400, LIMIT)),
        3: (config_word(3, 2, k=1, holdoff=3), init_word(0x0400, LIMIT)),
    }
    script.configure(settings, 0x11F)
    for c in range(4):
        turn = (1, 1j, -1, -1j)[c]
        script.channels[c] = script.channel(c, gains=(0.9 * turn, 0.7j * turn), snr_db=24.0)

    counts = []
    for block in range(5):
        script.note(f"block {block + 1}")
        if block == 4:
            for c in (0, 1):
                channel = script.channels[c]
                channel.gains = (-channel.gains[1] * 1.5, channel.gains[0] * 1.5)
        bins = []
        for number in numbers:
            for c in range(4):
                bins.append(script.data_bin(c, number, gap=2, latency=True))
        counts.append([carrier.last_closed for carrier in script.top.carriers])
        script.send(bins)
        script.drain()
        if block < 4:
            script.read(REG_DIVERGED, 0)
            script.irq(0)
        for c in range(4):
            script.poll(carrier_block(c), script.top.read(carrier_block(c)))
    for c, carrier in enumerate(script.top.carriers):
        print(f"  divergence carrier {c}: per-block counts {[row[c] for row in counts]} "
              f"limit {carrier.config.limit}", file=sys.stderr)

    # the hold-off must matter, and only the channel change may diverge
    limit = LIMIT
    if counts[0][0] < limit:
        raise ValueError("divergence run: the first block would not trip the monitor")
    if any(counts[block][c] >= limit for block in (2, 3) for c in range(4)):
        raise ValueError("divergence run: a converged block reaches the limit")
    if counts[4][0] < limit or counts[4][1] < limit or counts[4][2] >= limit or counts[4][3] >= limit:
        raise ValueError("divergence run: the channel change does not separate the carriers")
    if script.top.regs.diverged != 0x3:
        raise ValueError(f"divergence run: DIVERGED would be {script.top.regs.diverged:#x}")
    if not script.top.carriers[0].initializing:
        raise ValueError("divergence run: carrier 0 does not re-initialize")

    script.note("divergence seen")
    script.poll(REG_DIVERGED, 0x3)
    script.irq(1)
    script.poll(REG_STATUS, 0x10, 0x10)
    script.send([script.junk_bin(0, gap=2) for _ in range(5)]
                + [script.data_bin(c, 7, gap=2) for c in (1, 2, 3)])
    script.drain()
    script.check_dropped()
    script.top.settle()
    script.poll_status()

    script.note("clear and mask")
    script.write(REG_DIVERGED, 0x1)
    script.read(REG_DIVERGED)
    script.irq(0)
    script.write(REG_CONTROL, 0x31F)
    script.irq(1)
    script.write(REG_DIVERGED, 0x2, size=0)
    script.read(REG_DIVERGED, 0)
    script.irq(0)

    script.note("after re-init")
    script.send([script.data_bin(c, number, gap=2, latency=True) for number in range(8) for c in range(4)])
    script.drain()
    script.check_dropped()

    script.note("hold-off after re-init")
    for _ in range(3):
        script.send([script.data_bin(c, 255, gap=2) for c in (0, 1)])
        script.drain()
        for c in (0, 1):
            script.poll(carrier_block(c), script.top.read(carrier_block(c)))
    script.read(REG_DIVERGED, 0)

    script.note("core reset snapshot")
    old_dropped = [carrier.dropped for carrier in script.top.carriers]
    old_block = [carrier.block for carrier in script.top.carriers]
    script.reset(CORE, core_ps=MIN_RESET_PS + 3300, delay_ps=2 * HCLK_PS + 4100, blocking=False)
    packed_dropped = sum(value << (16 * c) for c, value in enumerate(old_dropped))
    packed_block = sum(value << (9 * c) for c, value in enumerate(old_block))
    script.emit(OP_SNAPSHOT, 40, packed_dropped, packed_block)
    script.reset_wait()
    script.top.transfer()
    script.top.settle()
    script.poll_status()
    script.check_dropped()
    for c in range(4):
        script.poll(carrier_block(c), 0)

    script.note("hold-off after core reset")
    script.send([script.data_bin(c, 255, gap=2) for c in (0, 1, 2)])
    script.drain()
    for c in (0, 1, 2):
        script.poll(carrier_block(c), 0)

    # E equal to R >> k must not count, one LSB more must
    script.note("threshold boundary")
    script.write(carrier_config(2), config_word(4, 0, k=0, holdoff=1))
    script.command(0x4)
    script.top.settle()
    script.poll_status()
    script.send([script.data_bin(2, 255, gap=2)])
    script.drain()
    bins = []
    for number, (x1, d) in enumerate((((700, -300), (700, -300)), ((-1200, 900), (900, -1200)),
                                      ((400, 1000), (401, 1000)))):
        tracker = script.top.carriers[2].tracker
        new, saturated = model.update(tracker.state[100 + number], *x1, 0, 0, *d, 4, 0, dither=tracker.dither)
        if saturated or (new.e > new.r) != (number == 2):
            raise ValueError("divergence run: the threshold boundary inputs do not fall as planned")
        bins.append(script.data_bin(2, 100 + number, gap=2, inputs=(x1, (0, 0), d)))
    script.send(bins + [script.data_bin(2, 255, gap=2)])
    script.drain()
    script.poll(carrier_block(2), script.top.read(carrier_block(2)))
    script.read(REG_DIVERGED, 0)

    script.note("limit boundary")
    # P starts near its top, so the division by lambda overflows and every
    # bin counts through its saturation flag alone, with E = 0. Only m = 5
    # stores P with 9 fraction bits, where p0 = 0x7FFF is the rail of P.
    quiet = ((12, -5), (-9, 8), (0, 0))
    script.write(carrier_config(3), config_word(5, 1, k=0, holdoff=1))
    script.write(carrier_init(3), init_word(0x7FFF, 2))
    script.command(0x8)
    script.top.settle()
    script.poll_status()
    for limit in (2, 1):
        script.write(carrier_init(3), init_word(0x7FFF, limit))
        for _ in range(2 if limit == 2 else 1):
            script.send([script.data_bin(3, 255, gap=2, inputs=quiet)])
            script.drain()
            script.poll(carrier_block(3), script.top.read(carrier_block(3)))
            script.read(REG_DIVERGED)
    if script.top.regs.diverged != 0x8 or script.top.carriers[3].block != 1:
        raise ValueError("divergence run: the limit boundary case does not diverge as planned")
    script.irq(0)
    script.write(REG_CONTROL, 0x80F)
    script.irq(1)

    # Bin 255 is held back until each count is between 400 and 530, so a
    # block holds more than 256 bins and BLOCK uses all nine bits. Carrier 1
    # counts past 511, where a count that wrapped would fall under the limit.
    script.note("blocks over 256 bins")
    targets = (400, 530, 460, 490)
    beyond = 1
    if script.top.regs.diverged >> beyond & 1:
        raise ValueError(f"divergence run: DIVERGED of carrier {beyond} is set before its long block")
    for c in range(4):
        script.write(carrier_config(c), config_word(4, 0, k=15, holdoff=1))
        script.write(carrier_init(c), init_word(0x0200, 256))
        script.channels[c] = script.channel(c, snr_db=6.0)
    script.command(0xF)
    script.top.settle()
    script.poll_status()
    script.send([script.data_bin(c, 255, gap=2) for c in range(4)])
    script.drain()
    bins = []
    numbers = [0] * 4
    while True:
        waiting = [c for c in range(4) if script.top.carriers[c].count < targets[c] - 1]
        if not waiting:
            break
        for c in waiting:
            bins.append(script.data_bin(c, numbers[c], gap=2))
            numbers[c] = (numbers[c] + 1) % 255
    script.send(bins)
    script.send([script.data_bin(c, 255, gap=2) for c in range(4)])
    script.drain()
    blocks = [carrier.last_closed for carrier in script.top.carriers]
    print(f"  divergence: long blocks {blocks} after {numbers} bins", file=sys.stderr)
    nine_bits = [blocks[c] for c in range(4) if c != beyond]
    if min(nine_bits) < 384 or max(nine_bits) > 511 or script.top.regs.diverged != 0xF:
        raise ValueError("divergence run: the long blocks do not end between 384 and 511")
    if blocks[beyond] < 512 or blocks[beyond] % 512 >= script.top.carriers[beyond].config.limit:
        raise ValueError(f"divergence run: carrier {beyond} does not count past the nine bits")

    # BLOCK saturates at 511, so the count that passed nine bits reads 511.
    for c in range(4):
        script.poll(carrier_block(c), min(blocks[c], BLOCK_MAX))
    script.poll(REG_DIVERGED, 0xF)
    script.irq(1)

    script.note("irq across hresetn")
    script.reset(FABRIC, fabric_ps=6 * HCLK_PS)
    script.read(REG_DIVERGED, 0)
    script.irq(0)
    script.top.transfer()
    script.poll_status(timeout=POLL_TIMEOUT)
    script.end()
    return script


def run_midblock():
    script = Script(16, 800)
    script.start()
    settings = {
        0: (config_word(3, 4, k=0, holdoff=200), init_word(0x0200, 256)),
        1: (config_word(5, 3, k=0, holdoff=200), init_word(0x0180, 256)),
        2: (config_word(12, 2, k=0, holdoff=200), init_word(0x0240, 256)),
        3: (config_word(4, 5, k=0, holdoff=200), init_word(0x0280, 256)),
    }
    script.configure(settings, 0x00F)
    new_config = {0: config_word(12, 4, k=0, holdoff=200), 2: config_word(3, 2, k=0, holdoff=200)}
    window = 120

    script.note("m changes mid-block")
    bins = []
    states = {}
    for number in range(window):
        for c in range(4):
            if c in new_config:
                other = top.CarrierConfig(stored_config(new_config[c]), settings[c][1])
                item, states[(c, number)] = script.candidate_bin(c, number, other, group=c // 2)
                bins.append(item)
            else:
                bins.append(script.data_bin(c, number, gap=2))
    script.send(bins, wait=False)
    script.wait_rx(120)
    script.write(carrier_config(0), new_config[0])
    script.wait_rx(290)
    script.write(carrier_config(2), new_config[2])
    script.emit(OP_RX_WAIT)

    script.note("second use")
    bins = []
    for number in range(window):
        for c in range(4):
            if c in new_config:
                bins.append(script.linked_bin(c, number, states[(c, number)]))
            else:
                bins.append(script.data_bin(c, number, gap=2))
    script.send(bins)
    script.drain()
    script.check_dropped()
    script.read(REG_DIVERGED, 0)

    # The two p0 values set every bit both ways, first at m = 5, where P
    # keeps all 16 bits of p0, then at m below 2, which runs as m = 2. The
    # rail of u' is 128 at m = 2, twice the largest p0, so u' can reach it
    # straight after an init only at m = 5.
    numbers = range(200, 208)
    for step, p0 in enumerate((0xD5AA, 0x2A55, 0xD5AA, 0x2A55)):
        low = step >= 2
        script.note(f"p0 {p0:04X}, m {'below 2' if low else 5}")
        for c in range(4):
            m = (c + step) % 2 if low else 5
            script.write(carrier_config(c), config_word(m, c, k=0, holdoff=200))
            script.write(carrier_init(c), init_word(p0, 256))
        script.command(0xF)
        script.top.settle()
        script.poll_status()
        bins = [rail_bins_after_init(script, c, numbers, required=not low) for c in range(4)]
        script.send([item for group in zip(*bins) for item in group])
        for _ in range(2):
            script.send([script.data_bin(c, number, gap=2) for number in numbers for c in range(4)])
        script.drain()
    script.check_dropped()
    script.read(REG_DIVERGED, 0)

    script.note("largest denominators")
    script.write(carrier_config(1), config_word(5, 0, k=0, holdoff=200))
    script.write(carrier_init(1), init_word(0x7FFF, 256))
    script.command(0x2)
    script.top.settle()
    script.poll_status()
    script.send(largest_denominator_bins(script, 1, (30, 31, 32), probe=40))
    script.drain()
    script.check_dropped()
    script.read(REG_DIVERGED, 0)

    fade_and_smoothing(script)
    fading_carriers(script, blocks=600, restart=True, strong=True)

    script.note("S22 over alone")
    script.write(carrier_config(3), config_word(5, 2, k=0, holdoff=200))
    script.write(carrier_init(3), init_word(0x7FFF, 256))
    script.command(0x8)
    script.top.settle()
    script.poll_status()
    numbers = range(60, 68)
    script.send(second_branch_over_bins(script, 3, numbers))
    for _ in range(2):
        script.send([script.data_bin(3, number, gap=8) for number in numbers])
    script.drain()
    script.check_dropped()
    script.read(REG_DIVERGED, 0)
    script.end()
    return script


def second_branch_over_bins(script, c, numbers, tries=64):
    """Bins whose S22' leaves 18 bits while S11' stays inside.

    The tracker must run at m = 5 straight after an init with p0 = 0x7FFF,
    so that P is near 64 I. u2' then passes 4, the edge of the range of S22',
    once x2 passes 1/16 of full scale, and a small x1 keeps u1' under it.
    """
    rng = script.rng
    tracker = script.top.carriers[c].tracker
    config = script.top.carriers[c].config
    bins = []
    for number in numbers:
        for _ in range(tries):
            x1 = (rng.randint(-40, 40), rng.randint(-40, 40))
            amplitude = rng.choice((300, 800, 2047))
            x2 = (rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
            d = (rng.choice((-QPSK, QPSK)), rng.choice((-QPSK, QPSK)))
            trace = {}
            model.update(tracker.state[number], *x1, *x2, *d, config.m, config.s, dither=tracker.dither,
                         trace=trace)
            if trace["gain_over"] and trace["S"][0] < (1 << 17) - 1:
                bins.append(script.data_bin(c, number, gap=8, inputs=(x1, x2, d)))
                break
        else:
            raise ValueError(f"carrier {c} bin {number}: no input puts S22' alone over 18 bits")
    return bins


def fade_and_smoothing(script, before=60, fade=100, after=60, settle=48, rounds=12):
    """A fade at m = 4 and 5, then E at every s of interest at m = 4.

    Carriers 0 and 1 see a static Rayleigh bin, then x1 = x2 = 0, then a new
    channel. P must leave 16 bits in the fade, so that the mixed update runs,
    and every bin must be back without a saturation flag in the last block.
    Carriers 2 and 3 converge at s = 4 and then step through the values of
    s, in opposite orders.
    """
    numbers = [32 * k + 5 for k in range(8)]
    rng = random.Random(script.rng.randrange(1 << 30))
    settings = {
        0: (config_word(4, 3, k=1, holdoff=1), init_word(0x0200, 256)),
        1: (config_word(5, 3, k=1, holdoff=1), init_word(0x0200, 256)),
        2: (config_word(4, 4, k=2, holdoff=1), init_word(0x0200, 256)),
        3: (config_word(4, 4, k=2, holdoff=1), init_word(0x0200, 256)),
    }
    for c, (config, init) in settings.items():
        script.write(carrier_config(c), config)
        script.write(carrier_init(c), init)
    script.command(0xF)
    script.top.settle()
    script.poll_status()
    channels = {(c, n): FadingBin(rng) for c in range(4) for n in numbers}

    def blocks(carriers, count, faded=False, watch=None):
        bins = []
        for _ in range(count):
            for n in numbers:
                for c in carriers:
                    x1, x2, d = channels[(c, n)].sample(faded)
                    tracker = script.top.carriers[c].tracker
                    config = script.top.carriers[c].config
                    trace = {}
                    _, saturated = model.update(tracker.state[n], *x1, *x2, *d, config.m, config.s,
                                                dither=tracker.dither, trace=trace)
                    if watch is not None:
                        watch[(c, n)] = (watch.get((c, n), (False,))[0]
                                         or not trace["gain_over"] and not all(model.fits(b, 16) for b in trace["B"]),
                                         saturated)
                    bins.append(script.data_bin(c, n, gap=2, inputs=(x1, x2, d)))
        script.send(bins)

    script.note("fade at m 4 and 5")
    blocks((0, 1), before)
    mixed = {}
    blocks((0, 1), fade, faded=True, watch=mixed)
    for key in mixed:
        channels[key].renew()
    recovered = {}
    blocks((0, 1), after, watch=recovered)
    script.drain()
    if not all(hit for hit, _ in mixed.values()):
        raise ValueError(f"fade: P stays in range for {[key for key, (hit, _) in mixed.items() if not hit]}")
    if any(saturated for _, saturated in recovered.values()):
        raise ValueError("fade: a bin still saturates after the new channel")

    script.note("E at every s, m 4")
    blocks((2, 3), settle)
    script.drain()
    order = (0, 2, 4, 5, 6, 15)
    for step in range(len(order)):
        for c, s in ((2, order[step]), (3, order[-1 - step])):
            script.write(carrier_config(c), config_word(4, s, k=2, holdoff=1))
        script.poll_status(timeout=POLL_TIMEOUT)
        blocks((2, 3), rounds)
        script.drain()
    script.check_dropped()
    script.read(REG_DIVERGED, 0)


def largest_denominator_bins(script, c, numbers, probe, rounds=120, tries=32):
    """Bins that bring den to its two highest octaves (leading one at 32 and 33).

    The tracker must run at m = 5 from p0 = 0x7FFF, where P is stored with 9
    fraction bits. The probe bin takes full-scale inputs with x1 = x2 straight
    after the init with P near 64 I, which puts den just over 256. The other
    bins are trained with x2 = -x1, so P grows along x1 = x2 by 1/lambda in
    each update and shrinks across it. Each training bin takes the largest
    such input that sets no saturation flag. Once every one would, P is near
    its rails, and the bin takes the input with x2 a little off -x1 that gives
    the largest den without the flag. A bin gets the full-scale input once
    that gives a leading one at bit 33, which needs P11, P22 and P12r all
    within about 60 LSB of the rail.
    """
    rng = script.rng
    tracker = script.top.carriers[c].tracker
    config = script.top.carriers[c].config
    corner = (-2048, -2048)
    trace = {}
    model.update(tracker.state[probe], *corner, *corner, 0, 0, config.m, config.s, trace=trace)
    if trace["lead"] != 32:
        raise ValueError(f"carrier {c}: the probe bin gives a leading one at {trace['lead']}, not 32")
    bins = [script.data_bin(c, probe, gap=8, inputs=(corner, corner, (0, 0)))]
    pending = list(numbers)
    for turn in range(rounds):
        for number in list(pending):
            state = tracker.state[number]
            trace = {}
            model.update(state, *corner, *corner, 0, 0, config.m, config.s, trace=trace)
            if trace["lead"] == 33:
                bins.append(script.data_bin(c, number, gap=8, inputs=(corner, corner, (0, 0))))
                pending.remove(number)
                continue

            # train across x1 = x2
            angle = cmath.exp(2j * math.pi * rng.random())
            for amplitude in (2047, 1024, 512, 256, 128, 64):
                x1 = model.quantize(angle * amplitude / 2048)
                x2 = (-x1[0], -x1[1])
                d = (x1[1] // 4, -x1[0] // 4)
                _, saturated = model.update(state, *x1, *x2, *d, config.m, config.s, dither=tracker.dither)
                if not saturated:
                    break
            else:
                # steer P to just under its rails
                candidates = []
                for _ in range(tries):
                    x1 = (rng.randint(-2047, 2047), rng.randint(-2047, 2047))
                    spread = rng.choice((2, 5, 10, 20, 40, 80))
                    x2 = tuple(max(-2047, min(2047, -part + rng.randint(-spread, spread))) for part in x1)
                    d = (x1[1] // 4, -x1[0] // 4)
                    new, saturated = model.update(state, *x1, *x2, *d, config.m, config.s, dither=tracker.dither)
                    trace = {}
                    model.update(new, *corner, *corner, 0, 0, config.m, config.s, trace=trace)
                    candidates.append((not saturated, trace["den"], x1, x2, d))
                _, _, x1, x2, d = max(candidates)
            bins.append(script.data_bin(c, number, gap=8, inputs=(x1, x2, d)))
        if not pending:
            print(f"  midblock: leading one at 33 after {turn + 1} rounds of {len(numbers)} bins", file=sys.stderr)
            return bins
    raise ValueError(f"carrier {c}: leading one at 33 not reached for bins {pending}")


def rail_bins_after_init(script, c, numbers, required=True):
    """First bins after an init with P = p0 I, at half scale, so that every
    part of u' = P x sits on a rail and each part reaches both rails over the
    eight sign patterns. The reference stays small, so t' does not saturate
    and the rail value reaches the weights. The rails are checked only when
    required is set."""
    rng = script.rng
    tracker = script.top.carriers[c].tracker
    config = script.top.carriers[c].config
    patterns = (0b0000, 0b1111, 0b0101, 0b1010, 0b0011, 0b1100, 0b0110, 0b1001)
    rails = set()
    bins = []
    for number, pattern in zip(numbers, patterns):
        parts = [(-1024 if pattern >> bit & 1 else 1024) + rng.randint(-60, 60) for bit in range(4)]
        d = tuple(rng.choice((-1, 1)) * rng.randint(150, 900) for _ in range(2))
        trace = {}
        model.update(tracker.state[number], *parts, *d, config.m, config.s, trace=trace)
        rails |= {(part, value) for part, value in enumerate(trace["u"]) if value in (65535, -65536)}
        if any(value in (131071, -131072) for value in trace["t"]):
            raise ValueError(f"carrier {c} bin {number}: t' saturates")
        bins.append(script.data_bin(c, number, gap=2, inputs=((parts[0], parts[1]), (parts[2], parts[3]), d)))
    if required and len(rails) != 8:
        raise ValueError(f"carrier {c}: u' reaches only the rails {sorted(rails)}")
    return bins


def run_ahb():
    script = Script(17, 300)
    script.start()

    script.note("reset values")
    script.read(REG_ID)
    script.read(REG_CONTROL, 0)
    script.read(REG_COMMAND, 0)
    script.read(REG_STATUS, STATUS_SETTLED)
    script.read(REG_DIVERGED, 0)
    for c in range(4):
        script.read(carrier_config(c), top.CONFIG_RESET)
        script.read(carrier_init(c), top.INIT_RESET)
        script.read(carrier_dropped(c), 0)
        script.read(carrier_block(c), 0)

    script.note("unmapped addresses")
    unmapped = (0x014, 0x018, 0x020, 0x03C, 0x080, 0x084, 0x0FC, 0x100, 0x244, 0x404, 0x444, 0x804, 0xFFC)
    for address in unmapped:
        script.write(address, 0xFFFFFFFF)
        script.read(address, 0)
    script.read(REG_CONTROL, 0)
    for c in range(4):
        script.read(carrier_config(c), top.CONFIG_RESET)
        script.read(carrier_init(c), top.INIT_RESET)

    script.note("read-only registers")
    for address in (REG_ID, REG_STATUS, carrier_dropped(1), carrier_block(2)):
        script.write(address, 0xFFFFFFFF)
    script.read(REG_ID)
    script.read(REG_STATUS, STATUS_SETTLED)
    script.read(carrier_dropped(1), 0)
    script.read(carrier_block(2), 0)

    m_sweep(script)

    script.note("reserved fields")
    for c in range(4):
        script.write(carrier_config(c), 0xFF00F000 | config_word(c + 3, 7 - c, k=c, holdoff=0x10 * c + 1))
        script.read(carrier_config(c))
        script.write(carrier_init(c), 0xFE000000 | init_word(0x1000 * (c + 1) + 0x55, 0xF0 + c))
        script.read(carrier_init(c))
    script.write(REG_CONTROL, 0xFFFFF000)
    script.read(REG_CONTROL, 0)
    script.write(REG_DIVERGED, 0xFFFFFFFF)
    script.read(REG_DIVERGED, 0)

    script.note("byte lanes")
    address = carrier_config(1)
    for lane, value in enumerate((0x5A, 0x07, 0x33, 0xFF)):
        script.write(address + lane, place_data(address + lane, 0, value), size=0)
        script.read(address)
    address = carrier_init(2)
    for half, value in enumerate((0xA5C3, 0x0100)):
        script.write(address + 2 * half, place_data(address + 2 * half, 1, value), size=1)
        script.read(address)
    script.write(address + 2, place_data(address + 2, 1, 0x00A5), size=1)
    script.read(address)
    address = carrier_init(3)
    script.write(address + 3, place_data(address + 3, 0, 0x01), size=0)
    script.read(address)
    script.write(address + 1, place_data(address + 1, 0, 0x9C), size=0)
    script.read(address)
    script.read(carrier_config(1) + 2, size=0)
    script.read(carrier_init(2) + 2, size=1)

    script.note("transfers not taken")
    script.write(carrier_config(0), 0x000F0FFF, attr=ATTR_NO_SELECT)
    script.write(carrier_config(0), 0x000F0FFF, attr=ATTR_NOT_READY)
    script.write(carrier_config(0), 0x000F0FFF, attr=ATTR_IDLE)
    script.write(carrier_config(0), 0x000F0FFF, attr=ATTR_BUSY)
    script.read(carrier_config(0))

    script.note("back to back")
    script.pipe([("w", carrier_config(3), 0x00120349), ("r", carrier_config(3)),
                 ("w", carrier_config(3), 0x00340567), ("w", carrier_init(3), 0x00801234),
                 ("r", carrier_config(3)), ("r", carrier_init(3)),
                 ("w", carrier_config(2) + 1, place_data(carrier_config(2) + 1, 0, 0x0E), 0),
                 ("r", carrier_config(2)), ("r", REG_ID), ("r", 0x030, 0)])

    script.note("transfer busy")
    script.write(carrier_config(0), config_word(9, 9, 9, 9))
    script.read(REG_STATUS, top.STATUS_TRANSFER_BUSY, top.STATUS_TRANSFER_BUSY)
    script.top.transfer()
    script.poll_status(timeout=POLL_TIMEOUT)

    script.note("control and command")
    script.write(REG_CONTROL, 0xFFFFFFFF)
    script.read(REG_CONTROL, 0xFFF)
    script.top.transfer()
    script.poll(REG_STATUS, 0xF0, 0xF0)
    script.read(REG_COMMAND, 0)
    script.top.settle()
    script.poll_status()
    script.write(REG_COMMAND, 0xFFFFFFF5)
    script.read(REG_COMMAND, 0)
    script.top.transfer()
    script.poll(REG_STATUS, 0x50, 0xF0)
    script.top.settle()
    script.poll_status()
    script.read(REG_DIVERGED, 0)
    script.irq(0)
    script.check_dropped()

    script.note("first cycle after hresetn")
    script.reset(FABRIC, fabric_ps=MIN_RESET_PS + 1700)
    script.pipe([("w", carrier_config(2), 0x00330A57), ("r", carrier_config(2)), ("r", REG_CONTROL, 0),
                 ("w", REG_CONTROL, 0x10), ("r", REG_CONTROL), ("r", carrier_init(2), top.INIT_RESET)])
    script.top.transfer()
    script.poll_status(timeout=POLL_TIMEOUT)
    script.read(carrier_config(2))

    script.note("hresetn again, read first")
    script.reset(FABRIC, fabric_ps=MIN_RESET_PS + 9900)
    script.pipe([("r", carrier_config(2), top.CONFIG_RESET), ("r", REG_CONTROL, 0),
                 ("w", carrier_init(1) + 2, place_data(carrier_init(1) + 2, 1, 0x0077), 1),
                 ("r", carrier_init(1))])
    script.top.transfer()
    script.poll_status(timeout=POLL_TIMEOUT)

    m_traffic(script)
    script.end()
    return script


def m_sweep(script):
    """Writes every M to every carrier through each byte-lane pattern.

    The three patterns that select byte 0 store min(M, 5). Each is followed by
    a byte 1 and an upper halfword write whose bits 3:0 differ from the stored
    M both as written and held to 5, and which must leave M alone. The M of
    every read is checked here against that rule as well as the model.
    """
    order = (12, 0, 15, 1, 14, 2, 13, 3, 11, 4, 10, 5, 9, 6, 8, 7)
    for c in range(4):
        script.note(f"M held to 5, carrier {c}")
        address = carrier_config(c)
        for step, value in enumerate(order):
            writes = ((config_word(value, step, k=15 - step, holdoff=0x11 * step), 2),
                      (config_word(order[(step + 5) % 16], 15 - step, k=step), 1),
                      (config_word(order[(step + 10) % 16], step ^ 5), 0))
            operations = []
            expected = []
            for data, size in writes:
                stored = min(data & 0xF, 5)
                other = 2 if stored == 5 else 15 - stored
                upper = config_word(other, 15 - step, k=step ^ 10, holdoff=0x11 * (15 - step))
                operations += [("w", address, data, size), ("r", address),
                               ("w", address + 1, upper, 0), ("r", address),
                               ("w", address + 2, upper ^ 0x00330000, 1), ("r", address)]
                expected += [stored] * 3
            script.pipe(operations)
            reads = [read_value & 0xF for op, _, _, read_value in script.lines[-len(operations):] if op == OP_READ]
            if reads != expected:
                raise ValueError(f"carrier {c}: the model reads M as {reads}, the rule gives {expected}")
    script.poll_status(timeout=POLL_TIMEOUT)


def m_traffic(script):
    """Traffic with M written as 12, which the trackers run at m = 5."""
    script.note("M of 12 runs as 5")
    for c in range(4):
        address = carrier_config(c)
        size = (2, 1, 0, 2)[c]
        script.write(address, config_word(12, 2 + c, k=3, holdoff=4), size=size)
        script.read(address)
        script.write(carrier_init(c), init_word(0x0200 + 0x40 * c, 256))
    script.write(REG_CONTROL, 0x00F)
    script.top.transfer()
    script.top.settle()
    script.poll_status()
    if any(carrier.config.m != 5 for carrier in script.top.carriers):
        raise ValueError("M of 12 must reach the core as 5")

    # The tracker itself runs every m above 5 as 5, so these words cannot
    # tell a stored 12 from a stored 5. The register reads above do.
    bins = [script.data_bin(c, number, gap=2) for _ in range(3) for number in range(24) for c in range(4)]
    script.send(bins)
    script.drain()
    script.check_dropped()
    for c in range(4):
        script.read(carrier_config(c))


def saturating_bins(script, c, numbers, slow=14, loud=3, amplitude=300):
    """Bins that drive the tracker of carrier c into every saturation.

    Even bins first see a fixed small input against a full-scale reference,
    which drives their weights to the rails and P over the top. Odd bins see
    inputs that all lie along one direction, so P grows along the other one
    until P12 is nearly as large as the diagonal. Each bin then gets the
    candidate input that makes u largest, and then the full-scale inputs that
    make the error largest.

    The tracker must run at m = 2 from p0 = 0x7FFF. P then grows by 4/3 in
    every update that leaves its range unexcited and needs about 12 turns to
    leave 16 bits, while a larger gain vector drops the update and quarters P
    (gain_over, keyed G below). Key P counts only a B overflow that reaches
    the mixed branch.
    """
    rng = script.rng
    tracker = script.top.carriers[c].tracker
    config = script.top.carriers[c].config
    fixed = {number: ((rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)),
                      (rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)))
             for number in numbers}
    turn_of = {number: cmath.exp(-1j * rng.uniform(0.3, 1.2)) for number in numbers}
    seen = dict.fromkeys("uetSwPG", False)
    bins = []
    for turn in range(slow + loud + 1):
        for number in numbers:
            if turn < slow and number % 2 == 0:
                x1, x2 = fixed[number]
                d = (-2048, 2047)
            elif turn < slow:
                symbol = complex(rng.choice((-1, 1)), rng.choice((-1, 1))) * 0.5
                x1 = model.quantize(symbol)
                x2 = model.quantize(-turn_of[number] * symbol)
                d = model.quantize(symbol * 0.5)
            else:
                candidates = []
                for _ in range(48 if turn == slow else 8):
                    x1 = (rng.randint(-2048, 2047), rng.randint(-2048, 2047))
                    x2 = (rng.randint(-2048, 2047), rng.randint(-2048, 2047))
                    d = (rng.choice((-2048, 2047)), rng.choice((-2048, 2047)))
                    trace = {}
                    model.update(tracker.state[number], *x1, *x2, *d, config.m, config.s, trace=trace)
                    score = trace["u"] if turn == slow else trace["e"]
                    candidates.append((max(abs(v) for v in score), x1, x2, d))
                _, x1, x2, d = max(candidates)
            trace = {}
            model.update(tracker.state[number], *x1, *x2, *d, config.m, config.s, dither=tracker.dither,
                         trace=trace)
            seen["u"] |= any(value in (65535, -65536) for value in trace["u"])
            seen["e"] |= any(value in (8191, -8192) for value in trace["e"])
            seen["t"] |= any(value in (131071, -131072) for value in trace["t"])
            seen["S"] |= any(value in (131071, -131072) for value in trace["S"])
            seen["w"] |= trace["w_over"]
            seen["P"] |= not trace["gain_over"] and not all(model.fits(value, 16) for value in trace["B"])
            seen["G"] |= trace["gain_over"]
            bins.append(script.data_bin(c, number, gap=8, inputs=(x1, x2, d)))
    if not all(seen.values()):
        raise ValueError(f"saturating stimulus misses a case: {seen}")
    return bins


def rail_bins(script, c, numbers, turns=12, amplitude=300):
    """Bins with a fixed small input against a full-scale reference, which
    drive the weights of each bin to a rail."""
    rng = script.rng
    bins = []
    fixed = {number: ((rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)),
                      (rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude)))
             for number in numbers}
    for _ in range(turns):
        for number in numbers:
            bins.append(script.data_bin(c, number, gap=8, inputs=(*fixed[number], (-2048, 2047))))
    return bins


def nudge_bins(script, c, numbers, tries=300):
    """Bins that push a weight at its rail a little further.

    The reference is set a little off the current estimate, so E stays under
    R and P stays in range, and only the weight saturation can make the
    monitor count the bin. Bins with no such input within the tries are left
    out.
    """
    rng = script.rng
    tracker = script.top.carriers[c].tracker
    config = script.top.carriers[c].config
    bins = []
    for number in numbers:
        state = tracker.state[number]
        for _ in range(tries):
            amplitude = rng.choice((300, 800, 1500, 2047))
            x1 = (rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
            x2 = (rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
            w1 = complex(state.w1r, state.w1i)
            w2 = complex(state.w2r, state.w2i)
            estimate = (w1.conjugate() * complex(*x1) + w2.conjugate() * complex(*x2)) / (1 << 13)
            offset = rng.choice((30, 100, 300))
            d = (max(-2048, min(2047, round(estimate.real + rng.choice((-1, 1)) * offset))),
                 max(-2048, min(2047, round(estimate.imag + rng.choice((-1, 1)) * offset))))
            trace = {}
            new, _ = model.update(state, *x1, *x2, *d, config.m, config.s, dither=tracker.dither, trace=trace)
            in_range = not trace["gain_over"] and all(model.fits(value, 16) for value in trace["B"])
            if trace["w_over"] and in_range and new.e <= (new.r >> config.k):
                bins.append(script.data_bin(c, number, gap=8, inputs=(x1, x2, d)))
                break
    if len(bins) < 3:
        raise ValueError("weight saturation stimulus found too few bins")
    return bins


def traffic_bins(script, count, carriers, gaps=(2,)):
    bins = []
    for index in range(count):
        c = carriers[index % len(carriers)]
        number = script.rng.randrange(256)
        bins.append(script.data_bin(c, number, gap=gaps[index % len(gaps)]))
    return bins


def run_core_reset():
    script = Script(18, 800)
    script.start()

    script.note("core reset mid-traffic")
    settings = {
        0: (config_word(3, 2, k=1, holdoff=4), init_word(0x0140, 256)),
        1: (config_word(6, 5, k=2, holdoff=4), init_word(0x02C0, 256)),
        2: (config_word(12, 3, k=3, holdoff=4), init_word(0x0380, 256)),
        3: (config_word(5, 7, k=0, holdoff=4), init_word(0x00C0, 256)),
    }
    script.configure(settings, 0x007)
    bins = rounds(script, 60, carriers=(0, 1, 2))
    script.send(bins, wait=False)
    script.wait_rx(100)
    script.reset(CORE, core_ps=24 * HCLK_PS + 2345, delay_ps=1234, blocking=False)
    script.wait_hclk(6)
    script.poll(REG_STATUS, 0, 0x5FF)
    script.read(REG_CONTROL, 0x007)
    script.write(carrier_init(1), init_word(0x01C0, 256))
    script.write(REG_COMMAND, 0x4)
    script.read(carrier_init(1))
    script.reset_wait()
    script.note("first cycle after reset")
    script.pipe([("w", REG_COMMAND, 0x2), ("w", carrier_init(3), init_word(0x0340, 256)),
                 ("w", REG_CONTROL, 0x00F), ("r", REG_CONTROL)])
    script.top.transfer()
    script.send([script.junk_bin(c, gap=3) for c in (3, 0, 1, 2, 2, 1)])
    script.drain()
    script.check_dropped()
    script.top.settle()
    script.poll_status()
    script.note("first outputs after init")
    script.send(rounds(script, 24))
    script.drain()
    script.check_dropped()

    for trial in range(2):
        script.note(f"minimum core reset {trial}")
        settings = default_settings(script)
        script.configure(settings, 0x00F)
        bins = traffic_bins(script, 80, (0, 1, 2, 3), gaps=(1, 2, 3, 2, 2))
        script.send(bins, wait=False)
        script.wait_rx(script.rng.randrange(10, 60))
        script.reset(CORE, core_ps=MIN_RESET_PS, delay_ps=script.rng.randrange(20000), blocking=False)
        script.reset_wait()
        script.top.transfer()
        script.send([script.junk_bin(c, gap=2) for c in range(4)])
        script.drain()
        script.check_dropped()
        script.top.settle()
        script.poll_status()
        script.send(traffic_bins(script, 32, (0, 1, 2, 3)))
        script.drain()
        script.check_registers()
    script.end()
    return script


def run_fabric_reset():
    script = Script(19, 600)
    script.start()

    script.note("hresetn mid-traffic")
    settings = {
        0: (config_word(3, 2, k=1, holdoff=4), init_word(0x0140, 256)),
        1: (config_word(6, 5, k=2, holdoff=4), init_word(0x02C0, 256)),
        2: (config_word(12, 3, k=3, holdoff=4), init_word(0x0380, 256)),
        3: (config_word(5, 7, k=0, holdoff=4), init_word(0x00C0, 256)),
    }
    script.configure(settings, 0xF0F)
    script.send(rounds(script, 4))
    bins = rounds(script, 10, first=[10, 20, 30, 40])
    script.send(bins, wait=False)
    script.wait_rx(20)
    script.reset(FABRIC, fabric_ps=20 * HCLK_PS, delay_ps=700, blocking=False)
    script.emit(OP_RX_WAIT)
    script.reset_wait()
    script.note("first cycle after hresetn")
    script.pipe([("w", carrier_config(1), 0x00110321), ("r", carrier_config(1)), ("r", REG_CONTROL, 0),
                 ("r", REG_DIVERGED, 0)])
    script.top.transfer()
    script.drain()
    script.poll_status(timeout=POLL_TIMEOUT)
    script.irq(0)
    script.note("traffic after hresetn")
    script.send([script.junk_bin(c, gap=2) for c in (0, 1, 2, 3, 3, 2)])
    script.drain()
    script.check_dropped()
    script.check_registers()

    for trial in range(2):
        script.note(f"minimum hresetn {trial}")
        settings = default_settings(script)
        script.configure(settings, 0x00F)
        bins = traffic_bins(script, 8, (0, 1, 2, 3), gaps=(2, 3, 1, 2))
        script.send(bins, wait=False)
        script.wait_rx(script.rng.randrange(1, 6))
        script.reset(FABRIC, fabric_ps=MIN_RESET_PS, delay_ps=script.rng.randrange(15000), blocking=False)
        script.emit(OP_RX_WAIT)
        script.reset_wait()
        script.top.transfer()
        script.drain()
        script.poll_status(timeout=POLL_TIMEOUT)
        script.check_registers()
        script.send([script.junk_bin(c, gap=1) for c in range(4)])
        script.drain()
        script.check_dropped()
    script.end()
    return script


def run_both_resets():
    # test_mode is raised inside the power-on reset, where the core reset
    # comes straight from its pin
    script = Script(20, 600, test_mode_reset=True)
    script.start()
    for trial in range(3):
        script.note(f"random state {trial}")
        settings = default_settings(script, limit=script.rng.randrange(100, 257))
        control = script.rng.randrange(16) | 0xF0 | 0xF00
        control |= 1 << script.rng.randrange(4)
        script.configure(settings, control)
        enabled = [c for c in range(4) if control >> c & 1]
        script.send([script.junk_bin(c, gap=1) for c in range(4) if c not in enabled])
        script.drain()
        bins = traffic_bins(script, 60, enabled, gaps=(1, 2, 2, 3))
        script.send(bins, wait=False)
        script.wait_rx(script.rng.randrange(5, 50))
        offset = (0, 3 * HCLK_PS + 1100, -2 * HCLK_PS - 900)[trial]
        script.note("both resets")
        if offset == 0:
            script.reset(BOTH, delay_ps=script.rng.randrange(9000), blocking=False)
        elif offset > 0:
            script.reset(FABRIC, fabric_ps=MIN_RESET_PS + offset, blocking=False)
            script.reset(CORE, delay_ps=offset // 2, blocking=False)
        else:
            script.reset(CORE, core_ps=MIN_RESET_PS - offset, blocking=False)
            script.reset(FABRIC, delay_ps=-offset // 2, blocking=False)
        script.reset_wait()
        script.wait_hclk(2)
        script.reset_wait()
        script.top.transfer()
        script.poll_status(timeout=POLL_TIMEOUT)
        script.read(REG_ID)
        script.read(REG_CONTROL, 0)
        script.read(REG_DIVERGED, 0)
        script.irq(0)
        for c in range(4):
            script.read(carrier_config(c), top.CONFIG_RESET)
            script.read(carrier_init(c), top.INIT_RESET)
            script.poll(carrier_dropped(c), 0)
            script.poll(carrier_block(c), 0)
        script.send([script.junk_bin(c, gap=1) for c in range(4)])
        script.drain()
        script.check_dropped()
        script.note("default configuration")
        script.write(REG_CONTROL, 0x00F)
        script.top.transfer()
        script.top.settle()
        script.poll_status()
        script.send(traffic_bins(script, 24, (0, 1, 2, 3)))
        script.drain()
        script.check_dropped()
    script.end()
    return script


def run_config_sweep():
    script = Script(21, 1600)
    script.start()
    old = {c: (config_word(3, 5, k=0x5, holdoff=0x55), init_word(0x0200 - 0x040 * c, 0x0AA)) for c in range(4)}
    new = {c: config_word(12, 10, k=0xA, holdoff=0xAA) for c in range(4)}
    for step in range(16):
        c = step % 4
        delay = -5000 + CORE_PS * step + 1300 * (step % 3)
        script.note(f"hresetn at {delay} ps")
        script.configure(old, 0x00F)
        # the core model keeps the old word, and the bins below carry both
        script.reset(FABRIC, fabric_ps=12 * HCLK_PS, delay_ps=delay, blocking=False, after_write=True,
                     apply=False)
        script.emit(OP_WRITE, carrier_config(c) | 2 << 12, new[c])
        script.top.fabric_reset()
        script.wait_hclk(5)
        bins = []
        for number in range(4):
            for carrier in range(4):
                if carrier == c:
                    other = top.CarrierConfig(stored_config(new[c]), old[c][1])
                    item, _ = script.candidate_bin(carrier, number, other, kind=CANDFIX)
                    bins.append(item)
                else:
                    bins.append(script.data_bin(carrier, number, gap=2))
        script.send(bins)
        script.reset_wait()
        script.top.transfer()
        script.drain()
        script.emit(OP_CAND_CLEAR)
        script.poll_status(timeout=POLL_TIMEOUT)
    script.check_dropped()

    fading_carriers(script)
    fading_carriers(script, exponents=(5, 4, 3, 2), blocks=200, restart=True)
    script.end()
    return script


def fading_carriers(script, exponents=(2, 3, 4, 5), blocks=400, segment=40, restart=False, strong=False):
    """Four carriers at the given m on eight Rayleigh bins each.

    The model must follow a double-precision RLS on the same inputs. Every
    bin's mean E over the second half must stay within a factor 3 of it, and
    P must stay positive definite, or the stimulus is refused. With restart
    set, every carrier is initialized again first. With strong set, the
    eight bins of a carrier are the seven STRONG_CHANNELS and one fading bin
    scaled to a largest clean component of 0.9, at the documented noise.
    """
    kind = "strong bins" if strong else "Rayleigh bins"
    script.note(f"{kind}, m {exponents[0]} to {exponents[-1]}")
    numbers = [32 * k + (15 if strong else 31) for k in range(8)]
    settings = {c: (config_word(m, 4, k=2, holdoff=1), init_word(0x0200, 256)) for c, m in enumerate(exponents)}
    if restart:
        for c, (config, init) in settings.items():
            script.write(carrier_config(c), config)
            script.write(carrier_init(c), init)
        script.command(0xF)
        script.top.settle()
        script.poll_status()
    else:
        script.configure(settings, 0x00F)
    rng = random.Random(script.rng.randrange(1 << 30))
    if strong:
        channels = {(c, n): StrongBin(rng, gains=STRONG_CHANNELS[k]) if k < len(STRONG_CHANNELS)
                    else StrongBin(rng, peak=0.9, blocks=blocks)
                    for c in range(4) for k, n in enumerate(numbers)}
    else:
        channels = {(c, n): FadingBin(rng) for c in range(4) for n in numbers}
    references = {(c, n): FloatRls(m, 4, 1.0) for c, m in enumerate(exponents) for n in numbers}
    model_sum = dict.fromkeys(channels, 0.0)
    reference_sum = dict.fromkeys(channels, 0.0)
    for first in range(0, blocks, segment):
        bins = []
        for block in range(first, first + segment):
            for n in numbers:
                for c in range(4):
                    x1, x2, d = channels[(c, n)].sample()
                    bins.append(script.data_bin(c, n, gap=2, inputs=(x1, x2, d)))
                    state = script.top.carriers[c].tracker.state[n]
                    if not positive_definite(state):
                        raise ValueError(f"carrier {c} bin {n}: P is not positive definite in block {block}")
                    reference = references[(c, n)]
                    reference.update(x1, x2, d)
                    if block >= blocks // 2:
                        model_sum[(c, n)] += state.e / (1 << 15)
                        reference_sum[(c, n)] += reference.e
            for channel in channels.values():
                channel.step()
        script.send(bins)
    script.drain()
    ratios = {key: model_sum[key] / reference_sum[key] for key in channels}
    for c in range(4):
        worst = [ratios[(c, n)] for n in numbers]
        print(f"  {kind}: carrier {c} at m {exponents[c]}, E over float RLS from "
              f"{min(worst):.2f} to {max(worst):.2f}", file=sys.stderr)
    bad = {key: round(value, 2) for key, value in ratios.items() if not 1 / 3 <= value <= 3}
    if bad:
        raise ValueError(f"{kind}: mean E strays from the float RLS by over 3 times: {bad}")
    if script.top.regs.diverged:
        raise ValueError(f"{kind}: a carrier diverges")
    script.check_dropped()
    script.read(REG_DIVERGED, 0)


def run_status_sweep():
    script = Script(22, 600)
    script.start()
    pattern = (0x15, 0x2A, 0x19, 0x26)
    for step in range(9):
        script.note(f"core reset at {step} hclk")
        bins = []
        for c, count in enumerate(pattern):
            bins += [script.junk_bin(c, gap=1) for _ in range(count)]
        script.rng.shuffle(bins)
        script.send(bins)
        script.drain()
        script.check_dropped()
        old = sum(value << (16 * c) for c, value in enumerate(pattern))
        script.reset(CORE, core_ps=MIN_RESET_PS + 700 * step, delay_ps=HCLK_PS * step + 2900 * (step % 4),
                     blocking=False)
        script.emit(OP_SNAPSHOT, 30 + step * 2, old, 0)
        script.reset_wait()
        script.top.transfer()
        script.poll_status(timeout=POLL_TIMEOUT)
        script.check_dropped()
    script.end()
    return script


RUNS = {
    "workload": run_workload,
    "phases": run_phases,
    "backpressure": run_backpressure,
    "samebin": run_samebin,
    "divergence": run_divergence,
    "midblock": run_midblock,
    "ahb": run_ahb,
    "core_reset": run_core_reset,
    "fabric_reset": run_fabric_reset,
    "both_resets": run_both_resets,
    "config_sweep": run_config_sweep,
    "status_sweep": run_status_sweep,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("runs", nargs="*", default=list(RUNS))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name in args.runs:
        script = RUNS[name]()
        path = os.path.join(args.out, f"top_{name}.hex")
        script.save(path)
        print(f"{path}: {len(script.lines)} lines")


if __name__ == "__main__":
    main()
