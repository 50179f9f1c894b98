Twelfth whole sign-off run: port buffers after the routed repair
================================================================

The layout of the eleventh run (2026-12-25-eleventh-signoff.rst) with two port
buffers added, the input and output unit benches brought to the new input
rule, and the whole sign-off run again.

Port buffers
------------

The eleventh run failed one electrical item: ``apb_paddr[8]`` and
``apb_paddr[9]`` met logic with no buffer between. The placement's setup repair
had rebuilt a cone of logic behind them and taken in the buffers that
``buffer_ports`` had put there. Commit fa9bdc2 makes the routed repair walk
the ports after its hold and setup passes and put a BUFx3 on every port net
that reaches anything but a buffer or an inverter, clock ports aside. A first
version that accepted buffers alone also buffered 29 ports of ``apb_pwdata``
whose nets drive one inverter, which sign-off accepts, so inverters count too.

.. code-block:: text

   eco: 2 bare ports buffered
   eco: after, worst slack max 18.52
   eco: after, worst slack min 10.63
   final: 0 slew, load and fanout violations

Only the routed repair's settings changed, but the settings file is an input
of every stage, so ``make gds`` rebuilt the layout from the floorplan on. Up to
the routed repair it is the layout of 33de9ee again, and the final DEF equals
the one that the same commit built in another checkout.

Unit benches
------------

The input and output unit benches still drove ``held_beat_done`` and modelled
the limits after back-pressure, so they no longer built (commits 1368e8b,
4dbf882 and be27aa1). The output bench now compares ``beat_held`` with
``m_axis_tvalid`` and not ``m_axis_tready`` in every cycle. The input bench
drives ``beat_held`` from its sink model, which holds beats back at random,
flags a beat accepted in the cycle after a held one, checks that a sink hold
stops the input, and reaches 2·N\ :sub:`max` + 232 exactly from a source at one
beat a cycle with the sink ready. Both pass at W = 16, 14 and 18. Each new check
failed on a scratch copy of the RTL with the rule broken: an ungated
``s_axis_tready`` gave 5,102 late beats, a limit of 2·N\ :sub:`max` + 230 stopped
at 830 against 832, and a registered ``beat_held`` was flagged in cycle 6,009.
These benches are not part of the sign-off.

Whole run
---------

``make signoff SIGNOFF_JOBS=12`` ran at commit fa9bdc2 with nothing beside it.
Its own checks passed first: the floorplan and scan check (19 of 19; 56.4%
utilization, 18.3% SLVT), the scan flush (16 chains, 41,571 flops, 2,772
cycles) and the four-state reset check. The sign-off command took about
10,200 s.

The verdict was ``SIGNOFF PASS dauntless: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``. The electrical check passed 13 of
13 items. ``make ir`` ran last and passed: 1.88 mV (0.268%) on VDD and 1.96 mV
(0.280%) on VSS at the sensor's pins.

==============================  ==================  ==================
Figure                          Tenth run           Twelfth run
==============================  ==================  ==================
Setup slack, SS                 +24.3 ps            +25.7 ps
Hold slack, FF                  +10.6 ps            +10.3 ps
Power                           152.01 mW           151.36 mW
Static drop, VDD and VSS        1.16%, 1.16%        1.24%, 1.16%
Maximum slew, SS                0.292 ns            0.286 ns
Coverage, lines and branches    99.8%, 98.8%        99.8%, 98.8%
Mutants, main draw              26 of 30            26 of 30
Gate-level simulation           20 of 20            22 of 22
Register compare, random points 844 of 127,812      622 of 127,767
Bench check inside the run      67 s                99.7 s
==============================  ==================  ==================

Gate-level simulation has two more items because the run ``rate_after_stop``
joins the bench on both netlists. The mutants check drew the same survivors
(1, 7, 10 and 13, control 100 and 110). DRC found no violation on its 198
windows. The hold slack on the sensor's capture flops was not taken out of
this run's reports; it is inside the hold figures above.

Misses that stay open
---------------------

The frame limit is not mended. On the RTL of this layout the bench run
``frame_limit`` still fails: the second 3,240 of 3,240, fifteen of 24, 3,240
takes 18,828 cycles against 13,374, and 3,240 with fifteen of 12, three times,
then 3,240 holds ``s_axis_tready`` low for 5,766 cycles and gives the last 3,240
25,769 cycles. The mixed-size latency miss also stays open (``mixed_latency``:
13,106 cycles against 13,032). The bench check took 99.7 s inside the run, 39.9 s
of it simulation, against the 40 s target.
