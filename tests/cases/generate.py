#!/usr/bin/env python3
# Generates the test cases beside this file

import argparse
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import tdfe_model as model  # noqa: E402

SEED = 20261220
SEGMENT = model.SEGMENT_LENGTH


def pn_sequence(length, taps, state, width):
    bits = []
    for _ in range(length):
        bits.append(state >> (width - 1) & 1)
        feedback = 0
        for tap in taps:
            feedback ^= state >> (tap - 1) & 1
        state = ((state << 1) | feedback) & ((1 << width) - 1)
    return bits


# field-sync sequences, one symbol of +5 or -5 per bit
PN511 = pn_sequence(511, (9, 7, 6, 4, 3, 1), 0b010000000, 9)
PN63 = pn_sequence(63, (6, 1), 0b100111, 6)
MODE = [0, 0, 0, 0, 0, 1, 0, 1, 1, 0, 1, 0, 1, 1, 1, 1, 0, 0, 0, 0, 0, 1, 0, 1]


def binary_index(bit):
    return 6 if bit else 1


class Transmitter:
    """Random bytes through twelve interleaved 8-VSB trellis encoders."""

    def __init__(self, rng):
        self.rng = rng
        self.encoders = [[0, 0, 0] for _ in range(12)]
        self.pending = [[] for _ in range(12)]
        self.field = -1
        self.data_segment = 0
        self.previous = [1] * SEGMENT
        # source[field][decoder] lists the whole bytes given to that encoder
        self.source = {}

    def _dibit(self, decoder):
        if not self.pending[decoder]:
            value = int(self.rng.integers(0, 256))
            if self.field >= 0:
                self.source[self.field][decoder].append(value)
            self.pending[decoder] = [(value >> shift) & 3 for shift in (6, 4, 2, 0)]
        return self.pending[decoder].pop(0)

    def _encode(self, decoder):
        dibit = self._dibit(decoder)
        x2 = dibit >> 1
        x1 = dibit & 1
        state = self.encoders[decoder]
        z2 = x2 ^ state[0]
        z0 = state[1]
        state[0] = z2
        state[1], state[2] = state[2] ^ x1, state[1]
        return 4 * z2 + 2 * x1 + z0

    def data_segment_symbols(self, length=SEGMENT):
        """Level indices and marks of a data segment, cut after length symbols."""
        symbols = []
        for position in range(length):
            if position < 4:
                index = model.SEGMENT_SYNC[position]
            else:
                i = position - 4
                index = self._encode((i + 4 * (self.data_segment % 3)) % 12)
            symbols.append((index, position == 0, False))
        self.data_segment += 1
        self.previous = [s[0] for s in symbols] + self.previous[length:]
        return symbols

    def field_sync_symbols(self):
        """A field-sync segment; every encoder starts a whole byte after it."""
        self.field += 1
        self.source[self.field] = [[] for _ in range(12)]
        self.pending = [[] for _ in range(12)]
        self.data_segment = 0
        middle = PN63 if self.field % 2 == 0 else [1 - b for b in PN63]
        bits = PN511 + PN63 + middle + PN63 + MODE
        indices = list(model.SEGMENT_SYNC) + [binary_index(b) for b in bits]
        indices += [binary_index(int(b)) for b in self.rng.integers(0, 2, 92)]
        indices += self.previous[SEGMENT - 12:]
        assert len(indices) == SEGMENT
        symbols = [(index, position == 0, position == 0) for position, index in enumerate(indices)]
        self.previous = indices
        return symbols


class Path:
    """Post-cursor echoes and noise on one channel's levels."""

    def __init__(self, echoes, noise, rng):
        self.echoes = dict(echoes)
        self.noise = noise
        self.rng = rng
        self.kernel = np.zeros(model.HEAD_TAPS + model.TAIL_TAPS + 1)
        self.kernel[0] = 1.0
        for distance, gain in self.echoes.items():
            self.kernel[distance] = gain
        # levels before the stream count as zero
        self.history = np.zeros(model.HEAD_TAPS + model.TAIL_TAPS)

    def samples(self, indices):
        levels = np.array([model.level(index) for index in indices], dtype=float)
        span = np.concatenate([self.history, levels])
        values = np.convolve(span, self.kernel)[len(self.history):len(span)]
        self.history = span[-len(self.history):]
        noise = self.rng.normal(0, self.noise, len(levels)) if len(levels) else []
        return [max(-32768, min(32767, int(round(256 * v + n)))) for v, n in zip(values, noise)]

    def taps(self):
        """The 280 taps that cancel the echoes, a_1..a_24 then t_25..t_280."""
        values = [0] * (model.HEAD_TAPS + model.TAIL_TAPS)
        for distance, gain in self.echoes.items():
            values[distance - 1] = int(round(gain * 16384))
        return values


def symbol_word(channel, sample, segment_start, field_sync):
    return (sample & 0xFFFF) | (channel << 16) | (int(segment_start) << 21) | (int(field_sync) << 22)


class Stream:
    """One channel's transmitter and path, and the words it puts out in turn."""

    def __init__(self, channel, echoes, noise, rng):
        self.channel = channel
        self.transmitter = Transmitter(rng)
        self.path = Path(echoes, noise, rng)
        self.buffer = []

    def _add(self, symbols):
        samples = self.path.samples([s[0] for s in symbols])
        self.buffer += [symbol_word(self.channel, y, s[1], s[2]) for y, s in zip(samples, symbols)]

    def add_field_sync(self):
        self._add(self.transmitter.field_sync_symbols())

    def add_data(self, length=SEGMENT):
        self._add(self.transmitter.data_segment_symbols(length))

    def take(self, count):
        """The next words; data segments follow once the added ones run out."""
        while len(self.buffer) < count:
            self.add_data()
        words = self.buffer[:count]
        self.buffer = self.buffer[count:]
        return words

    def cut(self):
        """Drop the rest of the segment that is being sent."""
        self.buffer = []

    def taps(self):
        return self.path.taps()


def byte_errors(stream, channel_model, skip_first=True):
    """Bit errors of the decoded bytes against the source, for a channel that started once.

    The first byte of each decoder after the start is left out, because the
    precoder's previous bit is not known to a decoder that has just started.
    """
    transmitter = stream.transmitter
    start_field = channel_model.first_field
    compared = 0
    wrong = 0
    counts = {}
    fields = {}
    for decoder, word in channel_model.decoded:
        if word >> 13 & 1:
            fields[decoder] = fields.get(decoder, start_field - 1) + 1
            counts[decoder] = 0
        field = fields[decoder]
        position = counts[decoder]
        counts[decoder] += 1
        if skip_first and field == start_field and position == 0:
            continue
        source = transmitter.source[field][decoder]
        if position < len(source):
            compared += 8
            wrong += bin((word & 0xFF) ^ source[position]).count("1")
    return wrong, compared


# Bench commands. case.hex holds the phase count, the watchdog in us, four
# counts per phase (symbol words, tap words, records, bytes) and then the
# commands, four words each (code and three arguments), ending with END.
COMMANDS = [
    "END",            # end of the run
    "SEND_SYMBOLS",   # phase: send its symbol words and expect its records and bytes
    "SEND_TAPS",      # phase, repeat: send its tap words, looping while symbols go out
    "WAIT_SENT",      # port (0 symbols, 1 taps), words taken (ALL: the phase), timeout ns
    "DRAIN",          # timeout ns: every expected record and byte in, both senders idle
    "RESET_ASSERT",   # domain (0 core, 1 fe, 2 reg), 1 if the senders drop valid at once
    "RESET_RELEASE",  # domain
    "WAIT_NS",        # ns
    "REG_READ",       # address, expected value, mask (0 prints only), queued
    "REG_WRITE",      # address, data, queued
    "REG_WAIT",       # timeout ns: every queued register access done
    "REG_POLL",       # address, expected value, timeout ns
    "SET_READY",      # err_ready, dec_ready: 0 low, 1 high, 2 pseudo-random, 3 sparse
    "MEASURE_START",  # count error records per engine from now
    "MEASURE_STOP",   # print each engine's rate and FIGURE engine_msym_s
    "CHECK_SETS",     # dropped: set counters against the sets the bench sent
    "RESET_PULSE",    # domain (0 core, 1 fe), width ps, ps after the next rising edge of the domain's clock
    "WAIT_TAP_EDGE",  # clk_fe edges after the one that took the newest tap phase's last word, timeout ns
    "CHECK_CUT_SET",  # channel, other, outcome: channel's set cut by a reset, then other's set committed
    "WAIT_RECORDS",   # records, timeout ns: every channel of the phase has sent that many, or all it expects
]
(END, SEND_SYMBOLS, SEND_TAPS, WAIT_SENT, DRAIN, RESET_ASSERT, RESET_RELEASE, WAIT_NS, REG_READ,
 REG_WRITE, REG_WAIT, REG_POLL, SET_READY, MEASURE_START, MEASURE_STOP, CHECK_SETS, RESET_PULSE,
 WAIT_TAP_EDGE, CHECK_CUT_SET, WAIT_RECORDS) = range(len(COMMANDS))
ALL = 0xFFFFFFFF
CORE, FE, REG = 0, 1, 2

# outcomes that CHECK_CUT_SET accepts
KEPT_OR_DROPPED, KEPT, DROPPED = 0, 1, 2

# clock periods and the tap word's last flag
CORE_PS = 1111
FE_PS = 1666
LAST_FLAG = 1 << 60

ID = 0x0000
STATUS = 0x0004
SETS_COMMITTED = 0x0008
SETS_DROPPED = 0x000C
SETS_REPLACED = 0x0010


def ch_config(c):
    return 0x0100 + 4 * c


def ch_symbols(c):
    return 0x0200 + 4 * c


def ch_restarts(c):
    return 0x0300 + 4 * c


def ch_commits(c):
    return 0x0400 + 4 * c


class Phase:

    def __init__(self, number):
        self.number = number
        self.symbols = []
        self.taps = []
        self.errors = []
        self.bytes = []


class Case:
    """A bench run: phases of words, the model's expectations and the command script."""

    trace_request = None

    def __init__(self, name, watchdog_us):
        self.name = name
        self.watchdog_us = watchdog_us
        self.block = model.Tdfe()
        self.phases = []
        self.commands = []
        self.streams = {}
        self.registers_pending = False
        if Case.trace_request and Case.trace_request[0] == name:
            self.trace(Case.trace_request[1])

    def phase(self):
        phase = Phase(len(self.phases))
        self.phases.append(phase)
        return phase

    def stream(self, channel, echoes, noise=20.0):
        rng = np.random.default_rng(SEED + 101 * channel + len(self.name))
        self.streams[channel] = Stream(channel, echoes, noise, rng)
        return self.streams[channel]

    def trace(self, channel):
        """Print the model's steps for one channel, numbered as the bench reports records."""
        self.traced = channel

        def show(line):
            phase = self.phases[-1]
            count = sum(1 for r in phase.errors if (r >> 22) & 0x1F == channel)
            print("phase %d record %d: %s" % (phase.number, count, line))

        self.block.channels[channel].trace = show

    def symbols(self, phase, words):
        """Send words through the model and keep its records and bytes."""
        for word in words:
            record, decoded = self.block.symbol(word)
            phase.symbols.append(word)
            if record is not None:
                phase.errors.append(record)
            phase.bytes += decoded

    def taps(self, phase, words):
        for word in words:
            self.block.tap_word(word)
            phase.taps.append(word)

    def op(self, code, a=0, b=0, c=0, overlap=False):
        """Add a command; queued register accesses finish before the next change of state."""
        if code in (SEND_SYMBOLS, SEND_TAPS, SET_READY, RESET_ASSERT, RESET_PULSE) and self.registers_pending \
                and not overlap:
            self.commands.append((REG_WAIT, 30000, 0, 0))
            self.registers_pending = False
        if code in (REG_READ, REG_WRITE):
            self.registers_pending = True
        if code in (REG_WAIT, REG_POLL, CHECK_SETS, CHECK_CUT_SET):
            self.registers_pending = False
        self.commands.append((code, a, b, c))

    def read(self, address, expect=None):
        if expect is None:
            self.op(REG_READ, address, 0, 0)
        else:
            self.op(REG_READ, address, expect, 0xFFFFFFFF)

    def read_model(self, address):
        self.read(address, self.block.register(address))

    def write_register(self, address, data):
        self.block.write_register(address, data)
        self.op(REG_WRITE, address, data)

    def sets_committed(self, timeout_ns=20000):
        self.op(REG_POLL, SETS_COMMITTED, self.block.sets_committed, timeout_ns)

    def write(self):
        folder = os.path.join(HERE, self.name)
        os.makedirs(folder, exist_ok=True)
        for old in os.listdir(folder):
            if old.endswith(".hex"):
                os.remove(os.path.join(folder, old))
        lines = ["%08x // phases" % len(self.phases), "%08x // watchdog us" % self.watchdog_us]
        for phase in self.phases:
            lines.append("%08x %08x %08x %08x // phase %d: symbols, tap words, records, bytes"
                         % (len(phase.symbols), len(phase.taps), len(phase.errors), len(phase.bytes),
                            phase.number))
        for code, a, b, c in self.commands + [(END, 0, 0, 0)]:
            lines.append("%08x %08x %08x %08x // %s" % (code, a, b, c, COMMANDS[code]))
        with open(os.path.join(folder, "case.hex"), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        for phase in self.phases:
            for prefix, words, digits in (("symbols", phase.symbols, 8), ("taps", phase.taps, 16),
                                          ("expect_err", phase.errors, 8), ("expect_dec", phase.bytes, 4)):
                if words:
                    path = os.path.join(folder, "%s_%d.hex" % (prefix, phase.number))
                    with open(path, "w") as handle:
                        handle.writelines("%0*x\n" % (digits, w) for w in words)
        symbols = sum(len(p.symbols) for p in self.phases)
        records = sum(len(p.errors) for p in self.phases)
        decoded = sum(len(p.bytes) for p in self.phases)
        print("%-18s %2d phases, %6d symbols, %6d records, %5d bytes, %3d commands"
              % (self.name, len(self.phases), symbols, records, decoded, len(self.commands)))


def interleave(lists):
    """Round-robin merge, one word of each list in turn."""
    out = []
    positions = [0] * len(lists)
    while True:
        moved = False
        for i, words in enumerate(lists):
            if positions[i] < len(words):
                out.append(words[positions[i]])
                positions[i] += 1
                moved = True
        if not moved:
            return out


def random_taps(rng):
    return [int(v) for v in rng.integers(-2000, 2000, model.HEAD_TAPS + model.TAIL_TAPS)]


def signed_steps(rng, count, low, high):
    """Tap values of 1/16384 steps, none of them zero."""
    magnitudes = rng.integers(low, high + 1, count)
    signs = rng.choice([-1, 1], count)
    return [int(m * g) for m, g in zip(magnitudes, signs)]


def dense_echoes(rng, strong=2, scale=0.12):
    """An echo at every distance 1..280, weak ones everywhere and a few strong ones.

    Each gain is a whole number of tap steps, so the channel's own taps cancel
    it exactly and every tap unit and tap word carries a value that matters.
    """
    values = signed_steps(rng, model.HEAD_TAPS, 64, 400) + signed_steps(rng, model.TAIL_TAPS, 32, 160)
    for distance in rng.choice(np.arange(1, 25), strong, replace=False):
        values[distance - 1] = int(rng.uniform(-scale, scale) * 16384)
    for distance in rng.choice(np.arange(25, 281), strong, replace=False):
        values[distance - 1] = int(rng.uniform(-scale, scale) * 16384)
    return {distance: value / 16384 for distance, value in enumerate(values, start=1) if value != 0}


def load_taps(case, phase, channels, taps_of):
    """Send a set for each channel and wait until all are committed."""
    for c in channels:
        case.taps(phase, model.tap_words(c, taps_of[c]))
    case.op(SEND_TAPS, phase.number, 0)
    case.op(WAIT_SENT, 1, ALL, 20000 + 300 * len(channels))
    for c in channels:
        case.block.commit(c)
    case.sets_committed()


def read_counters(case, channels=range(model.CHANNELS), symbols=True, commits=True):
    """Read every counter of the given channels and the set counters, against the model."""
    for c in channels:
        if symbols:
            case.read_model(ch_symbols(c))
        case.read_model(ch_restarts(c))
        if commits:
            case.read_model(ch_commits(c))
    if commits:
        for address in (SETS_COMMITTED, SETS_DROPPED, SETS_REPLACED):
            case.read_model(address)
    case.op(REG_WAIT, 40000)


def check_bit_errors(case, channels):
    wrong = 0
    compared = 0
    for c in channels:
        channel = case.block.channels[c]
        channel.first_field = 0
        w, n = byte_errors(case.streams[c], channel)
        wrong += w
        compared += n
    return wrong, compared


def workload(rng):
    """All 32 channels saturated, with tap sets at the full rate of the tap port."""
    case = Case("workload", 600)
    channels = list(range(model.CHANNELS))
    taps = {c: case.stream(c, dense_echoes(rng)).taps() for c in channels}
    case.op(SET_READY, 1, 1)
    load_taps(case, case.phase(), channels, taps)
    case.read(ID, 0x54444645)
    case.read(STATUS, 0xF)

    # saturated traffic; the sets equal the taps in use, so any commit point gives the same outputs
    traffic = case.phase()
    for c in channels:
        case.streams[c].add_field_sync()
    case.symbols(traffic, interleave([case.streams[c].take(SEGMENT + WORKLOAD_DATA) for c in channels]))
    for c in channels:
        case.taps(traffic, model.tap_words(c, taps[c]))
    case.op(SEND_SYMBOLS, traffic.number)
    case.op(SEND_TAPS, traffic.number, 1)
    case.op(WAIT_SENT, 0, 160 * len(channels), 100000)
    case.op(MEASURE_START)
    case.op(WAIT_SENT, 0, ALL, 400000)
    case.op(MEASURE_STOP)
    case.op(DRAIN, 100000)
    case.block.commit_all()
    case.op(CHECK_SETS, 0)

    # how the repeated sets split into commits and replacements depends on timing
    read_counters(case, commits=False)
    return case, channels


def cut_to_field_sync(stream, leftover):
    """Words of a stream cut by a reset: the rest of a segment, a bare segment start, then a field sync."""
    words = stream.take(leftover)
    stream.cut()
    stream.add_data(leftover)
    words += stream.take(leftover)
    stream.add_field_sync()
    return words


def reset_core(rng):
    """rst_core_n alone in mid-traffic and in the middle of a tap set."""
    case = Case("reset_core", 400)
    channels = [4, 12, 19, 30]
    taps = {c: case.stream(c, dense_echoes(rng)).taps() for c in channels}
    case.op(SET_READY, 1, 1)
    load_taps(case, case.phase(), channels, taps)
    case.write_register(ch_config(25), 0)
    case.read(ch_config(25), 0)

    # traffic, cut by the reset while a set for channel 4 is half sent
    before = case.phase()
    for c in channels:
        case.streams[c].add_field_sync()
    case.symbols(before, interleave([case.streams[c].take(SEGMENT + 320) for c in channels]))
    cut_set = model.tap_words(4, random_taps(rng))
    before.taps = list(cut_set)
    for word in cut_set[:40]:
        case.block.tap_word(word)
    case.op(SEND_SYMBOLS, before.number)
    case.op(WAIT_SENT, 0, len(channels) * (SEGMENT + 150), 100000)
    case.op(SEND_TAPS, before.number, 0)
    case.op(WAIT_SENT, 1, 40, 5000)
    case.read(ID, 0x54444645)
    case.op(WAIT_NS, 12)
    case.op(RESET_ASSERT, CORE, 0, overlap=True)
    case.op(WAIT_NS, 150)
    case.op(RESET_RELEASE, CORE)
    case.block.reset_core()
    case.read(ID, 0x54444645)
    case.op(REG_POLL, STATUS, 0xF, 5000)

    # the rest of the cut set arrives as stray words; taps stay zero until reloaded
    after = case.phase()
    for word in cut_set[40:]:
        case.block.tap_word(word)
    words = [cut_to_field_sync(case.streams[c], 40) + case.streams[c].take(SEGMENT + 200) for c in channels]
    case.symbols(after, interleave(words))
    case.op(SEND_SYMBOLS, after.number)
    case.op(DRAIN, 100000)
    for address in (SETS_COMMITTED, SETS_DROPPED, SETS_REPLACED, ch_commits(4), ch_config(25)):
        case.read_model(address)
    for c in channels:
        case.read_model(ch_restarts(c))

    # reloaded taps apply from the next symbol
    load_taps(case, case.phase(), channels, taps)
    reloaded = case.phase()
    case.symbols(reloaded, interleave([case.streams[c].take(250) for c in channels]))
    case.op(SEND_SYMBOLS, reloaded.number)
    case.op(DRAIN, 100000)

    # a word held over the reset may add one symbol to some channel's count
    read_counters(case, symbols=False)
    return case, []


def reset_fe(rng):
    """rst_fe_n alone in mid-traffic and in the middle of a tap set."""
    case = Case("reset_fe", 400)
    channels = [5, 10, 23, 28]
    taps = {c: case.stream(c, dense_echoes(rng)).taps() for c in channels}
    case.op(SET_READY, 1, 1)
    load_taps(case, case.phase(), channels, taps)

    # traffic, cut by the reset while a different set for channel 5 is half sent
    before = case.phase()
    for c in channels:
        case.streams[c].add_field_sync()
    case.symbols(before, interleave([case.streams[c].take(SEGMENT + 320) for c in channels]))
    cut_set = model.tap_words(5, random_taps(rng))
    before.taps = list(cut_set)
    for word in cut_set[:40]:
        case.block.tap_word(word)
    case.op(SEND_SYMBOLS, before.number)
    case.op(WAIT_SENT, 0, len(channels) * (SEGMENT + 150), 100000)
    case.op(SEND_TAPS, before.number, 0)
    case.op(WAIT_SENT, 1, 40, 5000)
    case.op(RESET_ASSERT, FE, 1)
    case.op(WAIT_NS, 100)
    case.read(ID, 0x54444645)
    case.op(RESET_RELEASE, FE)
    case.block.reset_fe()

    # the sender starts over with the old taps, in the first cycle after the reset
    after = case.phase()
    case.taps(after, model.tap_words(5, taps[5]))
    words = [cut_to_field_sync(case.streams[c], 40) + case.streams[c].take(SEGMENT + 250) for c in channels]
    case.symbols(after, interleave(words))
    case.op(SEND_SYMBOLS, after.number, overlap=True)
    case.op(SEND_TAPS, after.number, 0, overlap=True)
    case.op(DRAIN, 100000)
    case.block.commit(5)
    case.sets_committed()

    # the symbols taken before the reset depend on when it fell, so their counts are not checked
    read_counters(case, symbols=False)
    return case, []


def reset_reg(rng):
    """rst_reg_n alone during traffic that runs through a field sync with long echoes."""
    case = Case("reset_reg", 400)
    channels = [6, 14, 22, 31]
    echoes = {
        6: {3: 0.09, 17: -0.05, 26: 0.1, 270: -0.08},
        14: {1: -0.12, 24: 0.05, 96: 0.07, 280: 0.06},
        22: {12: 0.08, 25: -0.09, 150: 0.05, 251: 0.07},
        31: {5: 0.06, 20: -0.07, 200: -0.06, 275: 0.1},
    }
    taps = {c: case.stream(c, echoes[c]).taps() for c in channels}
    case.op(SET_READY, 1, 1)
    load_taps(case, case.phase(), channels, taps)
    case.write_register(ch_config(0), 2)
    case.read(ch_config(0), 2)

    # two fields; the reset falls in the first data segment
    traffic = case.phase()
    for c in channels:
        case.streams[c].add_field_sync()
        case.streams[c].add_data()
        case.streams[c].add_field_sync()
    case.symbols(traffic, interleave([case.streams[c].take(3 * SEGMENT + 300) for c in channels]))
    case.op(SEND_SYMBOLS, traffic.number)
    case.op(WAIT_SENT, 0, len(channels) * (SEGMENT + 400), 100000)
    case.read(STATUS, 0xF)
    case.op(WAIT_NS, 15)
    case.op(RESET_ASSERT, REG, 0, overlap=True)
    case.op(WAIT_NS, 60)
    case.op(RESET_RELEASE, REG)
    case.read(ID, 0x54444645)
    case.read(ch_config(0), 2)
    case.read(SETS_COMMITTED, len(channels))
    case.op(DRAIN, 100000)
    read_counters(case)
    return case, channels


def stall(rng):
    """Output back-pressure held for a long time while sets for all of engine 1 arrive."""
    case = Case("stall", 400)
    busy = 9
    other = 2
    channels = [other, busy]
    taps = {c: case.stream(c, dense_echoes(rng)).taps() for c in channels}
    case.op(SET_READY, 1, 1)
    load_taps(case, case.phase(), channels, taps)

    # traffic, then both outputs held low so the engines stop mid-burst
    traffic = case.phase()
    for c in channels:
        case.streams[c].add_field_sync()
    case.symbols(traffic, interleave([case.streams[c].take(SEGMENT + 500) for c in channels]))
    case.op(SEND_SYMBOLS, traffic.number)
    case.op(WAIT_SENT, 0, len(channels) * (SEGMENT + 100), 100000)
    case.op(SET_READY, 0, 0)
    case.op(WAIT_NS, 3000)
    case.read(ch_symbols(busy))

    # a set for every channel of engine 1, and a newer one for the channel in its burst
    sets = case.phase()
    for c in range(8, 16):
        case.taps(sets, model.tap_words(c, taps[busy] if c == busy else random_taps(rng)))
    case.taps(sets, model.tap_words(busy, taps[busy]))
    case.op(SEND_TAPS, sets.number, 0)
    case.op(WAIT_SENT, 1, ALL, 20000)
    for c in range(8, 16):
        if c != busy:
            case.block.commit(c)
    case.sets_committed()
    case.read_model(SETS_REPLACED)
    case.op(WAIT_NS, 2000)
    for c in range(8, 16):
        case.read_model(ch_commits(c))
    case.read_model(SETS_COMMITTED)

    # released, the burst ends and the waiting set commits
    case.op(SET_READY, 1, 1)
    case.op(DRAIN, 100000)
    case.block.commit(busy)
    case.sets_committed()
    case.read_model(ch_commits(busy))
    case.read_model(SETS_REPLACED)
    case.read_model(SETS_DROPPED)

    # more traffic under random back-pressure
    more = case.phase()
    case.symbols(more, interleave([case.streams[c].take(400) for c in channels]))
    case.op(SET_READY, 2, 2)
    case.op(SEND_SYMBOLS, more.number)
    case.op(DRAIN, 100000)
    read_counters(case)
    return case, channels


def commit_registers(rng):
    """Register accesses during traffic, enables on a paused channel, and a commit during a burst."""
    case = Case("commit_registers", 400)
    paused = 3
    second = 17
    channels = [paused, second]
    taps = {c: case.stream(c, dense_echoes(rng)).taps() for c in channels}
    case.op(SET_READY, 1, 1)
    load_taps(case, case.phase(), channels, taps)

    # register traffic while symbols go out
    traffic = case.phase()
    for c in channels:
        case.streams[c].add_field_sync()
    case.symbols(traffic, interleave([case.streams[c].take(SEGMENT + 200) for c in channels]))
    case.op(SEND_SYMBOLS, traffic.number)
    case.op(WAIT_SENT, 0, 600, 50000)
    case.read(ID, 0x54444645)
    case.read(STATUS, 0xF)
    for address in (SETS_COMMITTED, SETS_DROPPED, SETS_REPLACED, ch_config(paused), ch_commits(paused),
                    ch_restarts(second)):
        case.read_model(address)
    case.read(ch_symbols(paused))
    case.write_register(ch_config(20), 1)
    case.read(ch_config(20), 1)
    case.write_register(ch_config(20), 2)
    case.read(ch_config(20), 2)
    case.write_register(ch_config(20), 3)
    case.op(REG_WRITE, ID, 0)
    case.read(ID, 0x54444645)
    case.op(REG_WRITE, ch_symbols(second), 0)
    case.read(0x0014, 0)
    case.read(0x0500, 0)
    case.read(0x0180, 0)
    case.read(ID + 3, 0x54444645)
    case.write_register(ch_config(20) + 2, 1)
    case.read(ch_config(20) + 1, 1)
    case.write_register(ch_config(20), 3)
    case.op(DRAIN, 100000)
    for c in channels:
        case.read_model(ch_symbols(c))
    case.read_model(ch_config(20))

    # enables changed while the channel is paused
    for config in (2, 1, 0, 3):
        case.write_register(ch_config(paused), config)
        case.read(ch_config(paused), config)
        part = case.phase()
        case.symbols(part, interleave([case.streams[c].take(150) for c in channels]))
        case.op(SEND_SYMBOLS, part.number)
        case.op(DRAIN, 100000)
        case.op(REG_POLL, ch_symbols(paused), case.block.channels[paused].symbols, 20000)

    # a set that arrives during the channel's burst waits for its end
    burst = case.phase()
    case.symbols(burst, case.streams[paused].take(40))
    new_taps = [int(round(t * 0.9)) for t in taps[paused]]
    case.taps(burst, model.tap_words(paused, new_taps))
    case.op(SEND_SYMBOLS, burst.number)
    case.op(SEND_TAPS, burst.number, 0)
    case.op(DRAIN, 100000)
    case.block.commit(paused)
    case.op(REG_POLL, ch_commits(paused), 2, 20000)
    after = case.phase()
    case.symbols(after, interleave([case.streams[c].take(300) for c in channels]))
    case.op(SEND_SYMBOLS, after.number)
    case.op(DRAIN, 100000)
    read_counters(case)
    return case, [second]


def directed(rng):
    """Lost symbols of four kinds, saturation, faulty tap words, and streams that begin mid-segment."""
    case = Case("directed", 400)
    channels = [1, 10, 21, 27, 29]
    taps = {c: case.stream(c, dense_echoes(rng)).taps() for c in channels[:4]}
    case.stream(29, {})
    taps[29] = [int(v) for v in rng.choice([-32768, 32767], model.HEAD_TAPS + model.TAIL_TAPS)]
    case.op(SET_READY, 2, 2)
    load_taps(case, case.phase(), channels, taps)

    # 1: a symbol missing in a data segment; the next segment start shows it
    streams = case.streams
    words = {}
    s = streams[1]
    s.add_data(60)
    s.add_field_sync()
    s.add_data()
    words[1] = s.take(60 + 2 * SEGMENT)
    del words[1][60 + SEGMENT + 600]
    words[1] += s.take(40)
    s.cut()
    s.add_field_sync()
    words[1] += s.take(SEGMENT + 250)

    # 10: an extra segment-start mark
    s = streams[10]
    s.add_field_sync()
    words[10] = s.take(SEGMENT + 300)
    words[10][SEGMENT + 290] |= 1 << 21
    words[10][SEGMENT + 295] |= 1 << 22
    s.cut()
    s.add_field_sync()
    words[10] += s.take(SEGMENT + 250)
    words[10][-100] |= 1 << 22

    # 21: a symbol missing just before a field sync, which starts the channel at once
    s = streams[21]
    s.add_data(100)
    s.add_field_sync()
    s.add_data()
    s.add_field_sync()
    words[21] = s.take(100 + 3 * SEGMENT + 250)
    del words[21][100 + 2 * SEGMENT - 5]

    # 27: a segment start without its mark
    s = streams[27]
    s.add_field_sync()
    s.add_data()
    s.add_data(40)
    words[27] = s.take(2 * SEGMENT + 40)
    words[27][2 * SEGMENT] &= ~(1 << 21)
    s.cut()
    s.add_field_sync()
    words[27] += s.take(SEGMENT + 250)

    # 29: full-scale taps and samples, so z, branch metrics and errors saturate
    s = streams[29]
    s.add_field_sync()
    words[29] = []
    for word in s.take(SEGMENT + 400):
        sample = int(rng.integers(-32768, 32768)) if rng.random() < 0.5 else int(rng.choice([-32768, 32767]))
        words[29].append((word & ~0xFFFF) | (sample & 0xFFFF))

    traffic = case.phase()
    case.symbols(traffic, interleave([words[c] for c in channels]))

    # faulty tap words for idle channels, while the symbols go out
    good = {c: random_taps(rng) for c in (2, 3, 7, 11, 16, 18, 24)}
    faulty = []
    missing = model.tap_words(2, good[2])
    del missing[50]
    faulty += missing
    repeated = model.tap_words(3, good[3])
    faulty += repeated[:31] + repeated[30:]
    faulty += model.tap_words(7, random_taps(rng))[:21] + model.tap_words(7, good[7])
    other_channel = model.tap_words(11, good[11])
    other_channel[40] = (other_channel[40] & ~(0x1F << 55)) | (12 << 55)
    faulty += other_channel
    no_last = model.tap_words(16, good[16])
    no_last[93] &= ~(1 << 60)
    faulty += no_last
    early_last = model.tap_words(24, good[24])
    early_last[45] |= 1 << 60
    faulty += early_last
    faulty += model.tap_words(18, good[18])
    case.taps(traffic, faulty)
    case.op(SEND_SYMBOLS, traffic.number)
    case.op(SEND_TAPS, traffic.number, 0)
    case.op(WAIT_SENT, 1, ALL, 20000)
    for c in (7, 18):
        case.block.commit(c)
    case.sets_committed()
    case.op(DRAIN, 100000)
    read_counters(case)
    return case, []


def lost_symbols(stream, channel):
    """Words of one channel with restarts of several kinds, a different mix on each channel."""
    words = []

    # symbols before the first field sync are taken and discarded
    words += stream.take(1 + channel % 5)
    for restart in range(1 + channel % 4):
        stream.cut()
        stream.add_field_sync()
        words += stream.take(20 + 3 * channel + 5 * restart)
        kind = (channel + restart) % 3
        if kind == 1:
            # a segment start inside the segment, then a few waiting symbols
            stream.cut()
            words += stream.take(2 + restart)
        elif kind == 2:
            # a field-sync mark without a segment start is ignored
            word = stream.take(1)[0]
            words.append(word | 1 << 22)
            words += stream.take(7)
        # otherwise the next field sync itself arrives inside the segment
    stream.cut()
    stream.add_field_sync()
    if channel % 8 == 7:
        # a whole segment, then position 0 without its segment-start mark
        words += stream.take(SEGMENT + 20)
        words[-20] &= ~(1 << 21)
    else:
        words += stream.take(40 + channel)
    return words


def counters(rng):
    """Lost symbols on all 32 channels, then every per-channel counter read back."""
    case = Case("counters", 300)
    channels = list(range(model.CHANNELS))
    taps = {c: case.stream(c, dense_echoes(rng)).taps() for c in channels}
    case.op(SET_READY, 1, 1)

    # one, two or three sets per channel, each round committed before the next is sent
    load_taps(case, case.phase(), channels, taps)
    load_taps(case, case.phase(), [c for c in channels if c % 4 in (1, 2)], taps)
    load_taps(case, case.phase(), [c for c in channels if c % 4 == 2], taps)

    traffic = case.phase()
    case.symbols(traffic, interleave([lost_symbols(case.streams[c], c) for c in channels]))
    case.op(SEND_SYMBOLS, traffic.number)
    case.op(DRAIN, 100000)
    read_counters(case)
    return case, []


LIGHT = 10


def scheduling(rng):
    """Bursts chosen by fill level, and tap commits while the channel keeps its FIFO full."""
    case = Case("scheduling", 300)
    channels = list(range(model.CHANNELS))
    taps = {c: case.stream(c, dense_echoes(rng)).taps() for c in channels}
    for c in channels:
        case.streams[c].add_field_sync()
    case.op(SET_READY, 1, 1)
    load_taps(case, case.phase(), channels, taps)

    # each channel number in turn is the one busy channel of every engine
    for turn in range(8):
        busy = [8 * e + turn for e in range(4)]
        light = [8 * e + (turn + 3) % 8 for e in range(4)]
        before = {c: case.block.channels[c].symbols for c in light}
        traffic = case.phase()
        first = interleave([case.streams[c].take(300) for c in busy])
        few = interleave([case.streams[c].take(LIGHT) for c in light])
        rest = interleave([case.streams[c].take(450) for c in busy])
        case.symbols(traffic, first + few + rest)

        # the busy channel keeps 24 or more buffered, so the light one waits
        case.op(SEND_SYMBOLS, traffic.number)
        case.op(WAIT_SENT, 0, len(first) + len(few) + 100 * len(busy), 50000)
        case.op(WAIT_NS, 800)
        for c in light:
            case.read(ch_symbols(c), before[c])

        # sets equal to the taps in use, committed while the busy channels stay full
        for c in busy:
            case.taps(traffic, model.tap_words(c, taps[c]))
            case.block.commit(c)
        case.op(SEND_TAPS, traffic.number, 0)
        case.op(WAIT_SENT, 1, ALL, 5000)
        case.op(REG_POLL, SETS_COMMITTED, case.block.sets_committed, 1500)
        case.op(DRAIN, 100000)
    read_counters(case)
    return case, []


def queues(rng):
    """Sparse dec_ready and err_ready, so the output queues of every engine fill up."""
    case = Case("queues", 300)
    channels = [3, 12, 21, 30]
    taps = {c: case.stream(c, dense_echoes(rng)).taps() for c in channels}
    case.op(SET_READY, 1, 1)
    load_taps(case, case.phase(), channels, taps)

    # after a field sync every decoder completes a byte on the same step, so bytes come on consecutive symbols
    traffic = case.phase()
    for c in channels:
        case.streams[c].add_field_sync()
    words = interleave([case.streams[c].take(2 * SEGMENT + 400) for c in channels])
    case.symbols(traffic, words)
    case.op(SET_READY, 2, 3)
    case.op(SEND_SYMBOLS, traffic.number)
    case.op(WAIT_SENT, 0, len(words) - 1000, 100000)
    case.op(SET_READY, 3, 2)
    case.op(WAIT_NS, 3000)
    case.op(SET_READY, 1, 3)
    case.op(DRAIN, 100000)
    read_counters(case, channels)
    return case, channels


MIDPOINTS = (-768, -256, 256, 768)


def edge_sample(rng, spread):
    """A sample near a decision boundary, a level, a metric step or full scale."""
    kind = int(rng.integers(0, 6))
    if kind == 0:
        return int(rng.choice(MIDPOINTS)) + int(rng.integers(-spread, spread + 1))
    if kind == 1:
        return 256 * model.level(int(rng.integers(0, 8))) + int(rng.integers(-spread, spread + 1))
    if kind == 2:
        step = 32 * int(rng.integers(0, 131)) + int(rng.integers(-1, 2))
        return 256 * model.level(int(rng.integers(0, 8))) + int(rng.choice([-1, 1])) * step
    if kind == 3:
        return int(rng.integers(-spread, spread + 1))
    if kind == 4:
        return int(rng.choice([-32768, -32767, 32766, 32767]))
    return int(rng.integers(-2048, 2049))


def whole_taps(rng):
    """Taps that are multiples of 64, so each state's z is the sample moved by whole units."""
    values = [0] * (model.HEAD_TAPS + model.TAIL_TAPS)
    for distance in (1, 2, 7, 12, 24):
        values[distance - 1] = 64 * int(rng.choice([-3, -2, -1, 1, 2, 3]))
    for distance in rng.choice(np.arange(25, 281), 6, replace=False):
        values[distance - 1] = 64 * int(rng.choice([-2, -1, 1, 2]))
    return values


def edges(rng):
    """Samples at the midpoints between parallel levels, at the slicer threshold and at full scale."""
    case = Case("edges", 300)
    zero = [0, 9, 18, 27]
    whole = [5, 14, 23, 28]
    channels = zero + whole
    taps = {c: whole_taps(rng) for c in whole}
    for c in channels:
        case.stream(c, {}, noise=0.0)
    case.op(SET_READY, 1, 1)

    # zero taps leave z equal to the sample; whole taps move it by a few units per state
    load_taps(case, case.phase(), whole, taps)
    traffic = case.phase()
    words = {}
    for c in channels:
        spread = 3 if c in zero else 40
        case.streams[c].add_field_sync()
        words[c] = []
        for position, word in enumerate(case.streams[c].take(SEGMENT + 550)):
            sample = int(rng.integers(-3, 4)) if position < SEGMENT and rng.random() < 0.5 else edge_sample(rng, spread)
            words[c].append((word & ~0xFFFF) | (sample & 0xFFFF))
    case.symbols(traffic, interleave([words[c] for c in channels]))
    case.op(SET_READY, 2, 2)
    case.op(SEND_SYMBOLS, traffic.number)
    case.op(DRAIN, 100000)
    read_counters(case, channels)
    return case, []


PULSE_CHANNELS = [0, 3, 6, 9, 12, 17, 20, 26, 29, 31]
ENGINE_GROUPS = [[c for c in PULSE_CHANNELS if c // 8 == e] for e in range(4)]
DECODED_CHANNELS = [group[0] for group in ENGINE_GROUPS]
TRAFFIC_PULSES = 36
SET_PULSES = 12
SHORT_STREAM = 120
LONG_STREAM = SEGMENT + 260


def fresh_streams(case, phase, long_channels):
    """Every channel from a field sync; bytes flow only on the long ones, one per engine, to keep the run short."""
    words = []
    for c in PULSE_CHANNELS:
        case.streams[c].cut()
        case.streams[c].add_field_sync()
        words.append(case.streams[c].take(LONG_STREAM if c in long_channels else SHORT_STREAM))
    case.symbols(phase, interleave(words))


def reset_pulse(rng):
    """Resets shorter than a clock period, in mid-traffic and on rst_fe_n while the tap port is idle."""
    case = Case("reset_pulse", 600)
    for c in PULSE_CHANNELS:
        case.stream(c, {})
    case.op(SET_READY, 2, 2)

    # each pulse of another width and phase, while records flow, and in two of them bytes too
    for turn in range(TRAFFIC_PULSES):
        domain = FE if turn % 2 == 0 else CORE
        period = FE_PS if domain == FE else CORE_PS
        width = 100 + (turn * 193) % 501
        offset = 7 + (turn * 389) % (period - 14)
        decoding = turn in (3, 6)
        phase = case.phase()
        fresh_streams(case, phase, DECODED_CHANNELS if decoding else [])
        case.op(SEND_SYMBOLS, phase.number, overlap=True)

        # every channel started again at its field sync, where one that missed the reset would count a restart
        case.op(WAIT_RECORDS, 20, 100000)
        for group in ENGINE_GROUPS:
            case.read_model(ch_restarts(group[turn % len(group)]))
        case.read_model(SETS_DROPPED)

        # the pulse while records flow; an fe pulse keeps the counters, so only a core pulse waits for the reads
        if decoding:
            records = LONG_STREAM - 10 - (turn * 13) % 40
        else:
            records = 20 + (turn * 47) % (SHORT_STREAM - 30)
        case.op(WAIT_RECORDS, records, 100000)
        case.op(WAIT_NS, 1 + (turn * 317) % 300)
        case.op(RESET_PULSE, domain, width, offset, overlap=domain == FE)
        if domain == FE:
            case.block.reset_fe()
        else:
            case.block.reset_core()

    # after the last pulse, every record and byte
    last = case.phase()
    fresh_streams(case, last, DECODED_CHANNELS)
    case.op(SEND_SYMBOLS, last.number)
    case.op(DRAIN, 100000)
    read_counters(case, PULSE_CHANNELS, symbols=False, commits=False)

    # a whole set, the tap port idle, a pulse, then a set for another channel
    for turn in range(SET_PULSES):
        channel = (5 + 7 * turn) % model.CHANNELS
        other = (channel + 16) % model.CHANNELS
        idle = 40 + (turn * 61) % 301
        width = 200 + (turn * 137) % 501
        offset = 7 + (turn * 443) % (FE_PS - 14)
        whole = case.phase()
        case.taps(whole, model.tap_words(channel, random_taps(rng)))
        case.block.commit(channel)
        case.op(SEND_TAPS, whole.number, 0)
        case.op(WAIT_TAP_EDGE, idle - 1, 20000)
        case.op(RESET_PULSE, FE, width, offset)
        case.block.reset_fe()
        following = case.phase()
        case.taps(following, model.tap_words(other, random_taps(rng)))
        case.block.commit(other)
        case.op(SEND_TAPS, following.number, 0, overlap=True)
        case.op(CHECK_CUT_SET, channel, other, KEPT)
    return case, []


SET_END_STEPS = 12


def reset_set_end(rng):
    """rst_fe_n a few cycles after a set's last word, or a word with a wrong last flag, was taken."""
    case = Case("reset_set_end", 400)
    case.op(SET_READY, 1, 1)

    # whole sets with the pulse 2 or 3 cycles after word 93, and faulty ones 1 to 3 cycles after their last word
    whole = [(delay, step) for step in range(SET_END_STEPS) for delay in (2, 3)]
    faulty = [(1 + (step + sweep) % 3, step) for sweep in range(2) for step in range(SET_END_STEPS)]
    for turn in range(len(whole) + len(faulty)):
        cut_short = turn % 2 == 1
        delay, step = faulty[turn // 2] if cut_short else whole[turn // 2]
        channel = (3 * turn) % model.CHANNELS
        other = (channel + 13) % model.CHANNELS
        width = 4000 + (turn * 2311) % 20001
        offset = 11 + step * (FE_PS - 22) // SET_END_STEPS + turn % 5
        words = model.tap_words(channel, random_taps(rng))
        if cut_short:
            # word 0 has reached staging by then, so the set is never lost whole
            last = 4 + (turn * 37) % 89
            words = words[:last + 1 + min(turn // 2 % 3, model.TAP_WORDS - 1 - last)]
            words[last] |= LAST_FLAG
        ended = case.phase()
        case.taps(ended, words)
        case.op(SEND_TAPS, ended.number, 0)
        case.op(WAIT_TAP_EDGE, delay - 1, 20000)
        case.op(RESET_PULSE, FE, width, offset)
        case.block.reset_fe()
        following = case.phase()
        case.taps(following, model.tap_words(other, random_taps(rng)))
        case.op(SEND_TAPS, following.number, 0, overlap=True)
        case.op(CHECK_CUT_SET, channel, other, DROPPED if cut_short else KEPT_OR_DROPPED)
        case.block.commit_all()
    return case, []


BURST_SYMBOLS = 48
LEFT_AFTER_BURST = 40


def burst_limit(rng):
    """A set offered during a burst that ends at 48 symbols with more buffered, so it commits before the next burst."""
    case = Case("burst_limit", 100)
    channels = [7, 12]
    taps = {c: case.stream(c, dense_echoes(rng)).taps() for c in channels}
    case.op(SET_READY, 1, 1)

    # start both channels at a field sync, with their taps still zero
    traffic = case.phase()
    for c in channels:
        case.streams[c].add_field_sync()
    case.symbols(traffic, interleave([case.streams[c].take(BURST_SYMBOLS) for c in channels]))

    # Each set is complete while its channel's first burst runs, and waits for its end. The channel is then
    # skipped until the commit ends, although it is the only one with buffered symbols, so its last 40 symbols
    # use the new taps.
    for c in channels:
        case.taps(traffic, model.tap_words(c, taps[c]))
        case.block.commit(c)
    case.symbols(traffic, interleave([case.streams[c].take(LEFT_AFTER_BURST) for c in channels]))
    case.op(SEND_SYMBOLS, traffic.number)
    case.op(WAIT_SENT, 0, 2 * len(channels), 5000)
    case.op(SEND_TAPS, traffic.number, 0)
    case.op(DRAIN, 20000)
    case.sets_committed()
    read_counters(case, channels)
    return case, []


def sanity(rng):
    """Decode a long clean echo channel through two fields and report the bit error rate."""
    echoes = {2: 0.11, 9: -0.07, 12: 0.05, 24: -0.04, 31: 0.08, 140: -0.05, 277: 0.04}
    stream = Stream(5, echoes, 20.0, rng)
    for field in range(2):
        stream.add_field_sync()
        for _ in range(5):
            stream.add_data()
    words = stream.take(len(stream.buffer))
    block = model.Tdfe()
    for word in model.tap_words(5, stream.taps()):
        block.tap_word(word)
    block.commit(5)
    channel = block.channels[5]
    channel.first_field = 0
    for word in words:
        block.symbol(word)
    return byte_errors(stream, channel), len(words)


WORKLOAD_DATA = SEGMENT + 400


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases beside this script.")
    parser.add_argument("--trace", metavar="CASE:CHANNEL", help="print the model's steps for one channel of a case")
    arguments = parser.parse_args()
    traced_case, traced_channel = (arguments.trace.split(":") + [None])[:2] if arguments.trace else (None, None)
    Case.trace_request = (traced_case, int(traced_channel)) if traced_case else None

    rng = np.random.default_rng(SEED)
    (wrong, compared), count = sanity(rng)
    print("long channel: %d symbols, %d of %d bits wrong" % (count, wrong, compared))
    total_wrong = wrong
    total_compared = compared
    for build in (workload, reset_core, reset_fe, reset_reg, stall, commit_registers, directed, counters, scheduling,
                  queues, edges, reset_pulse, reset_set_end, burst_limit):
        case, clean = build(rng)
        case.write()
        wrong, compared = check_bit_errors(case, clean)
        total_wrong += wrong
        total_compared += compared
    print("bit error rate against the source bytes: %d of %d bits (%.2e)"
          % (total_wrong, total_compared, total_wrong / max(total_compared, 1)))
    if total_wrong > total_compared * 1e-3:
        sys.exit("the model does not decode a clean echo channel")


if __name__ == "__main__":
    main()
