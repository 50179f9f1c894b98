"""Dauntless-DFT slot timing model."""

import collections
import os
import sys

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import latency
from model import plan_rules

READ_LATENCY = latency.READ_LATENCY
STAGE_LATENCY = latency.STAGE_LATENCY
OUTPUT_LATENCY = latency.OUTPUT_LATENCY
DESCRIPTOR_CYCLES = latency.DESCRIPTOR_CYCLES
PORT_CYCLES = latency.PORT_CYCLES

RING_SLOTS = 7168
INPUT_LIMIT_EXTRA = 160 + sum(plan_rules.H_MIN)
LATENCY_EXTRA = 72
TREADY_LIMIT = 8
FIFO_DEPTH = 16

# The advance request is registered, so one more sample can arrive after it drops
FIFO_RESERVE = 2


def storage_latency(stage):
    # A flip-flop line has L extra entries behind its capacity, an SRAM ring has none
    return STAGE_LATENCY[stage] if plan_rules.IS_SRAM[stage] else 0


class Frame:
    def __init__(self, number, n, plan):
        self.number = number
        self.n = n
        self.plan = plan
        self.first_accept = None
        self.complete = None
        self.n_max = None
        self.from_empty = False
        self.read_slot = None
        self.output_start = None
        self.output_end = None
        self.delays = None
        self.stage_starts = None
        self.first_valid = None
        self.last_pop = None
        self.popped = 0
        self.largest_gap = 0


class Source:
    """Offers frames beat by beat, each beat two cycles after the last one was accepted."""

    def __init__(self, sizes, gaps=None, start=0):
        self.sizes = list(sizes)
        self.gaps = list(gaps) if gaps else [0] * len(self.sizes)
        self.frame = 0
        self.beat = 0
        self.next_offer = start + self.gaps[0] if self.sizes else None

    def offer(self, cycle):
        return self.frame < len(self.sizes) and cycle >= self.next_offer

    def accepted(self, cycle):
        self.beat += 1
        self.next_offer = cycle + 2
        if self.beat == self.sizes[self.frame]:
            self.frame += 1
            self.beat = 0
            if self.frame < len(self.sizes):
                self.next_offer += self.gaps[self.frame]

    def done(self):
        return self.frame >= len(self.sizes)


class Sink:
    """Always ready, except inside the given (start, length) windows of cycles."""

    def __init__(self, windows=()):
        self.windows = list(windows)

    def ready(self, cycle):
        for start, length in self.windows:
            if start <= cycle < start + length:
                return False
        return True

    def resume_cycles(self):
        return [start + length for start, length in self.windows]


class Engine:
    def __init__(self, table, f_max=plan_rules.F_MAX, limit_extra=INPUT_LIMIT_EXTRA, stop_with_sink=True):
        self.table = table
        self.f_max = f_max
        self.limit_extra = limit_extra
        self.stop_with_sink = stop_with_sink
        self.cycle = 0
        self.slot = 0
        self.slot_go = True
        self.tready = True
        self.held = 0
        self.n_max = 0
        self.ring_used = 0
        self.in_flight = 0
        self.frames = []
        self.waiting = collections.deque()
        self.reading = None
        self.scheduled = collections.deque()
        self.fifo = collections.deque()
        self.last_end = [None] * plan_rules.STAGES
        self.arriving = None
        self.arriving_count = 0
        self.last_pop_cycle = None
        self.last_pop_frame = None
        self.beat_waiting = False

        # Records
        self.max_ring = 0
        self.max_held = 0
        self.max_held_over = 0
        self.max_in_flight = 0
        self.max_span = [0] * plan_rules.STAGES
        self.max_fifo = 0
        self.tready_low_run = 0
        self.max_tready_low_run = 0
        self.between_gaps = []
        self.limit_stops = 0

    # Plan and stage timing of a frame whose read starts in this slot
    def schedule(self, frame):
        entry = frame.plan
        radices = entry["radices"]
        own = plan_rules.stage_delays(radices)
        arrival = self.slot + READ_LATENCY
        delays = []
        starts = []
        for stage in range(plan_rules.STAGES):
            latency = STAGE_LATENCY[stage]
            delay = own[stage]
            if self.last_end[stage] is not None:
                need = self.last_end[stage] - (arrival + latency) + 1
                delay = max(delay, need)
            hold = delay - own[stage]
            if plan_rules.IS_SRAM[stage] and 0 < hold < plan_rules.H_MIN[stage]:
                delay = own[stage] + plan_rules.H_MIN[stage]
            start = arrival + delay + latency
            self.last_end[stage] = start + frame.n - 1
            self.max_span[stage] = max(self.max_span[stage], delay + storage_latency(stage))
            delays.append(delay)
            starts.append(start)
            arrival = start
        frame.delays = delays
        frame.stage_starts = starts
        frame.output_start = arrival + OUTPUT_LATENCY
        frame.output_end = frame.output_start + frame.n - 1
        self.scheduled.append(frame)

    def start_read(self):
        if self.reading is not None or not self.waiting:
            return
        frame = self.waiting[0]
        if frame.complete is None or self.cycle < frame.complete + DESCRIPTOR_CYCLES:
            return
        if self.in_flight >= self.f_max:
            self.limit_stops += 1
            return
        self.waiting.popleft()
        self.reading = frame
        frame.read_slot = self.slot
        self.in_flight += 1
        self.max_in_flight = max(self.max_in_flight, self.in_flight)
        self.schedule(frame)

    def accept(self, size_index):
        if self.arriving is None:
            entry = self.table[size_index]
            frame = Frame(len(self.frames), entry["n"], entry)
            frame.first_accept = self.cycle
            frame.from_empty = self.held == 0
            self.n_max = max(self.n_max, frame.n)
            frame.n_max = self.n_max
            self.frames.append(frame)
            self.waiting.append(frame)
            self.arriving = frame
            self.arriving_count = 0
            self.ring_used += 2
        else:
            self.ring_used += 1
        self.held += 1
        self.arriving_count += 1
        if self.arriving_count == self.arriving.n:
            self.arriving.complete = self.cycle
            self.arriving = None

    def pop(self):
        frame, position, ready = self.fifo[0]
        valid = ready if self.last_pop_cycle is None else max(ready, self.last_pop_cycle + 1)
        if position == 0:
            frame.first_valid = valid
            if self.last_pop_frame is not None:
                self.between_gaps.append((self.last_pop_frame, frame, valid - self.last_pop_cycle - 2))
        elif self.last_pop_cycle is not None:
            frame.largest_gap = max(frame.largest_gap, valid - self.last_pop_cycle - 2)
        self.fifo.popleft()
        self.held -= 1
        frame.popped += 1
        frame.last_pop = self.cycle
        self.last_pop_cycle = self.cycle
        self.last_pop_frame = frame
        if frame.popped == frame.n:
            self.in_flight -= 1

    def end_slot(self):
        if self.reading is not None:
            if self.slot == self.reading.read_slot + self.reading.n - 1:
                self.ring_used -= 1 + self.reading.n
                self.reading = None
        if self.scheduled:
            frame = self.scheduled[0]
            if frame.output_start <= self.slot <= frame.output_end:
                self.fifo.append((frame, self.slot - frame.output_start, self.cycle + PORT_CYCLES - 1))
                self.max_fifo = max(self.max_fifo, len(self.fifo))
                if self.slot == frame.output_end:
                    self.scheduled.popleft()
        self.slot += 1

    def step(self, source, sink, size_indices):
        cycle = self.cycle
        first_cycle = cycle % 2 == 0

        # Start a read at a slot boundary
        if first_cycle and self.slot_go:
            self.start_read()

        # Input handshake
        offered = source.offer(cycle)
        if offered and self.tready:
            self.accept(size_indices[source.frame])
            source.accepted(cycle)
            self.tready_low_run = 0
        elif offered:
            self.tready_low_run += 1
            self.max_tready_low_run = max(self.max_tready_low_run, self.tready_low_run)
        else:
            self.tready_low_run = 0

        # Output handshake
        offered_out = bool(self.fifo) and self.fifo[0][2] <= cycle
        if offered_out and sink.ready(cycle):
            self.pop()
        self.beat_waiting = offered_out and not sink.ready(cycle)

        # Advance the pipe and register the next slot's advance
        if not first_cycle:
            if self.slot_go:
                self.end_slot()
            self.slot_go = FIFO_DEPTH - len(self.fifo) > FIFO_RESERVE

        if self.held == 0:
            self.n_max = 0
        self.max_held = max(self.max_held, self.held)
        self.max_held_over = max(self.max_held_over, self.held - 2 * self.n_max)
        self.max_ring = max(self.max_ring, self.ring_used)
        ring_room = self.ring_used + 2 <= RING_SLOTS
        # Take no beat in the cycle after one in which the sink holds a beat back
        limit = 2 * self.n_max + self.limit_extra
        self.tready = self.held + 1 <= limit and ring_room
        if self.stop_with_sink and self.beat_waiting:
            self.tready = False
        self.cycle += 1

    def busy(self):
        return self.held > 0 or self.arriving is not None


def simulate(size_indices, table, gaps=None, sink_windows=(), f_max=plan_rules.F_MAX,
             limit_extra=INPUT_LIMIT_EXTRA, limit_cycles=5_000_000, stop_with_sink=True):
    engine = Engine(table, f_max, limit_extra, stop_with_sink)
    source = Source([table[index]["n"] for index in size_indices], gaps)
    sink = Sink(sink_windows)
    while not source.done() or engine.busy():
        engine.step(source, sink, size_indices)
        if engine.cycle > limit_cycles:
            raise RuntimeError("simulation did not finish")
    return engine, sink


def summarise(engine, sink):
    """Latency margins and check results of one run."""
    resume = sink.resume_cycles()
    drained = None
    if resume:
        last_resume = max(resume)
        # Frames accepted after the backlog held at the resume has left
        held_frames = [frame for frame in engine.frames
                       if frame.first_accept < last_resume and frame.last_pop >= last_resume]
        drained = max(frame.last_pop for frame in held_frames) if held_frames else last_resume

    empty_margin = None
    mixed_margin = None
    worst_excess = None
    unchecked = 0
    run_size = None
    for frame in engine.frames:
        latency = frame.first_valid - frame.first_accept
        if frame.from_empty:
            run_size = frame.n
        elif frame.n != run_size or frame.n_max != run_size:
            run_size = None
        if drained is not None and frame.first_accept <= drained:
            unchecked += 1
            continue
        if run_size is not None:
            margin = 4 * frame.n + LATENCY_EXTRA - latency
            empty_margin = margin if empty_margin is None else min(empty_margin, margin)
        margin = 4 * frame.n_max + LATENCY_EXTRA - latency
        mixed_margin = margin if mixed_margin is None else min(mixed_margin, margin)
        worst_excess = -margin if worst_excess is None else max(worst_excess, -margin)

    inside_gap = max(frame.largest_gap for frame in engine.frames)
    between_gap = max([gap for before, after, gap in engine.between_gaps if after.n <= before.n] or [0])
    spans = list(engine.max_span)

    # Record each broken check with the amount by which it is missed
    excess = {}
    if empty_margin is not None and empty_margin < 0:
        excess["4N+72"] = -empty_margin
    if mixed_margin is not None and mixed_margin < 0:
        excess["4Nmax+72"] = -mixed_margin
    if not sink.windows and engine.max_tready_low_run > TREADY_LIMIT:
        excess["tready"] = engine.max_tready_low_run - TREADY_LIMIT
    if not sink.windows and inside_gap > 0:
        excess["gap in frame"] = inside_gap
    for stage in range(plan_rules.STAGES):
        if spans[stage] > plan_rules.CAPACITY[stage]:
            excess[f"stage {stage + 1} capacity"] = spans[stage] - plan_rules.CAPACITY[stage]
    if engine.max_ring > RING_SLOTS:
        excess["ring"] = engine.max_ring - RING_SLOTS
    if engine.max_in_flight > engine.f_max:
        excess["frames in flight"] = engine.max_in_flight - engine.f_max
    if engine.max_fifo > FIFO_DEPTH:
        excess["output FIFO"] = engine.max_fifo - FIFO_DEPTH

    return dict(
        frames=len(engine.frames),
        cycles=engine.cycle,
        tready_low=engine.max_tready_low_run,
        empty_margin=empty_margin,
        mixed_margin=mixed_margin,
        worst_excess=worst_excess,
        unchecked=unchecked,
        spans=spans,
        ring=engine.max_ring,
        held=engine.max_held,
        held_over=engine.max_held_over,
        in_flight=engine.max_in_flight,
        limit_stops=engine.limit_stops,
        inside_gap=inside_gap,
        between_gap=between_gap,
        fifo=engine.max_fifo,
        excess=excess,
        failures=sorted(excess),
    )


def delay_excess(table):
    """Slots by which the running maximum stage delays exceed the delays of the largest size so far."""
    running = [0] * plan_rules.STAGES
    worst = 0
    for entry in sorted(table, key=lambda item: item["n"]):
        delays = plan_rules.stage_delays(entry["radices"])
        running = [max(old, new) for old, new in zip(running, delays)]
        worst = max(worst, sum(running) - sum(delays))
    return worst


def minimum_hold():
    """Slots that the minimum holds of the SRAM stages can add to one frame."""
    return sum(plan_rules.H_MIN[stage] for stage in range(plan_rules.STAGES) if plan_rules.IS_SRAM[stage])


def mixed_allowance(table):
    """L_mix in cycles: the delay excess plus the minimum hold of every SRAM stage."""
    # A held frame waits at least H_MIN slots in an SRAM stage, even where one slot would do
    return 2 * (delay_excess(table) + minimum_hold())


def standard_cases(table, seed=5):
    import random

    index_of = {entry["n"]: index for index, entry in enumerate(table)}
    largest = index_of[max(index_of)]
    smallest = index_of[min(index_of)]
    every = list(range(len(table)))
    generator = random.Random(seed)
    cases = []

    # Single sizes and runs from an empty engine
    cases.append(("Each size alone from empty", [[index] for index in every], {}))
    cases.append(("Four of each size from empty", [[index] * 4 for index in every], {}))

    # Mixed sequences
    cases.append(("1,800 and 1,200 alternating, 20 frames",
                  [[index_of[1800], index_of[1200]] * 10], {}))
    cases.append(("3,240 and 12 alternating, 20 frames", [[largest, smallest] * 10], {}))
    cases.append(("3,240 then 270 frames of 12", [[largest] + [smallest] * 270], {}))
    cases.append(("Descending sweep of all sizes", [every[::-1]], {}))
    cases.append(("Ascending sweep of all sizes", [every], {}))
    for run in range(3):
        order = every[:]
        generator.shuffle(order)
        cases.append((f"Random order of all sizes ({run + 1})", [order], {}))
    cases.append(("100 random sizes", [[generator.choice(every) for _ in range(100)]], {}))
    cases.append(("3,240, then 20 frames of 12, then 3,240", [[largest] + [smallest] * 20 + [largest]], {}))
    cases.append(("3,240, then 15 frames of 24, then 3,240", [[largest] + [index_of[24]] * 15 + [largest]], {}))
    cases.append(("2,880, then 15 frames of 12, then 3,240", [[index_of[2880]] + [smallest] * 15 + [largest]], {}))
    cases.append(("3,240, then 15 frames of 36, then 1,500",
                  [[largest] + [index_of[36]] * 15 + [index_of[1500]]], {}))
    cases.append(("3,240 and 15 frames of 12 three times, then 3,240",
                  [([largest] + [smallest] * 15) * 3 + [largest]], {}))
    cases.append(("3,240, 3,072, 3,240", [[largest, index_of[3072], largest]], {}))
    cases.append(("3,000, 2,916, 3,000", [[index_of[3000], index_of[2916], index_of[3000]]], {}))
    cases.append(("1,944, 1,500, 1,944, 1,920",
                  [[index_of[1944], index_of[1500], index_of[1944], index_of[1920]]], {}))
    cases.append(("144 then 120", [[index_of[144], index_of[120]]], {}))

    # Repeat short holds, which add up until the input limit stops the source
    cases.append(("2,916, 1,500, then 2,916 and 2,880 three times",
                  [[index_of[2916], index_of[1500]] + [index_of[2916], index_of[2880]] * 3], {}))
    cases.append(("3,240, gap of 120 slots, 3,072",
                  [[largest, index_of[3072]]], dict(gaps=[0, 240])))

    # Sink back-pressure in the middle of random traffic
    traffic = [generator.choice(every) for _ in range(60)]
    for length in (10_000, 20_000):
        cases.append((f"Sink stalled {length:,} cycles, then released",
                      [traffic], dict(sink_windows=[(30_000, length)])))
    cases.append(("2,700 to 3,000, sink stalled 20,000 cycles from cycle 1,086",
                  [[index_of[n] for n in (2700, 900, 384, 3000, 1536, 2592, 1944, 432, 2916, 3000)]],
                  dict(sink_windows=[(1086, 20_000)])))
    for name, sizes, window in BACKLOG_CASES:
        cases.append((name, [[index_of[n] for n in sizes]], dict(sink_windows=[window])))
    return cases


# Transforms that keep the engine at its limit after back-pressure, with a larger one among them
BACKLOG_CASES = (
    ("Thirty sizes from 1,536, sink stalled 20,000 cycles from cycle 451",
     (1536, 324, 96, 288, 432, 2700, 720, 1200, 288, 3072, 720, 960, 240, 180, 120,
      2916, 60, 3072, 3072, 1800, 216, 972, 1920, 1440, 2592, 288, 3240, 144, 576, 1944),
     (451, 20_000)),
    ("Thirty sizes from 180, sink stalled 10,000 cycles from cycle 497",
     (180, 48, 432, 960, 2700, 96, 2304, 240, 3072, 2700, 108, 60, 108, 48, 240,
      36, 180, 24, 144, 432, 1152, 2304, 540, 1296, 288, 96, 180, 96, 432, 1728),
     (497, 10_000)),
    ("Forty sizes from 360, sink stalled 6,804 cycles from cycle 2,669",
     (360, 480, 1500, 2304, 180, 180, 3240, 2304, 384, 3240, 180, 36, 24, 2304, 432, 288, 960, 2304, 120, 192,
      1152, 1152, 1296, 1200, 1800, 900, 960, 1200, 768, 384, 1944, 540, 2304, 432, 288, 1536, 324, 2880, 900, 768),
     (2669, 6804)),
)

# Runs of one size with one sink stop of 2,000 cycles, and the first transform of the second half
RATE_CASES = (
    ("Sixty of 600, sink stalled from cycle 2,895", 600, 60, (2895, 2000)),
    ("150 of 216, sink stalled from cycle 1,359", 216, 150, (1359, 2000)),
    ("Sixteen of 3,240, sink stalled from cycle 13,455", 3240, 16, (13455, 2000)),
)
RATE_LIMIT = 2.01


def second_half_rates(engine):
    """Input and output cycles per sample over the second half of the transforms."""
    frames = engine.frames[len(engine.frames) // 2:]
    samples = sum(frame.n for frame in frames)
    input_rate = (frames[-1].complete - frames[0].first_accept) / (samples - 1)
    output_rate = (frames[-1].last_pop - frames[0].first_valid) / (samples - 1)
    return input_rate, output_rate


def run_cases(table, f_max=plan_rules.F_MAX, limit_extra=INPUT_LIMIT_EXTRA, progress=True):
    l_mix = mixed_allowance(table)
    results = []
    for name, sequences, options in standard_cases(table):
        summaries = []
        for sequence in sequences:
            engine, sink = simulate(sequence, table, f_max=f_max, limit_extra=limit_extra, **options)
            summaries.append(summarise(engine, sink))
        merged = merge(summaries)
        merged["sink_stalled"] = bool(options.get("sink_windows"))
        results.append((name, merged))
        if progress:
            verdict = ", ".join(merged["failures"]) if merged["failures"] else "pass"
            print(f"{name}: {merged['frames']} frames, input stall {merged['tready_low']} cycles, "
                  f"latency margins {merged['empty_margin']} / {merged['mixed_margin']} cycles, "
                  f"{verdict}", flush=True)
    return l_mix, results


def merge(summaries):
    def smallest(key):
        values = [summary[key] for summary in summaries if summary[key] is not None]
        return min(values) if values else None

    def largest(key):
        values = [summary[key] for summary in summaries if summary[key] is not None]
        return max(values) if values else None

    merged = dict(
        frames=sum(summary["frames"] for summary in summaries),
        empty_margin=smallest("empty_margin"),
        mixed_margin=smallest("mixed_margin"),
        worst_excess=largest("worst_excess"),
        unchecked=sum(summary["unchecked"] for summary in summaries),
        limit_stops=sum(summary["limit_stops"] for summary in summaries),
        spans=[max(summary["spans"][stage] for summary in summaries)
               for stage in range(plan_rules.STAGES)],
    )
    excess = {}
    for summary in summaries:
        for check, amount in summary["excess"].items():
            excess[check] = max(amount, excess.get(check, 0))
    merged["excess"] = excess
    merged["failures"] = sorted(excess)
    for key in ("tready_low", "ring", "held", "held_over", "in_flight", "inside_gap", "between_gap", "fifo"):
        merged[key] = largest(key)
    return merged


def worst_figures(results):
    """The worst value of each figure over the cases, with the case it comes from."""
    def pick(key, choose, cases=None):
        found = [(summary[key], name) for name, summary in results
                 if summary[key] is not None and (cases is None or cases(summary))]
        return choose(found, key=lambda item: item[0]) if found else (None, None)

    def free(summary):
        return not summary["sink_stalled"]

    figures = dict(
        tready_low=pick("tready_low", max, free),
        tready_low_stalled=pick("tready_low", max, lambda summary: summary["sink_stalled"]),
        empty_margin=pick("empty_margin", min),
        mixed_margin=pick("mixed_margin", min),
        worst_excess=pick("worst_excess", max),
        between_gap=pick("between_gap", max, free),
        inside_gap=pick("inside_gap", max, free),
        held_over=pick("held_over", max),
        ring=pick("ring", max),
        in_flight=pick("in_flight", max),
        fifo=pick("fifo", max),
    )
    figures["spans"] = [max(summary["spans"][stage] for _, summary in results)
                        for stage in range(plan_rules.STAGES)]
    figures["failures"] = [(name, check, amount) for name, summary in results
                           for check, amount in sorted(summary["excess"].items())]
    return figures


def frames_in_flight_needed(table, size_indices, start, limit=64):
    """Smallest F_MAX at which the frame limit stops no read of a sequence, or None."""
    for f_max in range(start, limit + 1):
        engine, _ = simulate(size_indices, table, f_max=f_max)
        if engine.limit_stops == 0:
            return f_max
    return None


def input_headroom_needed(table, size_indices, start, limit=1000):
    """Smallest input limit headroom at which a sequence keeps tready within its limit, or None."""
    for extra in range(start, limit + 1):
        engine, sink = simulate(size_indices, table, limit_extra=extra)
        summary = summarise(engine, sink)
        if "tready" not in summary["failures"]:
            return extra
    return None


def short_hold_search(table, limit_extra=INPUT_LIMIT_EXTRA, repeats=6, smallest=600):
    """Longest tready stall over the sequences A, B, then A and C repeated, with C just below A.

    A runs over the sizes from smallest up, C over the three sizes below A and B over every size, which
    repeats a short hold at the SRAM stages after every pair.
    """
    worst = (0, None)
    sizes = [entry["n"] for entry in table]
    for large in range(len(table)):
        if sizes[large] < smallest:
            continue
        for near in range(max(0, large - 3), large):
            for other in range(len(table)):
                sequence = [large, other] + [large, near] * repeats
                engine, _ = simulate(sequence, table, limit_extra=limit_extra)
                if engine.max_tready_low_run > worst[0]:
                    worst = (engine.max_tready_low_run, [sizes[index] for index in sequence[:4]])
    return worst


def sink_stop_search(table, count=1080, length=40):
    """Smallest margin to 4 N_max + 72 + L_mix after the drain, over random sequences with one sink stop.

    Sequence k draws its sizes, the stop's first cycle (0 to 39,999) and its length (1 to 20,000) from a
    generator seeded with k.
    """
    import random

    l_mix = mixed_allowance(table)
    worst = None
    for seed in range(count):
        generator = random.Random(seed)
        sequence = [generator.randrange(len(table)) for _ in range(length)]
        window = (generator.randrange(0, 40_000), generator.randint(1, 20_000))
        engine, sink = simulate(sequence, table, sink_windows=[window])
        margin = summarise(engine, sink)["mixed_margin"]
        if margin is not None and (worst is None or margin + l_mix < worst[0]):
            worst = (margin + l_mix, seed, window)
        if (seed + 1) % 120 == 0:
            print(f"{seed + 1} sequences, smallest margin {worst[0]} cycles", flush=True)
    return worst


def print_summary(l_mix, results, f_max, limit_extra):
    figures = worst_figures(results)
    placeholders = [unit.name.split(",")[0].lower() for unit in latency.UNITS if unit.placeholder]

    def line(label, key, unit="cycles"):
        value, name = figures[key]
        print(f"{label}: {value} {unit} ({name})")

    print(f"F_MAX {f_max}, input limit 2*N_max + {limit_extra}, output FIFO {FIFO_DEPTH}, ring {RING_SLOTS} slots")
    print(f"fixed latency {latency.total_cycles()} cycles of {latency.FIXED_BOUND}"
          f" (placeholders: {', '.join(placeholders) if placeholders else 'none'})")
    print(f"L_mix {l_mix} cycles")
    line("longest tready low, source at rate", "tready_low")
    line("longest tready low, sink stalled", "tready_low_stalled")
    line("smallest margin to 4N+72", "empty_margin")
    line("smallest margin to 4*N_max+72", "mixed_margin")
    line("largest latency above 4*N_max+72", "worst_excess")
    line("longest output idle between transforms", "between_gap")
    line("longest output gap inside a transform", "inside_gap")
    line("most samples held above 2*N_max", "held_over", "samples")
    line("most ring slots used", "ring", "slots")
    line("most frames in flight", "in_flight", "frames")
    line("most output FIFO entries", "fifo", "entries")
    print("stage delay line use: " + ", ".join(
        f"{stage + 1}: {figures['spans'][stage]}/{plan_rules.CAPACITY[stage]}"
        for stage in range(plan_rules.STAGES)))
    for name, check, amount in figures["failures"]:
        print(f"FAIL {name}: {check} missed by {amount}")
    failed = len({name for name, _, _ in figures["failures"]})
    print(f"{len(results) - failed} cases pass, {failed} fail")


def main():
    import argparse

    from model import dauntless_model

    parser = argparse.ArgumentParser(description="Run the timing cases on the default plans.")
    parser.add_argument("--f-max", type=int, default=plan_rules.F_MAX)
    parser.add_argument("--limit-extra", type=int, default=INPUT_LIMIT_EXTRA)
    parser.add_argument("--summary", action="store_true", help="print only the worst figures")
    parser.add_argument("--search", action="store_true", help="search repeated short holds for input stalls")
    parser.add_argument("--stop-search", action="store_true",
                        help="latency after the drain in random sequences with one sink stop")
    arguments = parser.parse_args()
    if arguments.stop_search:
        margin, seed, window = sink_stop_search(dauntless_model.default_table())
        print(f"smallest margin to 4*N_max + 72 + L_mix after the drain: {margin} cycles "
              f"(sequence {seed}, sink stopped {window[1]} cycles from cycle {window[0]})")
        return
    if arguments.search:
        stall, sequence = short_hold_search(dauntless_model.default_table(), arguments.limit_extra)
        start = "none" if sequence is None else ", ".join(f"{size:,}" for size in sequence)
        print(f"headroom {arguments.limit_extra}: longest tready stall {stall} cycles (sequence starting {start})")
        return
    allowance, results = run_cases(dauntless_model.default_table(), arguments.f_max,
                                   arguments.limit_extra, progress=not arguments.summary)
    if arguments.summary:
        print_summary(allowance, results, arguments.f_max, arguments.limit_extra)
        return
    failed = [name for name, summary in results if summary["failures"]]
    print(f"L_mix {allowance} cycles, {len(results) - len(failed)} cases pass, {len(failed)} fail")


if __name__ == "__main__":
    main()
