#!/usr/bin/env python3
"""SRAM stage reference for the unit bench."""

import argparse
import pathlib
import random
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model import dauntless_model as model  # noqa: E402
from model import plan_rules  # noqa: E402

GAP_MAX = 40


def smooth_numbers(limit):
    values = set()
    for a in range(13):
        for b in range(7):
            for c in range(4):
                value = 2 ** a * 3 ** b * 5 ** c
                if value <= limit:
                    values.add(value)
    return sorted(values)


class Stage:
    def __init__(self, stage, width, latency, hold):
        index = stage - 1
        self.stage = stage
        self.index = index
        self.width = width
        self.latency = latency
        self.hold = hold
        self.capacity = plan_rules.CAPACITY[index]
        self.max_radix = plan_rules.MAX_RADIX[index]
        self.p_min = plan_rules.P_MIN[index]
        self.margin = plan_rules.MARGIN[index]
        self.depth = plan_rules.PLAN_DEPTH[index]

    def legal(self, radix, block, n):
        if n < 12 or n > plan_rules.N_MAX or n % (radix * block):
            return False
        _, threes, fives = model.exponents(radix * block)
        if threes >= len(model.INV_Q_BASE) or fives >= len(model.INV_Q_BASE[0]):
            return False
        if radix == 1:
            return True
        if block < self.p_min:
            return False
        return (radix - 1) * block + self.margin <= self.capacity

    def blocks(self, radix):
        return [p for p in smooth_numbers(plan_rules.N_MAX)
                if self.legal(radix, p, radix * p)]


def plan_frame(stage, rng, radix, block, groups=None):
    if groups is None:
        choices = [g for g in smooth_numbers(plan_rules.N_MAX // (radix * block))
                   if stage.legal(radix, block, radix * block * g)]
        groups = rng.choice(choices)
    return dict(radix=radix, p=block, groups=groups, n=radix * block * groups,
                shift=rng.randrange(4))


def random_frame(stage, rng):
    radix = rng.randrange(1, stage.max_radix + 1)
    if radix == 1:
        block = rng.choice(smooth_numbers(1080))
        choices = [g for g in smooth_numbers(plan_rules.N_MAX // block)
                   if stage.legal(1, block, block * g)]
        if not choices:
            return random_frame(stage, rng)
        return plan_frame(stage, rng, 1, block, rng.choice(choices))
    return plan_frame(stage, rng, radix, rng.choice(stage.blocks(radix)))


def build_sequence(stage, rng, count):
    """Frames as (plan, gap before it), covering the cases the bench must see."""
    frames = []

    # Every legal block size of every radix, small groups, gaps of 0 to 40
    for radix in range(2, stage.max_radix + 1):
        for block in stage.blocks(radix):
            frames.append((plan_frame(stage, rng, radix, block), rng.randrange(GAP_MAX + 1)))

    # Holds of every size up to past H_MIN, behind the largest delay
    largest = {}
    for radix in range(2, stage.max_radix + 1):
        largest[radix] = max(stage.blocks(radix))
    big_radix = max(largest, key=lambda r: (r - 1) * largest[r])
    big_block = largest[big_radix]
    big_delay = (big_radix - 1) * big_block
    small = [plan_frame(stage, rng, 1, 12, 1)]
    for radix in range(2, stage.max_radix + 1):
        small.append(plan_frame(stage, rng, radix, min(stage.blocks(radix)), 1))
    for excess in list(range(1, stage.hold + 3)) + [stage.hold + 9, 3 * stage.hold]:
        for follower in small:
            own = (follower["radix"] - 1) * follower["p"]
            gap = big_delay - own - excess
            if gap < 0:
                continue
            frames.append((plan_frame(stage, rng, big_radix, big_block, 1), rng.randrange(GAP_MAX + 1)))
            frames.append((follower, gap))
            frames.append((plan_frame(stage, rng, 1, 12, 1), 0))

    # Short frames queued behind a long one
    frames.append((plan_frame(stage, rng, big_radix, big_block, 1), 0))
    for _ in range(12):
        frames.append((plan_frame(stage, rng, 1, rng.choice([1, 2, 3, 4, 6, 12]), None), 0))

    # Random mix, with every gap length once more
    gaps = list(range(GAP_MAX + 1))
    rng.shuffle(gaps)
    for index in range(max(count, len(gaps))):
        gap = gaps[index] if index < len(gaps) else rng.choice([0, 0, 0, rng.randrange(GAP_MAX + 1)])
        frames.append((random_frame(stage, rng), gap))
    return frames


def schedule(stage, frames, rng):
    """Slot of arrival, plan push and output window of every frame.

    A frame leaves D_eff + L slots after it arrives. D_eff is its own delay
    (r - 1) P, or the hold that puts its first output right after the previous
    frame's last one, raised to at least H_MIN above its own delay.
    """
    timeline = []
    last_out = -1
    input_free = 0
    push_free = 0
    for number, (plan, gap) in enumerate(frames):
        arrival = input_free + gap
        # Push at least two slots ahead, as the engine always does
        # The stage looks its block size up from the plan at its FIFO head.
        # The engine pushes a plan at its frame's read start, at least the
        # eight slots of stages 1 to 3 ahead of the first sample here.
        push = max(push_free, arrival - rng.randrange(2, 41))
        if number >= stage.depth:
            # Keep at most the plan FIFO depth of frames between plan push and last output
            earliest = timeline[number - stage.depth]["out_end"] + 1
            push = max(push, earliest)
            arrival = max(arrival, push + 2)
        own = (plan["radix"] - 1) * plan["p"]
        need = last_out - (arrival + stage.latency) + 1
        delay = max(own, need)
        if 0 < delay - own < stage.hold:
            delay = own + stage.hold
        out_start = arrival + delay + stage.latency
        out_end = out_start + plan["n"] - 1
        timeline.append(dict(plan=plan, arrival=arrival, push=push, delay=delay, own=own,
                             out_start=out_start, out_end=out_end, id=number % plan_rules.F_MAX))
        last_out = out_end
        input_free = arrival + plan["n"]
        push_free = push + 1
    return timeline


def run_frame(stage, plan, samples):
    radices = [1] * max(plan_rules.STAGES, stage.index + 2)
    radices[0] = plan["p"]
    radices[stage.index] = plan["radix"]
    radices[stage.index + 1] = plan["groups"]
    shifts = [0] * len(radices)
    shifts[stage.index] = plan["shift"]
    entry = dict(radices=radices, shifts=shifts)
    clamp_twiddle = model.Clamp(1)
    clamp_butterfly = model.Clamp(1)
    re = samples[None, :, 0]
    im = samples[None, :, 1]
    _, _, out_re, out_im = model.run_stage(re, im, entry, stage.index, stage.width,
                                           clamp_twiddle, clamp_butterfly)
    saturated = bool(clamp_twiddle.saturated[0] or clamp_butterfly.saturated[0])
    return out_re[0], out_im[0], saturated


def twiddle_words():
    pairs = model.twiddle_pairs()
    words = []
    for k in range(256):
        low = ((pairs[2 * k][1] & 0xFFFF) << 16) | (pairs[2 * k][0] & 0xFFFF)
        high = ((pairs[2 * k + 1][1] & 0xFFFF) << 16) | (pairs[2 * k + 1][0] & 0xFFFF)
        words.append((high << 32) | low)
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", type=int, required=True)
    parser.add_argument("--width", type=int, default=16)
    parser.add_argument("--latency", type=int, required=True)
    parser.add_argument("--hold", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frames", type=int, default=120)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--break-sample", action="store_true",
                        help="flip one expected bit, to see the bench fail")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    stage = Stage(args.stage, args.width, args.latency, args.hold)
    frames = build_sequence(stage, rng, args.frames)
    timeline = schedule(stage, frames, rng)
    slots = timeline[-1]["out_end"] + 64

    stimulus = [[0] * 11 for _ in range(slots)]
    expected = [[0, 0, 0, 0] for _ in range(slots)]
    numpy_rng = np.random.default_rng(args.seed)
    full_scale = 1 << (args.width - 1)
    frame_lines = []
    saturated_frames = 0

    # Fill the slots frame by frame
    for number, frame in enumerate(timeline):
        plan = frame["plan"]
        n = plan["n"]
        amplitude = full_scale if number % 5 == 0 else full_scale // 4
        samples = numpy_rng.integers(-amplitude, amplitude, size=(n, 2), dtype=np.int64)
        out_re, out_im, saturated = run_frame(stage, plan, samples)
        saturated_frames += saturated
        exponents = plan_rules.step_exponents(plan["radix"] * plan["p"])

        row = stimulus[frame["push"]]
        row[0:7] = [1, plan["radix"], plan["p"], plan["shift"], exponents, n, frame["id"]]
        for t in range(n):
            slot = frame["arrival"] + t
            stimulus[slot][7:11] = [1, int(t == 0), int(samples[t, 0]), int(samples[t, 1])]
            out_slot = frame["out_start"] + t
            assert expected[out_slot][0] == 0, "output windows overlap"
            expected[out_slot] = [1, int(t == 0), int(out_re[t]), int(out_im[t])]
        frame_lines.append(f"{frame['arrival']} {frame['out_end']} {frame['id']} {int(saturated)}")

    if args.break_sample:
        middle = timeline[len(timeline) // 2]
        expected[middle["out_start"] + 1][2] ^= 1

    # Write the files for the bench
    args.out.mkdir(parents=True, exist_ok=True)
    with open(args.out / "stimulus.txt", "w") as handle:
        for row in stimulus:
            handle.write(" ".join(str(value) for value in row) + "\n")
    with open(args.out / "expected.txt", "w") as handle:
        for row in expected:
            handle.write(" ".join(str(value) for value in row) + "\n")
    with open(args.out / "frames.txt", "w") as handle:
        handle.write("\n".join(frame_lines) + "\n")
    with open(args.out / "twiddle.txt", "w") as handle:
        handle.write("\n".join(f"{word:016x}" for word in twiddle_words()) + "\n")
    with open(args.out / "config.txt", "w") as handle:
        handle.write(f"{slots} {len(timeline)} {args.latency}\n")

    # Summarize the coverage
    radices = sorted({f["plan"]["radix"] for f in timeline})
    held = [f for f in timeline if f["delay"] > f["own"]]
    raised = [f for f in held if f["delay"] - f["own"] == stage.hold]
    gaps = sorted({gap for _, gap in frames})
    print(f"stage {args.stage}, W = {args.width}: {len(timeline)} frames in {slots} slots, "
          f"radices {radices}, {len(held)} held ({len(raised)} raised to H_MIN), "
          f"gaps {gaps[0]}..{gaps[-1]} ({len(gaps)} lengths), {saturated_frames} saturated")
    blocks = {}
    for f in timeline:
        if f["plan"]["radix"] > 1:
            blocks.setdefault(f["plan"]["radix"], set()).add(f["plan"]["p"])
    for radix, values in sorted(blocks.items()):
        print(f"  radix {radix}: {len(values)} block sizes, {min(values)}..{max(values)}")


if __name__ == "__main__":
    main()
