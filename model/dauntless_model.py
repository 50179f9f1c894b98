"""Dauntless-DFT bit-true model.

The model follows the arithmetic section of the specification exactly and is the
reference for the RTL and the testbench.

transform(samples, size_index, tag=0, table=None, W=16)
    samples is a list of N (I, Q) pairs of 16-bit signed integers in natural
    order. table defaults to DEFAULT_TABLE. Returns a dict with
    out (list of N (I, Q) pairs of the output port, natural order),
    exponent (block exponent E, so that x[n] = out[n] * 2**E),
    saturated (True when any clamp acted), s_norm and tag.

stage_outputs(samples, entry, W=16)
    The same transform for one size table entry, with every intermediate
    result: read (gain output in read order), twiddled[s] and stages[s]
    (twiddle and butterfly output of stage s = 1..7 in stream order, as complex
    integer arrays), peaks (largest magnitude before any clamp, per point),
    saturation (per point), out, exponent, s_norm and saturated. samples may
    also be an integer array of shape (frames, N, 2), which runs every frame at
    once and returns arrays with a leading frame axis.

twiddle_pairs()
    The 512 (cos, sin) pairs of the twiddle table, Q2.14.

inv_q(q)
    The 32-bit phase step 2**32 / q of the twiddle accumulator, from the
    INV_Q_BASE constants.

DEFAULT_TABLE
    The 53 default size table entries, each a dict with n, k, radices, shifts
    and gain, in size index order.
"""

import math
from functools import lru_cache

import numpy as np

from model import plan_rules

TWIDDLE_ONE = 16384
TWIDDLE_45 = 11585
K3 = 28378
C1 = 10126
C2 = -26510
S1 = 31164
S2 = 19261
PHASE_MASK = (1 << 32) - 1


def inv_q_base(b, c):
    return (2 ** 42 + 3 ** b * 5 ** c // 2) // (3 ** b * 5 ** c)


INV_Q_BASE = [[inv_q_base(b, c) for c in range(4)] for b in range(7)]


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def exponents(q):
    a = b = c = 0
    while q % 2 == 0:
        q //= 2
        a += 1
    while q % 3 == 0:
        q //= 3
        b += 1
    while q % 5 == 0:
        q //= 5
        c += 1
    if q != 1:
        raise ValueError("Q has a factor other than 2, 3 and 5")
    return a, b, c


def inv_q(q):
    a, b, c = exponents(q)
    return rnd(INV_Q_BASE[b][c], a + 10)


@lru_cache(maxsize=None)
def twiddle_pairs():
    pairs = []
    for k in range(512):
        angle = 2 * math.pi * k / 4096
        pairs.append((math.floor(math.cos(angle) * TWIDDLE_ONE + 0.5),
                      math.floor(math.sin(angle) * TWIDDLE_ONE + 0.5)))
    return tuple(pairs)


def twiddle_of_phase(phase):
    """(cos, sin) for integer phases of 4096 steps a turn, through the octant fold."""
    phase = np.asarray(phase, dtype=np.int64)
    table = np.array(list(twiddle_pairs()) + [(TWIDDLE_45, TWIDDLE_45)], dtype=np.int64)
    octant = phase >> 9
    fraction = phase & 511
    odd = (octant & 1) == 1
    alpha = np.where(odd, 512 - fraction, fraction)
    ca = table[alpha, 0]
    sa = table[alpha, 1]

    # Fold the eighth-wave pair into the octant
    cos_table = [ca, sa, -sa, -ca, -ca, -sa, sa, ca]
    sin_table = [sa, ca, ca, sa, -sa, -ca, -ca, -sa]
    cosine = np.select([octant == o for o in range(8)], cos_table)
    sine = np.select([octant == o for o in range(8)], sin_table)
    return cosine, sine


@lru_cache(maxsize=None)
def read_order(radices):
    n = math.prod(radices)
    blocks = plan_rules.block_sizes(radices)
    t = np.arange(n)
    index = np.zeros(n, dtype=np.int64)
    for radix, block in zip(radices, blocks):
        index += ((t // block) % radix) * (n // (block * radix))
    return index


@lru_cache(maxsize=None)
def stage_twiddles(radices, stage):
    """Per stream position (cos, sin) of stage (0-based), from the phase accumulator."""
    n = math.prod(radices)
    block = plan_rules.block_sizes(radices)[stage]
    radix = radices[stage]
    t = np.arange(n, dtype=np.int64)
    element = t % block
    block_index = (t // block) % radix
    step = (block_index * inv_q(block * radix)) & PHASE_MASK
    accumulator = (element * step) & PHASE_MASK
    phase = ((accumulator + (1 << 19)) >> 20) & 4095
    return twiddle_of_phase(phase)


class Clamp:
    """Saturating clamp that records per frame whether it acted and the peak."""

    def __init__(self, frames):
        self.saturated = np.zeros(frames, dtype=bool)
        self.peak = np.zeros(frames, dtype=np.int64)

    def __call__(self, value, bits, scale=0):
        low = -(1 << (bits - 1))
        high = (1 << (bits - 1)) - 1
        axes = tuple(range(1, value.ndim))
        self.peak = np.maximum(self.peak, np.abs(value).max(axis=axes) << scale)
        self.saturated |= ((value < low) | (value > high)).any(axis=axes)
        return np.clip(value, low, high)


def requantise(value, width, clamp):
    if width <= 16:
        return value
    return clamp(rnd(value, width - 16), 16, width - 16) << (width - 16)


def normalisation_shift(peak):
    if peak >= 1 << 14:
        return 0
    if peak == 0:
        return 15
    shift = 0
    while peak << (shift + 1) < 1 << 15:
        shift += 1
    return shift


def butterfly(z_re, z_im, radix, shift, width, clamp):
    """Radix 1..5 butterfly on block arrays z[i] of shape (frames, groups, P)."""
    if radix in (1, 2, 4):
        y_re = []
        y_im = []
        for q in range(radix):
            sum_re = 0
            sum_im = 0
            for i in range(radix):
                # Multiply by j^(i q) for radix 4, by (-1)^(i q) for radix 2
                turn = (i * q * (4 // radix)) % 4 if radix > 1 else 0
                if turn == 0:
                    sum_re = sum_re + z_re[i]
                    sum_im = sum_im + z_im[i]
                elif turn == 1:
                    sum_re = sum_re - z_im[i]
                    sum_im = sum_im + z_re[i]
                elif turn == 2:
                    sum_re = sum_re - z_re[i]
                    sum_im = sum_im - z_im[i]
                else:
                    sum_re = sum_re + z_im[i]
                    sum_im = sum_im - z_re[i]
            y_re.append(clamp(rnd(sum_re, shift), width))
            y_im.append(clamp(rnd(sum_im, shift), width))
        return y_re, y_im

    if radix == 3:
        t1_re = z_re[1] + z_re[2]
        t1_im = z_im[1] + z_im[2]
        t2_re = z_re[1] - z_re[2]
        t2_im = z_im[1] - z_im[2]
        base_re = (z_re[0] << 15) - (t1_re << 14)
        base_im = (z_im[0] << 15) - (t1_im << 14)
        big = [
            ((z_re[0] + t1_re) << 15, (z_im[0] + t1_im) << 15),
            (base_re - K3 * t2_im, base_im + K3 * t2_re),
            (base_re + K3 * t2_im, base_im - K3 * t2_re),
        ]
    elif radix == 5:
        t1_re = z_re[1] + z_re[4]
        t1_im = z_im[1] + z_im[4]
        t2_re = z_re[2] + z_re[3]
        t2_im = z_im[2] + z_im[3]
        t3_re = z_re[1] - z_re[4]
        t3_im = z_im[1] - z_im[4]
        t4_re = z_re[2] - z_re[3]
        t4_im = z_im[2] - z_im[3]
        a1_re = (z_re[0] << 15) + C1 * t1_re + C2 * t2_re
        a1_im = (z_im[0] << 15) + C1 * t1_im + C2 * t2_im
        a2_re = (z_re[0] << 15) + C2 * t1_re + C1 * t2_re
        a2_im = (z_im[0] << 15) + C2 * t1_im + C1 * t2_im
        b1_re = S1 * t3_re + S2 * t4_re
        b1_im = S1 * t3_im + S2 * t4_im
        b2_re = S2 * t3_re - S1 * t4_re
        b2_im = S2 * t3_im - S1 * t4_im
        big = [
            ((z_re[0] + t1_re + t2_re) << 15, (z_im[0] + t1_im + t2_im) << 15),
            (a1_re - b1_im, a1_im + b1_re),
            (a2_re - b2_im, a2_im + b2_re),
            (a2_re + b2_im, a2_im - b2_re),
            (a1_re + b1_im, a1_im - b1_re),
        ]
    else:
        raise ValueError(f"radix {radix} is not supported")

    y_re = [clamp(rnd(value_re, 15 + shift), width) for value_re, _ in big]
    y_im = [clamp(rnd(value_im, 15 + shift), width) for _, value_im in big]
    return y_re, y_im


def as_frames(samples):
    array = np.asarray(samples, dtype=np.int64)
    single = array.ndim == 2
    if single:
        array = array[None]
    return array, single


def read_out(frames, entry, width, clamp):
    """Normalise and apply the gain, in the digit-reversed read order."""
    peak = np.abs(frames).max(axis=(1, 2))
    s_norm = np.array([normalisation_shift(int(value)) for value in peak], dtype=np.int64)
    order = read_order(tuple(entry["radices"]))
    scaled = frames[:, order, :] << s_norm[:, None, None]
    value = clamp(rnd(scaled * entry["gain"], 32 - width), width)
    return value[:, :, 0], value[:, :, 1], s_norm


def twiddle(re, im, radices, stage, width, clamp):
    cosine, sine = stage_twiddles(tuple(radices), stage)
    z_re = clamp(rnd(re * cosine - im * sine, 14), width)
    z_im = clamp(rnd(re * sine + im * cosine, 14), width)
    return z_re, z_im


def run_stage(re, im, entry, stage, width, clamp_twiddle, clamp_butterfly):
    """Twiddle and butterfly of one stage (0-based) on stream-order arrays."""
    radices = tuple(entry["radices"])
    sram = plan_rules.IS_SRAM[stage]
    if stage > 0:
        re, im = twiddle(re, im, radices, stage, width, clamp_twiddle)
        if sram:
            re = requantise(re, width, clamp_twiddle)
            im = requantise(im, width, clamp_twiddle)
    z_re_stream = re
    z_im_stream = im

    # Split the stream into groups, blocks and elements
    frames = re.shape[0]
    n = re.shape[1]
    radix = radices[stage]
    block = plan_rules.block_sizes(radices)[stage]
    shape = (frames, n // (radix * block), radix, block)
    z_re = [re.reshape(shape)[:, :, i, :] for i in range(radix)]
    z_im = [im.reshape(shape)[:, :, i, :] for i in range(radix)]
    y_re, y_im = butterfly(z_re, z_im, radix, entry["shifts"][stage], width, clamp_butterfly)
    if sram:
        y_re = [requantise(value, width, clamp_butterfly) for value in y_re]
        y_im = [requantise(value, width, clamp_butterfly) for value in y_im]
    out_re = np.stack(y_re, axis=2).reshape(frames, n)
    out_im = np.stack(y_im, axis=2).reshape(frames, n)
    return z_re_stream, z_im_stream, out_re, out_im


def output_stage(re, im, width, clamp):
    if width > 16:
        return clamp(rnd(re, width - 16), 16), clamp(rnd(im, width - 16), 16)
    return re << (16 - width), im << (16 - width)


def stage_outputs(samples, entry, W=16):
    if W < 14 or W > 18:
        raise ValueError("W must be 14 to 18")
    frames, single = as_frames(samples)
    n = entry["n"]
    if frames.shape[1] != n:
        raise ValueError(f"expected {n} samples, got {frames.shape[1]}")
    count = frames.shape[0]

    clamps = [Clamp(count)]
    re, im, s_norm = read_out(frames, entry, W, clamps[0])
    trace = dict(read=re + 1j * im, twiddled=[None], stages=[None])

    # Run the seven stages
    for stage in range(plan_rules.STAGES):
        clamp_twiddle = Clamp(count)
        clamp_butterfly = Clamp(count)
        z_re, z_im, re, im = run_stage(re, im, entry, stage, W, clamp_twiddle, clamp_butterfly)
        clamps.append(clamp_twiddle)
        clamps.append(clamp_butterfly)
        trace["twiddled"].append(z_re + 1j * z_im)
        trace["stages"].append(re + 1j * im)

    clamp_output = Clamp(count)
    out_re, out_im = output_stage(re, im, W, clamp_output)
    clamps.append(clamp_output)

    exponent = sum(entry["shifts"]) - s_norm - entry["k"]
    saturated = np.zeros(count, dtype=bool)
    for clamp in clamps:
        saturated |= clamp.saturated
    trace["peaks"] = [clamps[0].peak] + [
        np.maximum(clamps[2 * stage + 1].peak, clamps[2 * stage + 2].peak)
        for stage in range(plan_rules.STAGES)
    ] + [clamp_output.peak]
    trace["saturation"] = [clamp.saturated for clamp in clamps]
    trace["out"] = np.stack([out_re, out_im], axis=2)
    trace["exponent"] = exponent
    trace["s_norm"] = s_norm
    trace["saturated"] = saturated

    if single:
        for key in ("read", "out", "exponent", "s_norm", "saturated"):
            trace[key] = trace[key][0]
        for key in ("twiddled", "stages"):
            trace[key] = [None] + [value[0] for value in trace[key][1:]]
        trace["peaks"] = [int(value[0]) for value in trace["peaks"]]
        trace["saturation"] = [bool(value[0]) for value in trace["saturation"]]
        trace["exponent"] = int(trace["exponent"])
        trace["s_norm"] = int(trace["s_norm"])
        trace["saturated"] = bool(trace["saturated"])
    return trace


def transform(samples, size_index, tag=0, table=None, W=16):
    table = default_table() if table is None else table
    if size_index < 0 or size_index >= len(table):
        raise ValueError(f"size index {size_index} is not in the table")
    trace = stage_outputs(samples, table[size_index], W=W)
    out = [(int(i), int(q)) for i, q in trace["out"]]
    return dict(out=out, exponent=trace["exponent"], saturated=trace["saturated"],
                s_norm=trace["s_norm"], tag=tag)


def default_table():
    from model.default_plans import DEFAULT_PLANS
    return DEFAULT_PLANS


def __getattr__(name):
    # Load the generated table on first use, so that the plan search can run without it
    if name == "DEFAULT_TABLE":
        return default_table()
    raise AttributeError(name)
