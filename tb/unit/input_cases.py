#!/usr/bin/env python3
"""Vectors for the input side unit benches.

input_cases.py input|sequencer FOLDER [--width W] [--seed S] [--wrong]
"""

import argparse
import math
import os
import sys

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, ROOT)

from model import dauntless_model as model  # noqa: E402
from model import plan_rules  # noqa: E402

RING_SLOTS = 7168

# Stimulus operations
OP_BEAT = 0
OP_DRAIN = 1
OP_MODE = 2
OP_ENABLE = 3
OP_RESET = 4
OP_WAIT = 5
OP_STOP_CHECK = 7
OP_FMAX_CHECK = 8
OP_FRAME = 9
OP_END = 15


def record(op, value):
    return (op << 60) | value


def mode(stall_percent=0, hold=0, delay=40, measure=0, fetch_percent=0, limit=0, sink_stall=0):
    return record(OP_MODE, stall_percent | (hold << 8) | (delay << 16) | (measure << 32)
                  | (fetch_percent << 40) | (limit << 48) | (sink_stall << 49))


def sign_field(value, bits):
    return value & ((1 << bits) - 1)


def table_word(entry):
    radix = sum(r << (3 * s) for s, r in enumerate(entry["radices"]))
    shift = sum(h << (2 * s) for s, h in enumerate(entry["shifts"]))
    return entry["n"] | (entry["k"] << 16) | (radix << 32) | (shift << 64) | (entry["gain"] << 96)


def plan_words(entry):
    words = []
    blocks = plan_rules.block_sizes(entry["radices"])
    for radix, block in zip(entry["radices"], blocks):
        words.append(block | (plan_rules.step_exponents(block * radix) << 32))
    return words


def random_samples(n, rng):
    """Samples with a random peak level, so every normalisation shift occurs."""
    level = int(rng.integers(0, 17))
    if level == 16:
        return np.zeros((n, 2), dtype=np.int64)
    low = -(1 << level)
    high = (1 << level) - 1 if level < 15 else 32767
    samples = rng.integers(low, high + 1, size=(n, 2))
    if rng.random() < 0.2:
        samples[rng.integers(0, n), rng.integers(0, 2)] = low
    return samples


def beat_data(sample):
    return (int(sample[0]) & 0xFFFF) | ((int(sample[1]) & 0xFFFF) << 16)


class Writer:
    def __init__(self, width, table):
        self.width = width
        self.table = table
        self.stimulus = []
        self.expect = []
        self.epoch = 0
        self.frames = 0

    def expect_frame(self, size_index, tag, samples, entry=None):
        entry = self.table[size_index] if entry is None else entry
        trace = model.stage_outputs(samples, entry, W=self.width)
        read = trace["read"]
        order = model.read_order(tuple(entry["radices"]))
        exponent = trace["exponent"]
        self.expect.append(entry["n"] | (tag << 12) | (sign_field(exponent, 6) << 22)
                           | (size_index << 28) | (trace["s_norm"] << 36) | (self.epoch << 40))
        for index, value in zip(order, read):
            self.expect.append(sign_field(int(value.real), 20) | (sign_field(int(value.imag), 20) << 20)
                               | (int(index) << 40))
        self.frames += 1
        return trace["s_norm"]

    def beats(self, beats, gap):
        """beats is a list of (user, data, last)."""
        for user, data, last in beats:
            self.stimulus.append(record(OP_BEAT, data | (user << 32) | (last << 48) | (gap(self) << 56)))

    def good_frame(self, rng, size_index, gap, tag=None):
        n = self.table[size_index]["n"]
        tag = int(rng.integers(0, 1024)) if tag is None else tag
        samples = random_samples(n, rng)
        self.expect_frame(size_index, tag, samples)
        user = size_index | (tag << 6)
        beats = [(user if t == 0 else int(rng.integers(0, 1 << 16)), beat_data(samples[t]), int(t == n - 1))
                 for t in range(n)]
        self.beats(beats, gap)

    def bad_frame(self, rng, size_index, length, gap):
        user = size_index | (int(rng.integers(0, 1024)) << 6)
        samples = rng.integers(-32768, 32768, size=(length, 2))
        beats = [(user if t == 0 else int(rng.integers(0, 1 << 16)), beat_data(samples[t]), int(t == length - 1))
                 for t in range(length)]
        self.beats(beats, gap)


def fixed_gap(value):
    return lambda writer: value


def random_gap(rng, choices):
    return lambda writer: int(rng.choice(choices))


def input_cases(args):
    rng = np.random.default_rng(args.seed)
    table = model.DEFAULT_TABLE
    writer = Writer(args.width, table)
    sizes = len(table)

    # Every size into an empty engine, latency measured, with the last beat in
    # either cycle of a slot
    writer.stimulus.append(mode(measure=1))
    for size_index in range(sizes):
        writer.stimulus.append(record(OP_WAIT, size_index % 2))
        writer.good_frame(rng, size_index, fixed_gap(1))
        writer.stimulus.append(record(OP_DRAIN, 0))

    # Mixed sizes back to back with stalls and short sink holds
    writer.stimulus.append(mode(stall_percent=20, delay=200, sink_stall=20))
    small = [i for i in range(sizes) if table[i]["n"] <= 240]
    for frame in range(90):
        size_index = int(rng.choice(small)) if rng.random() < 0.6 else int(rng.integers(0, sizes))
        writer.good_frame(rng, size_index, random_gap(rng, [0, 0, 1, 1, 1, 2, 5]))
    writer.stimulus.append(mode(stall_percent=0, delay=60))
    for frame in range(60):
        writer.good_frame(rng, 0, fixed_gap(0))
    writer.stimulus.append(record(OP_DRAIN, 0))

    # Length and size errors among good frames
    writer.stimulus.append(mode(stall_percent=10, delay=40))
    for case in range(40):
        size_index = int(rng.integers(0, 20))
        n = table[size_index]["n"]
        gap = random_gap(rng, [0, 1, 3])
        kind = case % 6
        if kind == 0:
            writer.bad_frame(rng, size_index, int(rng.integers(1, n)), gap)
        elif kind == 1:
            writer.bad_frame(rng, size_index, n + int(rng.integers(1, 6)), gap)
        elif kind == 2:
            writer.bad_frame(rng, int(rng.choice([53, 54, 63])), int(rng.integers(1, 30)), gap)
        elif kind == 3:
            writer.bad_frame(rng, size_index, 1, gap)
        elif kind == 4:
            writer.bad_frame(rng, size_index, 2, gap)
        writer.good_frame(rng, size_index, gap)
    writer.stimulus.append(record(OP_DRAIN, 0))

    # ENABLE cleared inside a frame
    writer.stimulus.append(mode(delay=40))
    for size_index in (10, 31):
        n = table[size_index]["n"]
        tag = int(rng.integers(0, 1024))
        samples = random_samples(n, rng)
        writer.expect_frame(size_index, tag, samples)
        beats = [(size_index | (tag << 6), beat_data(samples[t]), int(t == n - 1)) for t in range(n)]
        writer.beats(beats[: n // 3], fixed_gap(1))
        writer.stimulus.append(record(OP_ENABLE, 0))
        writer.beats(beats[n // 3:], fixed_gap(1))
        writer.stimulus.append(record(OP_STOP_CHECK, 400))
        writer.stimulus.append(record(OP_ENABLE, 1))
        writer.good_frame(rng, 3, fixed_gap(1))
    writer.stimulus.append(record(OP_DRAIN, 0))

    # A held sink with the source at one beat a cycle. The first samples of
    # frames of 72 and 120 reach the sink before the engine is full, so the
    # hold must stop the input with the samples held when it began. Frames of
    # 300 and 864 fill the engine to 2 N_max + 232 first. The bench checks the
    # stop and then releases the sink.
    for size_index in (5, 8, 15, 27):
        writer.stimulus.append(mode(hold=1, delay=40))
        for frame in range(6):
            writer.good_frame(rng, size_index, fixed_gap(0))
        writer.stimulus.append(mode(hold=0, delay=40))
        writer.stimulus.append(record(OP_DRAIN, 0))

    # A ready sink with the source at one beat a cycle and mixed sizes. The
    # pipe drains one sample every two cycles, so the held samples must reach
    # exactly 2 N_max + 232.
    writer.stimulus.append(mode(delay=40, limit=1))
    for frame in range(16):
        writer.good_frame(rng, int(rng.integers(0, 24)), fixed_gap(0))
    writer.stimulus.append(record(OP_DRAIN, 0))

    # Transforms of 10,000 beats that are dropped, one with a size index of 53
    # and one of 12 samples without tlast, between frames of 300 with a ready
    # sink. Their beats must not count towards the limit, which the frames of
    # 300 must then reach exactly.
    writer.stimulus.append(mode(delay=40, limit=1))
    writer.good_frame(rng, 15, fixed_gap(0))
    writer.bad_frame(rng, 53, 10000, fixed_gap(0))
    writer.bad_frame(rng, 0, 10000, fixed_gap(0))
    for frame in range(3):
        writer.good_frame(rng, 15, fixed_gap(0))
    writer.stimulus.append(record(OP_DRAIN, 0))

    # Descriptors in every lane of a word. Frames of different sizes queue in
    # the ring behind a long one, so the sequencer fetches each descriptor
    # from the ring. A frame takes N + 1 slots, so each descriptor sits one
    # lane after the one before.
    writer.stimulus.append(mode(delay=40))
    writer.good_frame(rng, 40, fixed_gap(0))
    for size_index in (3, 7, 1, 12, 5, 9, 2, 4):
        writer.good_frame(rng, size_index, fixed_gap(0))
    writer.stimulus.append(record(OP_DRAIN, 0))

    # F_MAX frames in flight at most
    writer.stimulus.append(mode(hold=1, delay=40))
    writer.good_frame(rng, sizes - 1, fixed_gap(0))
    for frame in range(30):
        writer.good_frame(rng, 0, fixed_gap(0))
    writer.stimulus.append(record(OP_FMAX_CHECK, 9000))
    writer.stimulus.append(mode(hold=0, delay=40))
    writer.stimulus.append(record(OP_DRAIN, 0))

    # Reset in the middle of traffic
    writer.stimulus.append(mode(stall_percent=10, delay=100))
    for frame in range(6):
        writer.good_frame(rng, int(rng.integers(0, 30)), fixed_gap(1))
    size_index = 20
    n = table[size_index]["n"]
    samples = random_samples(n, rng)
    beats = [(size_index, beat_data(samples[t]), int(t == n - 1)) for t in range(n)]
    writer.beats(beats[: n // 2], fixed_gap(0))
    writer.stimulus.append(record(OP_RESET, 4))
    writer.epoch += 1
    for frame in range(8):
        writer.good_frame(rng, int(rng.integers(0, sizes)), fixed_gap(0))
    writer.stimulus.append(record(OP_DRAIN, 0))
    writer.stimulus.append(record(OP_END, 0))
    return writer


def random_plan(n, rng):
    plans = plan_rules.legal_plans(n)
    radices = list(plans[int(rng.integers(0, len(plans)))])
    shifts = [int(rng.integers(0, 4)) for _ in radices]
    return dict(n=n, k=int(rng.integers(0, 8)), radices=radices, shifts=shifts,
                gain=int(rng.integers(0, 1 << 16)))


def sequencer_cases(args):
    rng = np.random.default_rng(args.seed)
    table = [random_plan(entry["n"], rng) for entry in model.DEFAULT_TABLE]
    writer = Writer(args.width, table)
    sizes = len(table)

    def frame(size_index, arrive, gap, drop=False):
        n = table[size_index]["n"]
        tag = int(rng.integers(0, 1024))
        samples = random_samples(n, rng)
        s_norm = 0 if drop else writer.expect_frame(size_index, tag, samples)
        writer.stimulus.append(record(OP_FRAME, size_index | (tag << 6) | (s_norm << 16) | (arrive << 20)
                                      | (gap << 36) | (int(drop) << 52)))
        for sample in samples:
            writer.stimulus.append(beat_data(sample))

    # Every size with random plans, gains and shifts
    writer.stimulus.append(mode(stall_percent=0, delay=30, fetch_percent=100, measure=1))
    for size_index in range(sizes):
        frame(size_index, 2 * table[size_index]["n"], 0)
        writer.stimulus.append(record(OP_DRAIN, 0))

    # Frames waiting in the ring behind a long one, fetched under stalls
    writer.stimulus.append(mode(stall_percent=25, delay=80, fetch_percent=40))
    for count in range(120):
        size_index = int(rng.integers(0, sizes)) if rng.random() < 0.3 else int(rng.integers(0, 12))
        frame(size_index, int(rng.integers(0, 3)) * table[size_index]["n"], int(rng.integers(0, 20)),
              drop=rng.random() < 0.1)
    writer.stimulus.append(record(OP_DRAIN, 0))

    # F_MAX frames in flight at most
    writer.stimulus.append(mode(hold=1, delay=30, fetch_percent=70))
    frame(sizes - 1, 0, 0)
    for count in range(20):
        frame(0, 0, 0)
    writer.stimulus.append(record(OP_FMAX_CHECK, 9000))
    writer.stimulus.append(mode(hold=0, delay=30, fetch_percent=70))
    writer.stimulus.append(record(OP_DRAIN, 0))
    writer.stimulus.append(record(OP_END, 0))
    return writer


def write_hex(path, words, digits, header):
    with open(path, "w") as handle:
        handle.write(f"// {header}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("bench", choices=["input", "sequencer"])
    parser.add_argument("folder")
    parser.add_argument("--width", type=int, default=16)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--wrong", action="store_true", help="change one expected sample")
    args = parser.parse_args()

    writer = input_cases(args) if args.bench == "input" else sequencer_cases(args)

    # Spoil one sample of the last frame on request
    if args.wrong:
        writer.expect[-1] ^= 1

    os.makedirs(args.folder, exist_ok=True)
    header = f"generated by tb/unit/input_cases.py {args.bench} --width {args.width} --seed {args.seed}"
    write_hex(os.path.join(args.folder, "table.hex"), [table_word(e) for e in writer.table], 32, header)
    write_hex(os.path.join(args.folder, "plans.hex"),
              [word for entry in writer.table for word in plan_words(entry)], 16, header)
    write_hex(os.path.join(args.folder, "stimulus.hex"), writer.stimulus, 16, header)
    write_hex(os.path.join(args.folder, "expect.hex"), writer.expect, 16, header)
    print(f"{args.bench}: {writer.frames} frames, {len(writer.stimulus)} stimulus words, "
          f"{len(writer.expect)} expected words in {args.folder}")


if __name__ == "__main__":
    main()
