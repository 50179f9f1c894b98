Eleventh whole sign-off run: input stop under back-pressure
===========================================================

One change to the RTL, new and reworked bench checks, the layout rebuilt from
it, and the whole sign-off run again. The run failed one electrical item and
was stopped before its last checks; the twelfth run
(2026-12-25-twelfth-signoff.rst) repeats it on the repaired layout.

Rate and latency after a sink stop
----------------------------------

After the sink had taken a beat that it held back, the input unit kept a
backlog flag until the engine next held no sample. While it was set, the input
limit was 2·N\ :sub:`max` and the first beat of a transform was taken only below
2·N\ :sub:`max` − 400 held samples. A source that keeps to the rate never lets
the engine empty, so one sink stop lowered the limits for the rest of the
stream, and the start limit sat below the 2·N samples that a run of one size
holds at the rate. The margin of 400 was also no bound on the output idles
within a transform's wait.

Three bench changes show both faults (commits bc89d1e to e75c387). The new run
``rate_after_stop`` sends sixty transforms of 600, 150 of 216 and sixteen of
3,240, each with one sink stop of 2,000 cycles, and requires at most 2.01
cycles a sample at both ports over the second half of each. ``drain_latency``
gains a third sequence of forty mixed transforms with the sink stopped from
cycle 2,669 to 9,472. The beat monitor flags a beat accepted in the cycle after
one in which the sink held a beat back. On the RTL of 3a62c25:

.. code-block:: text

   case a: input took 2.710 cycles a sample over transforms 31 to 60 after the sink stop
   case b: input took 5.910 cycles a sample over transforms 76 to 150 after the sink stop
   case c: input took 2.130 cycles a sample over transforms 9 to 16 after the sink stop
   transform 10 (N=3240): latency 14153 cycles, bound 13374

Commit 33de9ee drops the backlog flag and the start limit. ``s_axis_tready``
is now low in every cycle after one in which ``m_axis_tvalid`` is high and
``m_axis_tready`` low, and the only limit left is 2·N\ :sub:`max` + 232 held
samples. The engine then resumes with what it held when the sink stopped. The
back-pressure run used to reach the input limit by a sink stop, which now stops
the input first, so it reaches the limit from a source that offers a beat in
every cycle into an empty engine (commit 2a421fe).

==============================================  =================  =================
Figure                                          RTL of 3a62c25     RTL of 33de9ee
==============================================  =================  =================
600, cycles a sample in and out, second half    2.710              2.000
216, cycles a sample in and out, second half    5.910              2.000
3,240, cycles a sample in and out, second half  2.130              2.000
600, last beat accepted                         cycle 98,795       cycle 73,996
``drain_latency``, second 3,240 of sequence 3   14,153 cycles      13,081 cycles
``backpressure``, the 3,000 after the stop      12,053 cycles      12,236 cycles
==============================================  =================  =================

The bound after the drain is 4·N\ :sub:`max` + 72 + 342, 13,374 cycles for
N\ :sub:`max` = 3,240 and 12,414 for 3,000. The cycle model carries the same rule.
Its search over 1,080 random sequences of forty transforms with one sink stop of
1 to 20,000 cycles keeps every transform accepted after the drain at least 145
cycles within the bound.

Layout
------

The RTL change is an input of synthesis, so ``make gds`` rebuilt the layout from
synthesis on. Synthesis gave 153,240 cells (41,575 registers), and sign-off's
size check counts 152,944 against the limit of 153,000, as before. The new path
from ``m_axis_tready`` to the input unit's ``s_axis_tready`` register crosses
the outline from east to west.

=========================  ==================  ==================
Flow figure                Layout of 58d96ce   Layout of 33de9ee
=========================  ==================  ==================
Setup slack at SS          +18.10 ps           +18.52 ps
Hold slack at FF           +10.73 ps           +10.63 ps
Area                       52,477 µm²          52,558 µm²
Detailed routing markers   0                   0
=========================  ==================  ==================

Whole run
---------

``make signoff SIGNOFF_JOBS=12`` ran at commit 33de9ee. The project's own checks
passed first: the floorplan and scan check (19 of 19; 56.4% utilization, 18.3%
SLVT) and the scan flush (16 chains, 41,571 flops, 2,772 cycles). A
clean-checkout CI run at 33de9ee passed in 642 s beside the run's tail.

These checks passed: lock, design, size, bench (15 items, 77 s), structure,
coverage, equiv, mutants (26 of 30, survivors 1, 7, 10 and 13, control 100 and
110), rtl, gatesim (22 items), drc, grid, parasitics, slack (42 items),
placement, corners, crossings, power, exceptions, constrained, clocks, sdc,
lvs, ir and macros. One failed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 4163 s
           fail port_buffers: 2 ports meet logic with no buffer or pad between: apb_paddr[8], apb_paddr[9]

The run was stopped after 8,135 s, in the routing check, so routing, levels,
goals, faults and record gave no verdict and no record was written. A second
whole run, started beside it in another checkout for the repaired layout, ran
the machine out of memory and was killed by the kernel after its mutants
check; it is not counted.

Both ports had their buffers from the placement's ``buffer_ports``. The
placement's setup repair rebuilt a cone of logic behind them and took the
buffers in, although the repair is told to keep port buffers, so from the
placed netlist on each port net drove a buffer, an inverter, an OR2 and an
AND2. Commit fa9bdc2 makes the routed repair (``flow/eco.tcl``) put a buffer on
every port net that reaches anything but a buffer or an inverter, clock ports
aside. On this layout it buffers exactly these two ports.
