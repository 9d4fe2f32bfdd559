#!/usr/bin/env python3
# Kitalpha-TDFE reference model

import argparse
import sys

import numpy as np

SEGMENT_LENGTH = 832
SEGMENT_SYNC = (6, 1, 1, 6)
FIELD_SLICED_END = 820
HEAD_TAPS = 24
TAIL_FIRST = 25
TAIL_TAPS = 256
HISTORY_OFFSET = TAIL_FIRST + TAIL_TAPS - 1
TAP_WORDS = 94
CHANNELS = 32
SURVIVOR_DEPTH = 16
FIELD_STEP_LIMIT = 31


def level(index):
    return 2 * index - 7


def sat16(value):
    return max(-32768, min(32767, value))


def signed10(value):
    value &= 1023
    return value - 1024 if value >= 512 else value


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value >= 0x8000 else value


def best_state(metrics):
    def le(i, j):
        return signed10(metrics[i] - metrics[j]) <= 0

    # six comparisons, one level of logic
    chosen = []
    if le(0, 1) and le(0, 2) and le(0, 3):
        chosen.append(0)
    if not le(0, 1) and le(1, 2) and le(1, 3):
        chosen.append(1)
    if not le(0, 2) and not le(1, 2) and le(2, 3):
        chosen.append(2)
    if not le(0, 3) and not le(1, 3) and not le(2, 3):
        chosen.append(3)
    if len(chosen) != 1:
        raise ValueError("best-state table selects %s for metrics %s" % (chosen, metrics))
    return chosen[0]


class Taps:

    def __init__(self, head=None, tail=None):
        # head[j] is a_j for j = 1..24, head[0] unused
        self.head = list(head) if head is not None else [0] * (HEAD_TAPS + 1)
        self.tail = np.array(tail if tail is not None else [0] * TAIL_TAPS, dtype=np.int64)
        # tail_reversed[i] multiplies the decision at distance 280 - i
        self.tail_reversed = self.tail[::-1].copy()

    @classmethod
    def from_list(cls, taps):
        # taps[0..23] are a_1..a_24, taps[24..279] are t_25..t_280
        return cls([0] + list(taps[:HEAD_TAPS]), taps[HEAD_TAPS:HEAD_TAPS + TAIL_TAPS])

    def as_list(self):
        return list(self.head[1:]) + [int(t) for t in self.tail]

    def equals(self, other):
        return self.as_list() == other.as_list()


def tap_words(channel, taps):
    """The 94 tap words that carry a set of 280 taps."""
    values = list(taps) + [0, 0]
    words = []
    for index in range(TAP_WORDS):
        word = 0
        for field in range(3):
            word |= (values[3 * index + field] & 0xFFFF) << (16 * field)
        word |= index << 48
        word |= channel << 55
        word |= (1 if index == TAP_WORDS - 1 else 0) << 60
        words.append(word)
    return words


class Decoder:

    def __init__(self):
        self.metrics = [0, 0, 0, 0]
        self.survivors = [[0] * SURVIVOR_DEPTH for _ in range(4)]
        self.steps = 0
        self.field_steps = 0
        self.z2_previous = 0
        self.dibits = []
        self.field_flag = 0


class Channel:

    def __init__(self, number):
        self.number = number
        self.taps = Taps()
        self.dec_en = 1
        self.err_en = 1
        self.symbols = 0
        self.restarts = 0
        self.commits = 0
        self.running = False
        self.trace = None
        self.decoded = []

    def reset_core(self):
        self.taps = Taps()
        self.dec_en = 1
        self.err_en = 1
        self.symbols = 0
        self.restarts = 0
        self.commits = 0
        self.running = False

    def reset_fe(self):
        self.running = False

    def write_config(self, value):
        self.dec_en = value & 1
        self.err_en = (value >> 1) & 1

    def config(self):
        return self.dec_en | (self.err_en << 1)

    def _start(self):
        self.running = True
        self.count = 0
        self.position = SEGMENT_LENGTH - 1
        self.field_segment = True
        self.data_segment = -1
        self.decoders = [Decoder() for _ in range(12)]
        self.tilde = []
        self.tilde_level = []
        self.is_data = []
        # history levels, 280 zeros stand for the decisions before the start
        self.history = np.zeros(4096, dtype=np.int64)

    def take(self, word):
        """Take one symbol word from the FIFO; return (error record or None, byte words)."""
        sample = signed16(word)
        segment_start = (word >> 21) & 1
        field_sync = (word >> 22) & 1
        self.symbols += 1

        # position check
        if self.running:
            position = (self.position + 1) % SEGMENT_LENGTH
            if (segment_start and position != 0) or (position == 0 and not segment_start):
                self.restarts += 1
                self.running = False
                if self.trace is not None:
                    self.trace("channel %d lost symbol, restart %d" % (self.number, self.restarts))

        # waiting channel
        if not self.running:
            if not (segment_start and field_sync):
                return None, []
            self._start()
            position = 0
            if self.trace is not None:
                self.trace("channel %d starts" % self.number)

        # segment kind
        self.position = position
        if position == 0:
            if field_sync:
                self.field_segment = True
                self.data_segment = -1
                for decoder in self.decoders:
                    decoder.field_steps = 0
            else:
                self.field_segment = False
                self.data_segment += 1
        return self._process(sample, segment_start, field_sync)

    def _tilde_level(self, n):
        return self.tilde_level[n] if n >= 0 else 0

    def _process(self, sample, segment_start, field_sync):
        n = self.count
        position = self.position
        is_data = (not self.field_segment) and position >= 4
        if n + HISTORY_OFFSET + 1 >= len(self.history):
            self.history = np.concatenate([self.history, np.zeros(len(self.history), dtype=np.int64)])

        # tail over history decisions, history[n .. n + 255] are dh[n - 280 .. n - 25]
        tail = int(np.dot(self.taps.tail_reversed, self.history[n:n + TAIL_TAPS]))

        # own-decoder distances
        own = []
        if is_data:
            for distance in (12, 24):
                if n - distance >= 0 and self.is_data[n - distance]:
                    own.append(distance)

        # shared head over tentative decisions
        head_taps = self.taps.head
        head = 0
        for distance in range(1, HEAD_TAPS + 1):
            if distance not in own:
                head += head_taps[distance] * self._tilde_level(n - distance)
        feedback = 64 * sample - tail - head

        bytes_out = []
        fixed = None
        trace_parts = None
        if is_data:
            index = position - 4
            decoder_number = (index + 4 * (self.data_segment % 3)) % 12
            decoder = self.decoders[decoder_number]

            # per-state corrections
            z = []
            for state in range(4):
                correction = 0
                for depth, distance in enumerate(own):
                    correction += head_taps[distance] * level(decoder.survivors[state][depth])
                z.append(sat16((feedback - correction) >> 6))

            # branch metrics
            metric = [[0, 0] for _ in range(4)]
            upper = [[0, 0] for _ in range(4)]
            for state in range(4):
                u = state >> 1
                for bit in (0, 1):
                    lower_level = level(2 * bit + u)
                    distance_a = abs(z[state] - 256 * lower_level)
                    distance_b = abs(z[state] - 256 * (lower_level + 8))
                    upper[state][bit] = 1 if distance_b < distance_a else 0
                    metric[state][bit] = min(min(distance_a, distance_b) >> 5, 127)

            # add-compare-select
            new_metrics = [0] * 4
            new_survivors = [None] * 4
            predecessors = [0] * 4
            for state in range(4):
                u_next = state >> 1
                v_next = state & 1
                candidates = []
                for v in (0, 1):
                    predecessor = 2 * v_next + v
                    bit = u_next ^ v
                    candidates.append((decoder.metrics[predecessor] + metric[predecessor][bit]) & 1023)
                winner = 0 if signed10(candidates[0] - candidates[1]) <= 0 else 1
                predecessor = 2 * v_next + winner
                bit = u_next ^ winner
                entry = 4 * upper[predecessor][bit] + 2 * bit + v_next
                new_metrics[state] = candidates[winner]
                new_survivors[state] = [entry] + decoder.survivors[predecessor][:SURVIVOR_DEPTH - 1]
                predecessors[state] = predecessor
            best = best_state(new_metrics)
            decoder.metrics = new_metrics
            decoder.survivors = new_survivors
            decision = new_survivors[best][0]
            error = sat16(z[predecessors[best]] - 256 * level(decision))

            # history decision of the previous step
            if 12 in own:
                fixed = (n - 12, new_survivors[best][1])
                self.history[n - 12 + HISTORY_OFFSET] = level(fixed[1])

            # decoded bits
            decoder.steps += 1
            decoder.field_steps = min(decoder.field_steps + 1, FIELD_STEP_LIMIT)
            if decoder.steps >= SURVIVOR_DEPTH:
                oldest = new_survivors[best][SURVIVOR_DEPTH - 1]
                z2 = oldest >> 2
                x1 = (oldest >> 1) & 1
                x2 = z2 ^ decoder.z2_previous
                decoder.z2_previous = z2
                if decoder.field_steps == SURVIVOR_DEPTH:
                    decoder.dibits = []
                    decoder.field_flag = 1
                decoder.dibits.append((x2 << 1) | x1)
                if len(decoder.dibits) == 4:
                    value = 0
                    for dibit in decoder.dibits:
                        value = (value << 2) | dibit
                    byte_word = value | (self.number << 8) | (decoder.field_flag << 13)
                    self.decoded.append((decoder_number, byte_word))
                    if self.dec_en:
                        bytes_out.append(byte_word)
                    decoder.dibits = []
                    decoder.field_flag = 0
            if self.trace is not None:
                trace_parts = ["dec=%d" % decoder_number,
                               "z=%s" % z,
                               "bm=%s" % [metric[s][b] for s in range(4) for b in (0, 1)],
                               "pm=%s" % new_metrics,
                               "best=%d" % best]
        else:
            z_value = sat16(feedback >> 6)
            if position < 4:
                decision = SEGMENT_SYNC[position]
            elif position < FIELD_SLICED_END or n < SEGMENT_LENGTH:
                decision = 6 if z_value >= 0 else 1
            else:
                decision = self.tilde[n - SEGMENT_LENGTH]
            error = sat16(z_value - 256 * level(decision))
            if self.trace is not None:
                trace_parts = ["dec=-", "z=%d" % z_value]

        # decisions of this symbol
        self.tilde.append(decision)
        self.tilde_level.append(level(decision))
        self.is_data.append(is_data)
        self.history[n + HISTORY_OFFSET] = level(decision)
        self.count += 1

        record = None
        if self.err_en:
            record = ((error & 0xFFFF) | (decision << 16) | (int(is_data) << 19)
                      | (segment_start << 20) | (field_sync << 21) | (self.number << 22))
        if self.trace is not None:
            fields = ["n=%d" % n, "pos=%d" % position] + trace_parts
            fields += ["W=%d" % feedback, "d~=%d" % decision]
            if fixed is not None:
                fields.append("dh[%d]=%d" % fixed)
            elif not is_data:
                fields.append("dh[%d]=%d" % (n, decision))
            fields.append("e=%d" % error)
            if record is not None:
                fields.append("rec=%08x" % record)
            if bytes_out:
                fields.append("bytes=%s" % " ".join("%04x" % b for b in bytes_out))
            self.trace(" ".join(fields))
        return record, bytes_out


class TapStaging:

    def __init__(self):
        self.reset_core()

    def reset_core(self):
        self.receiving = False
        self.discarding = False
        self.cut = False
        self.channel = 0
        self.next_index = 0
        self.values = []
        self.dropped = 0

    def reset_fe(self):
        # the set in reception is dropped, and counted when the next word comes
        if self.receiving:
            self.cut = True
        self.receiving = False

    def _drop(self):
        self.dropped += 1
        self.receiving = False
        self.discarding = True

    def word(self, word):
        """Take one tap word; return (channel, taps) when a set completes."""
        index = (word >> 48) & 0x7F
        channel = (word >> 55) & 0x1F
        last = (word >> 60) & 1
        values = [signed16(word >> (16 * field)) for field in range(3)]
        if self.cut:
            self.cut = False
            self.dropped += 1
            self.discarding = True

        # index 0 begins a set
        if index == 0:
            if self.receiving:
                self.dropped += 1
            self.receiving = True
            self.discarding = False
            self.channel = channel
            self.next_index = 1
            self.values = values
            if last:
                self._drop()
            return None
        if self.discarding:
            return None

        # a word with no set in reception counts as one dropped set
        if not self.receiving:
            self._drop()
            return None
        if index != self.next_index or channel != self.channel or last != (index == TAP_WORDS - 1):
            self._drop()
            return None
        self.values += values
        self.next_index += 1
        if index == TAP_WORDS - 1:
            self.receiving = False
            return self.channel, self.values[:HEAD_TAPS + TAIL_TAPS]
        return None


class Tdfe:
    """The block as seen at its ports, with commits placed by the caller."""

    def __init__(self):
        self.channels = [Channel(c) for c in range(CHANNELS)]
        self.staging = TapStaging()
        self.waiting = [None] * CHANNELS
        self.sets_committed = 0
        self.sets_replaced = 0

    @property
    def sets_dropped(self):
        return self.staging.dropped

    def reset_core(self):
        for channel in self.channels:
            channel.reset_core()
        self.staging.reset_core()
        self.waiting = [None] * CHANNELS
        self.sets_committed = 0
        self.sets_replaced = 0

    def reset_fe(self):
        for channel in self.channels:
            channel.reset_fe()
        self.staging.reset_fe()

    def symbol(self, word):
        return self.channels[(word >> 16) & 0x1F].take(word)

    def tap_word(self, word):
        complete = self.staging.word(word)
        if complete is not None:
            channel, values = complete
            if self.waiting[channel] is not None:
                self.sets_replaced += 1
            self.waiting[channel] = Taps.from_list(values)
        return complete

    def commit(self, channel):
        """Commit the set that waits for a channel, if any."""
        if self.waiting[channel] is None:
            return False
        self.channels[channel].taps = self.waiting[channel]
        self.channels[channel].commits += 1
        self.sets_committed += 1
        self.waiting[channel] = None
        return True

    def commit_all(self):
        for channel in range(CHANNELS):
            self.commit(channel)

    def register(self, address):
        """Value that a register read returns while the block is idle."""
        address &= 0xFFFC
        if address == 0x0000:
            return 0x54444645
        if address == 0x0004:
            return 0xF
        if address == 0x0008:
            return self.sets_committed & 0xFFFFFFFF
        if address == 0x000C:
            return self.sets_dropped & 0xFFFFFFFF
        if address == 0x0010:
            return self.sets_replaced & 0xFFFFFFFF
        group = address & 0xFF00
        channel = (address & 0xFF) >> 2
        if channel < CHANNELS:
            if group == 0x0100:
                return self.channels[channel].config()
            if group == 0x0200:
                return self.channels[channel].symbols & 0xFFFFFFFF
            if group == 0x0300:
                return self.channels[channel].restarts & 0xFFFF
            if group == 0x0400:
                return self.channels[channel].commits & 0xFFFF
        return 0

    def write_register(self, address, value):
        address &= 0xFFFC
        if address & 0xFF00 == 0x0100 and (address & 0xFF) >> 2 < CHANNELS:
            self.channels[(address & 0xFF) >> 2].write_config(value)


def read_hex(path):
    with open(path) as handle:
        return [int(line.split("//")[0], 16) for line in handle if line.split("//")[0].strip()]


def main():
    parser = argparse.ArgumentParser(description="Run symbol and tap words through the reference model.")
    parser.add_argument("symbols", help="symbol words, one hex word a line")
    parser.add_argument("--taps", help="tap words, committed as each set completes, before any symbol")
    parser.add_argument("--trace", type=int, metavar="CHANNEL", help="print every symbol of one channel")
    parser.add_argument("--errors", help="write the error records here")
    parser.add_argument("--bytes", help="write the decoded byte words here")
    arguments = parser.parse_args()

    block = Tdfe()
    if arguments.taps:
        for word in read_hex(arguments.taps):
            complete = block.tap_word(word)
            if complete is not None:
                block.commit(complete[0])
        print("taps: %d sets committed, %d dropped" % (block.sets_committed, block.sets_dropped),
              file=sys.stderr)
    if arguments.trace is not None:
        block.channels[arguments.trace].trace = print

    records = []
    byte_words = []
    for word in read_hex(arguments.symbols):
        record, decoded = block.symbol(word)
        if record is not None:
            records.append(record)
        byte_words += decoded
    print("symbols: %d error records, %d bytes" % (len(records), len(byte_words)), file=sys.stderr)
    if arguments.errors:
        with open(arguments.errors, "w") as handle:
            handle.writelines("%08x\n" % r for r in records)
    if arguments.bytes:
        with open(arguments.bytes, "w") as handle:
            handle.writelines("%04x\n" % b for b in byte_words)


if __name__ == "__main__":
    main()
