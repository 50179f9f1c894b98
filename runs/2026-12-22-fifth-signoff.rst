Fifth whole sign-off run
========================

The fifth whole sign-off run is the first with the SRAM macro monitor's extra
bench (commit 09e7278) and with the sensor run's dropped transform in test mode
(commit f2207ed). It ran at commit f2207ed on a replaced machine (15 cores,
48 GiB) whose build folder started empty.

Layout
------

``make gds`` redid every stage from synthesis to the GDS merge in about 12
minutes. No commit since 1056fc2 touches the RTL, the constraints or a flow
stage, and the rebuild gave the same layout as the fourth run's: the flow's
final timing +17.20 ps setup and +10.21 ps hold, 52,507 µm² at 56%
utilization, and a routed picture (``make picture``'s command, to a scratch
file) byte for byte equal to runs/routed.png.

The bench change
----------------

Review draw 3 of sign-off's mutants check (runs/2026-12-22-review-draws.rst)
had a survivor, mutant 20, that leaves ring SRAM 2 without its test-mode hold.
The ring was idle while ``scan_mode`` was high, so no bench saw it. The sensor
run now sends, in test mode, a transform of declared size 3,240 whose
``tlast`` comes with beat 3,000. The engine drops it, so no output is due, and
its samples reach the first four ring SRAMs, whose chip enables test mode must
hold low. The run checks that no output beat appears, and its closing counter
check counts the length error. Scratch runs, not kept in the repository:

1. The main bench's nine runs on the RTL pass (``tb/run_bench.sh``).
2. ``MONITOR=1 tb/run_bench.sh sensor core_reset`` on the RTL passes.
3. The same with ``test_hold`` tied to 0 for ring macro 2 in a scratch copy of
   ``rtl/dft_ring.sv`` fails the sensor run at 13,172 ns: ``chip enable 1
   with scan_mode high at dauntless_tb.dut.u_ring.g_macro[2].u_sram.ram``.
4. Review draw 3 again (``signoff run signoff/dauntless.toml --only mutants
   --seed 3``, its own ``--out``, four jobs, 20 minutes) on commit f2207ed:
   mutant 20 is now caught. The draw catches 25 of 30 (control 16 of 20) and
   still fails against 26; the check proved two other mutants equivalent and
   drew new ones in their place. Survivors: 6, 16, 17, 28 and 31, and control
   93, 97, 103 and 107, each with the reason given in the review draws record.
   The main bench alone catches 23 of 30 there.

Whole run
---------

``make signoff SIGNOFF_JOBS=10`` ran at commit f2207ed and took 281 minutes,
16,650 s of them in sign-off itself. The fourth run took 146; this one ran
beside scratch bench builds at its start and beside review draw 3 near its
end.
The project's own checks ran first in the same target and passed: the
floorplan and scan check (19 of 19), the scan flush (16 chains, 41,571 flops)
and the four-state reset check (control outputs known for 400 cycles after
reset). A first start of this run at commit e6c2b33 was stopped after its
coverage check, to take the bench change in.

Results
-------

The verdict was ``SIGNOFF PASS dauntless: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``. ``make ir`` ran last and passed:
the drop at the sensor's pins is 1.87 mV (0.267%) on VDD and 1.98 mV (0.283%)
on VSS, against 1.5%. ``--record`` wrote the same 17 figures as the fourth
run, so ``runs/signoff.csv`` is unchanged::

    synth_cells=153135 power_mw=151.49 setup_slack_ns=0.027069
    hold_slack_ns=0.009907 timed_endpoints=176780 exceptions=20

=============  =======  ==========================================================================
Check          Result   Figure or note
=============  =======  ==========================================================================
lock           pass     the project's copies equal the locked files
design         pass     14 of 14 items
size           pass     2 of 2 items
bench          pass     nine runs, 13 of 13 items; sign-off notes that they took 48 s in all
structure      pass     6 of 6 items
coverage       pass     99.8% of lines and 99.0% of branches, by the main bench alone too
equiv          pass     6 of 6 items, with ``scan_en`` at 0
mutants        pass     26 of 30 caught with the extra bench (main bench alone 25, 83.3%);
                        control 18 of 20 (main bench alone 90.0%); survivors 1, 7, 10, 13
                        and control 100, 110, as in the fourth run
crossings      pass     10 of 10 items
lvs            pass     7 of 7 items
grid           pass     7 of 7 items
gatesim        pass     18 of 18 items
drc            pass     0 violations on the 198 windows drawn of 988; 189,312 markers in 17
                        rules that stock blocks also break, which the check does not judge
rtl            pass     7 of 7 items; 840 of 127,767 compare points rest on 20,000 random
                        cycles, not a proof
power          pass     151.5 mW at the typical corner on the workload run
electrical     pass     13 of 13 items
parasitics     pass     3 of 3 items
slack          pass     42 of 42 items; worst setup +27.1 ps at SS, worst hold +9.9 ps at FF
corners        pass     11 of 11 items
ir             pass     2 of 2 items; 900 VDD and 800 VSS feed points
exceptions     pass     3 of 3 items
clocks         pass     16 of 16 items
constrained    pass     19 of 19 items
sdc            pass     21 of 21 items
macros         pass     19 of 19 items
routing        pass     6 of 6 items
goals          pass     3 of 3 items
record         n/a      17 figures written to ``runs/signoff.csv``
=============  =======  ==========================================================================

Open and unchecked
------------------

The verdict covers what sign-off checks. Outside it, and noted by it:

* The mutants bar is met only with the extra bench. The main bench alone
  catches 25 of 30, which would fail at a release, where the extra bench does
  not count. Review draw 3 fails at 25 of 30.
* The bench's nine runs take longer than the plan of under 40 s together: 48 s
  inside sign-off, 49.6 s in ``tb/run_bench.sh`` while the run's first checks
  went on beside it, and 41.7 s in ``tb/run_bench.sh`` on the idle machine
  after the run (``workload`` 6.3 s, ``review_pairs`` 9.0 s,
  ``review_sweep`` 7.3 s, ``backpressure`` 8.0 s, the other five 10.8 s).
* The DRC deck drew 198 of the die's 988 windows. The drop and the power are
  estimates, because the SRAMs' power is the plan's figure on top of their
  Liberty, and the SRAM paths are timed with typical views only.
* The hand-off views (``make views``) are not judged by sign-off and were not
  rebuilt on this machine.
* Design review row 13 (a burst of more than fourteen 12-point transforms
  between two 3,240-point ones) stays open outside sign-off.

Landing checks
--------------

``.ci/run`` on a clean clone of commit f2207ed, with an empty home, passed in
1,025 s (the function checks' mutants check 26 of 30 among them). There the
lock compare was not applicable, because the clone's folder had no locked
files beside it.
