Dauntless-DFT specification
===========================

Dauntless-DFT is a streaming inverse DFT for the 53 transform-precoding sizes
N = 12·2\ :sup:`a`\ ·3\ :sup:`b`\ ·5\ :sup:`c` up to 3,240 points. It takes one
complex sample every two cycles of a 1.125 GHz clock from the MIMO detector on
its west edge and returns the time-domain samples, in natural order and with a
block exponent, to the demapper on its east edge. It is one flat block, named
``dauntless``, in ASAP7, with 20 single-port SRAMs and a thermal and droop
sensor macro. Software sets it up over APB3 on a 250 MHz clock. The ports, the
registers and everything that can be seen at them are given in the interface
document (``doc/interface.rst``). This document gives the function, the
arithmetic, the timing, the clocks and the floorplan.

The factorization follows the mixed-radix decimation-in-time decomposition and
the single-path delay-feedback pipeline described in "Hardware Implementation of
the DFT with Non-Power-of-Two Problem Size" (sections on the mixed-radix
algorithm and on the streaming permutation).

Data flow
---------

A transform enters the input ring in natural order. When it is complete, the
sequencer reads it back in the digit-reversed order of its radix plan, one
sample per slot of two cycles, normalizes it and applies the size's gain, and
streams it through seven stages. Stage s multiplies each sample by its twiddle
factor (stages 2 to 7), runs a radix-r\ :sub:`s` butterfly in a delay line and
applies its scheduled shift. Stage 7 emits the samples in natural order, and the
output stage rounds them to 16 bits and attaches the block exponent, the tag and
``tlast``.

===================  =====  ================================================================================
Unit                 Clock  Contents
===================  =====  ================================================================================
Input unit and ring  clk    AXI4-Stream slave, size and length checks, peak detect, 7 x 256x128 ring
Sequencer            clk    Frame scheduling, plan computation, digit-reversed read, gain and normalization
Stages 1 to 3        clk    Flip-flop delay lines, radix 1 to 5 (stage 1 has no twiddle)
Stages 4 to 7        clk    SRAM delay lines (2 x 128x64, 256x128, 256x128, 3 x 256x128) with twiddle units
Twiddle units        clk    Phase accumulator, octant fold, 256x64 table, complex multiplier (stages 2 to 7)
Output stage         clk    Rounding, exponent, tag, ``tlast``, 16-entry FIFO, AXI4-Stream master, pacing
Register file        pclk   Registers, size table, twiddle window, load permission, status snapshots
Core control         clk    Enable, stop acknowledge, twiddle writes, counters
Sensor interface     pclk   Sensor control and capture, ``sensor_alarm``
===================  =====  ================================================================================

Decimation in time
~~~~~~~~~~~~~~~~~~

A size's plan is seven radices r\ :sub:`1` to r\ :sub:`7` (1 to 5) whose
product is N. With P\ :sub:`1` = 1, P\ :sub:`s` = r\ :sub:`1`\ ···r\ :sub:`s-1`,
Q\ :sub:`s` = P\ :sub:`s`\ ·r\ :sub:`s` and R\ :sub:`s` = N/Q\ :sub:`s`, the
t-th sample read (t = 0 to N−1) has the digits i\ :sub:`s` = ⌊t/P\ :sub:`s`\ ⌋
mod r\ :sub:`s` and reads input sample k = Σ i\ :sub:`s`\ ·R\ :sub:`s`. The digit
counter advances once per sample, stage 1's digit fastest.

At stage s a frame is a sequence of groups of Q\ :sub:`s` samples. Each group
has r\ :sub:`s` blocks of P\ :sub:`s` samples, and block i holds the
P\ :sub:`s`-point inverse DFT of one decimated subsequence. The stage multiplies
element p of block i by e\ :sup:`+j2πpi/Q`\ :sub:`s` and combines the r
blocks element by element with an r-point DFT, which yields the
Q\ :sub:`s`-point inverse DFT of the group in natural order. Radix 1 passes a
stage through.

Numbers and scaling
-------------------

Samples are 16-bit two's-complement I and Q. The datapath carries a W-bit
mantissa for I and for Q, set by the top-level parameter ``MANTISSA_W``
(planned 16, accepted 14 to 18). The output is the unitary inverse DFT,
x[n] = (1/√N)·Σ X[k]·e\ :sup:`+j2πkn/N`, as in 3GPP transform precoding.
Scaling is block floating point: the frame is normalized on read-out, every
stage shifts right by its scheduled amount, and the output carries the exponent
E such that x[n] = y[n]·2\ :sup:`E` in input units.

The arithmetic below is exact. The Python reference model (``model/``), the RTL
and the testbench follow it bit for bit. rnd(x, s) is ⌊(x + 2\ :sup:`s−1`)/2\ :sup:`s`\ ⌋
for s ≥ 1 and x for s = 0, and sat\ :sub:`B` clamps to the B-bit signed range.

#. Peak. pk is the largest of \|I\| and \|Q\| over the frame. The normalization
   s\ :sub:`norm` is 0 if pk ≥ 2\ :sup:`14`, 15 if pk = 0, and otherwise the
   largest s with pk·2\ :sup:`s` < 2\ :sup:`15`.
#. Gain. The size table holds K, the smallest integer with 2\ :sup:`K`\ /√N ≥ 0.5,
   and the 16-bit gain g = round(2\ :sup:`16+K`\ /√N). Read-out computes
   v = sat\ :sub:`W`\ (rnd(X·2\ :sup:`snorm`\ ·g, 32 − W)).
#. Twiddle phase. inv_Q = rnd(T[b][c], a + 10) for
   Q\ :sub:`s` = 2\ :sup:`a`\ ·3\ :sup:`b`\ ·5\ :sup:`c`, with
   T[b][c] = round(2\ :sup:`42`\ /(3\ :sup:`b`\ ·5\ :sup:`c`)). Within block i the
   32-bit accumulator starts at 0 and adds step = i·inv_Q mod 2\ :sup:`32` after
   each element. The table index is φ = ⌊(acc + 2\ :sup:`19`)/2\ :sup:`20`\ ⌋
   mod 4096, so the phase is rounded to the nearest of 4,096 steps.
#. Twiddle value. The table holds pair k = (round(16384·cos(2πk/4096)),
   round(16384·sin(2πk/4096))) for k = 0 to 511. With octant o = φ[11:9] and
   f = φ[8:0], α is f for even o and 512 − f for odd o. Pair 512, the 45° point,
   is the constant (11585, 11585). Octants 0 to 7 give (cos, sin) as
   (c, s), (s, c), (−s, c), (−c, s), (−c, −s), (−s, −c), (s, −c), (c, −s) of pair α.
#. Twiddle product. re = sat\ :sub:`W`\ (rnd(a·c − b·s, 14)) and
   im = sat\ :sub:`W`\ (rnd(a·s + b·c, 14)).
#. Butterfly. y\ :sub:`q` = Σ z\ :sub:`i`\ ·e\ :sup:`+j2πiq/r`. For radix 1, 2 and 4
   the exact integer sum Y gives y = sat\ :sub:`W`\ (rnd(Y, σ)). For radix 3
   (K3 = 28378) and radix 5 (C1 = 10126, C2 = −26510, S1 = 31164, S2 = 19261)
   the constant products are summed exactly in units of 2\ :sup:`\ −15` and
   y = sat\ :sub:`W`\ (rnd(Y, 15 + σ)). The radix-3 outputs are
   Y0 = (z0 + t1)·2\ :sup:`15` and Y1,2 = z0·2\ :sup:`15` − t1·2\ :sup:`14` ± j·K3·t2
   with t1 = z1 + z2, t2 = z1 − z2. The radix-5 outputs are Y0 = (z0 + t1 + t2)·2\ :sup:`15`,
   Y1,4 = A1 ± j·B1 and Y2,3 = A2 ± j·B2 with t1 = z1 + z4, t2 = z2 + z3,
   t3 = z1 − z4, t4 = z2 − z3, A1 = z0·2\ :sup:`15` + C1·t1 + C2·t2,
   A2 = z0·2\ :sup:`15` + C2·t1 + C1·t2, B1 = S1·t3 + S2·t4 and B2 = S2·t3 − S1·t4.
#. SRAM fields. SRAM delay lines hold 16-bit fields. For W > 16, stages 4 to 7
   requantize every twiddle product and every butterfly output to
   sat\ :sub:`16`\ (rnd(v, W − 16))·2\ :sup:`W−16`, so the result does not depend
   on which samples pass through memory.
#. Output. y = sat\ :sub:`16`\ (rnd(v, W − 16)) for W > 16, or v·2\ :sup:`16−W`.
   E = Σσ\ :sub:`s` − s\ :sub:`norm` − K.

A transform has saturated when any clamp above changed a value. The engine
counts such transforms in ``SAT_COUNT``.

Size table and plans
--------------------

The size table has one entry per size index: N, K, the seven radices, the seven
shifts and the gain. A plan is legal when N is a multiple of 12 up to 3,240, the
radices multiply to N, and every stage keeps to its limits:

=====  ===================  =========  ========  ==============
Stage  Delay line           Max radix  Capacity  Min block size
=====  ===================  =========  ========  ==============
1      Flip-flops           5          4
2      Flip-flops           5          20
3      Flip-flops           5          100
4      2 x fakeram7_128x64  3          512       24 (radix > 1)
5      fakeram_256x128      3          1,024     24 (radix > 1)
6      fakeram_256x128      3          1,024     24 (radix > 1)
7      3 x fakeram_256x128  4          3,072     48 (radix > 1)
=====  ===================  =========  ========  ==============

A flip-flop stage needs (r\ :sub:`s` − 1)·P\ :sub:`s` ≤ capacity. An SRAM stage
needs (r\ :sub:`s` − 1)·P\ :sub:`s` plus a margin for held samples (64 for stages
4 to 6, 96 for stage 7) within its capacity. The register file refuses a plan
that breaks a rule. The default plans, chosen by ``model/plans.py``, are listed
with their delays, shifts, gains and SQNR in the generated size table below.

.. include:: tables/size_table.rst

The SQNR is measured against a double-precision unitary inverse DFT, with no
fitted gain, on full-scale random QPSK (I and Q of ±23,170). The specification
requires at least 50 dB at W = 16 for every size.

Stages and delay lines
----------------------

A stage is a delay line with an in-place butterfly. Every slot enters the line
and ages by one slot per slot. When element p of the last block of a group
arrives, the stage reads the r − 1 earlier samples of that element, computes the
butterfly, and writes output y\ :sub:`q` back where input x\ :sub:`q` was, so a
stage never stores more than its delay. The stage output at any slot is the entry
of age D\ :sub:`eff` + L, where L is the stage's fixed pipeline latency.

A frame's own delay is D = (r − 1)·P. A shorter frame that follows a longer one
would leave the stage while the longer one still drains, so each stage holds the
new frame behind the old one. When a frame's first sample arrives, the stage sets
D\ :sub:`eff` to the larger of D and the delay that places the frame's first
output right after the previous frame's last output. That second term counts the
idle slots since the previous frame, so a gap at the input shortens the hold and
never lets two frames overlap. The held samples stay in the stage's own delay line,
at their own ages, and the pipe never loses a slot to a size change.

Stages 1 to 3 are shift registers with taps at the ages that the legal plans can
produce. Stages 4 to 7 are rings addressed by slot count, four samples to a word
(twelve for stage 7, whose three macros form one 384-bit word). In each word
period the input stream writes one word, the output stream reads one word, and
each butterfly stream reads and writes back the words of its block, replacing
only its own lanes. Blocks need not be word-aligned. The minimum block size keeps
a word that two blocks share from being read by one stream before the other has
written it. A held frame's first block comes from memory, so an SRAM stage holds
a frame either not at all or by at least three words' worth of slots.

An SRAM's chip enable is high only in a cycle that reads or writes data of a
transform, or takes a twiddle write from APB. An engine that holds no transform
and a core in reset read no SRAM.

.. include:: tables/stage_memory.rst

Each stage keeps the plans of the frames that have not yet reached it in a plan
FIFO. A plan enters at its frame's read start, and read starts are at least 12
slots apart. A first sample reaches stages 1, 2 and 3 at most 2, 8 and 31 slots
after its read start, so at most 1, 1 and 3 plans wait there, and their FIFOs
hold 2, 2 and 4 plans. Stages 4 to 7 hold 16 plans, one for each frame in
flight. In stages 1 to 3, a frame that has arrived but not yet started its
output waits in a window FIFO of 2, 3 and 10 entries. A unit testbench must
push plans within the same bounds, because a FIFO that fills is an error.

A stored plan carries the exponents a, b and c of Q\ :sub:`s` in place of
inv_Q, and inv_Q is looked up from the plan at the FIFO head. The SRAM stages
also store no block size. They take P\ :sub:`s` = Q\ :sub:`s`/r\ :sub:`s`
from the same lookup, one cycle before they need it. The lookup of stage 2 is
its own and is ready two cycles after a plan reaches the head. Stages 3 to 7
share one lookup that visits them in turn and is ready within seven cycles,
which is well inside the time that a first sample takes through stages 1 and
2. A unit testbench of an SRAM stage with a lookup of its own must push a plan
at least two slots ahead of its first sample.

Pacing and the input ring
-------------------------

The ring holds 7,168 sample slots in seven 256x128 macros. A frame takes one
descriptor slot (size index, tag and s\ :sub:`norm`) and N sample slots. The
descriptor takes the slot just before the frame's first sample, so its word
holds either the frame's first samples or the previous frame's last ones. It is
written at ``tlast`` by rewriting that word from a saved copy, because the
macros have no write mask. A frame with an error is discarded by rewinding the write
pointer. Writes, one word per four samples, use odd cycles, and sample reads,
one sample per access, use even cycles. The sequencer's descriptor fetches are
reads too, but they take the odd cycles that no write uses, so the macros read
in both cycle parities.

The sequencer starts reading a frame when the frame is complete, the previous
read has ended and fewer than sixteen frames are in flight. A frame is in flight
from the start of its read until its last sample leaves the output port. The
limit bounds the per-frame state that every stage keeps. Frames held behind a
large one stay in flight until it has left, so fifteen short frames between two
large ones reach the limit. Reads then stop until the first large frame has
left the output, the second starts late, and the output idles for about the
time that the second takes through the pipe while the source keeps to the rate.
Repeated bursts fill the engine to its input limit, and ``s_axis_tready`` then
stays low for thousands of cycles. The design misses its latency bounds and the
input's 8-cycle rule there. A frame limit that covers every frame held behind a
large one would need per-frame state for up to about 270 frames of 12 in each
SRAM stage and in the output unit, and the block has not been redesigned for it.

The input accepts while the samples held in the engine stay below
2·N\ :sub:`max` + 232. A run of equal transforms at the input rate holds about
2·N samples (one frame arriving and one in the pipe), so the limit does not stop
a source that keeps to the rate.

The input also takes no beat while the sink holds one back. A transform waits
2H cycles behind H held samples, plus the output idles within that wait, so an
input that kept taking beats through a sink stop would leave a source that keeps
to the rate running against the input limit for as long as it keeps sending, and
the transforms behind that backlog would miss the latency bound. Stopping the
input with the sink leaves the engine, when the sink resumes, with the samples it
held when the sink stopped and the few that the pipe moved into the output FIFO
meanwhile, so the stop delays the stream without changing its pacing. In the
cycle model, runs of 600, 216 and 3,240 points keep 2.000 cycles a sample in and
out after a stop of 2,000 cycles, and every transform accepted after the drain
stays within the mixed-size bound in the back-pressure cases and in 1,080 random
sequences of forty transforms with one stop of 1 to 20,000 cycles, with at least
145 cycles to spare (``python3 -m model.cycle_model --stop-search``). That is
evidence from the model, not a proof.

The headroom of 232 samples is 160 plus the minimum holds of the SRAM stages
(12, 12, 12 and 36 slots). A frame held by fewer slots than the minimum hold of
an SRAM stage waits the whole minimum hold, and a source that keeps to the rate
never gives that time back, so repeated short holds raise the held samples. With
a headroom of 160, 2,916, 1,500 and then 2,916 and 2,880 three times held
``s_axis_tready`` low for 27 cycles in the cycle model and for 29 cycles in a
simulation of the RTL, against the 8 that the interface allows. That sequence
needs 170 samples, and 182 once the last pair repeats twelve times. The cycle
model's search (``python3 -m model.cycle_model --search``) runs every sequence
A, B, then A and C six times, with A of 600 or more, C one of the three sizes
below A and B any size. It finds stalls of 27 cycles at a headroom of 160 and
none at 232. The search covers this pattern only and is not a proof.

Timing, throughput and latency
------------------------------

The pipe advances one sample every two cycles, and all stages stall together.
``m_axis_tready`` reaches the output FIFO and the input's ``s_axis_tready``
register, never the pipe. The FIFO raises the pipe's advance request from its
free space, registered, with room for the samples already in flight when the
request drops.

A frame that enters an empty engine arrives in 2(N − 1) cycles and spends
2(N − 1) cycles in the delay lines, because the stage delays add up to N − 1
slots. That leaves 76 cycles of the 4N + 72 bound for every register from the
ring read to the output port.

.. include:: tables/latency_budget.rst

A transform that follows larger ones waits, at every stage, for the largest delay
among the frames ahead of it since the engine last ran empty. When every stage's
delay grows with N, that wait is at most the delays of the largest of them, and
the latency is at most 4·N\ :sub:`max` + 72, the bound for every transform that
does not enter an empty engine or belong to a run of one size. The design misses
that bound. The plan rules cannot keep every stage's delay growing with N,
because the sizes with 5\ :sup:`3` need three radix-5 stages among the
flip-flop stages while the powers of two load the SRAM stages. The running
maximum of each stage's delay, taken over the sizes up to N\ :sub:`max`,
exceeds the delays of N\ :sub:`max` by up to 99 slots. A held frame can also
wait the whole minimum hold of each SRAM stage (12, 12, 12 and 36 slots in
stages 4 to 7) where one slot would do. Together these give the excess
L\ :sub:`mix` = 2·(99 + 72) = 342 cycles. Short holds that repeat add up until
the input limit stops the source, so the sum is not a proof. Where the frame
limit stops no read, the cycle model finds latencies up to 298 cycles above
4·N\ :sub:`max` + 72 in the timing cases below and none above
4·N\ :sub:`max` + 72 + L\ :sub:`mix`. Where it stops reads, the excess reaches
thousands of cycles. The same excess shows at the output as idle cycles
between a transform and a smaller one that follows it (60 cycles for 144 then
120).

.. include:: tables/timing_cases.rst

Clocks, resets and modes
------------------------

=====  =========  =======================  ============================================
Clock  Period     Uncertainty              Domain
=====  =========  =======================  ============================================
clk    0.8889 ns  27 ps setup, 8 ps hold   Datapath, SRAMs, both AXI4-Stream ports
pclk   4.0 ns     120 ps setup, 8 ps hold  APB, register file, sensor, ``sensor_alarm``
=====  =========  =======================  ============================================

The clocks are asynchronous. Each reset asserts at once through a synchronizer
with asynchronous assertion and synchronous release. Every other flip-flop has a
synchronous reset or none, because no ASAP7 scan flip-flop has an asynchronous
reset. The core reset clears every register that sets the timing of the pipe,
so the cycles of the engine after release depend on the inputs since release
and on the phase of pclk against clk, and not on what it did before the reset.
Signals cross between the domains as follows.

==============================  ==========  ======================================================
Signal                          Direction   Scheme
==============================  ==========  ======================================================
``ENABLE``                      pclk → clk  Two-flop synchronizer
Stop acknowledge, clk in reset  clk → pclk  Two-flop synchronizers
Twiddle write (address, data)   pclk → clk  Held stable under a four-phase request and acknowledge
Counters and status snapshot    clk → pclk  Held stable under a four-phase request and acknowledge
Size table                      pclk → clk  Static: written only while the stop acknowledge holds
==============================  ==========  ======================================================

In the functional mode ``func`` both clocks run at speed. In ``shift`` both run
at 100 MHz, ``scan_en`` is 1 and 16 full-scan chains shift. Clock gates are ASAP7
integrated clock gates whose test enable is ``scan_en``. ``scan_mode`` holds the
SRAM chip enables and the sensor's ``EN`` and ``START`` low and forces
``sensor_alarm`` to 0.

Floorplan
---------

The outline is a 3:2 rectangle, long west to east, sized for 56% utilization of
the routed block, counted as the area of standard cells, taps and macros over the
core. The macros cover 21,934 µm²: twelve 256x128 (16.72 x 84 µm), six 256x64
(16.72 x 42 µm), two 128x64 (16.72 x 21.6 µm) and the 12 x 12 µm sensor.

The outline comes from the first routed layout of the frozen RTL, which held
52,452 µm² of cells, taps and macros after clock trees, hold repair and routing.
At 56% that needs a core of 93,664 µm². With the core kept to whole rows
(2.16 µm) and whole M4 track pairs (0.432 µm) and a margin of 2.16 µm on each
side, the outline is 379.3 x 252.72 µm (core 374.98 x 248.4 µm, 93,144 µm²),
which is 3:2 within 0.1%. The routed layout must stay within one point of 56%.
Earlier outlines were sized from synthesized area and from the routed area
before the last RTL changes; the run records in ``runs/`` keep them.

===============  ========================================================================
Region           Contents
===============  ========================================================================
West, ~107 µm    Two rows of four 256x128 (the ring and stage 5) flush with the south
                 and north core edges, in columns MY, channel, R0, so every pin edge
                 faces one of two vertical channels
Middle, ~110 µm  Sequencer and stages 1 to 5. Twiddle macros and both 128x64 in four
                 two-high columns along the south edge. Register file under the APB
                 pins on the north edge, the sensor in the datapath north of the columns
East, ~55 µm     Stage 6 and 7 macros in two rows of two facing one channel, output stage
                 at the east port
===============  ========================================================================

Macros keep orientation R0 or MY, so the pin edge faces logic. Macros that stand
back to back keep 0.432 µm between them, and stacked macros 2.16 µm, because
their M4 pins and obstructions reach their edges and two that touch break the M4
spacing rules. The sensor sits at
least 20 µm from every SRAM and from the outline, with a 3 µm halo free of
standard cells and a routing blockage on M1 to M4. Signals use M1 to M7, and M8
and M9 carry power only. The grid runs from the M1 and M2 rails through M5 straps,
which also reach the SRAMs' M4 supply pins, and M6 and M7 to an M8 and M9 mesh
whose M9 straps are the block's supply pins. The sensor's M5 supply pins are
strapped up to that mesh.

=====  ==========  ========  ==================
Layer  Direction   Width     Pitch of a supply
=====  ==========  ========  ==================
M1/M2  horizontal  0.018 µm  rails of every row
M5     vertical    0.216 µm  5.4 µm
M6     horizontal  0.288 µm  5.4 µm
M7     vertical    0.544 µm  10.8 µm
M8     horizontal  2.0 µm    10.8 µm
M9     vertical    2.0 µm    10.8 µm
=====  ==========  ========  ==================

Over the SRAMs, 0.12 µm M5 straps every 4.32 µm take the M4 supply pins. M5 and
M6 repeat every 5.4 µm so that no row runs more than 2.7 µm on its thin rails
to a strap. The first grid, with M5 and M6 every 10.8 µm, the mesh every
21.6 µm and one feed point a bump, dropped 4.8% on VDD and 7.6% on VSS in the
first sign-off run.

Static IR drop must stay within 3% on each rail and within 1.5% at the sensor's
pins. The analysis adds 3 mW for each 256x128, 2 mW for each 256x64, 1.2 mW for
each 128x64 and 0.4 mW for the sensor to the simulated cell power. It feeds each
supply at points on its M9 straps that stand for the chip's bumps: a 16 µm pad
every 43.2 x 48 µm for each supply, VDD and VSS in a checkerboard, with VDD pads
centred at (12.96 + 43.2·i, 12 + 48·j) µm and VSS pads at
(39.96 + 43.2·i, 36 + 48·j) µm. Each pad feeds the straps of its supply under it
at a point every 1.6 µm, which gives 900 points for VDD and 800 for VSS.
``scripts/feed_points.py`` writes them into the sign-off configuration. Because the
block's drop adds to the chip grid's, the 3% is the block's share and the chip
must keep its own drop at the block's M9 pins within the chip budget.

Verification
------------

The testbench ``tb/dauntless_tb.sv`` is written from this document and the
interface document and checks every output sample bit for bit against the
reference model's vectors in ``tests/cases/``. Its runs cover the sustained
mixed-size workload that measures throughput and gives the activity for power,
every size from an empty engine, the held-frame sequences, each reset alone in
mid-traffic, long back-pressure, the port rates after a sink stop, malformed
transforms, the register and load rules, the sensor and its alarm timing, short
bursts at one beat a cycle into an empty engine, and a twiddle write and a
dropped 3,000-sample transform in test mode, and test mode entered while a
1,944-point transform is in the stages. The back-pressure run ends with 1,500
and 3,000 points, radix 5 in stage 1, under a sink slower than the output rate,
which stops the pipe again and again, also between a butterfly and its write.
The register run commits to every table entry a legal plan whose N, radices,
shifts and gain all differ from the entry's default where the rules allow it. It
also commits entry 0 with its default plan and a gain of 65,535 and sends twelve
samples of (32767, 0), whose read-out must clamp at W bits, count in
``SAT_COUNT`` and set ``STATUS.SAT``. It rewrites twiddle pair 8, then pair 0
with (16084, 200). The first sample of a frame takes pair 0 from a copy in
flip-flops that each twiddle unit keeps, because its table read would fall
before the frame start is known. The 48-point transform sent with the new pair 0
gives another output if that copy keeps the old pair or has any one of its 32
bits wrong (reference model); with the specification's pair 0, (16384, 0), a
fault in the copy that keeps its sine at 0 cannot show at the ports. In every
run, a transform whose first beat is accepted after the samples held when the
sink resumed have all left is held to the mixed-size latency bound, also in a
run of one size, and no beat may be accepted in the cycle after one in which the
sink held a beat back. The back-pressure run stops the sink for 20,000 cycles,
1,086 cycles after the first beat of 2,700, 900, 384, 3,000, 1,536, 2,592,
1,944, 432, 2,916 and 3,000 points, and the last three must meet that bound. A
sink stop also stops the input, so that run reaches the input limit from a
source that offers a beat in every cycle into an empty engine, with 2,160 and
then 3,240 points first, and the engine must hold exactly 2·N\ :sub:`max` + 232
samples when its first output beat is valid. The drain latency run sends two
sequences of thirty transforms of mixed sizes and one of forty, with the sink
stopped from cycle 451 to 20,450, from cycle 497 to 10,496 and from cycle 2,669
to 9,472 after the first beat, and checks that every transform accepted after
the drain was held to that bound. The run ``rate_after_stop`` sends sixty
transforms of 600, 150 of 216 and sixteen of 3,240, each from an idle engine
with the sink stopped for 2,000 cycles from cycle 2,895, 1,359 and 13,455 after
the first beat. Over the second half of each, both ports must take at most 2.01
cycles a sample. The APB reset run checks that an access offered in the first
cycle after ``presetn`` rises completes at the fourth ``pclk`` edge. The core
reset run also sends one transform after each of two resets whose lengths differ
by nine cycles, both starting and ending at the same phase of pclk against clk,
and checks that its first input beat and its first and last output beats come in
the same cycles after release.

Two runs hold the design to bounds that it misses, so they are not sign-off
runs, and you start them by name (``tb/run_bench.sh frame_limit
mixed_latency``). The run ``frame_limit`` sends 3,240, fifteen transforms of 24
and 3,240, and after a core reset three bursts of 3,240 and fifteen of 12,
followed by 3,240, and checks every latency bound and the input stall limit.
The run ``mixed_latency`` holds every transform that does not enter an empty
engine or belong to a run of one size to 4·N\ :sub:`max` + 72, the other runs
to 4·N\ :sub:`max` + 72 + L\ :sub:`mix`. It sends 3,240, 3,072, 3,240, then
3,000, 2,916, 3,000, then 1,944, 1,500, 1,944, 1,920, then 144 then 120, and
2,916, 1,500, then 2,916 and 2,880 three times, each from an empty engine.

Every run of the testbench also checks the SRAM macros at their pins. The
bench defines ``MACRO_CHECKS``, and each of the project's SRAM macro models then
holds the monitor of ``tb/memory_monitor.sv``; the testbench tells it, through
a package and not through the design's hierarchy, when the core reset was
first applied, what ``scan_mode`` is and when the engine is idle. It checks
three rules of this document: the macros that form one stage word (both 128x64
of stage 4, the three 256x128 of stage 7) share one chip enable in every cycle
and, while enabled, one write enable and address; ``scan_mode`` holds every SRAM
chip enable low; and an idle engine reads no SRAM. The bench takes the engine
as idle after 16 cycles with no transform to offer, on offer, held in the
engine or owed at the output, and no beat on either stream port; a chip enable
is then high only with its write enable, which is a twiddle write. It finds
the macros by instance path, which holds the same names in the RTL and in the
flattened netlists, fails if it does not find all twenty, and judges from the
first core reset on. The figures of accesses per word period in the stage
memory table count one frame's streams. At the macro pins some word periods
of the testbench runs hold more accesses, up to 7 in 8 cycles in stage 6 and
12 in 24 in stage 7 (runs/2026-12-22-memory-monitor.rst), so the monitor does
not hold the stages to those figures.

The scan shift simulation (``make scan``) flushes a pattern through each of the
16 chains of the routed netlist, finds each chain's length and polarity, and
checks that ``sensor_alarm``, the sensor's ``EN`` and ``START`` and every SRAM
chip enable stay low while shifting. The SRAM write enables are not held in
shift, because no write can take place while the chip enable is low.

RTL freeze
----------

The RTL is frozen at commit cc744aa, and the outline above was derived from
its routed layout. A later RTL change needs a reason from a report, a review
or a failing test, and its commit names that reason.

Changes after the freeze, each with its reason:

* The input limit's headroom rose from 160 to 232 samples, because the cycle
  model and a simulation of the RTL held ``s_axis_tready`` low for 27 and 29
  cycles on a sequence of repeated short holds (design review row 16).
* The read-out clamps to W bits and reports the clamp, because at W = 14 a gain
  of 65,535 on full-scale samples wrapped the rounded value and left
  ``STATUS.SAT`` at 0 (a failing bench check).
* The input takes no beat while the sink holds one back, because a source that
  kept to the rate after a sink stop otherwise held the engine at its input
  limit, and later transforms missed their latency bound (failing bench
  checks).

The outline stays as derived, and the routed layout keeps 56% utilization.
