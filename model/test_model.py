"""Bit-true model tests."""

import math
import os
import random
import sys

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

import numpy as np

from model import dauntless_model as model
from model import plan_rules
from model import plans

SQNR_LIMIT = 50.0
SQNR_FRAMES = 20
MASK = (1 << 32) - 1


class Saturation:
    def __init__(self):
        self.seen = False

    def clamp(self, value, bits):
        low = -(1 << (bits - 1))
        high = (1 << (bits - 1)) - 1
        if value < low or value > high:
            self.seen = True
            return min(max(value, low), high)
        return value


def rounded(value, shift):
    return (value + (1 << (shift - 1))) >> shift if shift else value


def scalar_twiddle(phase):
    # Written from the octant table, one sample at a time
    octant = phase >> 9
    fraction = phase & 511
    alpha = 512 - fraction if octant % 2 else fraction
    if alpha == 512:
        ca, sa = 11585, 11585
    else:
        ca = math.floor(math.cos(2 * math.pi * alpha / 4096) * 16384 + 0.5)
        sa = math.floor(math.sin(2 * math.pi * alpha / 4096) * 16384 + 0.5)
    return [(ca, sa), (sa, ca), (-sa, ca), (-ca, sa),
            (-ca, -sa), (-sa, -ca), (sa, -ca), (ca, -sa)][octant]


def scalar_butterfly(z, radix, shift, width, saturation):
    if radix in (1, 2, 4):
        if radix == 1:
            sums = [z[0]]
        elif radix == 2:
            sums = [(z[0][0] + z[1][0], z[0][1] + z[1][1]),
                    (z[0][0] - z[1][0], z[0][1] - z[1][1])]
        else:
            (a0, b0), (a1, b1), (a2, b2), (a3, b3) = z
            sums = [(a0 + a1 + a2 + a3, b0 + b1 + b2 + b3),
                    (a0 - b1 - a2 + b3, b0 + a1 - b2 - a3),
                    (a0 - a1 + a2 - a3, b0 - b1 + b2 - b3),
                    (a0 + b1 - a2 - b3, b0 - a1 - b2 + a3)]
        return [(saturation.clamp(rounded(re, shift), width),
                 saturation.clamp(rounded(im, shift), width)) for re, im in sums]

    scale = 1 << 15
    if radix == 3:
        (a0, b0), (a1, b1), (a2, b2) = z
        t1 = (a1 + a2, b1 + b2)
        t2 = (a1 - a2, b1 - b2)
        base = (a0 * scale - t1[0] * (scale // 2), b0 * scale - t1[1] * (scale // 2))
        sums = [((a0 + t1[0]) * scale, (b0 + t1[1]) * scale),
                (base[0] - 28378 * t2[1], base[1] + 28378 * t2[0]),
                (base[0] + 28378 * t2[1], base[1] - 28378 * t2[0])]
    else:
        c1, c2, s1, s2 = 10126, -26510, 31164, 19261
        (a0, b0) = z[0]
        t1 = (z[1][0] + z[4][0], z[1][1] + z[4][1])
        t2 = (z[2][0] + z[3][0], z[2][1] + z[3][1])
        t3 = (z[1][0] - z[4][0], z[1][1] - z[4][1])
        t4 = (z[2][0] - z[3][0], z[2][1] - z[3][1])
        a1 = (a0 * scale + c1 * t1[0] + c2 * t2[0], b0 * scale + c1 * t1[1] + c2 * t2[1])
        a2 = (a0 * scale + c2 * t1[0] + c1 * t2[0], b0 * scale + c2 * t1[1] + c1 * t2[1])
        b1 = (s1 * t3[0] + s2 * t4[0], s1 * t3[1] + s2 * t4[1])
        b2 = (s2 * t3[0] - s1 * t4[0], s2 * t3[1] - s1 * t4[1])
        sums = [((a0 + t1[0] + t2[0]) * scale, (b0 + t1[1] + t2[1]) * scale),
                (a1[0] - b1[1], a1[1] + b1[0]),
                (a2[0] - b2[1], a2[1] + b2[0]),
                (a2[0] + b2[1], a2[1] - b2[0]),
                (a1[0] + b1[1], a1[1] - b1[0])]
    return [(saturation.clamp(rounded(re, 15 + shift), width),
             saturation.clamp(rounded(im, 15 + shift), width)) for re, im in sums]


def scalar_transform(samples, entry, width):
    """A slow sample-by-sample reading of the arithmetic, to check the model against."""
    n = entry["n"]
    radices = entry["radices"]
    saturation = Saturation()

    def requant(value):
        if width <= 16:
            return value
        return saturation.clamp(rounded(value, width - 16), 16) << (width - 16)

    # Normalise, gain and digit-reversed read
    peak = max(max(abs(i), abs(q)) for i, q in samples)
    if peak >= 1 << 14:
        s_norm = 0
    elif peak == 0:
        s_norm = 15
    else:
        s_norm = max(s for s in range(16) if peak * 2 ** s < 2 ** 15)
    blocks = plan_rules.block_sizes(radices)
    stream = []
    for t in range(n):
        index = sum(((t // blocks[s]) % radices[s]) * (n // (blocks[s] * radices[s])) for s in range(7))
        i, q = samples[index]
        stream.append((saturation.clamp(rounded((i << s_norm) * entry["gain"], 32 - width), width),
                       saturation.clamp(rounded((q << s_norm) * entry["gain"], 32 - width), width)))

    for stage in range(7):
        radix = radices[stage]
        block = blocks[stage]
        sram = stage >= 3

        # Twiddle
        if stage > 0:
            product = block * radix
            a = b = c = 0
            rest = product
            while rest % 2 == 0:
                rest //= 2
                a += 1
            while rest % 3 == 0:
                rest //= 3
                b += 1
            while rest % 5 == 0:
                rest //= 5
                c += 1
            divisor = 3 ** b * 5 ** c
            base = (2 ** 43 + divisor) // (2 * divisor)
            step_base = rounded(base, a + 10)
            for t in range(n):
                element = t % block
                block_index = (t // block) % radix
                accumulator = (element * ((block_index * step_base) & MASK)) & MASK
                phase = ((accumulator + 2 ** 19) >> 20) % 4096
                cosine, sine = scalar_twiddle(phase)
                re, im = stream[t]
                z = (saturation.clamp(rounded(re * cosine - im * sine, 14), width),
                     saturation.clamp(rounded(re * sine + im * cosine, 14), width))
                if sram:
                    z = (requant(z[0]), requant(z[1]))
                stream[t] = z

        # Butterfly in place
        span = block * radix
        for group in range(n // span):
            for element in range(block):
                positions = [group * span + i * block + element for i in range(radix)]
                outputs = scalar_butterfly([stream[p] for p in positions], radix,
                                           entry["shifts"][stage], width, saturation)
                for position, value in zip(positions, outputs):
                    if sram:
                        value = (requant(value[0]), requant(value[1]))
                    stream[position] = value

    # Output rounding
    if width > 16:
        out = [(saturation.clamp(rounded(re, width - 16), 16),
                saturation.clamp(rounded(im, width - 16), 16)) for re, im in stream]
    else:
        out = [(re << (16 - width), im << (16 - width)) for re, im in stream]
    exponent = sum(entry["shifts"]) - s_norm - entry["k"]
    return out, exponent, saturation.seen, s_norm


def test_twiddle_table():
    pairs = model.twiddle_pairs()
    assert len(pairs) == 512
    assert pairs[0] == (16384, 0)
    for k, (cosine, sine) in enumerate(pairs):
        angle = 2 * math.pi * k / 4096
        assert abs(cosine - 16384 * math.cos(angle)) <= 0.5
        assert abs(sine - 16384 * math.sin(angle)) <= 0.5


def test_octant_fold():
    cosine, sine = model.twiddle_of_phase(np.arange(4096))
    for phase in range(4096):
        angle = 2 * math.pi * phase / 4096
        assert abs(cosine[phase] - 16384 * math.cos(angle)) <= 0.51, phase
        assert abs(sine[phase] - 16384 * math.sin(angle)) <= 0.51, phase
        assert (cosine[phase], sine[phase]) == scalar_twiddle(phase)


def test_inv_q():
    for entry in model.default_table():
        for block, radix in zip(plan_rules.block_sizes(entry["radices"]), entry["radices"]):
            q = block * radix
            assert abs(model.inv_q(q) - 2 ** 32 / q) <= 1, q
    assert model.inv_q(4) == 2 ** 30
    assert model.INV_Q_BASE[1][0] == 1466015503701


def test_normalisation():
    assert model.normalisation_shift(0) == 15
    assert model.normalisation_shift(1) == 14
    assert model.normalisation_shift(16383) == 1
    assert model.normalisation_shift(16384) == 0
    assert model.normalisation_shift(32768) == 0
    assert model.normalisation_shift(8191) == 2


def test_model_matches_scalar_reading():
    generator = random.Random(31)
    table = model.default_table()
    for n in (12, 60, 108, 300, 972, 1500, 3072, 3240):
        index = plan_rules.SIZES.index(n)
        entry = table[index]
        for width in (14, 16, 18):
            # Mix full-range, QPSK and small inputs to reach saturation and normalisation
            level = generator.choice([32767, 23170, 3000])
            samples = [(generator.randint(-level - 1, level), generator.randint(-level - 1, level))
                       for _ in range(n)]
            out, exponent, saturated, s_norm = scalar_transform(samples, entry, width)
            result = model.transform(samples, index, W=width)
            print(f"  N = {n}, W = {width}, level {level}: saturated {saturated}, s_norm {s_norm}")
            assert result["out"] == out
            assert result["exponent"] == exponent
            assert result["saturated"] == saturated
            assert result["s_norm"] == s_norm


def test_model_matches_scalar_reading_in_saturation():
    # Drop the shifts so that a full-scale tone overflows inside the stages
    table = model.default_table()
    for n, width in ((60, 16), (1500, 18), (324, 14)):
        entry = dict(table[plan_rules.SIZES.index(n)], shifts=[0] * plan_rules.STAGES)
        tone = [(math.floor(32767 * math.cos(2 * math.pi * 5 * t / n)),
                 math.floor(32767 * math.sin(2 * math.pi * 5 * t / n))) for t in range(n)]
        out, exponent, saturated, _ = scalar_transform(tone, entry, width)
        result = model.transform(tone, 0, table=[entry], W=width)
        print(f"  N = {n}, W = {width}, full-scale tone: saturated {saturated}")
        assert saturated
        assert result["saturated"]
        assert result["out"] == out
        assert result["exponent"] == exponent


def test_sqnr_every_size():
    worst = None
    for index, entry in enumerate(model.default_table()):
        frames = plans.qpsk_frames(entry["n"], SQNR_FRAMES, 900 + index)
        ratio, saturated, _ = plans.sqnr(entry, frames, 16)
        if worst is None or ratio < worst[0]:
            worst = (ratio, entry["n"])
        assert saturated == 0, entry["n"]
        assert ratio >= SQNR_LIMIT, (entry["n"], ratio)
    print(f"  lowest SQNR {worst[0]:.2f} dB at N = {worst[1]}")


def test_exponent_restores_scale():
    # A small impulse is normalised on the way in and the exponent undoes it
    table = model.default_table()
    index = plan_rules.SIZES.index(60)
    samples = [(0, 0)] * 60
    samples[0] = (100, -50)
    result = model.transform(samples, index)
    assert result["s_norm"] == 8
    scale = 2.0 ** result["exponent"]
    expected = complex(100, -50) / math.sqrt(60)
    for i, q in result["out"]:
        assert abs(complex(i, q) * scale - expected) < 0.05 * abs(expected)
    assert result["saturated"] is False
    assert table[index]["n"] == 60


def test_saturation_flag():
    # A full-scale constant puts all energy into one output sample
    index = plan_rules.SIZES.index(240)
    result = model.transform([(32767, 32767)] * 240, index)
    assert result["saturated"] is True
    quiet = model.transform([(0, 0)] * 240, index)
    assert quiet["saturated"] is False
    assert quiet["s_norm"] == 15
    assert all(sample == (0, 0) for sample in quiet["out"])


def test_stage_outputs():
    index = plan_rules.SIZES.index(720)
    entry = model.default_table()[index]
    frames = plans.qpsk_frames(720, 1, 5)[0]
    trace = model.stage_outputs(frames, entry)
    assert len(trace["stages"]) == 8
    assert trace["stages"][0] is None
    assert len(trace["peaks"]) == 9
    assert trace["stages"][7].shape == (720,)

    # The last stage output is the port output at W = 16
    last = trace["stages"][7]
    out = trace["out"]
    assert np.array_equal(last.real.astype(np.int64), out[:, 0])
    assert np.array_equal(last.imag.astype(np.int64), out[:, 1])


if __name__ == "__main__":
    from model.testing import run_tests

    run_tests(globals())
