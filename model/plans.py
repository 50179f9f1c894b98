"""Default plan search."""

import math
import os
import sys

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import dauntless_model as model
from model import plan_rules

HEADROOM = 0.5
SELECTION_FRAMES = 24
SELECTION_SEED = 20240
QPSK_LEVEL = 23170


def gain_entry(n):
    k = 0
    while 2.0 ** k / math.sqrt(n) < 0.5:
        k += 1
    gain = int(math.floor(65536 * 2.0 ** k / math.sqrt(n) + 0.5))
    if gain > 65535:
        raise ValueError(f"gain for N = {n} does not fit 16 bits")
    return k, gain


def table_excess(delay_table):
    """Worst and summed mixed-size excess of a table of delay rows in size order."""
    running = np.maximum.accumulate(delay_table, axis=0)
    excess = running.sum(axis=1) - delay_table.sum(axis=1)
    return int(excess.max()), int(excess.sum())


def search_radices(sizes=None, progress=False):
    """Radix list per size with the smallest mixed-size excess.

    A frame that follows larger ones waits at every stage for the largest delay
    ahead of it, so the rule minimised is the excess of the running maximum
    delays over N0 - 1 for each size N0: first its largest value over the sizes,
    then its sum.
    """
    sizes = sizes or plan_rules.SIZES
    plans = []
    delays = []
    for n in sizes:
        legal = plan_rules.legal_plans(n)
        if not legal:
            raise ValueError(f"no legal plan for N = {n}")
        plans.append(legal)
        delays.append(np.array([plan_rules.stage_delays(plan) for plan in legal], dtype=np.int64))

    # Start from the plans that load the last stages most
    choice = []
    for rows in delays:
        keys = [tuple(row[::-1]) for row in rows]
        choice.append(max(range(len(rows)), key=lambda index: keys[index]))
    table = np.array([rows[index] for rows, index in zip(delays, choice)])
    best = table_excess(table)

    # Replace one size's plan at a time while the excess falls
    improved = True
    while improved:
        improved = False
        for size_index, rows in enumerate(delays):
            for plan_index, row in enumerate(rows):
                saved = table[size_index].copy()
                table[size_index] = row
                score = table_excess(table)
                if score < best:
                    best = score
                    choice[size_index] = plan_index
                    improved = True
                else:
                    table[size_index] = saved
        if progress:
            print(f"plan search pass: worst excess {best[0]}, sum {best[1]}", flush=True)
    return [plans[index][choice[index]] for index in range(len(sizes))]


def sqnr(entry, frames, width=16):
    """SQNR in dB against a unitary double-precision inverse DFT, saturated frames, peak."""
    trace = model.stage_outputs(frames, entry, W=width)
    reference = np.fft.ifft(frames[..., 0] + 1j * frames[..., 1], axis=1) * math.sqrt(entry["n"])
    out = trace["out"][..., 0] + 1j * trace["out"][..., 1]
    result = out * 2.0 ** trace["exponent"][:, None]
    error = np.sum(np.abs(result - reference) ** 2)
    ratio = 10 * math.log10(np.sum(np.abs(reference) ** 2) / error)
    peak = max(int(value.max()) for value in trace["peaks"]) / 2.0 ** (width - 1)
    return ratio, int(trace["saturated"].sum()), peak


def qpsk_frames(n, count, seed):
    rng = np.random.default_rng(seed)
    signs = rng.integers(0, 2, size=(count, n, 2)) * 2 - 1
    return signs * QPSK_LEVEL


def choose_shifts(entry, frames, width=16):
    """Smallest shift per stage that keeps the measured peak under the headroom.

    Every stage keeps the signal as large as it can, because the rounding noise
    of each stage is fixed in LSBs.
    """
    limit = HEADROOM * 2.0 ** (width - 1)
    trial = dict(entry, shifts=[plan_rules.SHIFT_MAX] * plan_rules.STAGES)
    re, im, _ = model.read_out(frames, trial, width, model.Clamp(len(frames)))
    for stage in range(plan_rules.STAGES):
        for shift in range(plan_rules.SHIFT_MAX + 1):
            trial["shifts"][stage] = shift
            clamp = model.Clamp(len(frames))
            _, _, out_re, out_im = model.run_stage(re, im, trial, stage, width, clamp, clamp)

            # The next twiddle can lift one component by up to sqrt(2)
            if stage + 1 < plan_rules.STAGES:
                model.twiddle(out_re, out_im, trial["radices"], stage + 1, width, clamp)
            if clamp.peak.max() <= limit:
                break
        re = out_re
        im = out_im
    return trial["shifts"]


def build_table(progress=True):
    radix_lists = search_radices(progress=progress)
    table = []
    for index, (n, radices) in enumerate(zip(plan_rules.SIZES, radix_lists)):
        k, gain = gain_entry(n)
        entry = dict(n=n, k=k, radices=list(radices), shifts=[0] * plan_rules.STAGES, gain=gain)
        frames = qpsk_frames(n, SELECTION_FRAMES, SELECTION_SEED + index)
        shifts = choose_shifts(entry, frames)
        problem = plan_rules.check_plan(n, list(radices), shifts)
        if problem:
            raise ValueError(f"N = {n}: {problem}")
        table.append(dict(n=n, k=k, radices=list(radices), shifts=shifts, gain=gain))
        if progress:
            print(f"size {index:2d}  N {n:4d}  radices {radices}  shifts {shifts}", flush=True)
    return table


def write_table(table, path):
    lines = [
        "# Default size table",
        "# Generated by model/plans.py, do not edit.",
        "",
        "DEFAULT_PLANS = [",
    ]
    for entry in table:
        lines.append(
            f"    dict(n={entry['n']}, k={entry['k']}, radices={entry['radices']}, "
            f"shifts={entry['shifts']}, gain={entry['gain']}),"
        )
    lines.append("]")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    table = build_table()
    delays = np.array([plan_rules.stage_delays(entry["radices"]) for entry in table])
    worst, total = table_excess(delays)
    print(f"mixed-size excess: worst {worst} slots ({2 * worst} cycles), sum {total} slots")
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "default_plans.py")
    write_table(table, path)
    print(f"wrote {path}")


if __name__ == "__main__":
    main()
