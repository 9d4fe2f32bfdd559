#!/usr/bin/env python3
"""Write one engine's symbol stream and tap sets, and the model's expected outputs."""

import argparse
import os
import random
import subprocess
import sys

SEGMENT = 832
HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
MODEL = os.path.join(ROOT, "model", "tdfe_model.py")


def level(index):
    return 2 * index - 7


class Encoder:
    """One of the twelve trellis encoders of a channel."""

    def __init__(self):
        self.y2 = 0
        self.u = 0
        self.v = 0

    def step(self, x2, x1):
        z2 = x2 ^ self.y2
        self.y2 = z2
        z0 = self.u
        self.u, self.v = self.v ^ x1, self.u
        return 4 * z2 + 2 * x1 + z0


def channel_levels(rng, segments, field_every, field_list=None):
    """Level indices and marks of one channel, starting with a field-sync segment."""
    encoders = [Encoder() for _ in range(12)]
    indices = []
    marks = []
    previous_tail = [rng.choice((1, 6)) for _ in range(12)]
    group = -1
    for segment in range(segments):
        field = (segment in field_list) if field_list else segment % field_every == 0
        symbols = [6, 1, 1, 6]
        if field:
            symbols += [rng.choice((1, 6)) for _ in range(816)] + previous_tail
            group = -1
        else:
            group += 1
            for index in range(828):
                decoder = (index + 4 * (group % 3)) % 12
                symbols.append(encoders[decoder].step(rng.getrandbits(1), rng.getrandbits(1)))
        previous_tail = symbols[-12:]
        indices += symbols
        marks += [(1, 1 if field else 0)] + [(0, 0)] * (SEGMENT - 1)
    return indices, marks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("out", help="output folder")
    parser.add_argument("--channels", default="0", help="comma-separated engine channels 0 to 7")
    parser.add_argument("--segments", type=int, default=3)
    parser.add_argument("--field-every", type=int, default=4)
    parser.add_argument("--fields", help="comma-separated field-sync segments, instead of --field-every")
    parser.add_argument("--lead", type=int, default=5, help="symbols before the first field sync")
    parser.add_argument("--lose", type=int, default=0, help="drop the symbol at this index of each channel")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-taps", action="store_true", help="keep the taps at zero")
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    channels = [int(c) for c in arguments.channels.split(",")]
    os.makedirs(arguments.out, exist_ok=True)
    streams = {}
    model_taps = []
    engine_taps = []
    for channel in channels:
        # echoes: a few head and tail taps with random gains, taps in Q14
        head = [0] * 24
        tail = [0] * 256
        for _ in range(6):
            head[rng.randrange(24)] = rng.randint(-2500, 2500)
        for j in (0, 11, 23):
            head[j] = rng.choice((-1, 1)) * rng.randint(300, 2500)
        for _ in range(10):
            tail[rng.randrange(256)] = rng.randint(-1500, 1500)
        for j in range(256):
            if tail[j] == 0:
                tail[j] = rng.randint(-20, 20)
        taps = head + tail
        if arguments.no_taps:
            taps = [0] * 280

        # samples carry the echoes, then noise
        field_list = [int(f) for f in arguments.fields.split(",")] if arguments.fields else None
        indices, marks = channel_levels(rng, arguments.segments, arguments.field_every, field_list)
        samples = []
        for n, index in enumerate(indices):
            value = 256 * level(index) * 16384
            for j in range(1, 281):
                if n - j >= 0:
                    value += taps[j - 1] * 256 * level(indices[n - j])
            value = value // 16384 + rng.randint(-60, 60)
            samples.append(max(-32768, min(32767, value)))
        words = []
        for n in range(arguments.lead):
            words.append((channel << 16) | (rng.getrandbits(16)))
        for n, sample in enumerate(samples):
            segment_start, field_sync = marks[n]
            words.append((sample & 0xFFFF) | (channel << 16) | (segment_start << 21) | (field_sync << 22))
        if arguments.lose:
            del words[arguments.lead + arguments.lose]
        streams[channel] = words

        # tap set: 94 model words, 35 engine words of eight taps
        values = taps + [0, 0]
        for index in range(94):
            word = 0
            for field in range(3):
                word |= (values[3 * index + field] & 0xFFFF) << (16 * field)
            word |= index << 48 | channel << 55 | (1 if index == 93 else 0) << 60
            model_taps.append(word)
        for index in range(35):
            word = 0
            for field in range(8):
                word |= (taps[8 * index + field] & 0xFFFF) << (16 * field)
            engine_taps.append((channel, word))

    # interleave the channels symbol by symbol
    order = []
    longest = max(len(w) for w in streams.values())
    for n in range(longest):
        for channel in channels:
            if n < len(streams[channel]):
                order.append(streams[channel][n])
    with open(os.path.join(arguments.out, "symbols.hex"), "w") as handle:
        handle.writelines("%08x\n" % w for w in order)
    with open(os.path.join(arguments.out, "taps.hex"), "w") as handle:
        handle.writelines("%016x\n" % w for w in model_taps)
    with open(os.path.join(arguments.out, "engine_taps.hex"), "w") as handle:
        handle.writelines("%01x%032x\n" % (c, w) for c, w in engine_taps)
    print("stream: %d channels, %d symbols" % (len(channels), len(order)))

    # expected outputs from the reference model
    subprocess.run([sys.executable, MODEL, os.path.join(arguments.out, "symbols.hex"),
                    "--taps", os.path.join(arguments.out, "taps.hex"),
                    "--errors", os.path.join(arguments.out, "errors.hex"),
                    "--bytes", os.path.join(arguments.out, "bytes.hex")], check=True)


if __name__ == "__main__":
    main()
