First full synthesis
====================

The first synthesis of the complete RTL (commit 4a6f560, ``MANTISSA_W`` = 16)
used ``make synth`` with the slow corner (SS, 0.63 V, 100 C) of the LVT, RVT and
SLVT libraries and registers kept as written. A second run of the same commit
kept the hierarchy (``set_keep_hierarchy -all -across`` added in a scratch copy)
to count the cells of each unit. A third run set ``MANTISSA_W`` to 14.

======================  =========  ==========  ===============  =======================
Run                     Cells      Registers   Area (µm², all)  Worst slack, estimate
======================  =========  ==========  ===============  =======================
W = 16, flat            201,209    44,333      50,738           −474 ps ideal, −257 ps layout
W = 14, flat            196,300    42,763      49,819           −337 ps ideal
======================  =========  ==========  ===============  =======================

Cells by unit, all instances together, from the hierarchical run:

=========================  ======  ================================================
Unit                       Cells   Note
=========================  ======  ================================================
Butterflies (7)            34,803  three radix-5, four radix-3 or radix-4
SRAM stage control (4)     30,699  hold decisions, frame records, output channels
SRAM stage readers         30,352  two-word read buffers and lane selection
Twiddle units (6)          24,544  accumulator, fold, complex multiplier
Flip-flop stages (3)       22,026  shift registers and tap multiplexers
Plan FIFOs (7)             21,876  up to 16 entries of 65 bits each
SRAM stage writers         11,422  write-back word buffers
Register file               7,779  the 53-entry size table and its read ports
Sequencer                   7,203  plan computation, read order, gain
Output stage                3,807
Input unit                  3,805
Other                       1,500  core control, ring, sensor, pacing, wrappers
=========================  ======  ================================================

The count is about four times the 51,000 cells that the requirements estimate.
The arithmetic is a minor part: a mantissa of 14 bits instead of 16 saves only
2.4%. Most cells hold or select words: the SRAM stages' stream buffers and lane
multiplexers, the plan FIFOs that carry each frame's plan through the stages,
and the flip-flop delay lines. The locked plan's figure is 102,000 cells, of
which the synthesized netlist may hold 1.5 times, so this netlist fails the
sign-off size check by about 48,000 cells. It stays listed in
``signoff/pending`` with this figure.

The worst paths ran through the butterflies: the register that selects the real
or imaginary half for the shared multipliers fans out to several hundred
operand multiplexers ahead of a constant multiplier and its adder tree (1,306 ps
against 832 ps required in stage 5). Because one path missed by far, synthesis
relaxed the whole clock. The butterfly, the SRAM stage control and the
sequencer's plan path were restructured afterwards; their records follow.

``MANTISSA_W`` was then set to 14, the width that comes nearest the planned
cell count within 14 to 18, after the nine bench runs passed on vectors
generated at W = 14. The lowest SQNR at W = 14 is 54.4 dB (N = 3,240), above
the required 50 dB. Inferring clock gates in synthesis later brought the
netlist to 160,322 cells (see the placement record).
