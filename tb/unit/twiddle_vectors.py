#!/usr/bin/env python3
"""Twiddle test stream"""

import argparse
import os
import random
import sys

import dft_reference as ref

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
sys.path.insert(0, ROOT)


def default_stage_plans():
    """(radix, block, length) of stages 2 to 7 of every default plan."""
    from model.default_plans import DEFAULT_PLANS

    plans = set()
    for entry in DEFAULT_PLANS:
        block = 1
        for stage, radix in enumerate(entry["radices"]):
            if stage > 0:
                plans.add((radix, block, entry["n"]))
            block *= radix
    return sorted(plans)


def check_against_model(plans):
    """Compare the reference phase and fold with the model on every default plan."""
    import numpy as np
    from model import dauntless_model as model

    for radix, block, length in plans:
        positions = np.arange(length)
        element = positions % block
        index = (positions // block) % radix
        step = (index * model.inv_q(block * radix)) & model.PHASE_MASK
        accumulator = (element * step) & model.PHASE_MASK
        phase = ((accumulator + (1 << 19)) >> 20) & 4095
        cosine, sine = model.twiddle_of_phase(phase)
        for t in range(length):
            mine = ref.cos_sin(ref.phase_of(t % block, (t // block) % radix, ref.inverse_q(block * radix)))
            if mine != (int(cosine[t]), int(sine[t])):
                raise SystemExit(f"reference and model differ at r={radix} P={block} t={t}")
        if ref.inverse_q(block * radix) != model.inv_q(block * radix):
            raise SystemExit(f"inverse of Q = {block * radix} differs from the model")


def marked_pair(index):
    """A table that differs from the standard one in every pair."""
    cosine, sine = ref.table_pair(index)
    if index == ref.TABLE_SIZE:
        return cosine, sine
    return cosine - 1 - index % 3, sine + index % 5


def random_plans(rng, count):
    plans = []
    for _ in range(count):
        radix = rng.randint(1, 5)
        block = 1
        for _ in range(rng.randint(0, 4)):
            block *= rng.choice([2, 3, 4, 5])
        groups = rng.randint(1, max(1, 200 // (radix * block)))
        plans.append((radix, block, radix * block * groups, None))
    # Steps that no size gives reach the last octant and every rounding case
    for _ in range(count // 3):
        radix = rng.randint(2, 5)
        block = rng.choice([1, 2, 3, 7, 16, 40])
        plans.append((radix, block, radix * block * rng.randint(1, 4), rng.getrandbits(32)))
    # Blocks of one and two reach the frame start cases of the phase registers
    for radix in range(1, 6):
        for block in (1, 2, 3, 8):
            plans.append((radix, block, radix * block * 3, None))
    return plans


def sample(rng, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    style = rng.randrange(5)
    if style == 0:
        return (rng.choice([low, high]), rng.choice([low, high]))
    if style == 1:
        return (rng.randint(-16, 16), rng.randint(-16, 16))
    return (rng.randint(low, high), rng.randint(low, high))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=int, default=16)
    parser.add_argument("--requant", type=int, default=0)
    parser.add_argument("--table", choices=["standard", "marked"], default="standard")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--quick", action="store_true", help="skip the longest default plans")
    parser.add_argument("--wrong", action="store_true", help="truncate the phase in the reference")
    parser.add_argument("folder")
    args = parser.parse_args()

    rng = random.Random(args.seed)
    pair = marked_pair if args.table == "marked" else ref.table_pair
    if args.wrong:
        original = ref.cos_sin
        ref.cos_sin = lambda accumulator, pair=ref.table_pair: original(accumulator - (1 << 19), pair)

    defaults = default_stage_plans()
    if args.table == "standard" and not args.wrong:
        check_against_model(defaults)
        print(f"twiddle_vectors: reference agrees with the model on {len(defaults)} stage plans")
    if args.quick:
        defaults = [plan for plan in defaults if plan[2] <= 600]
    plans = [plan + (None,) for plan in defaults] + random_plans(rng, 60)
    rng.shuffle(plans)

    # Write the table
    with open(os.path.join(args.folder, "table.txt"), "w") as handle:
        for word in range(ref.TABLE_SIZE // 2):
            value = 0
            for lane in range(2):
                cosine, sine = pair(2 * word + lane)
                value |= ((cosine & 0xFFFF) | ((sine & 0xFFFF) << 16)) << (32 * lane)
            handle.write(f"{value:016x}\n")

    # Write the stream, one slot a line
    octants = set()
    diagonal = 0
    saturated = 0
    lines = []
    for radix, block, length, free_step in plans:
        for _ in range(rng.choice([0, 0, 0, 1, 2, 5])):
            lines.append("0 0 0 0 0 0 0 0 0 0")
        inv_q = ref.inverse_q(block * radix) if free_step is None else free_step
        for t in range(length):
            element = t % block
            index = (t // block) % radix
            accumulator = ref.phase_of(element, index, inv_q)
            value = sample(rng, args.width)
            result, clamped = ref.twiddle(value, accumulator, args.width, bool(args.requant), pair)
            phi = ((accumulator + (1 << 19)) >> 20) % 4096
            octants.add(phi >> 9)
            if phi % 1024 == 512:
                diagonal += 1
            saturated += int(clamped)
            first = int(t == 0)
            if first:
                fields = [1, 1, value[0], value[1], radix, block, inv_q]
            else:
                fields = [1, 0, value[0], value[1], rng.randint(0, 7), rng.randint(0, 4095),
                          rng.getrandbits(32)]
            fields += [result[0], result[1], int(clamped)]
            lines.append(" ".join(str(field) for field in fields))
    lines += ["0 0 0 0 0 0 0 0 0 0"] * 4

    with open(os.path.join(args.folder, "stream.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"twiddle_vectors: {len(plans)} frames, {len(lines)} slots, octants {sorted(octants)}, "
          f"{diagonal} samples at 45 degrees, {saturated} saturated, W = {args.width}, "
          f"requant = {args.requant}, table = {args.table}, wrong = {args.wrong}")


if __name__ == "__main__":
    main()
