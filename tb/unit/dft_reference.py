"""Bit-exact butterfly and twiddle reference"""

import math

K3 = 28378
C1 = 10126
C2 = -26510
S1 = 31164
S2 = 19261

TABLE_SIZE = 512
DIAGONAL = (11585, 11585)


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


class Clamp:
    """Saturation that remembers whether it acted."""

    def __init__(self, bits):
        self.bits = bits
        self.acted = False

    def __call__(self, value):
        result = sat(value, self.bits)
        if result != value:
            self.acted = True
        return result


def times_j(value):
    return (-value[1], value[0])


def add(a, b):
    return (a[0] + b[0], a[1] + b[1])


def sub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def scale(a, factor):
    return (a[0] * factor, a[1] * factor)


def butterfly(radix, shift, z, width):
    """Return the radix outputs and whether a clamp acted."""
    clamp = Clamp(width)
    if radix in (1, 2, 4):
        if radix == 1:
            sums = [z[0]]
        elif radix == 2:
            sums = [add(z[0], z[1]), sub(z[0], z[1])]
        else:
            sums = [
                add(add(z[0], z[1]), add(z[2], z[3])),
                sub(add(z[0], times_j(z[1])), add(z[2], times_j(z[3]))),
                sub(add(z[0], z[2]), add(z[1], z[3])),
                add(sub(z[0], times_j(z[1])), sub(times_j(z[3]), z[2])),
            ]
        total = shift
    elif radix == 3:
        t1 = add(z[1], z[2])
        t2 = sub(z[1], z[2])
        common = sub(scale(z[0], 1 << 15), scale(t1, 1 << 14))
        rotation = times_j(scale(t2, K3))
        sums = [
            scale(add(z[0], t1), 1 << 15),
            add(common, rotation),
            sub(common, rotation),
        ]
        total = 15 + shift
    elif radix == 5:
        t1 = add(z[1], z[4])
        t2 = add(z[2], z[3])
        t3 = sub(z[1], z[4])
        t4 = sub(z[2], z[3])
        head = scale(z[0], 1 << 15)
        a1 = add(head, add(scale(t1, C1), scale(t2, C2)))
        a2 = add(head, add(scale(t1, C2), scale(t2, C1)))
        b1 = add(scale(t3, S1), scale(t4, S2))
        b2 = sub(scale(t3, S2), scale(t4, S1))
        sums = [
            scale(add(z[0], add(t1, t2)), 1 << 15),
            add(a1, times_j(b1)),
            add(a2, times_j(b2)),
            sub(a2, times_j(b2)),
            sub(a1, times_j(b1)),
        ]
        total = 15 + shift
    else:
        raise ValueError(f"radix {radix}")
    outputs = [(clamp(rnd(re, total)), clamp(rnd(im, total))) for re, im in sums]
    return outputs, clamp.acted


def table_pair(index):
    """Pair `index` of the eighth-wave table, 0 to 512."""
    if index == TABLE_SIZE:
        return DIAGONAL
    angle = 2.0 * math.pi * index / 4096.0
    return (math.floor(math.cos(angle) * 16384 + 0.5), math.floor(math.sin(angle) * 16384 + 0.5))


def inverse_q(q_size):
    """The 32-bit reciprocal of Q = 2^a 3^b 5^c as the plan carries it."""
    a = b = c = 0
    rest = q_size
    while rest % 2 == 0:
        rest //= 2
        a += 1
    while rest % 3 == 0:
        rest //= 3
        b += 1
    while rest % 5 == 0:
        rest //= 5
        c += 1
    if rest != 1:
        raise ValueError(f"Q = {q_size} has another factor")
    odd = 3 ** b * 5 ** c
    # round(2^42 / odd) to the nearest integer, ties cannot occur for odd > 1
    nearest = (2 * (1 << 42) + odd) // (2 * odd)
    return rnd(nearest, a + 10)


def phase_of(element, block, inv_q):
    step = (block * inv_q) % (1 << 32)
    return (element * step) % (1 << 32)


def cos_sin(accumulator, pair=table_pair):
    phi = ((accumulator + (1 << 19)) >> 20) % 4096
    octant = phi >> 9
    fraction = phi & 0x1FF
    alpha = fraction if octant % 2 == 0 else TABLE_SIZE - fraction
    ca, sa = pair(alpha)
    folds = {
        0: (ca, sa),
        1: (sa, ca),
        2: (-sa, ca),
        3: (-ca, sa),
        4: (-ca, -sa),
        5: (-sa, -ca),
        6: (sa, -ca),
        7: (ca, -sa),
    }
    return folds[octant]


def requantize(value, width, clamp):
    if width <= 16:
        return value
    return clamp(rnd(value, width - 16)) << (width - 16)


def twiddle(sample, accumulator, width, requant=False, pair=table_pair):
    """Multiply one sample by the table value at this phase."""
    clamp = Clamp(width)
    cosine, sine = cos_sin(accumulator, pair)
    a, b = sample
    re = clamp(rnd(a * cosine - b * sine, 14))
    im = clamp(rnd(a * sine + b * cosine, 14))
    if requant:
        clamp16 = Clamp(16)
        re = requantize(re, width, clamp16)
        im = requantize(im, width, clamp16)
        clamp.acted = clamp.acted or clamp16.acted
    return (re, im), clamp.acted
