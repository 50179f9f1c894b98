#!/usr/bin/env python3
"""Flop stage test stream"""

import argparse
import os
import random
import re
import sys

import numpy as np

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, ROOT)

from model import dauntless_model as model  # noqa: E402
from model import plan_rules  # noqa: E402
from model.default_plans import DEFAULT_PLANS  # noqa: E402

CAPACITY = {1: 4, 2: 20, 3: 100}
MAX_RADIX = 5


def package_latency(stage):
    """The stage latency in slots from the RTL package."""
    with open(os.path.join(ROOT, "rtl", "dft_pkg.sv")) as handle:
        text = handle.read()
    name = "FLOP_STAGE_TWIDDLE_LATENCY" if stage > 1 else "FLOP_STAGE_LATENCY"
    constants = dict(re.findall(r"localparam int (\w+) = ([^;]+);", text))
    expression = constants[name]
    for key, value in constants.items():
        expression = re.sub(rf"\b{key}\b", value, expression)
    return int(eval(expression, {}))


def legal_blocks(stage):
    blocks = {1}
    for _ in range(stage - 1):
        blocks = {block * radix for block in blocks for radix in range(1, 6)}
    return sorted(blocks)


def factors(block, count):
    """Split a block size into `count` radices of at most 5."""
    if count == 0:
        return [] if block == 1 else None
    for radix in range(5, 0, -1):
        if block % radix == 0:
            rest = factors(block // radix, count - 1)
            if rest is not None:
                return [radix] + rest
    return None


def stage_plans(stage):
    """(radix, block, shift, n) of this stage in the default plans."""
    plans = []
    for entry in DEFAULT_PLANS:
        block = 1
        for index in range(stage - 1):
            block *= entry["radices"][index]
        plans.append((entry["radices"][stage - 1], block, entry["shifts"][stage - 1], entry["n"]))
    return plans


def random_plan(rng, stage):
    while True:
        radix = rng.randint(1, MAX_RADIX)
        block = rng.choice(legal_blocks(stage))
        if (radix - 1) * block <= CAPACITY[stage]:
            break
    group = radix * block
    n = group * rng.randint(max(1, -(-12 // group)), max(2, 240 // group))
    return (radix, block, rng.randint(0, 3), n)


def samples(rng, n, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    style = rng.randrange(4)
    if style == 0:
        return [(rng.randint(low, high), rng.randint(low, high)) for _ in range(n)]
    if style == 1:
        edge = [low, high, low + 1, high - 1]
        return [(rng.choice(edge), rng.choice(edge)) for _ in range(n)]
    limit = 1 << rng.randrange(2, width - 1)
    return [(rng.randint(-limit, limit - 1), rng.randint(-limit, limit - 1)) for _ in range(n)]


def run_model(stage, plan, values, width):
    radix, block, shift, n = plan
    radices = factors(block, stage - 1) + [radix, n // (radix * block)]
    radices += [1] * (7 - len(radices))
    shifts = [0] * 7
    shifts[stage - 1] = shift
    entry = dict(n=n, radices=radices, shifts=shifts)
    frames = np.array([values], dtype=np.int64)
    clamp_twiddle = model.Clamp(1)
    clamp_butterfly = model.Clamp(1)
    _, _, out_re, out_im = model.run_stage(frames[:, :, 0], frames[:, :, 1], entry, stage - 1, width,
                                           clamp_twiddle, clamp_butterfly)
    saturated = bool(clamp_twiddle.saturated[0] or clamp_butterfly.saturated[0])
    return list(zip(out_re[0].tolist(), out_im[0].tolist())), saturated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", type=int, default=1)
    parser.add_argument("--width", type=int, default=16)
    parser.add_argument("--latency", type=int, help="the stage latency in slots, else the package's")
    parser.add_argument("--frames", type=int, default=150)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--wrong", action="store_true", help="hold one slot too long in the reference")
    parser.add_argument("--reset", action="store_true", help="reset the stage in mid-traffic")
    parser.add_argument("folder")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    stage = args.stage
    if args.latency is None:
        args.latency = package_latency(stage)
    capacity = CAPACITY[stage]
    depth = plan_rules.PLAN_DEPTH[stage - 1]
    window_depth = plan_rules.WINDOW_DEPTH[stage - 1]
    lead = plan_rules.PLAN_LEAD[stage - 1]

    # Pick the frames: default plans, random plans, and runs behind the longest delay
    plans = stage_plans(stage)
    plans += [random_plan(rng, stage) for _ in range(args.frames)]
    rng.shuffle(plans)
    longest = max((plan for plan in plans), key=lambda plan: (plan[0] - 1) * plan[1])
    shortest = min((plan for plan in plans), key=lambda plan: ((plan[0] - 1) * plan[1], plan[3]))
    for position in sorted(rng.sample(range(len(plans)), 4), reverse=True):
        plans[position:position] = [longest] + [shortest] * 6

    # Place frames and windows in slots
    slots = {}
    frames = []
    pushes = {}
    totals = dict(saturated=0, held=0)

    def place(segment, cursor):
        placed = []
        previous_end = -1
        for index, plan in enumerate(segment):
            radix, block, shift, n = plan
            own_delay = (radix - 1) * block
            gap = rng.choice([0, 0, 0, 0, 0, 1, 2, 3, 9])
            arrival = cursor + gap
            if index >= window_depth:
                arrival = max(arrival, placed[index - window_depth]["end"] + 1)
            start = max(arrival + own_delay + args.latency, previous_end + (2 if args.wrong else 1))
            if start > arrival + own_delay + args.latency:
                totals["held"] += 1
            end = start + n - 1

            # Push the plan ahead of the first sample, no earlier than the engine can
            # The engine pushes a plan at its frame's read start, at most lead
            # slots before the first sample arrives and at least N_MIN slots
            # after the previous push.
            earliest = max(arrival - lead, cursor - 2 if index == 0 else 0)
            if index >= depth:
                earliest = max(earliest, placed[index - depth]["arrival"] + 1)
            if index > 0:
                earliest = max(earliest, placed[index - 1]["push"] + plan_rules.N_MIN)
            push = rng.randint(earliest, arrival - 1)

            values = samples(rng, n, args.width)
            outputs, saturated = run_model(stage, plan, values, args.width)
            frame = dict(arrival=arrival, start=start, end=end, push=push, id=index % plan_rules.F_MAX,
                         saturated=int(saturated), plan=plan, values=values, outputs=outputs)
            placed.append(frame)
            cursor = arrival + n
            previous_end = end
        return placed

    def record(placed, limit):
        for frame in placed:
            if frame["arrival"] >= limit:
                continue
            radix, block, shift, n = frame["plan"]
            if frame["end"] >= limit:
                frame["saturated"] = -1
            totals["saturated"] += max(frame["saturated"], 0)
            frames.append(frame)
            if frame["push"] < limit:
                pushes[frame["push"]] = (radix, block, shift, plan_rules.step_exponents(radix * block),
                                         n, frame["id"])
            for t in range(n):
                if frame["arrival"] + t < limit:
                    slot = slots.setdefault(frame["arrival"] + t, {})
                    slot["input"] = (1, int(t == 0), frame["values"][t][0], frame["values"][t][1])
                if frame["start"] + t < limit:
                    slot = slots.setdefault(frame["start"] + t, {})
                    if "output" in slot:
                        raise SystemExit("two outputs in one slot")
                    slot["output"] = (1, int(t == 0), frame["outputs"][t][0], frame["outputs"][t][1])

    # A reset in mid-traffic cuts the first half, and the second starts afresh
    reset_slot = -1
    if args.reset:
        half = len(plans) // 2
        first = place(plans[:half], 3)
        middle = first[len(first) // 2]
        reset_slot = middle["arrival"] + middle["plan"][3] // 2
        record(first, reset_slot)
        record(place(plans[half:], reset_slot + 2), 1 << 30)
    else:
        record(place(plans, 3), 1 << 30)
    holds = totals["held"]
    saturated_count = totals["saturated"]

    last = max(max(slots), max(frame["end"] for frame in frames)) + 4
    with open(os.path.join(args.folder, "slots.txt"), "w") as handle:
        for slot in range(last):
            entry = slots.get(slot, {})
            fields = list(entry.get("input", (0, 0, 0, 0)))
            if slot in pushes:
                fields += [1] + list(pushes[slot])
            else:
                fields += [0, 0, 0, 0, 0, 0, 0]
            fields += list(entry.get("output", (0, 0, 0, 0)))
            handle.write(" ".join(str(field) for field in fields) + "\n")
    with open(os.path.join(args.folder, "frames.txt"), "w") as handle:
        for frame in frames:
            handle.write(f"{frame['id']} {frame['arrival']} {frame['end']} {frame['saturated']}\n")
    with open(os.path.join(args.folder, "table.txt"), "w") as handle:
        pairs = model.twiddle_pairs()
        for word in range(256):
            value = 0
            for lane in range(2):
                cosine, sine = pairs[2 * word + lane]
                value |= ((cosine & 0xFFFF) | ((sine & 0xFFFF) << 16)) << (32 * lane)
            handle.write(f"{value:016x}\n")
    with open(os.path.join(args.folder, "latency.txt"), "w") as handle:
        handle.write(f"{args.latency} {reset_slot}\n")
    print(f"stage_flop_vectors: stage {stage}, {len(frames)} frames, {last} slots, {holds} held, "
          f"{saturated_count} saturated, W = {args.width}, capacity {capacity}, reset at slot {reset_slot}, "
          f"wrong = {args.wrong}")


if __name__ == "__main__":
    main()
