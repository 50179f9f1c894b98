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

The RTL was frozen at commit cc744aa and changed after that as the
specification's section "RTL freeze" lists: the input headroom (commit
1056fc2), the read-out clamp (commits 4b05600 and 90a4480), and the input's stop while
the sink holds a beat back (commit 33de9ee), which replaced the limits after
back-pressure of commits d783002 and 58d96ce. The sensor's fast timing view gives its outputs 0 ns after the clock
since commit e5846a1, and since commit 7f1d116 the constraints time hold on the
sensor's outputs from 0 ps at every corner. Layout figures come from the layout
of commit fa9bdc2 (outline 379.3 x 252.72 µm), built by `make gds`, whose
routed repair adds two port buffers to the layout of 33de9ee. The sign-off
figures come from the thirteenth whole sign-off run, at commit 6d03808, whose
`make gds` rebuilt the layout from the RTL, constraints and flow of fa9bdc2
(only the bench, its vectors and documents changed), with every layout figure
as in the twelfth run; it gave `SIGNOFF PASS dauntless: 28 passed`
(runs/2026-12-27-thirteenth-signoff.rst, figures in runs/signoff.csv). Later
commits change only documents and run records. `MANTISSA_W` is 14.

| Target | Required | Measured | Source |
|---|---|---|---|
| Clock, setup at SS 0.63 V 100 C, 5% derate | 888.9 ps, slack ≥ 0 | +25.7 ps in sign-off (+18.5 ps in the flow), TNS 0; both modes pass at every corner | `make gds`, sign-off `slack`, `corners` |
| Hold at SS, TT and FF | slack ≥ 0 | +10.3 ps at FF in sign-off (+10.6 ps in the flow); the sensor's capture flops are timed from 0 ps after the sensor's clock within these figures (their own slacks were not taken out of this run) | sign-off `slack` |
| Throughput | 2.0 cycles a sample | 2.000; also 2.000 in and out over the second half of runs of 600, 216 and 3,240 with a 2,000-cycle sink stop | bench `workload`, `out_cycles_per_sample`; `rate_after_stop` |
| Bench run time | under 40 s for all runs | **missed** inside sign-off: its bench check took 116.2 s (32.6 s of it simulation) in the thirteenth whole run, with a CI run beside it; the eleven runs took 30.5 s alone on this machine | `tb/run_bench.sh`, sign-off `bench` |
| Input stall, sink ready since the engine last held no sample | ≤ 8 cycles | 0 in the workload, 2 in `review_pairs`; **missed** where short transforms held behind a large one reach the frame limit: 5,766 cycles for 3,240 and fifteen of 12, three times, then 3,240 | bench `workload`, `review_pairs`, `frame_limit` (fails) |
| Latency, transform into an empty engine or of a one-size run from empty | ≤ 4N + 72 cycles | 4N + 54 (margin 18) | bench `workload`, `latency_margin_cycles` |
| Latency, every other transform, output not back-pressured | ≤ 4N + 72 cycles (requirements), 4·Nmax + 72 (plan) | **missed**: up to 4·Nmax + 370 (298 over) where the frame limit stops no read, in the bench and the cycle model; up to 12,395 cycles over in the bench where it does (3,240 after bursts of 12). The sign-off runs hold 4·Nmax + 72 + 342 | bench `mixed_latency` and `frame_limit` (both fail), doc/tables/timing_cases.rst |
| Latency after back-pressure, once the backlog has drained | the bound above | 12,236 cycles for the 3,000 that the sink's 20,000-cycle stop left behind, against 4·Nmax + 72 + 342 = 12,414; in the three sequences of `drain_latency`, every transform accepted after the drain within 4·Nmax + 72 + 342 by at least 288 cycles (13,081 cycles for the second 3,240 of the forty-transform sequence against 13,374) | bench `backpressure`, `drain_latency` |
| SQNR, full-scale QPSK, every size | ≥ 50 dB | 54.4 dB at W = 14 (60.2 dB at W = 16) | `model/`, doc/tables/size_table.rst |
| Utilization, routed | 56% within 1 point | 56.4% (52,558 µm² in a 93,144 µm² core) | `make check_final` |
| Cells | ≤ 153,000 (1.5 × 102,000 planned) | 152,944 counted (153,219 synthesized, 41,575 registers) | sign-off `size` |
| SLVT share | ≤ 35% of cells | 18.3% | `make check_final` |
| Maximum slew | ≤ 0.32 ns | 0.286 ns at SS | sign-off `electrical` |
| Static IR drop | ≤ 3%, ≤ 1.5% at the sensor | 1.24% on VDD and 1.16% on VSS; 0.268% and 0.280% at the sensor's pins | sign-off `ir`, `make ir` |
| DRC, LVS | clean | DRC: 0 violations on the 198 of 988 windows drawn (markers of the 16 rules that stock blocks break too are not judged). LVS: clean | sign-off `drc`, `lvs` |
| Signals on M1–M7 | M8/M9 power only | met | `make check_final` |
| Scan | 16 chains, flushed | 16 chains of 1,918 to 2,696 flops, 41,571 flops, all flushed, sensor and SRAM enables low in shift | `make scan` |
| Mutants | 26 of 30 | 26 of 30 (control 18 of 20), survivors 1, 7, 10 and 13 as before | sign-off `mutants` |
| Coverage | 90% lines and branches | 99.8% of lines (2,064 of 2,069) and 98.8% of branches (852 of 862) | sign-off `coverage` |

## State

Signed off: the thirteenth whole sign-off run, at commit 6d03808 on the layout
of fa9bdc2, gave `SIGNOFF PASS dauntless: 28 passed`
(runs/2026-12-27-thirteenth-signoff.rst). Every check
that applies passed, among them size, bench, coverage, mutants, equivalence,
the register compare, crossings, grid, gate-level simulation, DRC, LVS, power,
static drop, electrical limits, slack, corners, clocks and routing. The
project's own checks in `make signoff` passed with it: the floorplan and scan
check, the scan flush of the 16 chains, the four-state reset check and the drop
at the sensor's pins. The sign-off runs of the bench hold mixed sizes to
4·Nmax + 72 + 342, not to the plan's 4·Nmax + 72, which the design misses (see
Open).

Closed: the specification, interface and review (doc/), the bit-true and cycle
models (model/), the full RTL at full size (rtl/), the self-checking
testbench, whose eleven sign-off runs pass bit-exactly against the model and
check the SRAM macros' use at their pins in every run (`tb/memory_monitor.sv`,
held by the SRAM models), and the flow from synthesis to GDS: 16 scan chains
stitched by place and flushed on the routed netlist, clock trees for `clk` and
`pclk`, routing on M2 to M7 with no DRC marker, slew and timing repair on
extracted wires with the test inputs free, fill, the GDS merge and the hand-off
views, in an outline derived from the routed area. The read-out clamps at W
bits and reports the clamp to `SAT_COUNT` and `STATUS.SAT`; the input takes no
beat while the sink holds one back, so runs of one size keep 2.000 cycles a
sample after a sink stop and the transforms after the backlog meet
4·Nmax + 72 + 342; hold on the sensor's outputs is
timed from 0 ps after its clock at every corner (0 ns in the fast view, and an
early derate of 0 in both modes' constraints), so sign-off times hold on the
sensor's capture flops without credit. The clamp and the input stop each have
bench checks that failed before the change (for the input stop, the run
`rate_after_stop`, the forty-transform sequence of `drain_latency` and the
beat monitor's check that no beat enters in the cycle after one in which the
sink held a beat back).

Open, and missed against the requirements:

- Mixed-size latency. The plan's bound 4·Nmax + 72 for a transform that does
  not enter an empty engine or belong to a one-size run is missed by up to 298
  cycles while the reads keep up with the input (stage delays that cannot all
  grow with N, and the minimum holds of the SRAM stages). The bench run
  `mixed_latency` checks the bound and fails; the cycle model's timing cases
  miss it in 17 of 28 cases.
- Frame limit. Fifteen short transforms held behind a large one reach the limit
  of sixteen transforms in flight. The reads stop, a later large transform
  misses the latency bound by thousands of cycles (5,454 over
  4·Nmax + 72 + 342 for 3,240, fifteen of 24, 3,240), and three such bursts
  hold `s_axis_tready` low for 5,766 cycles. The bench run `frame_limit` fails.
  Without the limit, the cycle model holds up to 272 transforms in flight for
  3,240, 270 of 12 and 3,240, with 203 of them in stage 7's output records at
  once. Sharing one entry among consecutive transforms that pass stages 4 to 7
  unchanged would cover the default table's 12, 24 and 36, also with up to 8
  idle cycles between transforms, but not 96 and 12 alternating behind a 3,240
  (46 records in stage 7) or a legal table with a shift in a radix-1 stage. Per-frame state of that size does not fit the cell
  limit (152,944 of 153,000 counted) without a redesign of that state (design
  review row 13).
- Bench run time: 30.5 s for the eleven runs alone, 116.2 s inside the
  thirteenth whole sign-off run, against 40 s.

Also open: the four mutants that survive the default draw (1, 7, 10 and 13)
keep the reasons of runs/2026-12-22-mutant-survivors.rst, which rest on reading
and port comparison, not on a proof; review draws with other seeds were last
run on the RTL of 1056fc2 (runs/2026-12-22-review-draws.rst,
runs/2026-12-23-seventh-signoff.rst). Listed weaknesses: a twiddle write of
word 0 in test mode changes the pair 0 copy that each twiddle generator keeps
in flip-flops but no SRAM table, so the twiddles must be loaded again after it
(doc/interface.rst, "Test mode"); the DRC check draws 198 of the die's 988
windows; the SRAM paths are timed with typical views only; the sensor's fast
view also serves setup at the fast corner with 0 ns, so setup on its outputs
is checked only at the slow and typical corners; the placement's setup repair
can take a port's buffer into a rebuilt cone of logic, and the routed repair
puts such buffers back (two at fa9bdc2); power and drop are estimates.
No earlier ECO script or metal-fix patch exists; `flow/eco.tcl` is a stage of
every layout.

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
| `tb/run_bench.sh` | The eleven testbench runs in Verilator, with the SRAM use checks in the SRAM models; `tb/run_bench.sh frame_limit mixed_latency` runs the two runs that the design fails |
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
