Design review
=============

The plan was reviewed before design work by working concrete cases through it:
area and pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Each fault
below was shown with a failing case. The table keeps the result, the fix, and
the test or run that covers it. The state column says what the project has run.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 22 7

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - State
   * - 1
     - A shorter frame behind a longer one reaches a stage's output while the
       longer one still drains, since a stage delays a frame by (r − 1)·P.
       1,800 then 1,200 idles the pipe 600 slots a pair, and 3,240 then 12
       needs 3,228 slots.
     - high
     - Every stage holds the new frame behind the old one in its own delay line
       (effective delay, see the specification's stage section).
     - Cycle model cases; bench run ``review`` with 1,800/1,200, 3,240/12,
       3,240 then 270 x 12, descending and random order, asserting at most 8
       cycles of ``s_axis_tready`` low at a frame boundary.
     - passed
   * - 2
     - Accepting on ring space alone lets one 3,240 frame be followed by 682
       waiting frames, and after 10,000 cycles of back-pressure the ring stays
       full and every later frame misses its latency.
     - high
     - The descriptor is a slot in the ring, so waiting frames need no queue.
       Input is accepted while the samples held in the engine stay below
       2·N\ :sub:`max` + 232 (160 at first, raised for row 16), and not
       while the sink holds a beat back, so back-pressure leaves no backlog
       behind it.
     - Cycle model back-pressure cases; bench runs ``backpressure`` (10,000 and
       20,000 cycles, latency of every later transform) and ``drain_latency``.
     - passed
   * - 3
     - Disabling only lowers ``s_axis_tready``; stored frames keep reading the
       table and twiddles for about 20 µs, so a load corrupts them, and a pair
       write overwrites its partner.
     - high
     - Table and twiddle writes complete with an error unless the load
       permission holds (engine stopped, drained, out of reset). The even pair
       is held and written with the odd one.
     - Bench run ``apb``: disable with a full engine then load; pair rewrite
       keeping the neighbour; ``presetn`` alone in mid-traffic.
     - passed
   * - 4
     - The bound 4N + 72 cannot hold for a short transform behind a long one or
       after back-pressure. 3,240 then 1,080s gives about 13,028 cycles against
       4,392.
     - high
     - 4N + 72 applies from an empty engine and in runs of one size from empty.
       The specification also states 4·N\ :sub:`max` + 72 for every other
       transform, which the design misses (rows 13 and 16).
     - Bench run ``workload`` (``latency_margin_cycles``) and the held-frame
       runs checking the second bound.
     - passed for 4N + 72
   * - 5
     - The floorplan regions did not fit their macros: six middle macros in one
       row need 142 µm against 115, and the total came to 301 µm against 282.
     - high
     - Middle macros in four two-high columns, the east holds only the four
       delay-line macros, and the outline is derived again.
     - Floorplan stage, ``signoff run --early`` and the floorplan check on the
       placed design; the routed check (``make check_final``) and sign-off's
       macros and routing checks on the routed layout.
     - passed
   * - 6
     - Truncating the phase to 12 bits gives 49.2 dB for 3,240 and 2,916, and
       the 45° point is missing from the 512 pairs.
     - medium
     - The phase is rounded to the nearest step, and the 45° point is a
       constant.
     - Twiddle unit bench against the model; SQNR of every size in the size
       table.
     - passed
   * - 7
     - 1/N and 1/√N are never powers of two for these sizes, so an integer
       exponent leaves up to 3 dB of gain variation.
     - medium
     - The output is the unitary inverse DFT: the table holds a 16-bit gain of
       2\ :sup:`K`\ /√N, and K joins the exponent.
     - Model against a double-precision unitary inverse DFT with no fitted gain.
     - passed
   * - 8
     - ``sensor_alarm`` is random before ``presetn`` has acted and toggles with
       chain data in scan shift; the sensor's ``EN`` and ``START`` come from
       shifting flops.
     - medium
     - The alarm register is ANDed with the raw ``presetn`` and the inverse of
       ``scan_mode``; ``scan_mode`` holds ``EN`` and ``START`` low.
     - Bench run ``sensor``; the scan shift simulation of the routed netlist
       (``make scan``).
     - passed
   * - 9
     - Reset synchronizers with synchronous assertion let a port accept for two
       or three cycles after its reset pin falls.
     - medium
     - Asynchronous assertion, synchronous release; ready outputs are also
       gated by the synchronizer output.
     - Bench runs ``reset_core`` and ``reset_apb``.
     - passed
   * - 10
     - An outline from synthesized area alone ignores hold buffers on the 2,246
       SRAM inputs and growth in routing, which gives 58 to 61%.
     - medium
     - The outline is derived from the first full pass's routed cell area.
     - First full pass: 52,452 µm² routed gives 379.3 x 252.72 µm, which
       routed again at 56.4%; the routed check holds 56% within one point.
     - passed
   * - 11
     - The kit's fakeram models OR a write into the old word, and
       fakeram7_128x64 ships no model.
     - medium
     - The project writes overwriting models for all three macros.
     - Wrapper unit bench writing one address twice.
     - passed

Second review of the plan
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 22 7

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - State
   * - 12
     - A stage that resets its delay after an input gap shortens it while a
       longer frame still drains: 3,240 then 3,072 leaves a 120-slot gap at
       stage 7's input and the outputs overlap for 168 slots.
     - high
     - The effective delay counts the idle slots since the previous frame
       instead of resetting when the input runs dry.
     - Cycle model case with a gap; stage unit benches with gaps of 0 to 40
       slots.
     - passed
   * - 13
     - A shorter frame can have a larger block size at a late stage, so mixed
       sizes exceed even 4·N\ :sub:`max` + 72 (3,240, 3,072, 3,240).
     - high
     - Stages 6 and 7 take fixed radices for the large sizes so their delays
       grow with N. The small stages cannot all grow with N under the radix
       limits, and the remaining excess, within L\ :sub:`mix`, misses
       4·N\ :sub:`max` + 72 (3,240, 3,072, 3,240 by 74 cycles in the cycle
       model). Also open: fifteen short frames (of 12, 24 or 36) behind a
       large one reach the limit of sixteen frames in flight, the reads stop,
       and the next large frame misses the bound by thousands of cycles
       (5,794 for fifteen of 24 between two of 3,240). Three such bursts fill
       the engine to its input limit and hold ``s_axis_tready`` low for 5,763
       cycles in the cycle model. Covering every frame held behind a large one
       needs per-frame state for about 270 frames in each SRAM stage.
     - Cycle model timing cases; bench runs ``review_pairs`` and
       ``review_sweep``; the bench run ``frame_limit``, kept out of the
       release list because it fails.
     - open
   * - 14
     - Clearing ENABLE in mid-frame blocks the rest of the frame, the engine
       never empties and every load is refused for ever.
     - high
     - ENABLE takes effect at a transform boundary, and ``presetn`` leaves the
       size table unchanged.
     - Bench run ``apb`` (ENABLE cleared mid-frame) and ``reset_apb``.
     - passed
   * - 15
     - A stale IDLE bit allows a table write after a new frame has started to
       enter, and the frame is read with a different N.
     - high
     - Loads wait for a stop acknowledge from the core domain (seen ENABLE at
       0, input held, engine empty) and for ENABLE to have been 0 for four
       cycles.
     - Bench run ``apb`` with ENABLE 0-1-0 followed by a table write.
     - passed

Review of the revised plan
--------------------------

The stage storage, the hold rule and the pacing were changed from the first
plan: every stage keeps its frames in a delay line addressed by slot, in place,
and holds a frame behind a larger one; at most sixteen frames are in flight;
the input limit counts the samples held in the engine. That plan was reviewed
again in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 22 7

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - State
   * - 16
     - The minimum hold of the SRAM stages is missing from L\ :sub:`mix` and
       from the input limit's headroom: 1,944, 1,500, 1,944, 1,920 takes
       8,084 cycles against 8,046, and 144 then 120 idles the output 60 cycles.
     - high
     - L\ :sub:`mix` includes the minimum holds of stages 4 to 7 and is 342
       cycles, which bounds the excess over 4·N\ :sub:`max` + 72 in the
       timing cases but does not meet that bound, and the input headroom grows
       by the same 72 slots to 232 samples. With 160, 2,916, 1,500, then 2,916 and 2,880 three times held
       ``s_axis_tready`` low for 27 cycles in the cycle model and 29 on the
       RTL. The sequences join the timing cases.
     - Cycle model timing cases (8,078 cycles for the 1,920 against 7,848 for
       4·N\ :sub:`max` + 72) and its search of repeated short holds; bench run
       ``review_pairs`` with 1,944, 1,500, 1,944, 1,920, with 144 then 120, and
       with 2,916, 1,500, then 2,916 and 2,880 three times.
     - passed for the input stall, open for 4·N\ :sub:`max` + 72
   * - 17
     - Sticky status bits set from a changed counter miss events once the
       counter saturates, are set by a counter reset, and read stale values
       after ``presetn``.
     - medium
     - Per-event flags travel with the snapshot; the first snapshot after
       ``presetn`` only loads the copies, and reads wait for it.
     - Register unit bench: saturation, eight ``rst_n`` trials, ``presetn``
       reads.
     - passed
   * - 18
     - A toggle handshake reset on one side alone starts a twiddle write of word
       0 with zero data after ``presetn``.
     - medium
     - Four-phase level handshakes for the twiddle write, the snapshot and the
       reset report.
     - Register unit bench; bench run ``apb_reset``.
     - passed
   * - 19
     - A ``rst_n`` pulse shorter than the synchronizer delay lets the core run
       on a table that is reset under it, or is missed.
     - medium
     - The core holds its reset report until the APB side acknowledges it and
       keeps input off until then; the interface states the minimum width for
       the 8-cycle promise.
     - Register unit bench with nine short pulses at different phases.
     - passed
   * - 20
     - Beats of a dropped transform counted as held samples deadlock the input
       (a 10,000-beat transform with a bad size index).
     - medium
     - Dropped beats are neither written nor counted and do not change
       N\ :sub:`max`.
     - Input unit bench with a 10,000-beat transform.
     - passed
   * - 21
     - N + 1 is 1 mod 4, so one descriptor in four sits alone in lane 3 of the
       previous frame's last word.
     - low
     - The fetch and the rewrite handle all four lanes; the specification says
       where the descriptor sits.
     - Input unit bench, eight consecutive frames of different sizes.
     - passed
   * - 22
     - The output idles between descending sizes (3,000 then 2,916 idles 28
       cycles) even without the minimum hold.
     - low
     - None in this plan: the 8-cycle limit is applied to ``s_axis_tready``,
       and the output idle is recorded as a figure.
     - Cycle model tests of 3,000 then 2,916 (28 cycles) and of 144 then 120
       (60 cycles, the largest in the timing cases).
     - passed
   * - 23
     - The outline was sized for 9,500 µm² of routed cells, but the first
       synthesis gave about 29,000 µm² before clock gating; at 290 x 193 µm
       global placement stops with 120.6% of the free rows taken.
     - high
     - The outline grows to 398.7 x 265.7 µm (3:2), placing at 51%; macro
       regions, sensor position and supply feed points follow it. It is fixed
       at RTL freeze from the routed cell area, and the plan and label storage
       was reduced to meet the size bar.
     - Floorplan check in CI; routed check; sign-off's size check (152,792
       cells against 153,000).
     - passed
