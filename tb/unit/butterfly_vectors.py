#!/usr/bin/env python3
"""Butterfly test vectors"""

import argparse
import random

import dft_reference as ref


def corner_sets(width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    yield [(high, high)] * 5
    yield [(low, low)] * 5
    yield [(high, low)] * 5
    yield [(low, high), (high, low), (low, high), (high, low), (low, high)]
    yield [(low, low), (high, high), (low, low), (high, high), (low, low)]
    yield [(1, -1), (0, 0), (0, 0), (0, 0), (0, 0)]
    yield [(-1, 1), (1, 0), (0, 1), (-1, 0), (0, -1)]
    yield [(0, 0)] * 5
    # Values that sit on a rounding boundary after the shift
    yield [(3, -3), (-1, 1), (2, -2), (-2, 2), (1, -1)]
    yield [(5, -7), (-3, 3), (0, 0), (0, 0), (0, 0)]


def random_set(rng, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    style = rng.randrange(4)
    if style == 0:
        return [(rng.randint(low, high), rng.randint(low, high)) for _ in range(5)]
    if style == 1:
        limit = 1 << rng.randrange(1, width - 1)
        return [(rng.randint(-limit, limit - 1), rng.randint(-limit, limit - 1)) for _ in range(5)]
    if style == 2:
        edge = [low, low + 1, -1, 0, 1, high - 1, high]
        return [(rng.choice(edge), rng.choice(edge)) for _ in range(5)]
    return [(rng.randint(-8, 8), rng.randint(-8, 8)) for _ in range(5)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--width", type=int, default=16)
    parser.add_argument("--count", type=int, default=400)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--wrong", action="store_true", help="round half down in the reference")
    parser.add_argument("output")
    args = parser.parse_args()

    if args.wrong:
        ref.rnd = lambda value, shift: value if shift == 0 else (value + (1 << (shift - 1)) - 1) >> shift

    rng = random.Random(args.seed)
    lines = []
    for radix in range(1, 6):
        for shift in range(4):
            sets = list(corner_sets(args.width))
            sets += [random_set(rng, args.width) for _ in range(args.count)]
            for z in sets:
                outputs, clamped = ref.butterfly(radix, shift, z, args.width)
                outputs = outputs + [(0, 0)] * (5 - radix)
                # Inputs above the radix are not read, so fill them with noise
                driven = list(z[:radix]) + [
                    (rng.randint(-(1 << (args.width - 1)), (1 << (args.width - 1)) - 1),
                     rng.randint(-(1 << (args.width - 1)), (1 << (args.width - 1)) - 1))
                    for _ in range(5 - radix)
                ]
                fields = [radix, shift]
                fields += [value[0] for value in driven] + [value[1] for value in driven]
                fields += [value[0] for value in outputs] + [value[1] for value in outputs]
                fields.append(int(clamped))
                lines.append(" ".join(str(field) for field in fields))

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"butterfly_vectors: {len(lines)} sets at W = {args.width}, wrong = {args.wrong}")


if __name__ == "__main__":
    main()
