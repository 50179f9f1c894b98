Ninth whole sign-off run: hold on the sensor's outputs from 0 ps at every corner
=================================================================================

One change to the sign-off inputs, the layout rebuilt from it, and the whole
sign-off run again. The RTL is that of 90a4480.

Hold on the sensor's outputs
----------------------------

The slow and typical Liberty views of the sensor give 0.300 ns as the only
clock-to-output of ``TEMP``, ``VALID`` and ``DROOP``, for hold as well as for
setup. With the early derate of 0.90 that the constraints gave the sensor, hold
at SS and TT on the ``pclk`` flops of the sensor interface that capture those
outputs (``temp_code``, ``temp_valid``, ``droop_flag``) started from 270 ps after
the edge, a figure that the requirements never give: they state only that the
outputs are valid 300 ps after the edge. Commit 7f1d116 gives the sensor an
early derate of 0 in the functional and shift constraints, so hold at every
corner starts from 0 ps, while setup keeps 0.300 ns with the late derate of
1.10. The SRAMs keep their derates of 0.90 and 1.10 on lines of their own, and
the fast view keeps its 0 ns. The comments of the three views and of the
constraints state this.

Worst hold slack on those capture flops, all at ``temp_code[5]`` from
``TEMP[5]``:

======  =============================  =============================
Corner  Before, early derate 0.90      After, early derate 0
======  =============================  =============================
SS      +356.3 ps (1)                  +88.2 ps
TT      not timed                      +61.4 ps
FF      +44.3 ps (1)                   +46.2 ps
======  =============================  =============================

(1) Timed on the routed layout of 90a4480 in the flow's tool, one corner loaded,
with propagated clocks and the routed parasitics; the same timing with the new
constraints read +86.3 ps at SS. The other figures are the sign-off run's
(``slack``, functional mode; the shift mode reads the same). No repair was
needed.

Before the whole run, ``signoff run --only sdc,exceptions`` on the layout of
90a4480 with the new constraints passed both checks (21 and 3 items), so the
early derate of 0 is accepted by the constraint checks.

Layout
------

The constraints are an input of every layout stage, so ``make gds`` redid the
layout from the floorplan on, with the netlist of 90a4480 taken from the build
folder. The routed DEF came out byte for byte the same as that of 90a4480, and
so did the flow's figures: setup +10.70 ps at SS, hold +10.37 ps at FF, 52,492
µm² of area, no detailed routing violation.

Whole run
---------

``make signoff SIGNOFF_JOBS=10`` ran at commit 7f1d116. Its own checks passed
first: the floorplan and scan check, the scan flush (16 chains, 41,574 flops,
2,772 cycles) and the four-state reset check.
The sign-off command took 16,023 s.

The verdict was ``SIGNOFF PASS dauntless: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``. ``make ir`` ran last and passed:
1.88 mV (0.269%) on VDD and 1.98 mV (0.284%) on VSS at the sensor's pins. The
recorded figures in runs/signoff.csv came out the same as the eighth run's.

==============================  ==================  ==================
Figure                          Eighth run          Ninth run
==============================  ==================  ==================
Setup slack, SS                 +17.5 ps            +17.5 ps
Hold slack, FF                  +10.1 ps            +10.1 ps
Hold slack, sensor capture, SS  not reported        +88.2 ps
Power                           152.33 mW           152.33 mW
Static drop, VDD and VSS        1.15%, 1.16%        1.15%, 1.16%
Coverage, lines and branches    99.8%, 98.8%        99.8%, 98.8%
Mutants, main draw              26 of 30            26 of 30
Gate-level simulation           18 of 18            18 of 18
Register compare, random points 842 of 127,776      842 of 127,776
Bench runs inside the run       50 s                68 s
==============================  ==================  ==================

The bench's nine runs took 68 s inside this run, against the 40 s target, with
the constraint check above running beside it on two more threads. The mutants
check drew the same survivors (1, 7, 10 and 13, control 100 and 110). DRC found
no violation on its 198 windows.

Misses that stay open
---------------------

The frame limit is not mended, so this layout still carries the frame-limit
miss that the bench run ``frame_limit`` shows. The cycle model run with
``python3 -m model.cycle_model --f-max 1000`` passes every frame-limit case with
no input stall, and its ``simulate`` function counts up to 272 frames in flight
for 3,240, 270 frames of 12, then 3,240, and 182 for 3,240, then 12 and 24
alternating 90 times, then 3,240. Per-frame state for that many frames does not
fit the 585 cells left under the cell limit in flip-flops. The mixed-size
latency miss (up to 298 cycles over 4·N\ :sub:`max` + 72) also stays open. No
earlier ECO script or metal-fix patch exists, so nothing was set aside.
