Seventh whole sign-off run, two bench checks and the hand-off views
====================================================================

The RTL, the constraints and the flow are unchanged since commit 1056fc2, so
every layout figure is the fifth run's (2026-12-22-fifth-signoff.rst). The
machine was the sixth run's (15 cores, 48 GiB) with its build folder.

Whole run
---------

``make signoff SIGNOFF_JOBS=10`` ran at commit cd6da76, whose design and bench
are those of commit b5f9784 (the SRAM use checks in the main bench), so that a
whole run stands on that bench. It took 332 minutes, 19,678 s of them in
sign-off itself, beside the checks of commits 91c3480 and b6b780f below for
most of that time, which made it about 55 minutes longer than the sixth run. Its
own checks passed first: the floorplan and scan check (19 of 19), the scan
flush (16 chains, 41,571 flops) and the four-state reset check.

The verdict was ``SIGNOFF PASS dauntless: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``. ``make ir`` ran last and passed:
1.87 mV (0.267%) on VDD and 1.98 mV (0.283%) on VSS at the sensor's pins,
against 1.5%. ``--record`` wrote the same figures as the sixth run except the
power, 151.48 mW against 151.488 mW (``runs/signoff.csv``); setup slack is
+27.1 ps at SS and hold slack +9.9 ps at FF. The bench check noted that its
nine runs took 55 s together inside the run, started beside its synthesis and
the other simulation checks. Mutants gave 26 of 30 (control 18 of 20, survivors
1, 7, 10 and 13, control 100 and 110), with the SRAM use checks in the main
bench alone; gate-level simulation 18 of 18 items; DRC 0 violations on the 198
windows drawn; the register compare rests on random cycles for 840 of its
127,767 compare points, as before.

Two bench checks
----------------

Commit 91c3480 adds two checks to the bench, each from a rule that the
specification and the interface now state, and changes no design file. Both
rules were read out of the survivors of mutants review draw 3
(2026-12-22-review-draws.rst), which the earlier reading had called
port-invisible: three of them change what the engine does, not what it
delivers.

* An idle engine and a core in reset read no SRAM ("Stages and delay lines"
  in the specification). The testbench tells the SRAM macro monitor when the
  engine is idle: 16 cycles with no transform to offer, on offer, held in the
  engine or owed at the output, and no beat on either stream port. A chip
  enable is then high only with its write enable, which is a twiddle write
  from APB. Every run of the bench checks it.
* The cycles after a core reset do not depend on what the engine did before
  it ("Clocks, resets and modes" in the specification, "Resets" in the
  interface). The core reset run sends one 144-point transform after each of
  two resets of 54 and 63 cycles, both started and ended at the same phase of
  ``pclk`` against ``clk`` (nine ``clk`` periods are two ``pclk`` periods), with
  the beat offered from the first cycle after release, and checks that its
  first input beat and its first and last output beats come in the same cycles
  after release. The design gives 5, 634 and 920 cycles after both.

Each check was seen to fail on a bad design, in the mutants runs below: mutant
16 of draw 3 (the ring's read request held on) fails the ``errors`` run at
15,645 ns with ``read (chip enable 1, write enable 0) with the engine idle`` at
ring macro 0; mutant 28 (a stage 5 read request held on) fails it at 14 ns,
in the first core reset, at a stage 5 macro; mutant 17 (the slot phase without
its reset) fails the ``core_reset`` run with ``the same transform after resets
of 54 and 63 cycles came 5, 634, 920 and 5, 635, 921 cycles after release``.

Checks of commit 91c3480 (the mutants runs on the same code before a comment
and the documents were edited), each in a scratch folder of its own beside the
whole run:

=============================================  =========================================================
Command                                        Result
=============================================  =========================================================
``--only design,bench,coverage``               pass; coverage 99.8% of lines (2,071 of 2,076) and 99.0%
                                               of branches (852 of 861), as before; the nine runs took
                                               42 s inside sign-off beside the whole run (43 s in a first
                                               ``--only design,bench``)
``--only gatesim``                             pass, 18 of 18 items, in 129 minutes at 4 jobs beside the
                                               whole run
``--only mutants``                             pass: 26 of 30 caught, control 18 of 20, survivors 1, 7,
                                               10 and 13, control 100 and 110, as before (17 minutes at
                                               4 jobs)
``--only mutants --seed 3``                    pass: 28 of 30 caught (25 before), control 16 of 20;
                                               survivors 6 and 31, control 93, 97, 103 and 107 (16
                                               minutes at 4 jobs)
=============================================  =========================================================

The default draw's survivor 10 (``slot_go`` without its reset) is of the same
kind as mutant 17 but still survives: the extra ``slot_end`` that it gives
after a reset moves no output (2026-12-22-mutant-survivors.rst), and the two
resets give the same cycles with it.

Bench checks from review draw 4
-------------------------------

A review draw with seed 4 on commit 91c3480 failed: 24 of 30 caught, 26
needed (control 18 of 20). Its survivors were read in the RTL, in the mutated
netlist that the check builds, and, for two of them, in scratch runs:

===  ==========================================================  ===================================================
#    Mutant (as the check names it)                             Finding
===  ==========================================================  ===================================================
6    Stage 4 twiddle output register, bit 8 inverted             No port shows it. The mutated netlist inverts the
                                                                 register's output, which its own hold path feeds
                                                                 back, so the bit flips in every cycle without a
                                                                 load and reads right again two cycles later, at
                                                                 the next slot end, the only time it is read. A
                                                                 scratch copy of the RTL with the bit inverted
                                                                 after the register failed all nine runs.
7    Size table entry 40, bit 10 of N stuck at 1                 A gap: the register run's patterns kept each
                                                                 entry's N, and 1,800 has bit 10 set.
13   Stage 7 stream 1 writer, a pending-lane flag stuck at 1     No port shows it: the flags feed only the output
                                                                 readers' snoop, which only stream 0 needs (as
                                                                 survivor 13 of the default draw).
18   Stage 4 second macro's chip enable not held in test mode    A gap: no transform was in the stages in test mode.
21   First stage of the ``pclk`` reset synchronizer never reset  A gap: the APB reset run only checked that an
                                                                 access in the first cycle after ``presetn`` waits,
                                                                 and it then completes one edge early.
27   Stage 1 held butterfly result, one bit stuck at 0           A gap: a scratch copy of the RTL that printed each
                                                                 use of the stage registers that hold a butterfly
                                                                 result while the pipe stops found 4 uses in the
                                                                 back-pressure run, 1 in the core reset run and
                                                                 none elsewhere, and none in stage 1 at radix 5.
===  ==========================================================  ===================================================

Commit b6b780f closes the four gaps, in the bench and in the generated table
patterns (``tests/gen_cases.py``, which regenerated ``tests/cases/patterns.hex``):

* The register run commits to every entry a legal plan whose N is the table's
  size with the most bits unlike the entry's own (entry 40: 180 for 1,800); of
  the 530 bits 2 to 11 of the 53 stored N values, 415 now take both values.
* The APB reset run checks that an access offered in the first cycle after
  ``presetn`` rises completes at the fourth ``pclk`` edge, as the design does;
  the interface states it.
* The sensor run enters test mode 600 cycles after the last input beat of a
  1,944-point transform, whose read has then started, holds it for 400 cycles
  with the SRAM use checks on and its output not compared, then applies
  ``rst_n`` and sends the same transform, which is compared. The interface now
  says that a transform in the engine when ``scan_mode`` rises has no defined
  output and that ``rst_n`` is applied after test mode.
* The back-pressure run ends with 1,500 and 3,000 points, radix 5 in stage 1,
  under a sink that takes a beat in three cycles of eight on average, slower
  than the output rate, so that the pipe stops again and again. An irregular
  sink at the output rate was tried first: it never stopped the pipe, and
  mutant 27 survived it. With the slow sink the same scratch copy counted 31
  uses in the back-pressure run, 9 of them in stage 1 at radix 5.

Checks of commit b6b780f, each in a scratch folder of its own:

=============================================  =========================================================
Command                                        Result
=============================================  =========================================================
``--only design,bench,coverage``               pass; coverage 99.8% of lines (2,071 of 2,076) and 99.0%
                                               of branches (852 of 861); 1,112,951 cycles in the nine
                                               runs, against 1,070,528 at commit cd6da76
``--only mutants --seed 4``                    pass: 28 of 30 caught, control 18 of 20; survivors 6
                                               and 13, control 99 and 109
``--only mutants``                             pass: 26 of 30 caught, control 18 of 20, survivors 1, 7,
                                               10 and 13, control 100 and 110, as before
``--only mutants --seed 3``                    pass: 28 of 30, as on 91c3480
``--only mutants --seed 2``                    pass: 27 of 30 (control 17 of 20); survivors 10, 23 and
                                               29, read as invisible at the ports in
                                               2026-12-22-review-draws.rst
``--only gatesim``                             pass, 18 of 18 items, in 131 minutes at 4 jobs beside the
                                               whole run
``.ci/run`` on a clean clone, empty home       pass in 1,286 s; its bench note read 50 s for the nine
                                               runs beside the whole run and the gate-level check
=============================================  =========================================================

The nine runs of commit b6b780f, built by ``tb/run_bench.sh`` and run one
after another beside only the whole run's 4-thread routing check (load about
3 on 15 cores), took 35.9 s together (``backpressure`` 7.6 s, ``review_pairs``
7.1 s, ``review_sweep`` 6.4 s, ``workload`` 4.8 s). Under a load of about 10
the same runs took 57.1 s.

Hand-off views
--------------

``make views`` writes the slow and the fast timing model each in a tool run of
its own, with one corner loaded, from the functional constraints without
``set_driving_cell``. The models that it wrote on this machine before the
sixth run (from the fifth run's routed database) were read now. Clock to
output, over all arcs and table points:

=====  =====================  =====================
View   ``clk`` outputs (ps)   ``pclk`` outputs (ps)
=====  =====================  =====================
slow   387 to 868             410 to 1,042
fast   235 to 470             230 to 512
=====  =====================  =====================

The fast model holds the fast corner's delays, not the slow corner's. Sign-off
does not judge the views, and they were not read further.
