Thirteenth whole sign-off run: twiddle pair 0 rewritten in the register run
===========================================================================

The RTL, constraints and flow of fa9bdc2 (2026-12-25-twelfth-signoff.rst) with
one more bench check, and the whole sign-off run again.

Bench check
-----------

The first sample of a frame takes pair 0 from a copy in flip-flops that each
twiddle unit loads on a write of twiddle word 0 (``first_cosine`` and
``first_sine`` in ``rtl/dft_twiddle.sv``), since its table read would fall
before the frame start is known. The specification's pair 0 is (16384, 0), so a
fault in the copy that keeps the sine at 0 gives the same output as the RTL; a
copy of the sine taken from ``tw_wdata[31:17]`` in place of ``[31:16]`` passed
every run, since bits 31 to 17 of that word are all 0.

Commit 6d03808 makes ``tests/gen_cases.py`` write pair 0 as (16084, 200), pair
1 kept, and pick the first size whose QPSK frame gives another output in the
reference model when sample 0 of every stage takes the old pair 0, or the new
one with any one of its 32 bits inverted. That is size index 3 (N = 48), case
114. The search raises an error on all-zero frames and on a zero offset. The
register run writes the pair, sends the case, writes pair 0 back and sends the
library case of that size.

.. code-block:: text

   tb/run_bench.sh registers, RTL as committed:
   test=registers               PASS    1.8 s
   tb/run_bench.sh registers, first_sine <= tw_wdata[31:17] in a scratch copy:
   test=registers               FAIL    1.8 s  [76607.3 ns] ERROR transform 13 (case 114, N=48)
       beat 0: data fdc80bd4 user 7983 last 0, expected fdf80bec 7983 0

All eleven sign-off runs passed with the new vectors (30.5 s alone on this
machine). ``.ci/run`` passed on a clean clone of 6d03808 in 1,036 s, beside
the first part of the whole run below.

Whole run
---------

``make signoff SIGNOFF_JOBS=12`` ran at commit 6d03808. ``make gds`` rebuilt
the layout from synthesis on this machine. The project's own checks passed
first: the floorplan and scan check (19 of 19; 56.4% utilization, 18.3% SLVT),
the scan flush (16 chains, 41,571 flops) and the four-state reset check. The
sign-off command took 11,326 s; the CI run above shared the machine for its
first 17 minutes, through the bench, coverage and mutants checks.

The verdict was ``SIGNOFF PASS dauntless: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``. ``make ir`` ran last and passed:
1.88 mV (0.268%) on VDD and 1.96 mV (0.280%) on VSS at the sensor's pins.
``--record`` rewrote runs/signoff.csv with the same content.

==============================  ==================  ==================
Figure                          Twelfth run         Thirteenth run
==============================  ==================  ==================
Setup slack, SS                 +25.7 ps            +25.7 ps
Hold slack, FF                  +10.3 ps            +10.3 ps
Power                           151.36 mW           151.36 mW
Static drop, VDD and VSS        1.24%, 1.16%        1.24%, 1.16%
Maximum slew, SS                0.286 ns            0.286 ns
Cells counted                   152,944             152,944
Coverage, lines and branches    99.8%, 98.8%        99.8%, 98.8%
Mutants, main draw              26 of 30            26 of 30
Gate-level simulation           22 of 22            22 of 22
Register compare, random points 622 of 127,767      847 of 127,767
Bench check inside the run      99.7 s              116.2 s
==============================  ==================  ==================

Every layout figure equals the twelfth run's. The register compare left 847
of its 127,767 compare points to 64 random runs of 20,000 cycles (0
differences), against 622 in the twelfth run on the same RTL. The mutants
check drew the same survivors (1, 7, 10 and 13, control 100 and 110); the
fault of the bench check above is not among its draws. DRC found no violation
on its 198 of 988 windows. The hold slack on the sensor's capture flops was
not taken out of this run's reports; it is inside the hold figures above.

Misses that stay open
---------------------

Unchanged from the twelfth run: the frame limit (bench run ``frame_limit``),
the mixed-size latency (``mixed_latency``), and the bench time, 116.2 s inside
the run (32.6 s of it simulation, the figure ``rtl_simulation_s``) against
40 s.
