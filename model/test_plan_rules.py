"""Plan rule and size table tests."""

import math
import os
import re
import sys

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

import numpy as np

from model import cycle_model
from model import dauntless_model
from model import gen_rtl_tables
from model import plan_rules
from model import plans

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def sv_array(text, name):
    match = re.search(name + r"\s*\[[^\]]*\]\s*=\s*'\{([^}]*)\}", text)
    assert match, f"{name} not found"
    return tuple(int(value) for value in match.group(1).split(","))


def test_sizes():
    assert len(plan_rules.SIZES) == 53
    assert plan_rules.SIZES[0] == 12
    assert plan_rules.SIZES[-1] == 3240
    assert plan_rules.SIZES == sorted(plan_rules.SIZES)


def test_rules_match_rtl_constants():
    with open(os.path.join(ROOT, "rtl", "dft_pkg.sv")) as handle:
        text = handle.read()
    assert sv_array(text, "STAGE_MAX_RADIX") == plan_rules.MAX_RADIX
    assert sv_array(text, "STAGE_CAPACITY") == plan_rules.CAPACITY
    assert sv_array(text, "STAGE_P_MIN") == plan_rules.P_MIN
    assert sv_array(text, "STAGE_MARGIN") == plan_rules.MARGIN
    assert sv_array(text, "STAGE_WORD_SAMPLES") == plan_rules.WORD_SAMPLES


def test_check_plan_finds_each_rule():
    cases = [
        (3240, [2, 3, 5, 3, 3, 3, 4], None, None),
        (3250, [2, 3, 5, 3, 3, 3, 4], None, "multiple of 12"),
        (3240, [2, 3, 5, 3, 3, 3], None, "6 radices"),
        (3240, [2, 3, 5, 3, 3, 3, 2], None, "multiply to 1620"),
        (3240, [2, 3, 3, 5, 3, 3, 4], None, "stage 4: radix 5"),
        (3240, [2, 3, 4, 3, 5, 3, 3], None, "stage 5: radix 5"),
        (1500, [5, 5, 5, 2, 2, 3, 1], None, "stage 6: delay 1000"),
        (48, [1, 1, 1, 2, 2, 3, 4], None, "stage 4: block size 1"),
        (144, [3, 4, 1, 1, 1, 1, 12], None, "stage 7: radix 12"),
        (96, [4, 3, 2, 1, 1, 1, 4], None, "stage 7: block size 24"),
        (3240, [2, 3, 5, 3, 3, 3, 4], [0, 0, 0, 0, 0, 0, 4], "shift 4"),
    ]
    for n, radices, shifts, expected in cases:
        problem = plan_rules.check_plan(n, radices, shifts)
        print(f"  N = {n}, radices {radices}: {problem}")
        if expected is None:
            assert problem is None
        else:
            assert problem is not None and expected in problem, problem


def test_every_size_has_legal_plans():
    for n in plan_rules.SIZES:
        legal = plan_rules.legal_plans(n)
        assert legal, n
        for plan in legal:
            assert plan_rules.check_plan(n, list(plan)) is None


def test_default_table_is_legal():
    table = dauntless_model.default_table()
    assert [entry["n"] for entry in table] == plan_rules.SIZES
    for entry in table:
        assert plan_rules.check_plan(entry["n"], entry["radices"], entry["shifts"]) is None
        assert sum(plan_rules.stage_delays(entry["radices"])) == entry["n"] - 1


def test_gain_and_k():
    for entry in dauntless_model.default_table():
        n = entry["n"]
        k = entry["k"]
        assert 2.0 ** k / math.sqrt(n) >= 0.5
        assert 2.0 ** (k - 1) / math.sqrt(n) < 0.5
        assert entry["gain"] == math.floor(65536 * 2.0 ** k / math.sqrt(n) + 0.5)
        assert entry["gain"] <= 65535
        assert 0 <= k <= 7


def test_default_radices_match_search():
    found = plans.search_radices()
    table = dauntless_model.default_table()
    assert [list(plan) for plan in found] == [entry["radices"] for entry in table]


def test_mixed_allowance():
    table = dauntless_model.default_table()
    delays = np.array([plan_rules.stage_delays(entry["radices"]) for entry in table])
    worst, _ = plans.table_excess(delays)
    print(f"  worst mixed-size excess {worst} slots")
    assert cycle_model.delay_excess(table) == worst
    assert cycle_model.mixed_allowance(table) == 2 * (worst + cycle_model.minimum_hold())
    assert worst == 99


def test_rtl_package_is_current():
    with open(gen_rtl_tables.PACKAGE_PATH) as handle:
        text = handle.read()
    assert text == gen_rtl_tables.package_text(dauntless_model.default_table())
    for b in range(7):
        for c in range(4):
            assert f"43'd{round(2 ** 42 / (3 ** b * 5 ** c))}" in text


if __name__ == "__main__":
    from model.testing import run_tests

    run_tests(globals())
