Tenth whole sign-off run: start limit after back-pressure
=========================================================

One change to the RTL, one new bench run, the layout rebuilt from it, and the
whole sign-off run again.

Latency after the drain
-----------------------

After the sink had held a beat back, the input limit stayed at 2·N\ :sub:`max`
until the engine held no sample. A source that keeps to the rate then held the
engine at that limit after the backlog had drained, so a transform waited for
2·N\ :sub:`max` samples and for every output idle among them. A transform larger
than those ahead of it still needs an idle before its first sample, because its
read lags behind the backlog, and the mixed-size bound leaves 414 cycles for
such idles. The new bench run ``drain_latency`` sends two sequences of thirty
transforms with a sink stop of 20,000 and 10,000 cycles (commit ae26877). On the
RTL of 62291d5 it failed:

.. code-block:: text

   ERROR transform 12 (N=240) latency 13051 cycles over its bound 12702
   BENCH FAIL 9 errors, first: transform 12 (N=240) latency 13051 cycles over its bound 12702

The 3,072 ahead of the 240 left an output idle of 766 cycles in the cycle model.
Commit 58d96ce takes the first beat of a transform, while the backlog flag is
set, only when fewer than 2·N\ :sub:`max` − 400 samples are held. Later beats keep
the limit of 2·N\ :sub:`max`. The cycle model carries the same rule. Over its
back-pressure cases and 620 random sequences with a sink stop, a margin of 300
missed the bound by 163 cycles in one sequence, and 400 kept every transform
accepted after the drain at least 145 cycles within it.

============================================  =================  =================
Figure                                        RTL of 62291d5     RTL of 58d96ce
============================================  =================  =================
``drain_latency``, 240 after the 3,072        13,051 cycles      12,251 cycles
``drain_latency``, worst margin to the bound  −349 cycles        +361 cycles
``backpressure``, the 3,000 after the stop    12,179 cycles      12,053 cycles
============================================  =================  =================

The bound is 4·N\ :sub:`max` + 72 + 342, 12,702 cycles for N\ :sub:`max` = 3,072
and 12,414 for 3,000. Every transform that ``drain_latency`` accepts after the
drain also meets 4·N\ :sub:`max` + 72, by at least 19 cycles.

Layout
------

The RTL change is an input of synthesis, so ``make gds`` rebuilt the layout from
synthesis on. Synthesis gave 153,172 cells (41,590 registers), and sign-off's
size check counts 152,944 against the limit of 153,000.

=========================  ==================  ==================
Flow figure                Layout of 7f1d116   Layout of 58d96ce
=========================  ==================  ==================
Setup slack at SS          +10.70 ps           +18.10 ps
Hold slack at FF           +10.37 ps           +10.73 ps
Area                       52,492 µm²          52,477 µm²
Detailed routing markers   0                   0
=========================  ==================  ==================

Whole run
---------

``make signoff SIGNOFF_JOBS=10`` ran at commit 58d96ce. Synthesis gave the same
netlist again, so the layout was not redone. Its own checks passed first: the
floorplan and scan check (19 of 19; 56.3% utilization, 18.6% SLVT), the scan
flush (16 chains, 41,586 flops, 2,773 cycles) and the four-state reset check.
The sign-off command took 20,649 s, longer than the ninth run's 16,023 s,
because a clean-checkout CI run and a bench build ran beside its first hour.

The verdict was ``SIGNOFF PASS dauntless: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``. ``make ir`` ran last and passed:
1.96 mV (0.280%) on VDD and 2.03 mV (0.290%) on VSS at the sensor's pins.

==============================  ==================  ==================
Figure                          Ninth run           Tenth run
==============================  ==================  ==================
Setup slack, SS                 +17.5 ps            +24.3 ps
Hold slack, FF                  +10.1 ps            +10.6 ps
Hold slack, sensor capture, SS  +88.2 ps            +102.6 ps
Power                           152.33 mW           152.01 mW
Static drop, VDD and VSS        1.15%, 1.16%        1.16%, 1.16%
Coverage, lines and branches    99.8%, 98.8%        99.8%, 98.8%
Mutants, main draw              26 of 30            26 of 30
Gate-level simulation           18 of 18            20 of 20
Register compare, random points 842 of 127,776      844 of 127,812
Bench runs inside the run       68 s                67 s
==============================  ==================  ==================

Gate-level simulation has two more items because the run ``drain_latency``
joins the bench on both netlists. The mutants check drew the same survivors
(1, 7, 10 and 13, control 100 and 110). DRC found no violation on its 198
windows. On the sensor's capture flops hold reads +74.0 ps at TT and +56.4 ps
at FF.

Misses that stay open
---------------------

The frame limit is not mended, so this layout still carries the frame-limit
miss that the bench run ``frame_limit`` shows (latency 18,828 cycles for the
second 3,240 against 13,374). The mixed-size latency miss also stays open
(``mixed_latency``: 13,106 cycles against 13,032). The bench checks the
2·N\ :sub:`max` limit after back-pressure and the start limit only through the
latency of the transforms after the drain. A clean-checkout CI run at 58d96ce
passed in 2,071 s with the whole sign-off running beside it.
