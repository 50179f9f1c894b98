"""Stage limits and plan rules."""

STAGES = 7
N_MIN = 12
N_MAX = 3240
F_MAX = 16
SHIFT_MAX = 3

# Keep the stage limits equal to those of rtl/dft_pkg.sv, which the commit check uses
MAX_RADIX = (5, 5, 5, 3, 3, 3, 4)
CAPACITY = (4, 20, 100, 512, 1024, 1024, 3072)
IS_SRAM = (False, False, False, True, True, True, True)
WORD_SAMPLES = (1, 1, 1, 4, 4, 4, 12)
MARGIN = (0, 0, 0, 64, 64, 64, 96)
P_MIN = (1, 1, 1, 24, 24, 24, 48)
H_MIN = (0, 0, 0, 12, 12, 12, 36)

# Plan FIFO depths, equal to STAGE_PLAN_DEPTH of rtl/dft_pkg.sv. A plan is
# pushed at its frame's read start and waits until the first sample reaches the
# stage. Read starts are at least N_MIN slots apart, and a first sample reaches
# stages 1 to 3 at most PLAN_LEAD slots after its read start, so at most 1, 1
# and 3 plans wait there. Each depth is that count plus one, rounded up to a
# power of two. Up to F_MAX plans wait ahead of the later stages.
PLAN_LEAD = (2, 8, 31)
PLAN_DEPTH = (2, 2, 4, 16, 16, 16, 16)

# Output window FIFO depths of stages 1 to 3, equal to STAGE_WINDOW_DEPTH
WINDOW_DEPTH = (2, 3, 10)


def transform_sizes():
    sizes = set()
    for a in range(12):
        for b in range(8):
            for c in range(5):
                n = 12 * 2 ** a * 3 ** b * 5 ** c
                if n <= N_MAX:
                    sizes.add(n)
    return sorted(sizes)


SIZES = transform_sizes()


def block_sizes(radices):
    blocks = []
    product = 1
    for radix in radices:
        blocks.append(product)
        product *= radix
    return blocks


def step_exponents(q):
    """Exponents of 2, 3 and 5 in Q packed as the plan carries them, {two, three, five}."""
    counts = []
    for factor in (2, 3, 5):
        count = 0
        while q % factor == 0:
            q //= factor
            count += 1
        counts.append(count)
    if q != 1:
        raise ValueError("Q has a factor other than 2, 3 and 5")
    two, three, five = counts
    return (two << 5) | (three << 2) | five


def stage_delays(radices):
    return [(radix - 1) * block for radix, block in zip(radices, block_sizes(radices))]


def check_plan(n, radices, shifts=None):
    """Return None for a legal plan, else a sentence naming the first broken rule."""
    if n < N_MIN or n > N_MAX or n % 12 != 0:
        return f"N = {n} is not a multiple of 12 in {N_MIN}..{N_MAX}"
    if len(radices) != STAGES:
        return f"the plan has {len(radices)} radices instead of {STAGES}"

    product = 1
    for radix in radices:
        product *= radix
    if product != n:
        return f"the radices multiply to {product}, not {n}"

    blocks = block_sizes(radices)
    for stage in range(STAGES):
        radix = radices[stage]
        block = blocks[stage]
        label = f"stage {stage + 1}"
        if radix < 1 or radix > MAX_RADIX[stage]:
            return f"{label}: radix {radix} is outside 1..{MAX_RADIX[stage]}"
        delay = (radix - 1) * block
        if delay + MARGIN[stage] > CAPACITY[stage]:
            return (f"{label}: delay {delay} plus margin {MARGIN[stage]} "
                    f"exceeds capacity {CAPACITY[stage]}")
        if radix > 1 and block < P_MIN[stage]:
            return f"{label}: block size {block} is below the minimum {P_MIN[stage]}"

    if shifts is not None:
        if len(shifts) != STAGES:
            return f"the plan has {len(shifts)} shifts instead of {STAGES}"
        for stage, shift in enumerate(shifts):
            if shift < 0 or shift > SHIFT_MAX:
                return f"stage {stage + 1}: shift {shift} is outside 0..{SHIFT_MAX}"
    return None


def legal_plans(n):
    """Every legal radix list for N, in lexicographic order."""
    plans = []

    def extend(prefix, remaining):
        stage = len(prefix)
        if stage == STAGES:
            if remaining == 1 and check_plan(n, prefix) is None:
                plans.append(tuple(prefix))
            return
        block = 1
        for radix in prefix:
            block *= radix
        for radix in range(1, MAX_RADIX[stage] + 1):
            if remaining % radix:
                continue
            delay = (radix - 1) * block
            if delay + MARGIN[stage] > CAPACITY[stage]:
                continue
            if radix > 1 and block < P_MIN[stage]:
                continue
            extend(prefix + [radix], remaining // radix)

    extend([], n)
    return plans
