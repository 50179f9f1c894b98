"""Latency constant tests."""

import os
import sys
import tempfile

if __package__ in (None, ""):
    sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import cycle_model
from model import dauntless_model
from model import gen_doc_tables
from model import latency

TABLE = dauntless_model.default_table()

PACKAGE = """// Test constants
package dft_pkg;
  localparam int F_MAX = 16;
  localparam int ID_W = $clog2(F_MAX);
  localparam int TWIDDLE_LATENCY = 1;
  localparam int FLOP_STAGE_LATENCY = 2;
  localparam int STAGE_CAPACITY [1:3] = '{4, 20, 100};
endpackage
"""

TOP = """module dauntless
  import dft_pkg::*;
#(
  parameter int MANTISSA_W = 16
) ();
  localparam int W = MANTISSA_W;
  dft_stage_flop #(
    .W          (W),
    .STAGE      (2),
    .HAS_TWIDDLE(1'b1)
  ) u_stage2 (
    .clk (clk)
  );
  dft_stage_flop #(
    .W          (W),
    .STAGE      (1),
    .HAS_TWIDDLE(1'b0)
  ) u_stage1 (
    .clk (clk)
  );
endmodule
"""

FLOP_STAGE = """module dft_stage_flop #(
  parameter int W = 16,
  parameter int STAGE = 1,
  parameter int CAPACITY = dft_pkg::STAGE_CAPACITY[STAGE],
  parameter bit HAS_TWIDDLE = (STAGE > 1)
) ();
  localparam int TWIDDLE_SLOTS = HAS_TWIDDLE ? dft_pkg::TWIDDLE_LATENCY : 0;
  // localparam int LATENCY = 99;
  localparam int LATENCY = TWIDDLE_SLOTS + dft_pkg::FLOP_STAGE_LATENCY + CAPACITY / 100;
endmodule
"""

SEQUENCER = """module dft_sequencer
  import dft_pkg::*;
#(parameter int W = 16) ();
  localparam int LATENCY = 4'(ID_W) + 1;
endmodule
"""


def value(text, names=None):
    names = names or {}

    def lookup(name):
        if name not in names:
            raise latency.Unresolved(name)
        return names[name]

    return latency.Expression(text, lookup).value()


def test_expressions():
    assert value("(A + 2) * 3 - B / 2", dict(A=1, B=5)) == 7
    assert value("A > 1 ? 10 : A == 1 ? 20 : 30", dict(A=1)) == 20
    assert value("$clog2(16) + $clog2(17)") == 9
    assert value("4'd9 + 1'b1 + 8'h10 + 3'(A)", dict(A=2)) == 28
    assert value("-7 / 2 + (-7 % 2)") == -4
    assert value("!A && (1 << 3) >= 8", dict(A=0)) == 1


def test_unknown_names_are_reported():
    for text in ("C + 1", "f(3)", "1 +", "WIDTH'(A) + B", "A[0]"):
        try:
            result = value(text, dict(A=1))
        except latency.Unresolved as problem:
            print(f"  {text}: {problem}")
        else:
            raise AssertionError(f"{text} gave {result}")


def with_rtl(files, action):
    directory = tempfile.mkdtemp()
    for name, text in files.items():
        with open(os.path.join(directory, name), "w") as handle:
            handle.write(text)
    saved = latency.RTL_DIR
    latency.RTL_DIR = directory
    try:
        return action()
    finally:
        latency.RTL_DIR = saved
        latency.load_packages()


def test_latencies_from_sources():
    files = {"dft_pkg.sv": PACKAGE, "dauntless.sv": TOP, "dft_stage_flop.sv": FLOP_STAGE,
             "dft_sequencer.sv": SEQUENCER}
    units, reasons = with_rtl(files, latency.read_units)
    by_name = {unit.name: unit for unit in units}
    for unit in units:
        print(f"  {unit.name}: {unit.slots} slots from {unit.source} {reasons.get(unit.name) or ''}")

    # Instance parameters and package arrays reach the module constants
    assert by_name["Stage 1"].slots == 2
    assert by_name["Stage 2"].slots == 3
    assert by_name["Stage 3"].slots == 4
    assert by_name["Ring read and gain"].slots == 5
    assert not by_name["Stage 2"].placeholder

    # Missing modules and constants fall back to the placeholders
    assert by_name["Stage 4"].placeholder
    assert by_name["Stage 4"].slots == latency.PLACEHOLDER_STAGE[3]
    assert by_name["Output stage, FIFO and port"].placeholder
    assert "dft_output.sv does not exist" in reasons["Output stage, FIFO and port"]


def test_flop_stage_falls_back_to_package():
    files = {"dft_pkg.sv": PACKAGE, "dauntless.sv": TOP}
    units, reasons = with_rtl(files, latency.read_units)
    stage = units[2]
    print(f"  {stage.name}: {stage.slots} slots from {stage.source}")
    assert stage.source == "dft_pkg FLOP_STAGE_LATENCY"
    assert stage.slots == 2
    assert not stage.placeholder
    assert units[3].placeholder


def test_units_within_allowance():
    total = latency.total_cycles()
    for unit in latency.UNITS:
        print(f"  {unit.name}: {unit.cycles} of {unit.allowance} cycles ({unit.source})")
        assert unit.cycles <= unit.allowance
    assert sum(unit.allowance for unit in latency.UNITS) == latency.FIXED_BOUND
    assert total <= latency.FIXED_BOUND


def test_cycle_model_uses_budget():
    assert cycle_model.STAGE_LATENCY == latency.STAGE_LATENCY
    overheads = gen_doc_tables.empty_engine_overhead(TABLE)
    print(f"  latency beyond 4(N - 1): {sorted(overheads)}, budget {latency.total_cycles()}")
    assert overheads == {latency.total_cycles()}


def test_budget_check_sees_a_mismatch():
    saved = cycle_model.PORT_CYCLES
    cycle_model.PORT_CYCLES = saved + 1
    try:
        overheads = gen_doc_tables.empty_engine_overhead(TABLE[:3])
    finally:
        cycle_model.PORT_CYCLES = saved
    assert overheads == {latency.total_cycles() + 1}


if __name__ == "__main__":
    from model.testing import run_tests

    run_tests(globals())
