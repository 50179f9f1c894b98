Review draws of mutants and DRC windows
=======================================

Sign-off draws its mutants and its DRC windows at random, and ``--seed N``
gives another draw for a review. The verdict stays with the default draw. These
runs judged how much the default draws leave unseen. They used the routed
layout of commit 1056fc2 and were started from scratch folders with
``signoff run signoff/dauntless.toml --only mutants --seed N`` and ``--only drc
--seed N``.

Mutants
-------

Two review draws on the bench of commit 244227f left more survivors than the
default draw.

=====  ====================  =====================  ===========
Draw   Caught (26 needed)    Control (14 needed)    Survivors
=====  ====================  =====================  ===========
0      25 of 30              18 of 20               5 and 2
2      25 of 30              16 of 20               5 and 4
3      23 of 30              16 of 20               7 and 4
=====  ====================  =====================  ===========

Each survivor of draws 2 and 3 was read in the RTL and run on the draw's
mutated build against every bench run, with a monitor that hashes every
output port in every cycle (one seed). Three of them are visible at the ports
under legal inputs and now have tests (commit f4d5a19):

* Draw 2, mutant 104: the input queue loses the second of two ring words pushed
  in back-to-back cycles. The old one-beat-a-cycle section repaired the word by
  a descriptor rewrite before it was read. The backpressure run now sends eight
  rounds of 12, 12 and 240 points at one beat a cycle into an empty engine,
  which meet every ring word alignment on both cycle parities. The mutant gives
  480 wrong samples in the 240-point transform of round 2.
* Draw 2, mutant 11: the sensor clocked on the falling edge of ``pclk`` raises
  the alarm one edge early. The sensor run now checks that ``sensor_alarm``
  changes at the third rising edge after a droop change, as the interface
  states, and not before.
* Draw 3, mutant 2: the stage 7 twiddle table is not held in test mode. The
  sensor run now rewrites twiddle pair 8 with ``scan_mode`` high, then runs the
  2,160-point transform that uses it and checks it against the vectors of the
  loaded tables.

The same reading found that a twiddle write of word 0 in test mode changes the
pair 0 copy that each twiddle generator keeps in flip-flops, while the SRAM
tables keep the old value. The interface now says so and tells the user to load
the twiddles again after a write in test mode. The RTL is unchanged.

The other survivors show at no port under legal inputs:

=====  =======================================================  ==================================================
Draw   Mutant                                                   Reason
=====  =======================================================  ==================================================
2/10   Stage 6 twiddle block for a block size of 1              The register file refuses an SRAM stage with a
                                                                radix above 1 and a block size under 24
2/21   Stage 7 SRAM chip enable held on                         Adds reads, which no reader takes; it differs only
                                                                in test mode, at a macro pin
2/23   Stage 1 twiddle saturation frame number                  Stage 1 has no twiddle multiplier, so the flag
                                                                sent with it is always 0
2/29   Stage 4 stream 1 reader length, bit 10 stuck at 1        The reader runs 1,024 slots too long, but its extra
                                                                data never counts as a lane, and radix-3 frames
                                                                reconfigure it before their first sweep
2/90   Stage 7 ``arrival_first`` hold path inverted             An odd number of edges lies between slot ends, so
                                                                the value is right whenever it is used
2/103  Stage 3 slot counter reset to 8                          It is only compared with values taken from itself
2/110  Sequencer plan ready 10 cycles early                     The plan is complete before a read can start; only
                                                                12-point transforms at one beat a cycle leave 2
                                                                cycles sooner, within the latency bound
3/6    Output descriptor FIFO full flag                         At most 16 transforms are in flight, so a push never
                                                                meets a full FIFO
3/16   Ring read request held on                                Adds reads in slots without a request; their data
                                                                is never taken
3/17   Slot phase without its reset                             After a reset in mid-traffic the slot grid may sit
                                                                one cycle later, which moves outputs by one cycle
                                                                within the latency bound. The four-state reset
                                                                check would show it, but the mutants check runs
                                                                only the bench
3/20   Ring SRAM 2 not held in test mode                        Visible only for samples that pass the ring in test
                                                                mode, whose result the interface does not define
3/28   Stage 5 read request held on                             Adds reads, which no reader takes
3/31   Stage 5 stream armed for one radix too many              The extra stream never has a lane to write, and its
                                                                data reaches only butterfly inputs that the radix
                                                                ignores
3/93   Sequencer output register loaded in every cycle          Each load is followed by a slot end in the next
                                                                cycle, which loads the same value
3/97   Stage 5 pipe radix without its reset                     Every use is gated by the pipe's valid and sweep
                                                                flags, which are reset
3/103  Stage 4 saturation delay reset to 1                      The delay is flushed before a valid sample can
                                                                reach it
3/107  Stage 7 input writer ownership flag held at 1            A word's last lane always completes in the slot
                                                                that owns it
=====  =======================================================  ==================================================

These reasons rest on reading the RTL and on the one-seed port comparison, not
on a proof. With the new tests the bench catches the draws as follows (the same
commands on commit f4d5a19, each with its own ``--out``):

=====  ====================  =====================  ========
Draw   Caught (26 needed)    Control (14 needed)    Check
=====  ====================  =====================  ========
0      25 of 30              18 of 20               open
2      26 of 30              17 of 20               pass
3      24 of 30              16 of 20               open
=====  ====================  =====================  ========

The default draw is unchanged, because none of its five survivors shows at a
port (see 2026-12-22-mutant-survivors.rst).

Later, with the SRAM macro monitor's extra bench (2026-12-22-memory-monitor.rst)
and the sensor run's dropped transform in test mode, draw 3 catches its mutant
20 and reaches 25 of 30 (control 16 of 20), still short of 26
(2026-12-22-fifth-signoff.rst).

DRC windows
-----------

Sign-off's drc check runs the flow's KLayout deck on a fifth of the die's 988
windows of 10 µm. Ten review draws (seeds 2 to 11, four to six jobs each, 21
to 34 minutes each) all passed with 0 violations. Between 181,976 and 187,403 markers a draw
fell in 13 to 17 rules that stock blocks also break, which the check does not
judge. ``scripts/drc_windows.py`` placed every window clip on the die's grid::

    drc_s2: pass, 0 violations, 198 windows, 198 not seen before, 198 of 988 so far
    drc_s3: pass, 0 violations, 198 windows, 135 not seen before, 333 of 988 so far
    ...
    drc_s10: pass, 0 violations, 198 windows, 10 not seen before, 605 of 988 so far
    drc_s11: pass, 0 violations, 198 windows, 9 not seen before, 614 of 988 so far
    covered 614 of 988 windows (62.1%)

The new windows per draw fell from 135 to 9, so the draws keep returning to
the same part of the die, and further seeds add little. The rest of the die has
no DRC result. The windows that no draw reached were not listed by place.

The ten review draws' clip folders were lost when the machine was replaced, so
the default draw could not be joined to them. The default draw of the fourth
whole sign-off run (2026-12-22-fourth-signoff.rst), on the rebuilt layout,
placed alone::

    build/signoff/dauntless: pass, 0 violations, 198 windows, 198 not seen before, 198 of 988 so far
    covered 198 of 988 windows (20.0%)

How many of its windows the review draws also reached is not known.
