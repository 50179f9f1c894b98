SRAM macro monitor
==================

Sign-off's ``mutants`` check had caught 25 of its 30 drawn mutants, against 26
needed. One of the five survivors, mutant 20, holds the chip enable of the
second stage 4 macro on (``u_stage4.u_memory.g_macro[1]``), so that macro reads
in every idle cycle. No output port shows it (runs/2026-12-22-mutant-survivors.rst),
but it breaks a rule of the specification at the macro pins: the two 128x64
macros form one stage 4 word and are accessed together (section "Stages and
delay lines"). This record gives the monitor that now checks that rule and the
runs that judged it, on the RTL and layout of commit 1056fc2 (unchanged).

The monitor
-----------

``tb/memory_monitor.sv`` binds a monitor to each of the three SRAM macro models.
It finds each macro by its instance path and checks, from the first core reset
on:

* the macros of one stage word (both 128x64 of stage 4, the three 256x128 of
  stage 7) have one chip enable in every cycle and, while enabled, one write
  enable and address;
* no SRAM chip enable is high while ``scan_mode`` is high (section "Clocks,
  resets and modes");
* it is bound to all twenty macros, and to each word macro by its number.

Sign-off's design check does not let the main bench reach inside the design,
so the monitor runs as an extra bench of the sign-off configuration: the same
testbench with the monitor file added, in its ``sensor`` and ``core_reset``
runs (the sensor run raises ``scan_mode``; the core reset run has three resets
in mid-traffic). Sign-off's coverage and mutants checks run it beside the main
bench, but its mutants figure at a release counts the main bench alone. It
runs locally with ``MONITOR=1 tb/run_bench.sh sensor core_reset``.

Runs
----

Scratch runs, not kept in the repository. All used the unchanged RTL except
where a fault is named.

1. A measuring probe bound the same way to every macro of the bench build of
   sign-off's mutants check (flattened RTL), over all nine runs. The word
   macros' pins agreed in every cycle, and no chip enable was high with
   ``scan_mode`` high. Counted in windows of one word period at the best of
   every alignment and between core resets, the stage memories reached at most
   6 accesses in 8 cycles in stages 4 and 5, 7 in 8 in stage 6 (``workload``,
   ``backpressure``) and 8 to 12 in 24 in stage 7, against 6 of 8 and 8 of 24
   in the stage memory table. The table counts one frame's streams, so the
   monitor does not hold the stages to it. The ring reads in both cycle
   parities, because descriptor fetches take the write cycles, as
   ``rtl/dft_ring.sv`` says.
2. The monitor on that build: the ``sensor`` and ``core_reset`` runs pass with
   no mutant, and fail with mutant 20 at 1.0 ns (``stage 4 word macro 1 chip
   enable 1, macro 0 0``). Mutants 1, 7, 10 and 13 still pass.
3. The monitor on the hierarchical RTL (``MONITOR=1 tb/run_bench.sh``): both
   runs pass. With two faults in a scratch copy, each run once, it fails:
   the 256x64 wrapper without its test-mode gate fails the sensor run at
   9,500 ns (``chip enable 1 with scan_mode high`` at the stage 2 twiddle
   table), and the second stage 4 macro's chip enable tied high fails at
   1.0 ns.
4. Sign-off's ``design``, ``bench``, ``coverage`` and ``mutants`` checks with
   the extra bench: design, bench and coverage pass, and mutants catches 26 of
   30 (control 18 of 20); the check failed only because ``signoff/pending``
   still listed it, and that row is now removed. The survivors are mutants 1,
   7, 10 and 13, and control mutants 100 and 110. The main bench alone catches
   25 of 30 (83.3%), which is what binds at a release.

5. The review draws of runs/2026-12-22-review-draws.rst with the extra bench
   (``--only mutants --seed N``, four jobs each): seed 2 catches 27 of 30
   (control 17 of 20; the main bench alone 26), since the monitor now also
   catches mutant 21, the stage 7 chip enable held on. Seed 3 stays at 24 of
   30 (control 16 of 20) and fails: its mutant 20, ring SRAM 2 not held in test
   mode, shows no chip enable in the sensor run's test-mode section, because
   the ring is idle there.
6. ``.ci/run`` on a clean clone of commit 09e7278 passed in 714 s, its mutants
   check with the extra bench included.

A first try put the monitor in the main bench. Sign-off's design check failed
it (``3 places where the bench reaches inside the design``: the three binds),
so it moved to the extra bench.

Result
------

The mutants bar is met in sign-off's ordinary run, 26 of 30 with the extra
bench. At a release, where only the main bench counts, it would stay at 25 of
30. The four remaining survivors keep the reasons of
runs/2026-12-22-mutant-survivors.rst.
