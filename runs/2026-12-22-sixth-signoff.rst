Sixth whole sign-off run and the bench changes
==============================================

Two bench changes after the fifth run, and the checks that judged them. The
RTL, the constraints and the flow are unchanged since commit 1056fc2, so every
layout figure is the fifth run's (2026-12-22-fifth-signoff.rst). The machine
was the fifth run's (15 cores, 48 GiB) with its build folder.

The bench's run time
--------------------

The nine runs took 40.2 to 41.7 s together on the idle machine, against a plan
of under 40 s. A profile of the ``review_pairs`` run spent about a sixth of its
time in the simulator's scheduling of the active region, and the build warned
that the clock generator's delays, ``clk_period / 2.0`` read from
``+period_ns``, might be zero. Commit 96f725c makes the delays constants of the
bench (``CLK_PERIOD`` = 0.8889 ns, as in design.json) and fails a run whose
``+period_ns`` differs from it by more than 0.5%. The warning went, and the
cycles of every run stayed the same (the ``FIGURE cycles`` lines). Scratch
runs, not kept in the repository:

1. ``tb/run_bench.sh`` on the idle machine: 33.7 s for the nine runs, against
   40.2 s for the same build folder before the change.
2. ``review_pairs`` alone, both builds on one core, twice: 7.9 s against 9.7
   and 11.8 s.
3. ``+period_ns=1.0`` makes the sensor run fail at 0 ns (``+period_ns=1.0000
   differs from the bench's clk period of 0.8889 ns``); ``+period_ns=0.8889``
   passes.

SRAM use checks in the main bench
---------------------------------

The SRAM macro monitor of 2026-12-22-memory-monitor.rst ran in an extra bench
of the sign-off configuration, bound into the design, because the design check
bars a bench that reaches inside the design. The extra bench does not count at
a release, where the main bench alone caught 25 of the default draw's 30
mutants, against 26. Commit b5f9784 moves the same checks into the SRAM macro
models, which every run of the main bench already uses:

* each of the three models instantiates the monitor when the bench defines
  ``MACRO_CHECKS`` (design.json does so for the top-level bench; the unit
  benches, the scan flush and the four-state check leave it out);
* the testbench tells the monitor when the core reset was first applied and
  what ``scan_mode`` is through the monitor's package, and no longer through
  the testbench's hierarchy;
* the monitor samples the pins at rising edges only, since a first version
  that kept the falling-edge sampling of the bound monitor made the runs about
  a fifth slower (the ``errors`` run took 1.18 to 1.32 s against 0.97 s); it
  keeps the pins of the last two edges of each word macro in two slots by edge
  parity, and the first macro of a word compares the slot of the previous edge;
* the sign-off configuration lists the monitor with each macro model, because
  the coverage check builds the RTL with the macro models alone, and the
  extra bench goes.

Checks of commit b5f9784, each with its own ``--out`` beside the whole run:

=================================================  =========================================================
Command                                            Result
=================================================  =========================================================
``--only design,bench,coverage``                   pass; coverage 99.8% of lines (2,071 of 2,076) and 99.0%
                                                   of branches (852 of 861), as before; the nine runs took
                                                   40 s inside sign-off, beside the whole run and a gate-level
                                                   run
``--only gatesim``                                 pass, 18 of 18 items: all nine runs from three random
                                                   starts and from all ones on the synthesized and on the
                                                   final netlist, with the monitor in every SRAM model
``--only mutants`` (the draft of the same change,  pass: 26 of 30 caught, control 18 of 20, survivors 1, 7,
with the define written as null and no include     10 and 13, control 100 and 110; there is no extra bench,
guard)                                             so 26 of 30 is also the figure at a release
``.ci/run`` on a clean clone of b5f9784           pass in 1,099 s; its mutants check on the commit itself:
                                                   26 of 30, control 18 of 20, the same survivors; the nine
                                                   bench runs took 38.1 s there, beside the whole run
``--only mutants --seed 3`` (the same draft)       fail: 25 of 30 (control 16 of 20), survivors 6, 16, 17,
                                                   28 and 31, as with the extra bench; the main bench alone
                                                   had caught 23 of them before
=================================================  =========================================================

Mutant 20 of the default draw, the second stage 4 macro's chip enable held on,
now fails the sensor run at 3.0 ns (``stage 4 word macro 1 chip enable 1,
macro 0 0``); mutant 20 of draw 3, ring SRAM 2 not held in test mode, fails it
at 13,172 ns (``chip enable 1 with scan_mode high``). Both are the monitor
failing on a bad design, with the rising-edge sampling. The four-state reset
check passes with the monitor's file in its list.

``tb/run_bench.sh`` at commit b5f9784, while only one single-threaded check of
the whole run went on beside it: 34.3 s for the nine runs (``review_pairs``
7.6 s, ``backpressure`` 6.2 s, ``review_sweep`` 6.4 s, ``workload`` 4.9 s), all
passing with the same cycles as before.

Whole run
---------

``make signoff SIGNOFF_JOBS=10`` ran at commit cb3b2f7, which holds the first
change and not the second, and took 275 minutes, 16,353 s of them in sign-off itself, beside the checks
of commit b5f9784 below for most of that time. Its own checks
passed first: the floorplan and scan check (19 of 19), the scan flush (16
chains, 41,571 flops, 0 guard violations) and the four-state reset check.
About fifteen minutes into it, while its simulation checks were building, the
second change stood uncommitted for about four minutes in the working tree
that the run read. Every simulation check had read its files by then (its
build command lists them and is older), none lists the monitor's file, and the
change was taken out again; the second change was then made and judged in a
separate clone.

Results
-------

The verdict was ``SIGNOFF PASS dauntless: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``. ``make ir`` ran last and passed:
the drop at the sensor's pins is 1.87 mV (0.267%) on VDD and 1.98 mV (0.283%)
on VSS, against 1.5%. ``--record`` wrote the same 17 figures as the fifth run,
so ``runs/signoff.csv`` is unchanged (setup slack +27.1 ps at SS, hold slack
+9.9 ps at FF, 151.49 mW).

The bench check passed without the note of the fifth run: its nine runs took
38.9 s together inside the run (walltimes in its logs), against 48 s then.
Coverage (99.8% of lines, 99.0% of branches), mutants (26 of 30 with the extra
bench of that commit, 25 by the main bench alone; control 18 of 20; survivors
1, 7, 10 and 13, control 100 and 110), gate-level simulation (18 of 18 items),
equivalence, the register compare (840 of 127,767 compare points on random
cycles), crossings, grid, DRC (0 violations on the 198 windows drawn),
LVS, power, drop, electrical limits, slack, corners, clocks, routing and the
rest gave the fifth run's results.

Hand-off views
--------------

``make views`` ran on this machine before the whole run, from the routed
database of the fifth run's layout, and wrote build/views/dauntless.lef and the
slow and fast timing models without an error. Sign-off does not judge them,
and they were not read further.

Landing checks
--------------

``.ci/run`` on a clean clone of commit cb3b2f7, with an empty home, passed in
1,633 s beside the whole run; its bench note read 44 s for the nine runs
there. The run on commit b5f9784 is in the table above.