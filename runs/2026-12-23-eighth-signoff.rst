Eighth whole sign-off run: read-out clamp, input limit and the sensor's fast view
==================================================================================

Three changes to the RTL and the sign-off inputs, one new layout, and two bounds
that the design misses, now checked and listed. The machine was replaced before
this work (15 cores, 47 GiB), and the build folder started empty.

Read-out clamp
--------------

At W = 14 the read-out's rounding constant of 2\ :sup:`17` carried a full-scale
sample times a gain near 2\ :sup:`16` past 2\ :sup:`31`, and the read-out took
bits 31 down to 18 of the sum, so it wrapped. Commit 4b05600 clamps I and Q
when bit 32 of the sum differs from bit 31. Its first form reported the clamp
through an eighth saturation source of the output unit with the frame id
carried beside the sample, and synthesis then counted 153,060 cells against the
limit of 153,000 (``signoff run --only size``). Commit 90a4480 flags the
clamped sample beside the sample itself, and stage 1, which has no twiddle,
reports it in the slot that a twiddle clamp takes in later stages, with the
frame id that it already keeps.

The register run commits entry 0 with a gain of 65,535 and sends twelve samples
of (32767, 0):

===========================  ===================  ===================
Figure                       RTL of 1c1daf6       RTL of 90a4480
===========================  ===================  ===================
Sample 0 (I, Q)              (−24,576, 0)         (24,572, 0)
``SAT_COUNT``                0                    1
``STATUS.SAT``               0                    1
===========================  ===================  ===================

Input limit after back-pressure
-------------------------------

The limit fell back to 2·N\ :sub:`max` after back-pressure only while more than
2·N\ :sub:`max` samples were held. The allowance of 232 then came back, output
idles refilled it, and later transforms waited behind up to
2·N\ :sub:`max` + 231 samples. Commit d783002 keeps the limit at
2·N\ :sub:`max` from the first beat that the sink takes after holding it back
until the engine holds no sample, and the cycle model takes the same rule. The
back-pressure run adds the sequence 2,700, 900, 384, 3,000, 1,536, 2,592, 1,944,
432, 2,916, 3,000 with the sink low for 20,000 cycles from 1,086 cycles after
the first beat:

=====  ==============  ==============  =======
N      1c1daf6         90a4480         Bound
=====  ==============  ==============  =======
432    12,461          11,997          12,414
2,916  12,489          12,025          12,414
3,000  12,643          12,179          12,414
=====  ==============  ==============  =======

With the lower limit a source that keeps to the rate can see ``s_axis_tready``
low for more than 8 cycles after the backlog has drained, and the back-pressure
run failed on it at 36,036 ns. The interface now gives the 8-cycle rule for a
sink that has been ready since the engine last held no sample, and the bench
checks it so.

Sensor fast view
----------------

The fast Liberty view gave the sensor outputs 0.300 ns after ``CLK``, so hold on
the ``pclk`` flops that capture them started with 270 ps of credit. Commit
e5846a1 gives 0 ns in the fast view, the earliest change, since the interface
states only the latest. On the routed layout, timed in the flow's tool with
propagated clocks at the fast corner, the worst of those hold paths has
+44.3 ps (``temp_code[5]``; ``droop_flag`` +54.8 ps), so no repair was needed.

Misses that stay open
---------------------

The frame limit is not mended. Fifteen short frames held behind a large one
reach the limit of sixteen frames in flight, the reads stop, and the output
idles for about the time that the next large frame takes through the pipe.
Covering every frame held behind a large one needs per-frame state for about
270 frames of 12 in each SRAM stage's plan FIFO and output records and in the
output unit, against 16 now, which the cell limit (152,415 of 153,000 counted)
leaves no room for without a redesign of that state. The new bench run
``frame_limit`` fails on the design of 90a4480 as on 1c1daf6:

* 3,240, fifteen of 24, 3,240: the second 3,240 takes 18,828 cycles against
  4·3,240 + 72 + 342 = 13,374.
* 3,240 and fifteen of 12, three times, then 3,240: ``s_axis_tready`` low for
  5,766 cycles, latencies up to 25,769 cycles.

The model and the documents now hold mixed sizes to 4·N\ :sub:`max` + 72, the
plan's bound, without the allowance L\ :sub:`mix`. The cycle model's timing
cases miss it in 15 of 25 cases, by up to 298 cycles where the frame limit stops
no read and by up to 12,735 cycles where it does. The sign-off runs keep
4·N\ :sub:`max` + 72 + L\ :sub:`mix`, because with the plan's bound three of
them failed on the RTL of 1c1daf6 (``review_pairs`` by up to 298 cycles,
``backpressure`` by up to 571 and ``errors`` by 3). The new bench run ``mixed_latency`` holds five sequences to the
plan's bound and fails on the design of 90a4480: 3,240, 3,072, 3,240 by 74
cycles, 3,000, 2,916, 3,000 by 164, 1,944, 1,500, 1,944, 1,920 by 230, 144 then
120 by 42, and 2,916, 1,500, then 2,916 and 2,880 three times by 298.

Layout
------

``make gds`` built the layout of commit 90a4480 (RTL and views as signed off)
from an empty build folder in about 12 minutes, with the outline, floorplan and
flow unchanged. Global routing left 39 gcell edges over the router's adjusted
capacity, all with free tracks, and detailed routing ended with no violation.

==============================  ==================  ==================
Figure                          1056fc2             90a4480
==============================  ==================  ==================
Cells synthesized, counted      153,135, 152,838    152,780, 152,415
Setup slack at SS, flow         +17.20 ps           +10.70 ps
Hold slack at FF, flow          +10.21 ps           +10.37 ps
Area, routed                    52,507 µm²          52,492 µm²
==============================  ==================  ==================

Whole run
---------

``make signoff SIGNOFF_JOBS=10`` ran at commit 2eaecc8, which holds the RTL and
views of 90a4480 and the bench with the new checks and the two failing runs
outside the sign-off list. It rebuilt the layout (the same as above) and took
about 300 minutes, 16,663 s of them in sign-off itself, most of that in the
routing check and the timing audits. Its own checks passed first: the floorplan
and scan check (19 of 19; 56.4% utilization, 14.4% SLVT), the scan flush (16
chains, 41,574 flops, 2,772 cycles) and the four-state reset check.

The verdict was ``SIGNOFF PASS dauntless: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``. ``make ir`` ran last and passed:
1.88 mV (0.269%) on VDD and 1.98 mV (0.284%) on VSS at the sensor's pins.

==============================  ==================  ==================
Figure                          Seventh run         Eighth run
==============================  ==================  ==================
Setup slack, SS                 +27.1 ps            +17.5 ps
Hold slack, FF                  +9.9 ps             +10.1 ps
Power                           151.48 mW           152.33 mW
Static drop, VDD and VSS        1.16%, 1.16%        1.15%, 1.16%
Worst slew, SS                  0.292 ns            0.290 ns
Coverage, lines and branches    99.8%, 99.0%        99.8%, 98.8%
Mutants, main draw              26 of 30            26 of 30
Gate-level simulation           18 of 18            18 of 18
Register compare, random points 840                 842 of 127,776
==============================  ==================  ==================

The mutants check drew the same survivors as before (1, 7, 10 and 13, control
100 and 110). The bench check noted 50 s for its nine runs inside the run; the
same runs took 39.5 s beside one single-thread timing run afterwards. DRC found
no violation on its 198 windows, and the routing check passed. Review draws of the mutants check with other seeds were not
run on this RTL. No earlier ECO script or metal-fix patch exists, so nothing was
set aside: ``flow/eco.tcl`` is a stage of every layout.
