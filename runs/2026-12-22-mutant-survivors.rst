Mutant survivors
================

Sign-off's ``mutants`` check catches 25 of its 30 drawn mutants, against 26
needed; its control draw passes with 18 of 20 (14 needed). The same five
survive in every run since the bench passed, and the check's proofs decide none
of them. This record gives the third attempt at them, on the RTL of commit
1056fc2 (unchanged since). The first two were a search for stronger bench cases and
a reading of the RTL with a port comparison; they are summarized here too.

The survivors
-------------

==  ============================================  ===================================================
#   Mutant (as the check names it)                Why no port shows it
==  ============================================  ===================================================
1   ``u_stage7.u_butterfly.in_valid`` inverted    The butterfly's ``in_valid`` is ``slot_end`` and a
    as the load condition of ``added_radix``      sweep flag. ``slot_end`` never comes in two cycles
                                                  running, and the radix register ahead of the
                                                  butterfly changes only on ``slot_end``, so the
                                                  radix taken in the cycle before ``in_valid`` is the
                                                  one that ``in_valid`` carries.
7   Bit 0 of the stage 6 twiddle step stuck at 0  The term exists only for a block size of 2 at a
    where a frame starts with block 1             frame start, which no legal plan gives stage 6.
10  ``slot_go`` without its reset                 A reset in mid-traffic then gives one extra
                                                  ``slot_end`` to the empty pipe, which only moves
                                                  its slot counters.
13  Stage 7, stream 2 writer: bit 4 of            The flag feeds only the output readers' snoop of
    ``pending_lanes`` stuck at 0                  written lanes, which only stream 0 can need.
20  Stage 4 SRAM chip enable held on              Writes still need ``slot_end``, which falls only in
                                                  the cycles where the enable is the write strobe, so
                                                  only reads are added; the readers take read data
                                                  only at ``slot_end``, after the slot's own read.
==  ============================================  ===================================================

Runs
----

Scratch runs, not kept in the repository:

1. Sign-off's ``mutants`` check alone with ``patience = 24`` in a scratch copy
   of the configuration (8 minutes at 8 jobs). The result was the same, 25 of
   30 with the same five survivors. Its proof jobs still stop after 20 s of
   CPU each, as with the committed ``patience = 4``, so a longer patience does
   not give them more time.
2. Sequential equivalence with the project's equivalence checker, from reset,
   with registers free and both resets held for three cycles. The golden side
   was the reference of a copy of the RTL with one survivor's change, applied
   only to the instance that the check names. The other side was the
   synthesized netlist, which ``make equiv`` proves equal to the RTL. As a
   control, the unchanged RTL passed the same job in 49 s. Mutants 1, 7, 10 and
   13 each ran out of their budget without an answer: 1 at 1,412 s, 7 at
   1,452 s, 13 at 1,546 s, and 10 at the 1,800 s limit. For 1, 7 and 13 the
   checker reported that it found no relation between the registers. Mutant 20
   was not tried, because the checker compares the SRAMs at their pins, where
   that mutant differs by construction.
3. Mutant 1 alone, in a scratch frame of the stage 7 butterfly behind the pipe
   slot control, with the radix register loaded on ``slot_end`` and every other
   input free. The same checker found no answer there either (784 s, with the
   registers that no reset sets taken as equal in both copies).
4. For mutant 10, the testbench built with a monitor bound to the top's ports:
   once on the RTL and once on the RTL without the ``slot_go`` reset. The core
   reset run has three resets in mid-traffic. In each of them ``slot_go`` was 1,
   and the changed RTL gave the extra ``slot_end`` right after the reset ended.
   In the core reset, workload and back-pressure runs, every output beat, its
   cycle and ``s_axis_tready`` in every cycle matched the unchanged RTL's
   cycle for cycle (42,982, 196,217 and 286,470 monitor lines).

Of the earlier attempts: a review of the bench found no case that could tell
any of the five from the design, and the same five survived the second whole
sign-off run.

Result
------

The mutants bar stays open at 25 of 30, listed in ``signoff/pending``. This
makes three well-founded attempts: stronger tests, reading with port
comparison, and proofs. No test was found that tells any of the five from the
design, and no proof decided them either way.

Later, the SRAM macro monitor of 2026-12-22-memory-monitor.rst caught mutant 20
at the macro pins, which brought the check to 26 of 30.
