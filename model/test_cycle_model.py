"""Slot timing model tests."""

import os
import sys

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import cycle_model
from model import dauntless_model
from model import plan_rules

TABLE = dauntless_model.default_table()
INDEX = {entry["n"]: index for index, entry in enumerate(TABLE)}
L_MIX = cycle_model.mixed_allowance(TABLE)


def run(sizes, **options):
    engine, sink = cycle_model.simulate([INDEX[n] for n in sizes], TABLE, **options)
    return engine, cycle_model.summarise(engine, sink)


def test_empty_engine_latency():
    for n in (12, 300, 1500, 3240):
        engine, summary = run([n])
        frame = engine.frames[0]
        latency = frame.first_valid - frame.first_accept
        print(f"  N = {n}: latency {latency} cycles, bound {4 * n + 72}")
        assert latency <= 4 * n + 72
        assert frame.delays == plan_rules.stage_delays(frame.plan["radices"])
        assert summary["failures"] == []


def test_hold_follows_previous_frame():
    engine, summary = run([3240, 1080])
    first, second = engine.frames
    assert second.output_start == first.output_end + 1
    own = plan_rules.stage_delays(second.plan["radices"])
    for stage in range(plan_rules.STAGES):
        first_end = first.stage_starts[stage] + first.n - 1
        hold = second.delays[stage] - own[stage]
        print(f"  stage {stage + 1}: own delay {own[stage]}, held {hold}")
        assert second.stage_starts[stage] > first_end
        if hold > 0:
            assert second.stage_starts[stage] == first_end + 1 or hold == plan_rules.H_MIN[stage]
    assert summary["failures"] == []


def test_short_hold_rounds_up_to_h_min():
    # Stage 7 of 2,880 is 27 slots shorter than that of 2,916
    engine, _ = run([2916, 2880])
    own = plan_rules.stage_delays(engine.frames[1].plan["radices"])
    assert plan_rules.stage_delays(engine.frames[0].plan["radices"])[6] - own[6] == 27
    assert engine.frames[1].delays[6] == own[6] + plan_rules.H_MIN[6]


def test_frames_leave_in_order_without_overlap():
    engine, summary = run([1800, 1200] * 4 + [3240, 12, 12, 3072])
    for before, after in zip(engine.frames, engine.frames[1:]):
        assert after.output_start > before.output_end
        assert after.first_valid > before.last_pop
    assert summary["inside_gap"] == 0
    assert summary["tready_low"] <= 8


def test_input_limit_holds():
    engine, summary = run([3240] + [12] * 400, sink_windows=[(8000, 20000)])
    limit = 2 * 3240 + cycle_model.INPUT_LIMIT_EXTRA
    print(f"  most samples held {summary['held']}, limit {limit}")
    assert summary["held"] <= limit
    assert summary["ring"] <= cycle_model.RING_SLOTS
    assert summary["tready_low"] > 10000


def test_checks_can_fail():
    # One frame in flight forces bubbles, which the latency and stall checks must see
    _, summary = run([120, 3240, 120, 3240], f_max=1)
    print(f"  failures with one frame in flight: {summary['failures']}")
    assert "4Nmax+72" in summary["failures"]


def test_mixed_excess_shows_as_output_idle():
    # 2,916 behind 3,000 waits 14 slots more than the pair's own delays
    _, summary = run([3000, 2916])
    print(f"  output idle between transforms {summary['between_gap']} cycles, "
          f"over 4*N_max + 72 by {summary['worst_excess']} cycles")
    assert summary["between_gap"] == 28
    assert summary["failures"] == ["4Nmax+72"]
    assert summary["excess"]["4Nmax+72"] == summary["between_gap"] - 18


def test_output_idle_after_short_hold():
    # 120 behind 144 takes the minimum hold in stages 6 and 7
    _, summary = run([144, 120])
    print(f"  output idle between transforms {summary['between_gap']} cycles, "
          f"over 4*N_max + 72 by {summary['worst_excess']} cycles")
    assert summary["between_gap"] == 60
    assert summary["failures"] == ["4Nmax+72"]
    assert summary["excess"]["4Nmax+72"] == summary["between_gap"] - 18


def test_mixed_allowance_includes_minimum_hold():
    hold = cycle_model.minimum_hold()
    excess = cycle_model.delay_excess(TABLE)
    print(f"  delay excess {excess} slots, minimum hold {hold} slots, L_mix {L_MIX} cycles")
    assert hold == sum(plan_rules.H_MIN[3:])
    assert L_MIX == 2 * (excess + hold)

    # The review sequence needs the hold term
    engine, summary = run([1944, 1500, 1944, 1920])
    last = engine.frames[-1]
    latency = last.first_valid - last.first_accept
    print(f"  1,920 after 1,944, 1,500, 1,944: latency {latency} cycles, bound {4 * 1944 + 72 + L_MIX}")
    assert summary["worst_excess"] > 2 * excess
    assert summary["worst_excess"] <= L_MIX
    assert summary["failures"] == ["4Nmax+72"]


def test_allowance_bounds_timing_cases():
    # L_mix bounds the excess over 4*N_max + 72 wherever the frame limit stops no read
    _, results = cycle_model.run_cases(TABLE)
    for name, summary in results:
        if summary["limit_stops"]:
            assert summary["in_flight"] == plan_rules.F_MAX, name
        else:
            assert summary["worst_excess"] <= L_MIX, name
    stopped = [name for name, summary in results if summary["limit_stops"]]
    missed = [name for name, summary in results if "4Nmax+72" in summary["failures"]]
    print(f"  cases that the frame limit stops: {stopped}")
    print(f"  cases over 4*N_max + 72: {len(missed)} of {len(results)}")
    assert stopped == ["3,240 then 270 frames of 12",
                       "Descending sweep of all sizes",
                       "3,240, then 20 frames of 12, then 3,240",
                       "3,240, then 15 frames of 24, then 3,240",
                       "2,880, then 15 frames of 12, then 3,240",
                       "3,240, then 15 frames of 36, then 1,500",
                       "3,240 and 15 frames of 12 three times, then 3,240"]
    assert set(stopped[2:]) <= set(missed)
    assert not set(stopped[:2]) & set(missed)


def test_repeated_short_holds_stay_within_input_limit():
    # Each short hold delays the output for good while the source keeps to the rate
    for repeats in (3, 12):
        sizes = [2916, 1500] + [2916, 2880] * repeats
        _, summary = run(sizes)
        print(f"  {repeats} repeats: tready low {summary['tready_low']} cycles, held over 2*N_max "
              f"{summary['held_over']}, latency above 4*N_max + 72 {summary['worst_excess']} cycles")
        assert "tready" not in summary["failures"]
        assert summary["worst_excess"] <= L_MIX
        needed = cycle_model.input_headroom_needed(TABLE, [INDEX[n] for n in sizes], 150)
        print(f"  passes from a headroom of {needed} samples")
        assert 160 < needed <= cycle_model.INPUT_LIMIT_EXTRA

    # The headroom without the minimum holds stops the source
    _, summary = run([2916, 1500] + [2916, 2880] * 3, limit_extra=160)
    assert "tready" in summary["failures"]


def test_transforms_after_backlog_meet_mixed_bound():
    # An input that keeps taking beats while the sink stops fills the engine to its limit
    misses = 0
    for name, sizes, window in cycle_model.BACKLOG_CASES:
        for stop_with_sink in (False, True):
            _, summary = run(list(sizes), sink_windows=[window], stop_with_sink=stop_with_sink)
            worst = summary["worst_excess"]
            print(f"  {name}, input {'stops' if stop_with_sink else 'runs'} with the sink: "
                  f"{summary['unchecked']} transforms before the drain, "
                  f"latency above 4*N_max + 72 at most {worst} cycles, L_mix {L_MIX}")
            if stop_with_sink:
                assert worst <= L_MIX
            else:
                misses += worst > L_MIX
            assert summary["unchecked"] < len(sizes)
    assert misses == len(cycle_model.BACKLOG_CASES)


def test_rate_after_sink_stop():
    for name, size, count, window in cycle_model.RATE_CASES:
        engine, _ = run([size] * count, sink_windows=[window])
        input_rate, output_rate = cycle_model.second_half_rates(engine)
        print(f"  {name}: input {input_rate:.3f}, output {output_rate:.3f} cycles a sample")
        assert input_rate <= cycle_model.RATE_LIMIT
        assert output_rate <= cycle_model.RATE_LIMIT

    # Idle cycles between transforms show as a lower rate
    engine, _ = run([216] * 20, gaps=[0] + [10] * 19)
    input_rate, output_rate = cycle_model.second_half_rates(engine)
    print(f"  216 with 10 idle cycles between: input {input_rate:.3f}, output {output_rate:.3f}")
    assert input_rate > cycle_model.RATE_LIMIT
    assert output_rate > cycle_model.RATE_LIMIT


def test_defaults():
    assert plan_rules.F_MAX == 16
    assert cycle_model.INPUT_LIMIT_EXTRA == 232
    engine, _ = run([12])
    assert engine.f_max == 16
    assert engine.limit_extra == 232
    assert engine.stop_with_sink

    # The input limits of the RTL package
    import re
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    with open(os.path.join(root, "rtl", "dft_pkg.sv")) as handle:
        text = handle.read()
    match = re.search(r"localparam int INPUT_LIMIT_EXTRA = (\d+);", text)
    assert match and int(match.group(1)) == cycle_model.INPUT_LIMIT_EXTRA


def test_input_stall_is_measured():
    # A tight input limit stops the source behind a large frame
    _, summary = run([12] * 3 + [3240] + [12] * 3, limit_extra=0)
    print(f"  tready low for {summary['tready_low']} cycles")
    assert summary["excess"]["tready"] == summary["tready_low"] - cycle_model.TREADY_LIMIT
    assert summary["excess"]["tready"] > 0
    _, summary = run([12] * 3 + [3240] + [12] * 3)
    assert summary["tready_low"] <= cycle_model.TREADY_LIMIT


def test_small_frames_between_large_ones_hit_frame_limit():
    sizes = [3240] + [12] * 20 + [3240]
    engine, summary = run(sizes)
    miss = summary["excess"]["4Nmax+72"]
    print(f"  missed by {miss} cycles with F_MAX {engine.f_max}")
    assert miss == -summary["mixed_margin"] > 0
    assert engine.max_in_flight == plan_rules.F_MAX
    assert engine.limit_stops > 0

    # The last frame is read only after the first has left the port
    first, last = engine.frames[0], engine.frames[-1]
    assert 2 * last.read_slot > first.last_pop
    needed = cycle_model.frames_in_flight_needed(TABLE, [INDEX[n] for n in sizes], plan_rules.F_MAX)
    print(f"  passes from F_MAX {needed}")
    assert needed == 22
    _, summary = run(sizes, f_max=needed)
    assert summary["failures"] == []


def test_summary_lists_failures():
    import contextlib
    import io

    results = []
    for name, sizes in (("pair", [3240, 1080]), ("run", [3240] + [12] * 20 + [3240])):
        engine, summary = run(sizes)
        merged = cycle_model.merge([summary])
        merged["sink_stalled"] = False
        results.append((name, merged))
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        cycle_model.print_summary(L_MIX, results, plan_rules.F_MAX, cycle_model.INPUT_LIMIT_EXTRA)
    text = output.getvalue()
    print(text)
    miss = results[1][1]["excess"]["4Nmax+72"]
    assert f"FAIL run: 4Nmax+72 missed by {miss}" in text
    assert "FAIL pair" not in text
    assert "1 cases pass, 1 fail" in text


if __name__ == "__main__":
    from model.testing import run_tests

    run_tests(globals())
