First routed layouts and the outline
====================================

These runs took the placed design through the new stages: clock trees
(``flow/cts.tcl``), global routing with repair (``flow/route.tcl``), detailed
routing on M2 to M7 (``flow/droute.tcl``), repair on the extracted wires of the
routed database (``flow/eco.tcl``), fill (``flow/final.tcl``) and the GDS merge
(``flow/gds.py``). Every figure is at the slow corner (SS, 0.63 V, 100 C) for
setup and the fast corner (FF, 0.77 V, 0 C) for hold, with 5% derates, the 27 ps
and 8 ps uncertainties and, after routing, the extracted SPEF read at each
corner. Each run used 4 threads.

Macro spacing
-------------

The first detailed route, in the 398.7 x 265.7 µm outline, stopped with 15
markers after 8 rounds. All lay on M4 at the edges of macros that stood back to
back or stacked without a gap::

    violation type: Metal Spacing
        srcs: inst:u_ring.g_macro\[1\].u_sram.ram inst:u_ring.g_macro\[2\].u_sram.ram
        bbox = (55.4920, 2.1600) - (55.5120, 86.1600) on Layer M4
    violation type: Metal Spacing
        srcs: net:_047732_ inst:u_stage2.twiddled.twiddle.table_ram.ram
        bbox = (125.5600, 44.1600) - (125.5840, 44.2080) on Layer M4
    [WARNING DRT-9910] 15 violations are left after 8 rounds; this layout does not close.

The SRAMs' M4 pins and obstructions reach their outline, so two macros that
touch break the M4 spacing rules, and a wire between two stacked macros has no
room. The floorplan now keeps 0.432 µm between back-to-back columns and 2.16 µm
between stacked macros. The next route closed with no marker in 5 rounds.

Timing on routed wires
----------------------

The first repair stage on the routed database reported a hold slack of
−39.5 ps at the SRAM write data inputs, and its repair found only one endpoint.
The extraction had not reached the timer: extracted parasitics count for timing
only once written to a SPEF and read back, and without them the timer saw no
wires at all. The stages now write the SPEF and read it for each corner, after
which the same database read +24.0 ps setup and +7.9 ps hold before the repair
and +24.0 and +10.1 ps after it. The clock trees are about 310 ps deep at the
slow corner and 190 ps at the fast one, with a spread of 42 ps over 41,992
registers of ``clk``.

Shift mode
----------

Timing the global-routed design in the shift mode gave a hold slack of
−31.4 ps, on paths from ``pclk`` registers into ``clk`` registers. In shift both
clocks come from one tester period, and the shift constraints had no bound for
the crossings, so they were timed as synchronous paths. Every flop takes its
scan input in shift and the chains never cross between the clocks, so the shift
constraints now bound both directions by one shift period with no hold check,
as the functional mode does. The worst shift-mode hold slack was then +5.6 ps,
on a scan input.

Outline
-------

The routed layouts below gave the outline. The cell area counts standard cells,
taps and macros, without fill, over the core. Markers are the detailed router's
count at the end of routing.

===========================  ============  ==========  =====  =======  =======  =======
RTL                          Outline, µm   Cells, µm²  Util.  WNS, ps  WHS, ps  Markers
===========================  ============  ==========  =====  =======  =======  =======
be404ae                      398.7x265.7   54,600      53.0%  +24.0    +10.1    0
be404ae                      387.1x257.0   54,611      56.5%  +19.3    +10.8    0
cc744aa (less plan state)    387.1x257.0   52,452      54.2%  +16.5    +10.5    0
cc744aa                      379.3x252.7   52,501      56.4%  +26.1    +10.4    0
===========================  ============  ==========  =====  =======  =======  =======

The first derivation, from 54,281 µm² at 56%, gave 387.1 x 257.0 µm, and the
routed layout came to 56.5%. The first sign-off run then counted 160,100
synthesized cells against the size bar of 153,000, and the RTL was changed to
store less plan and label state (commit cc744aa), which took 7,200 cells and
2,160 µm² of routed area off. The routed check of the floorplan targets failed
on that layout at 54.2%, as it should, so the outline was derived again from it:
52,452 µm² at 56% needs a 93,664 µm² core, which the row and track grid makes
374.98 x 248.4 µm in a 379.3 x 252.72 µm outline. That layout routed at 56.4%
with no marker, and it is the outline of the frozen RTL.

The routed picture in ``runs/routed.png`` is of the last layout.

Not judged here: the sign-off timing, power, drop, DRC and LVS of these layouts,
which the sign-off run record covers.
