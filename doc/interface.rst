Dauntless-DFT interface
=======================

Dauntless-DFT takes one transform at a time on its AXI4-Stream input, in
natural order, and returns the unitary inverse DFT of it in natural order on its
AXI4-Stream output, with a block exponent. Software sets it up over APB3. This
page gives everything that can be seen at the ports and in the registers. The
numbers and the arithmetic are defined in the specification (``doc/spec.rst``).

Ports
-----

=================  ===  =====  =====  =============================================
Port               Dir  Width  Clock  Function
=================  ===  =====  =====  =============================================
``clk``            in   1      \      Core clock, 1.125 GHz (888.9 ps)
``rst_n``          in   1      async  Core reset, active low
``pclk``           in   1      \      APB and sensor clock, 250 MHz
``presetn``        in   1      async  APB reset, active low
``s_axis_tdata``   in   32     clk    Sample: I in bits 15:0, Q in bits 31:16
``s_axis_tuser``   in   16     clk    First beat only: size index (5:0), tag (15:6)
``s_axis_tlast``   in   1      clk    Last beat of a transform
``s_axis_tvalid``  in   1      clk    Beat valid
``s_axis_tready``  out  1      clk    Beat accepted when high with tvalid
``m_axis_tdata``   out  32     clk    Sample: I in bits 15:0, Q in bits 31:16
``m_axis_tuser``   out  16     clk    Block exponent (5:0, signed), tag (15:6)
``m_axis_tlast``   out  1      clk    Last sample of a transform
``m_axis_tvalid``  out  1      clk    Beat valid
``m_axis_tready``  in   1      clk    Sink ready
``apb_paddr``      in   12     pclk   Byte address
``apb_psel``       in   1      pclk   Select
``apb_penable``    in   1      pclk   Access phase
``apb_pwrite``     in   1      pclk   Write
``apb_pwdata``     in   32     pclk   Write data
``apb_prdata``     out  32     pclk   Read data
``apb_pready``     out  1      pclk   Transfer done
``apb_pslverr``    out  1      pclk   Transfer error
``sensor_alarm``   out  1      pclk   Registered alarm to the power controller
``scan_en``        in   1      both   Scan shift enable, 0 in functional mode
``scan_mode``      in   1      both   Test mode, 0 in functional mode
``scan_in``        in   16     both   Scan chain inputs
``scan_out``       out  16     both   Scan chain outputs
=================  ===  =====  =====  =============================================

Every output is driven from a register, except that ``s_axis_tready``,
``m_axis_tvalid`` and ``apb_pready`` are also forced low while their domain is in
reset, and ``sensor_alarm`` is forced low while ``presetn`` is low or
``scan_mode`` is high.

Transforms on the input
-----------------------

A transform is a run of beats ending with ``s_axis_tlast``. Its first beat
carries the size index in ``s_axis_tuser[5:0]`` and a 10-bit tag in
``s_axis_tuser[15:6]``, which is returned with the output. ``s_axis_tuser`` is
not read on other beats. The size index selects an entry of the size table, and
the entry gives the transform length N. After reset the table holds the 53
transform-precoding sizes in ascending order, so index 0 is N = 12 and index 52
is N = 3,240.

The source may offer a beat in every cycle. ``s_axis_tready`` is a register. It
is low in reset, while the engine is disabled between transforms, and while the
samples held in the engine (accepted but not yet taken by the sink; the beats of
a dropped transform are not held) reach 2·N\ :sub:`max` + 232, where
N\ :sub:`max` is the largest N accepted since the engine last held no sample.
It is also low in every cycle after one in which the sink holds a beat back
(``m_axis_tvalid`` high and ``m_axis_tready`` low), so the engine takes no beat
while the sink stops. When the source offers each beat two
cycles after the previous one was accepted and the sink has been ready since the
engine last held no sample, ``s_axis_tready`` is never low for more than 8
cycles in a row, except where the limit of sixteen transforms in flight stops
the reads (see "Latency").

These transforms are dropped. Their beats are accepted and discarded up to and
including the beat with ``s_axis_tlast``, and nothing is sent for them on the
output.
==============================  ==================================  ==========================================
Case                            Outcome                             Counted in
==============================  ==================================  ==========================================
Size index 53 or above          Dropped through ``tlast``           ``ERR_COUNT`` [31:16], ``STATUS.SIZE_ERR``
``tlast`` before the N-th beat  Dropped, ends at that beat          ``ERR_COUNT`` [15:0], ``STATUS.LEN_ERR``
N-th beat without ``tlast``     Dropped through the next ``tlast``  ``ERR_COUNT`` [15:0], ``STATUS.LEN_ERR``
==============================  ==================================  ==========================================

Transforms on the output
------------------------

The output carries the N samples of each transform in natural order, in the order
in which the transforms arrived. ``m_axis_tuser`` holds the same value on every
beat of a transform: the block exponent E as a signed 6-bit number in bits 5:0
and the tag in bits 15:6. Output sample y relates to the unitary inverse DFT x of
the input by x[n] = y[n]·2\ :sup:`E` in the units of the input samples.
``m_axis_tlast`` marks the N-th sample. ``m_axis_tvalid`` never waits for
``m_axis_tready``, and data stays unchanged while a beat waits.

While the sink is always ready, the beats of one transform leave every two
cycles. Between transforms the output can idle while a transform is held behind
a larger one (see the specification's latency section).

Latency
-------

Latency counts from the cycle in which the first beat of a transform is accepted
to the cycle in which its first output beat is first valid, with the source
offering each beat two cycles after the previous one was accepted and the sink
always ready.

* A transform that enters an empty engine, and every transform of a run of one
  size that starts from an empty engine, has a latency of at most 4N + 72 cycles.
* Any other transform is bound to a latency of 4·N\ :sub:`max` + 72 cycles,
  where N\ :sub:`max` is the largest N accepted since the engine last held no
  sample. The design misses this bound. While the reads keep up with the input,
  the specification's timing cases take up to 298 cycles longer, within the
  excess L\ :sub:`mix` = 342 cycles that its latency section derives.
* A transform is in flight from the start of its read until its last sample
  leaves the output, and the engine reads no transform while sixteen are in
  flight. Short transforms held behind a large one can reach that limit, and
  later transforms then miss both bounds by thousands of cycles (for example a
  3,240 after 3,240 and fifteen transforms of 24). Repeated bursts fill the
  engine to its input limit, and ``s_axis_tready`` then stays low for thousands
  of cycles (for example 3,240 and fifteen transforms of 12, three times over,
  then 3,240).
* After the sink has held ``m_axis_tready`` low, the second bound applies again
  once the engine has drained the samples it held when the sink resumed.

Registers
---------

APB3 accesses complete without wait states, except the odd twiddle write, which
waits for the core clock domain, and the reads of ``STATUS`` and the counters
after ``presetn``, which wait for the first snapshot. An access to an address
that is not listed, or
that is not a multiple of four, completes with ``apb_pslverr`` high and reads 0.
A write to a read-only register or to the ``TABLE`` window is ignored and
completes without error. ``PLAN_COMMIT`` and ``TWIDDLE`` read as 0. Reserved bits
read 0 and are ignored on write.

======  ===================  ======  ========================================================================
Offset  Name                 Access  Contents
======  ===================  ======  ========================================================================
0x000   ``ID``               RO      0x4446_5401
0x004   ``CTRL``             RW      Bit 0 ``ENABLE``, reset 0
0x008   ``STATUS``           RO/W1C  See below
0x00C   ``SAT_COUNT``        RO      [15:0] transforms with at least one saturation
0x010   ``ERR_COUNT``        RO      [15:0] length errors, [31:16] size errors
0x014   ``FRAME_COUNT``      RO      [31:0] transforms completed on the output
0x018   ``SENSOR_CTRL``      RW      See below, reset 0
0x01C   ``SENSOR_STATUS``    RO      See below
0x020   ``PLAN_NK``          RW      Staging: [11:0] N, [18:16] K
0x024   ``PLAN_RADIX``       RW      Staging: radix of stage s in [3s-1:3s-3], s = 1 to 7
0x028   ``PLAN_SHIFT_GAIN``  RW      Staging: shift of stage s in [2s-1:2s-2], gain in [31:16]
0x02C   ``PLAN_COMMIT``      WO      [5:0] size index: checks the staging registers and writes the entry
0x400   ``TABLE``            RO      Entry i at 0x400 + 16·i: N and K, radices, shifts and gain as in staging
0x800   ``TWIDDLE``          WO      Pair k at 0x800 + 4·k, k = 0 to 511: cosine [15:0], sine [31:16]
======  ===================  ======  ========================================================================

The staging registers reset to 0. The table entries reset to the defaults of the
specification's size table and read back in the staging layout at offsets 0, 4
and 8 of each 16-byte entry. Offset 12 of each entry and the entries from 53 up
are not listed.

``STATUS`` fields:

===  ================  ======  =====  ======================================================
Bit  Name              Access  Reset  Meaning
===  ================  ======  =====  ======================================================
0    ``LOAD_OK``       RO      0      Table and twiddle writes are accepted now
1    ``IDLE``          RO      0      The engine holds no sample (0 while ``CLK_RESET`` is 1)
2    ``CLK_RESET``     RO      \-     The core clock domain is in reset (live)
8    ``SAT``           W1C     0      A transform saturated
9    ``LEN_ERR``       W1C     0      A transform had a length error
10   ``SIZE_ERR``      W1C     0      A transform had a size index of 53 or above
===  ================  ======  =====  ======================================================

``SENSOR_CTRL`` fields: bit 0 ``EN`` powers the sensor, bit 1 ``START`` starts a
conversion (write 1, reads 0), bit 2 ``DROOP_ALARM_EN``, bit 3
``TEMP_ALARM_EN``, and bits 25:16 ``TEMP_LIMIT``. ``START`` has no effect while
``EN`` is 0.

``SENSOR_STATUS`` fields: bits 9:0 ``TEMP``, the last code that the sensor
marked valid (reset 0), bit 16 ``TEMP_VALID``, set when a code has been captured
since reset, bit 17 ``DROOP``, the sensor's droop flag in the last cycle, and bit
18 ``ALARM``, the value of the alarm register.

The alarm register is set in each ``pclk`` cycle to (``DROOP_ALARM_EN`` and
``DROOP``) or (``TEMP_ALARM_EN`` and ``TEMP_VALID`` and ``TEMP`` ≥
``TEMP_LIMIT``), and ``sensor_alarm`` is that register ANDed with ``presetn``
and with the inverse of ``scan_mode``. The sensor's outputs change 300 ps after a
rising edge of ``pclk``. A droop that the sensor sees before a rising edge
therefore reaches its ``DROOP`` output at that edge, ``STATUS.DROOP`` at the
next one and ``sensor_alarm`` at the one after.

Counters and the core-domain status bits are copied to the APB domain as one
coherent snapshot by a request and acknowledge handshake, so a read returns
values that the core domain held no more than 16 ``pclk`` cycles earlier. The
sticky bits ``SAT``, ``LEN_ERR`` and ``SIZE_ERR`` are set when a snapshot carries
an event of their kind, also while the counter is at its maximum. The counters
saturate at their maximum and clear only with ``rst_n``, which sets no sticky
bit. An event that no snapshot has carried when ``rst_n`` falls is lost for the
sticky bits.

Loading the size table and the twiddle tables
---------------------------------------------

A table or twiddle write is accepted only while ``LOAD_OK`` is 1. Otherwise it
completes with ``apb_pslverr`` high and changes nothing. ``LOAD_OK`` is 1 when
all of these hold:

* ``CTRL.ENABLE`` has been 0 for at least four ``pclk`` cycles.
* The core clock domain is out of reset.
* The core clock domain has acknowledged that it has seen ``ENABLE`` at 0, that
  it holds ``s_axis_tready`` low and that it holds no sample.

Clearing ``ENABLE`` takes effect at a transform boundary. If a transform is
partly accepted, the engine accepts the rest of it up to ``s_axis_tlast``, then
holds ``s_axis_tready`` low and drains. Setting ``ENABLE`` again resumes input.

To write a size table entry, write the three staging registers, then write the
size index to ``PLAN_COMMIT``. The commit completes with ``apb_pslverr`` high,
and leaves the entry unchanged, if ``LOAD_OK`` is 0, if the index is 53 or
above, or if the plan breaks a rule of the specification's plan rules (the
product of the radices is N, each radix is within its stage's limit, each
stage's delay fits its memory, and an SRAM stage with a radix above 1 has a
block size of at least its minimum).

The twiddle tables are write-only. Write pair k to ``0x800 + 4·k``. An even pair
is held in a register. An odd pair writes the word k/2 of all six twiddle tables
with the held even pair and itself, and the access waits until the core clock
domain has written it. To change one pair, write both pairs of its word, even
first. An odd write with no even write since ``presetn`` uses 0 for the even
pair. The twiddle tables are undefined at power-up, so you must load all 512
pairs before the first transform. Load the pairs of the specification's twiddle
value; other contents give undefined output. The tables keep their contents
through both resets.

Resets
------

Each reset asserts at once and releases on its own clock, two edges after the
pin rises.

``rst_n`` alone clears the core clock domain: every sample held in the engine is
lost, the counters clear, ``s_axis_tready`` and ``m_axis_tvalid`` are low from
the moment ``rst_n`` falls, and ``STATUS.CLK_RESET`` reads 1. While the APB
domain sees the core domain in reset it sets the size table to its defaults. An
odd twiddle write that waits when ``rst_n`` falls completes with
``apb_pslverr``. The core holds input off after release until the APB domain
has acknowledged the reset, so the table holds its defaults before the first
beat. When ``rst_n`` has been low for at least four ``pclk`` periods,
``s_axis_tready`` rises within 8 cycles of release if ``ENABLE`` is 1. A shorter
reset is still seen, and input then waits for the acknowledge. A beat offered in the first cycle after release waits for it
and is taken as the first beat of a transform. What the engine does after
release, and in which cycles, depends on the inputs since release and on the
phase of ``pclk`` against ``clk``, not on what it did before the reset.

``presetn`` alone clears the registers of the APB domain except the size table:
``ENABLE`` becomes 0, so the engine finishes the transform that it is accepting
and then stops taking input, while the transforms that it holds complete
normally. ``apb_pready`` is low from the moment ``presetn`` falls until two
``pclk`` edges after it rises, so an access in the first cycle after release
waits and then completes normally, at the fourth rising edge of ``pclk`` after
``presetn`` rises. The sensor controls clear and
``sensor_alarm`` is low at once. Reads of ``STATUS`` and the counters wait for
the first snapshot after release. While the core clock domain is in reset they
complete at once, with the counters at 0 and ``STATUS`` showing ``CLK_RESET`` 1
and ``IDLE`` 0. Events up to the first snapshot are counted but set no sticky
bit.

Requests on one resource
------------------------

=============================================  ==================================================================
Requests that meet                             Outcome
=============================================  ==================================================================
Table or twiddle write while enabled or busy   ``apb_pslverr``, nothing written
``ENABLE`` cleared as a transform enters       The transform is accepted whole, then input stops
Two writes to the same twiddle word            Each odd write writes the word, last one stays
Odd twiddle write, then ``rst_n``              ``apb_pslverr``, the word may or may not be written
Odd twiddle write, then ``presetn``            The access ends with the reset, the word may or may not be written
Read of a counter while it changes             The snapshot before or after the change
W1C of a sticky bit as a new snapshot sets it  The bit stays set
Read of ``STATUS`` right after ``presetn``     Waits for the first snapshot
Sink holds a beat back while tready is high     That cycle's beat is accepted, the next one waits for the sink
=============================================  ==================================================================

Test mode
---------

``scan_mode`` high holds the chip enables of all SRAMs low, holds the sensor's
``EN`` and ``START`` low and forces ``sensor_alarm`` to 0. ``scan_en`` shifts the
16 chains, which are stitched in layout. The reset synchronizers are the only
flip-flops off the chains.

Beats offered in test mode are accepted and checked as in functional mode, but
the held ring SRAMs store none of their samples, so a transform sent in test
mode has no defined output. A transform that is in the engine when
``scan_mode`` rises has no defined output either, since the stages' SRAMs are
held too: apply ``rst_n`` after leaving test mode before sending transforms
again.

Table and twiddle writes are not meant for test mode. A twiddle write there
changes no twiddle table, because the SRAMs are held, but a write of word 0
reaches the copy of pair 0 that each twiddle generator keeps in flip-flops. If
you write twiddles in test mode, load all of them again afterwards.
