# ============================================================================
# lovosice_top.py  Transaction model of the Lovosice-CE top level
# ============================================================================

import copy
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lovosice_model as model  # noqa: E402

CARRIERS = 4
BINS = model.BINS

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

REG_ID = 0x000
REG_CONTROL = 0x004
REG_COMMAND = 0x008
REG_STATUS = 0x00C
REG_DIVERGED = 0x010

ID_VALUE = 0x4C4F0100
CONFIG_RESET = 0x00000244
INIT_RESET = 0x00400200

M_MAX = 5

CONTROL_MASK = 0x00000FFF
CONFIG_MASK = 0x00FF0FFF
INIT_MASK = 0x01FFFFFF

STATUS_CONFIG_LOADED = 1 << 8
STATUS_TRANSFER_BUSY = 1 << 9
STATUS_CORE_READY = 1 << 10


def carrier_config(carrier):
    return 0x040 + 0x10 * carrier


def carrier_init(carrier):
    return 0x044 + 0x10 * carrier


def carrier_dropped(carrier):
    return 0x048 + 0x10 * carrier


BLOCK_MAX = 511


def carrier_block(carrier):
    return 0x04C + 0x10 * carrier


def config_word(m, s, k=2, holdoff=0):
    return (m & 0xF) | (s & 0xF) << 4 | (k & 0xF) << 8 | (holdoff & 0xFF) << 16


def init_word(p0, limit=64):
    return (p0 & 0xFFFF) | (limit & 0x1FF) << 16


def lane_mask(address, size):
    """Byte-lane mask of an AHB-Lite write of 2^size bytes."""
    if size == 0:
        return 0xFF << (8 * (address & 3))
    if size == 1:
        return 0xFFFF << (16 * ((address >> 1) & 1))
    return 0xFFFFFFFF


def place_data(address, size, value):
    """Puts a byte or halfword value on its lanes of HWDATA."""
    if size == 0:
        return (value & 0xFF) << (8 * (address & 3))
    if size == 1:
        return (value & 0xFFFF) << (16 * ((address >> 1) & 1))
    return value & 0xFFFFFFFF


# ----------------------------------------------------------------------------
# Carrier configuration
# ----------------------------------------------------------------------------

class CarrierConfig:
    def __init__(self, config=CONFIG_RESET, init=INIT_RESET):
        self.m = config & 0xF
        self.s = (config >> 4) & 0xF
        self.k = (config >> 8) & 0xF
        self.holdoff = (config >> 16) & 0xFF
        self.p0 = init & 0xFFFF
        self.limit = (init >> 16) & 0x1FF

    def holdoff_blocks(self):
        return self.holdoff if self.holdoff else 1 << self.s


# ----------------------------------------------------------------------------
# Register file (hclk domain)
# ----------------------------------------------------------------------------

class RegisterFile:
    def __init__(self):
        self.reset()

    def reset(self):
        self.control = 0
        self.diverged = 0
        self.config = [CONFIG_RESET] * CARRIERS
        self.init = [INIT_RESET] * CARRIERS
        self.pending_init = 0

    def enable(self):
        return self.control & 0xF

    def auto_reinit(self):
        return (self.control >> 4) & 0xF

    def irq_enable(self):
        return (self.control >> 8) & 0xF

    def irq(self):
        return int(bool(self.diverged & self.irq_enable()))

    def write(self, address, data, size=2):
        """Applies a write and returns True when it changes the configuration."""
        address &= 0xFFF
        lanes = lane_mask(address, size)
        word = address & ~3

        def merge(old, mask):
            return (old & ~lanes | data & lanes) & mask

        if word == REG_CONTROL:
            self.control = merge(self.control, CONTROL_MASK)
            return True
        if word == REG_COMMAND:
            self.pending_init |= data & lanes & 0xF
            return bool(data & lanes & 0xF)
        if word == REG_DIVERGED:
            self.diverged &= ~(data & lanes & 0xF)
            return False
        for carrier in range(CARRIERS):
            if word == carrier_config(carrier):
                config = merge(self.config[carrier], CONFIG_MASK)
                if lanes & 0xFF and (config & 0xF) > M_MAX:
                    config = config & ~0xF | M_MAX
                self.config[carrier] = config
                return True
            if word == carrier_init(carrier):
                self.init[carrier] = merge(self.init[carrier], INIT_MASK)
                return True
        return False

    def carrier(self, carrier):
        return CarrierConfig(self.config[carrier], self.init[carrier])


# ----------------------------------------------------------------------------
# Core-domain carrier
# ----------------------------------------------------------------------------

class Carrier:
    def __init__(self, number):
        self.number = number
        self.tracker = model.TrackerModel()
        self.config = CarrierConfig()
        self.enabled = False
        self.auto_reinit = False
        self.initialized = False
        self.initializing = False
        self.dropped = 0
        self.block = 0
        self.count = 0
        self.last_closed = 0
        self.holdoff = 0
        self.tainted = set()
        self.count_known = True

    def core_reset(self):
        self.config = CarrierConfig()
        self.enabled = False
        self.auto_reinit = False
        self.initialized = False
        self.initializing = False
        self.dropped = 0
        self.block = 0
        self.count = 0
        self.holdoff = 0
        self.count_known = True
        self.tracker.dither = model.DITHER_SEED

    def start_init(self):
        if not self.initializing:
            self.initializing = True
            self.initialized = False

    def finish_init(self):
        for bin in range(BINS):
            self.tracker.process(True, bin, None, None, None, self.config.m, self.config.s, self.config.p0)
        self.tainted.clear()
        self.initializing = False
        self.initialized = True
        self.count = 0
        self.count_known = True
        self.holdoff = self.config.holdoff_blocks()

    def accepts(self, config_loaded):
        return config_loaded and self.enabled and self.initialized and not self.initializing

    def drop(self):
        self.dropped = min(65535, self.dropped + 1)

    def monitor(self, event):
        """Counts one write-back and returns True for a divergence event."""
        bin, e, r, saturated = event
        if e > (r >> self.config.k) or saturated:
            self.count += 1
        if bin != BINS - 1:
            return False
        closed = self.count
        known = self.count_known
        self.last_closed = closed
        self.count = 0
        self.count_known = True
        if self.holdoff:
            self.holdoff -= 1
            return False
        self.block = min(closed, BLOCK_MAX)
        if not known:
            raise ValueError(f"carrier {self.number}: block closed with an unknown count")
        return closed >= self.config.limit


# ----------------------------------------------------------------------------
# Top level
# ----------------------------------------------------------------------------

class LovosiceTop:
    """Untimed model of the top.

    A configuration transfer happens only when transfer() is called, and an
    init sequence finishes only when settle() is called, so that the caller
    places both where the testbench waits for them.
    """

    def __init__(self):
        self.regs = RegisterFile()
        self.carriers = [Carrier(c) for c in range(CARRIERS)]
        self.config_loaded = False

    # resets
    def core_reset(self):
        self.config_loaded = False
        for carrier in self.carriers:
            carrier.core_reset()

    def fabric_reset(self):
        self.regs.reset()

    # register access
    def write(self, address, data, size=2):
        return self.regs.write(address, data, size)

    def status(self):
        """Returns STATUS with the core out of reset."""
        value = STATUS_CORE_READY
        for carrier in self.carriers:
            value |= int(carrier.initialized) << carrier.number
            value |= int(carrier.initializing) << (4 + carrier.number)
        if self.config_loaded:
            value |= STATUS_CONFIG_LOADED
        return value

    def read(self, address, size=2):
        """Returns the settled read value of a register."""
        word = address & 0xFFC
        if word == REG_ID:
            return ID_VALUE
        if word == REG_CONTROL:
            return self.regs.control
        if word == REG_STATUS:
            return self.status()
        if word == REG_DIVERGED:
            return self.regs.diverged
        for carrier in range(CARRIERS):
            if word == carrier_config(carrier):
                return self.regs.config[carrier]
            if word == carrier_init(carrier):
                return self.regs.init[carrier]
            if word == carrier_dropped(carrier):
                return self.carriers[carrier].dropped
            if word == carrier_block(carrier):
                return self.carriers[carrier].block
        return 0

    def irq(self):
        return self.regs.irq()

    # configuration transfer
    def transfer(self):
        """Loads the whole configuration into the core and starts init sequences."""
        enable = self.regs.enable()
        commands = self.regs.pending_init
        self.regs.pending_init = 0
        for carrier in self.carriers:
            c = carrier.number
            carrier.config = self.regs.carrier(c)
            carrier.auto_reinit = bool(self.regs.auto_reinit() >> c & 1)
            carrier.enabled = bool(enable >> c & 1)
            if not carrier.enabled:
                carrier.initialized = False
        self.config_loaded = True
        for carrier in self.carriers:
            c = carrier.number
            if commands >> c & 1:
                if not carrier.enabled:
                    raise ValueError(f"carrier {c}: INIT of a disabled carrier is not modelled")
                carrier.start_init()
            elif carrier.enabled and not carrier.initialized:
                carrier.start_init()

    def settle(self):
        """Finishes every running init sequence."""
        for carrier in self.carriers:
            if carrier.initializing:
                carrier.finish_init()

    # stream
    def rx(self, c, bin, x1, x2, d):
        """Returns the wt word of an accepted bin, or None when it is dropped."""
        carrier = self.carriers[c]
        if not carrier.accepts(self.config_loaded):
            carrier.drop()
            return None
        if bin in carrier.tainted:
            raise ValueError(f"carrier {c} bin {bin}: state depends on the timing of an earlier bin")
        output, event = carrier.tracker.process(False, bin, x1, x2, d, carrier.config.m,
                                                carrier.config.s, carrier.config.p0)
        self.divergence(carrier, event)
        return model.output_to_wt(c, output)

    def divergence(self, carrier, event):
        if carrier.monitor(event):
            self.regs.diverged |= 1 << carrier.number
            if carrier.auto_reinit:
                carrier.start_init()

    def candidates(self, c, bin, x1, x2, d, other):
        """Returns the words with the core's configuration and with other.

        The third item holds the two resulting states of the bin. The bin is
        marked as tainted, because its state now depends on which
        configuration the hardware used.
        """
        carrier = self.carriers[c]
        if not carrier.accepts(self.config_loaded):
            raise ValueError(f"carrier {c}: a candidate bin must be accepted")
        if bin in carrier.tainted:
            raise ValueError(f"carrier {c} bin {bin}: used twice in a window")
        state = copy.deepcopy(carrier.tracker.state[bin])
        dither = carrier.tracker.dither
        words = []
        events = []
        states = []
        for config in (carrier.config, other):
            carrier.tracker.state[bin] = copy.deepcopy(state)
            carrier.tracker.dither = dither
            output, event = carrier.tracker.process(False, bin, x1, x2, d, config.m, config.s, config.p0)
            words.append(model.output_to_wt(c, output))
            events.append(event)
            states.append(copy.deepcopy(carrier.tracker.state[bin]))
        self.count_either(carrier, events)
        carrier.tainted.add(bin)
        return words[0], words[1], states

    def follow(self, c, bin, x1, x2, d, states):
        """Returns the words of a second use of a candidate bin, one per state."""
        carrier = self.carriers[c]
        if not carrier.accepts(self.config_loaded):
            raise ValueError(f"carrier {c}: a linked bin must be accepted")
        dither = carrier.tracker.dither
        words = []
        events = []
        for state in states:
            carrier.tracker.state[bin] = copy.deepcopy(state)
            carrier.tracker.dither = dither
            output, event = carrier.tracker.process(False, bin, x1, x2, d, carrier.config.m,
                                                    carrier.config.s, carrier.config.p0)
            words.append(model.output_to_wt(c, output))
            events.append(event)
        self.count_either(carrier, events)
        return words[0], words[1]

    def count_either(self, carrier, events):
        flags = [int(event[1] > (event[2] >> carrier.config.k) or event[3]) for event in events]
        if flags[0] != flags[1]:
            carrier.count_known = False
        carrier.monitor(events[1])

    def optional(self, c, bin, x1, x2, d):
        """Returns the word of a bin that may be processed or dropped.

        Used for bins that race an init sequence, which rewrites every bin,
        so the state update is kept and the monitor is left alone.
        """
        carrier = self.carriers[c]
        if not carrier.accepts(self.config_loaded):
            raise ValueError(f"carrier {c}: an optional bin must be acceptable")
        output, _ = carrier.tracker.process(False, bin, x1, x2, d, carrier.config.m,
                                            carrier.config.s, carrier.config.p0)
        carrier.count_known = False
        return model.output_to_wt(c, output)
