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

The RTL is frozen at commit cc744aa (see the specification's section "RTL
freeze"). Layout figures come from the layout of commit ed83cd2 (RTL cc744aa,
outline 379.3 x 252.72 µm), built by `make gds`, and the sign-off figures from
the whole sign-off run on that layout, recorded in runs/signoff.csv and
runs/2026-12-21-first-signoff.rst. `MANTISSA_W` is 14.

| Target | Required | Measured | Source |
|---|---|---|---|
| Clock, setup at SS 0.63 V 100 C, 5% derate | 888.9 ps, slack ≥ 0 | +33.6 ps in sign-off (+26.1 ps in the flow), TNS 0; both modes pass at every corner | `make gds`, sign-off `slack`, `corners` |
| Hold at SS, TT and FF | slack ≥ 0 | +10.1 ps at FF in sign-off (+10.4 ps in the flow) | sign-off `slack` |
| Throughput | 2.0 cycles a sample | 2.000 | bench `workload`, `out_cycles_per_sample` |
| Input stall, sink ready | ≤ 8 cycles | 0 | bench `workload`, `stall_cycles_max` |
| Latency from an empty engine | ≤ 4N + 72 cycles | 4N + 54 (margin 18) | bench `workload`, `latency_margin_cycles` |
| SQNR, full-scale QPSK, every size | ≥ 50 dB | 54.4 dB at W = 14 (60.2 dB at W = 16) | `model/`, doc/tables/size_table.rst |
| Utilization, routed | 56% within 1 point | 56.4% (52,501 µm² in a 93,144 µm² core) | `make check_final` |
| Cells | ≤ 153,000 (1.5 × 102,000 planned) | 152,792 counted (153,123 synthesized, 41,575 registers) | sign-off `size` |
| SLVT share | ≤ 35% of cells | 11.6% | `make check_final` |
| Maximum slew | ≤ 0.32 ns | 0.51 ns at SS on 44 scan-enable pins: open | sign-off `electrical` |
| Static IR drop | ≤ 3%, ≤ 1.5% at the sensor | 4.81% on VDD and 7.55% on VSS; 1.59% on VDD and 1.03% on VSS at the sensor: open | sign-off `ir`, `make ir` |
| DRC, LVS | clean | clean | sign-off `drc`, `lvs` |
| Signals on M1–M7 | M8/M9 power only | met | `make check_final` |
| Scan | 16 chains, flushed | 16 chains of 1,918 to 2,696 flops, all flushed, sensor and SRAM enables low in shift | `make scan` |
| Mutants | 26 of 30 | 25 of 30: open | sign-off `mutants` |
| Coverage | 90% lines and branches | passed | sign-off `coverage` |

## State

Closed: the specification, interface and review (doc/), the bit-true and cycle
models (model/), the full RTL at full size (rtl/), frozen at cc744aa, the
self-checking testbench, whose nine runs pass bit-exactly against the model,
and the flow from synthesis to GDS: 16 scan chains stitched by place and
flushed on the routed netlist, clock trees for `clk` and `pclk`, routing on M2
to M7 with no DRC marker, repair on extracted wires, fill and the GDS merge, in
an outline derived from the routed area. The whole sign-off run on that
layout passed size, bench, coverage, equivalence, crossings, grid, gate-level
simulation, placement, macros, routing, DRC, LVS, power, parasitics, slack,
corners, clocks and the constraint checks (24 checks passed).

Open, each with its figure and cause in `signoff/pending` and the run record
runs/2026-12-21-first-signoff.rst: the slew of the scan enable tree (0.51 ns
against 0.32 ns on 44 pins at SS); the mutants bar (25 of 30 caught, 26
needed, the survivors showing at no port); the register compare of the
butterflies, which passed alone once they were listed under `[[retimed]]`;
and the static drop (4.81% on VDD and 7.55% on VSS against 3%, and 1.59% at the sensor's VDD against 1.5%), for which the feed points and the upper mesh must be denser. The mixed-size latency allowance does not yet include the SRAM
stages' minimum hold, and a burst of more than fourteen 12-point transforms
between two 3,240-point ones misses the mixed-size latency bound (review rows
13, 16 and 22). The design is not signed off.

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
| `tb/run_bench.sh` | The nine testbench runs in Verilator |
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
| signoff/ | Sign-off configuration, locked limits and the open items |
| scripts/ | The floorplan and scan check, and the drop check at the sensor |
| tools/ | Everything that names the tools |
| runs/ | Run table, run records, sign-off record and the layout pictures |
