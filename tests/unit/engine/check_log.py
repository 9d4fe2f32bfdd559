#!/usr/bin/env python3
"""Replay an engine bench log through the reference model and compare the outputs."""

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))

import tdfe_model  # noqa: E402


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def read_sets(path):
    """Tap sets of the bench, 35 words of eight taps each."""
    words = [int(line, 16) for line in open(path) if line.strip()]
    sets = []
    for first in range(0, len(words), 35):
        taps = []
        for word in words[first:first + 35]:
            taps += [signed16((word >> (16 * k)) & 0xFFFF) for k in range(8)]
        sets.append(tdfe_model.Taps.from_list(taps))
    return sets


def align(name, channel, expected, actual):
    """Each epoch's outputs may stop early at a reset, the last epoch must be complete."""
    epochs = sorted(expected)
    position = {e: 0 for e in epochs}
    current = 0
    failures = 0
    for value in actual:
        while current < len(epochs):
            epoch = epochs[current]
            if position[epoch] < len(expected[epoch]) and expected[epoch][position[epoch]] == value:
                position[epoch] += 1
                break
            later = [e for e in epochs[current + 1:] if expected[e] and expected[e][0] == value]
            if later:
                current = epochs.index(later[0])
                continue
            failures += 1
            if failures <= 10:
                wanted = expected[epoch][position[epoch]] if position[epoch] < len(expected[epoch]) else None
                print("mismatch channel %d %s %d of epoch %d: got %x expected %s"
                      % (channel, name, position[epoch], epoch, value,
                         "%x" % wanted if wanted is not None else "nothing"))
            break
        else:
            failures += 1
    last = epochs[-1] if epochs else None
    if last is not None and position[last] != len(expected[last]):
        print("channel %d: %d of %d %ss of the last epoch came"
              % (channel, position[last], len(expected[last]), name))
        failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("case", help="case folder with engine_taps.hex")
    arguments = parser.parse_args()

    sets = read_sets(os.path.join(arguments.case, "engine_taps.hex"))
    block = tdfe_model.Tdfe()
    dec_enable = err_enable = 0xFF
    epoch = 0
    expected_errors = {c: {0: []} for c in range(8)}
    expected_bytes = {c: {0: []} for c in range(8)}
    actual_errors = {c: [] for c in range(8)}
    actual_bytes = {c: [] for c in range(8)}
    restarts = [0] * 8
    counts = {"S": 0, "C": 0, "E": 0, "B": 0, "R": 0, "L": 0}

    def configure():
        for c in range(8):
            block.channels[c].write_config(((dec_enable >> c) & 1) | (((err_enable >> c) & 1) << 1))

    for line in open(arguments.log):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        counts[kind] = counts.get(kind, 0) + 1
        if kind == "G":
            dec_enable, err_enable = int(fields[1], 16), int(fields[2], 16)
            configure()
        elif kind == "S":
            channel = int(fields[1])
            record, decoded = block.channels[channel].take(int(fields[2], 16))
            if record is not None:
                expected_errors[channel][epoch].append(record)
            expected_bytes[channel][epoch] += decoded
        elif kind == "C":
            channel, index = int(fields[1]), int(fields[2])
            block.channels[channel].taps = sets[index]
        elif kind == "R":
            if fields[1] == "core":
                block.reset_core()
                configure()
            else:
                block.reset_fe()
            epoch += 1
            for c in range(8):
                expected_errors[c][epoch] = []
                expected_bytes[c][epoch] = []
        elif kind == "L":
            restarts[int(fields[1])] += 1
        elif kind == "E":
            record = int(fields[1], 16)
            actual_errors[(record >> 22) & 7].append(record)
        elif kind == "B":
            value = int(fields[1], 16)
            actual_bytes[(value >> 8) & 7].append(value)

    failures = 0
    for c in range(8):
        failures += align("record", c, expected_errors[c], actual_errors[c])
        failures += align("byte", c, expected_bytes[c], actual_bytes[c])
        if restarts[c] != block.channels[c].restarts:
            print("channel %d: %d restarts, model %d" % (c, restarts[c], block.channels[c].restarts))
            failures += 1
    print("log: %d symbols, %d commits, %d resets, %d records, %d bytes, %d restarts"
          % (counts["S"], counts["C"], counts["R"], counts["E"], counts["B"], counts["L"]))
    print("CHECK PASS" if failures == 0 else "CHECK FAIL %d" % failures)
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
