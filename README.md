# Dauntless-DFT

Dauntless-DFT is a streaming inverse-DFT engine for uplink transform precoding.
It takes the 53 sizes N = 12·2^a·3^b·5^c up to 3,240 points, one complex 16-bit
sample every two cycles of a 1.125 GHz clock, and returns the unitary inverse
DFT in natural order with a block exponent. Seven radix-2/3/4/5 stages with
block floating point sit between an input ring of seven SRAMs and an AXI4-Stream
output; software sets it up over APB3. It is one flat block, `dauntless`, in
ASAP7, with 20 SRAMs and a thermal and droop sensor macro.

![Routed layout](runs/routed.png)

## Targets and results

The RTL was frozen at commit cc744aa and changed once after that, in commit
1056fc2, to raise the input headroom (see the specification's section "RTL
freeze"). Layout figures come from the layout of commit 1056fc2 (outline
379.3 x 252.72 µm), built by `make gds` and rebuilt from an empty build folder
at commits 2bb9f4c and f2207ed with the same result. The sign-off figures come
from the seventh whole sign-off run, at commit cd6da76 on that layout, which
gave `SIGNOFF PASS` (runs/2026-12-23-seventh-signoff.rst, figures in
runs/signoff.csv, equal to the fifth and sixth runs'). Commits 91c3480 and
b6b780f changed only the bench, its generated table patterns and the documents
after it, and sign-off's design, bench, coverage and mutants checks passed on
them. `MANTISSA_W` is 14.

| Target | Required | Measured | Source |
|---|---|---|---|
| Clock, setup at SS 0.63 V 100 C, 5% derate | 888.9 ps, slack ≥ 0 | +27.1 ps in sign-off (+17.2 ps in the flow), TNS 0; both modes pass at every corner | `make gds`, sign-off `slack`, `corners` |
| Hold at SS, TT and FF | slack ≥ 0 | +9.9 ps at FF in sign-off (+10.2 ps in the flow) | sign-off `slack` |
| Throughput | 2.0 cycles a sample | 2.000 | bench `workload`, `out_cycles_per_sample` |
| Bench run time | under 40 s for all runs | 35.9 s for the nine runs at b6b780f beside one 4-thread check (34.3 s at b5f9784 on a machine nearly idle; 42 s to 50 s inside sign-off runs that shared the machine) | `tb/run_bench.sh`, sign-off `bench` |
| Input stall, sink ready | ≤ 8 cycles | 0 in the workload, 2 in `review_pairs` | bench `workload`, `review_pairs` |
| Latency from an empty engine | ≤ 4N + 72 cycles | 4N + 54 (margin 18) | bench `workload`, `latency_margin_cycles` |
| SQNR, full-scale QPSK, every size | ≥ 50 dB | 54.4 dB at W = 14 (60.2 dB at W = 16) | `model/`, doc/tables/size_table.rst |
| Utilization, routed | 56% within 1 point | 56.4% (52,507 µm² in a 93,144 µm² core) | `make check_final` |
| Cells | ≤ 153,000 (1.5 × 102,000 planned) | 152,838 counted (153,135 synthesized, 41,575 registers) | sign-off `size` |
| SLVT share | ≤ 35% of cells | 16.3% | `make check_final` |
| Maximum slew | ≤ 0.32 ns | 0.292 ns at SS | sign-off `electrical` |
| Static IR drop | ≤ 3%, ≤ 1.5% at the sensor | 1.16% on VDD and on VSS; 0.27% and 0.28% at the sensor's pins | sign-off `ir`, `make ir` |
| DRC, LVS | clean | DRC: 0 violations on the 198 of 988 windows drawn; 0 on each of ten more draws, 614 windows together (runs/2026-12-22-review-draws.rst). LVS: clean | sign-off `drc`, `lvs` |
| Signals on M1–M7 | M8/M9 power only | met | `make check_final` |
| Scan | 16 chains, flushed | 16 chains of 1,918 to 2,696 flops, all flushed, sensor and SRAM enables low in shift | `make scan` |
| Mutants | 26 of 30 | 26 of 30 by the main bench alone, which is what counts at a release (control 18 of 20); review draws with seeds 2, 3 and 4 catch 27, 28 and 28 | sign-off `mutants` at b6b780f (runs/2026-12-23-seventh-signoff.rst) |
| Coverage | 90% lines and branches | 99.8% and 99.0% | sign-off `coverage` |

## State

Signed off: the seventh whole sign-off run, at commit cd6da76, gave
`SIGNOFF PASS dauntless: 28 passed` (runs/2026-12-23-seventh-signoff.rst). Every
check that applies passed, among them size, bench, coverage, mutants,
equivalence, the register compare, crossings, grid, gate-level simulation,
DRC, LVS, power, static drop, electrical limits, slack, corners, clocks and
routing. The project's own checks in `make signoff` passed with it: the
floorplan and scan check, the scan flush of the 16 chains, the four-state
reset check and the drop at the sensor's pins. Commits 91c3480 and b6b780f
then added bench checks; they change no design file, and the checks that read
the bench passed on them, each on its own: design, bench, coverage and
mutants on both, gate-level simulation on both. No whole run has been made
at b6b780f.

Closed: the specification, interface and review (doc/), the bit-true and cycle
models (model/), the full RTL at full size (rtl/), the self-checking
testbench, whose nine runs pass bit-exactly against the model and check the
SRAM macros' use at their pins in every run (`tb/memory_monitor.sv`, held by the
SRAM models), and the flow from synthesis to GDS: 16 scan chains stitched by
place and flushed on the routed netlist, clock trees for `clk` and `pclk`,
routing on M2 to M7 with no DRC marker, slew and timing repair on extracted
wires with the test inputs free, fill, the GDS merge and the hand-off views,
in an outline derived from the routed area. Every bench run also checks that an
idle engine and a core in reset read no SRAM, and the core reset run checks
that the cycles after a reset do not depend on what came before it. The slow
and fast hand-off timing models were read: the fast one holds the fast
corner's clock-to-output delays.

Open: the four mutants that survive the default draw (1, 7, 10 and 13) keep
the reasons of runs/2026-12-22-mutant-survivors.rst, which rest on reading and
port comparison, not on a proof. Review draws with other seeds found gaps in
the bench, which now have tests (runs/2026-12-22-review-draws.rst,
runs/2026-12-22-fifth-signoff.rst, runs/2026-12-23-seventh-signoff.rst); draws
2, 3 and 4 now pass, and their survivors are read as invisible at the ports,
again without a proof. Beside other runs the bench goes over 40 s (42 s to 50 s were noted inside sign-off runs that shared the machine, 55 s in the seventh whole run). Also open: the mixed-size
latency bound for a burst of more than fourteen 12-point transforms between two
3,240-point ones, which reaches the limit of sixteen transforms in flight
(design review row 13). Listed weaknesses: a twiddle write of word 0 in test
mode changes the pair 0 copy that each twiddle generator keeps in flip-flops
but no SRAM table, so the twiddles must be loaded again after it
(doc/interface.rst, "Test mode"); the DRC check draws 198 of the die's 988
windows, and ten review draws reach 614 together, so the rest of the die has no
DRC result; the SRAM paths are timed with typical views only, and power and
drop are estimates.

## Use

You need the installed sign-off command `signoff`, the synthesis, layout,
simulation and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst), OpenROAD for the layout picture, KLayout's
Python module for the GDS merge, Verilator and Python 3.11 with NumPy.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off's lock, design, bench, coverage and mutants checks, beside the model's tests, synthesis, floorplan, grid and placement, equivalence of the placed netlist, sign-off's early checks, the floorplan and scan check and the four-state reset check |
| `make synth`, `floorplan`, `pdn`, `place`, `cts`, `grt`, `route`, `eco`, `final`, `gds` | One stage each, redone only when an input's content changes |
| `make check_final` | The routed layout against the floorplan and scan targets (utilization, SLVT share, keep-outs, pins, layers, feed points, chains) |
| `make scan` | The scan shift simulation of the routed netlist |
| `make signoff` | The routed checks above, the four-state check, the whole sign-off run with its record, and the drop at the sensor's pins |
| `make picture` | runs/placed.png and runs/routed.png |
| `tb/run_bench.sh` | The nine testbench runs in Verilator, with the SRAM use checks in the SRAM models |
| `make model_tests` | The model's own tests, with the plain runner in model/testing.py |
| `make views` | The hand-off abstract (LEF) and the slow and fast timing models in build/views/ |

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | spec.rst (the plan and specification), interface.rst (ports and registers), design_review.rst |
| model/ | Bit-true model, plan search, cycle model, table generators |
| rtl/ | SystemVerilog, one module per file; dft_plan_pkg.sv is generated by model/gen_rtl_tables.py |
| tb/, tests/ | Top-level testbench, unit benches, scan shift bench, simulation models; vectors generated by tests/gen_cases.py |
| constraints/ | func.sdc and shift.sdc |
| flow/ | Layout stages from floorplan to GDS, with their settings |
| views/ | The sensor macro's LEF and Liberty views |
| signoff/ | Sign-off configuration and locked limits; a failing check that is still open would stand in `signoff/pending`, absent while none is |
| scripts/ | The floorplan and scan check, and the drop check at the sensor |
| tools/ | Everything that names the tools |
| runs/ | Run table, run records, sign-off record and the layout pictures |
