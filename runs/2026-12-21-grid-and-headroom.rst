Power grid, scan enable slew and input headroom
===============================================

The first whole sign-off run failed ``electrical`` and ``ir``. These runs mend
both in the flow and make one RTL change after the freeze, for the input
headroom.

Scan enable slew
----------------

Sign-off found slews up to 0.51 ns against 0.32 ns on 44 scan-enable pins at
SS. The flow's own electrical report on that layout was empty, because the
functional constraints hold ``scan_en`` and ``scan_mode`` at 0 by case
analysis, so their trees have no slews and the repair passed them over. With the
case analysis lifted on the same database, the router's timer listed the same
pins::

    u_ring.data_lane[1]$_DFF_P_/SE        320.00  520.40 -200.40 (VIOLATED)
    u_sequencer.next_size[0]$_DFFE_PP_/SE  320.00  494.39 -174.39 (VIOLATED)
    rebuffer543/Y                         320.00  493.40 -173.40 (VIOLATED)

The slew and load repair now runs with both test inputs free at placement, after
the trees, at global route and on the extracted wires of the routed database,
and the final electrical report is written with them free. It reports no
violation on either new layout. A partial sign-off run (``--only
slack,electrical``) on the first new layout (commit 75bc932) finished the shift
mode at SS with the worst slew 0.284 ns at a scan flop's SE pin, met. It was
stopped before the functional corners ended, because the RTL change below made
a new layout.

Power grid
----------

The first run dropped 4.81% on VDD and 7.55% on VSS, fed at one 1.6 µm point a
bump. Summing I²R over the segments of the VSS current file of that run put a
third of the loss in M9 around the feed points, a fifth in the few M6 to M7
vias (391 on VSS) and an eighth in the M5 to M6 vias. The drop map was broad,
worst over the twiddle columns and the west ring.

Grid changes were judged on the routed database of commit ed83cd2 with the
router's own drop analysis, rebuilding only the grid, with the instance powers
of the first sign-off run plus the plan's macro powers (151 mW). These runs were
scratch work and are not kept in the repository. Their solver read the old grid
at 5.3% on VSS and 5.9% on VDD, against sign-off's 7.55% and 4.81%, so only the
differences between them were used.

==========================================================  ======  ======
Grid and feed points (router's solver)                      VSS     VDD
==========================================================  ======  ======
Old grid, one point a bump                                  5.28%   5.93%
Old grid, points along the straps under a 16 µm pad         4.13%   5.72%
M8 and M9 2 µm every 10.8 µm                                3.35%   4.59%
and M7 every 10.8 µm                                        2.94%   3.99%
and M5 0.216 µm, M6 0.576 µm                                2.73%   2.56%
and M5 every 5.4 µm                                         1.58%   2.55%
and M6 every 5.4 µm                                         1.16%   1.14%
Chosen: M5 0.216 and M6 0.288 µm every 5.4 µm               1.24%   1.28%
Chosen grid with the checkerboard of pads                   1.36%   1.28%
==========================================================  ======  ======

The short M5 and M6 pitch mattered most, because rows far from a strap feed
through their 18 nm rails. The kept grid uses less of M6 than the 0.576 µm
straps did. The feed points stand for 16 µm pads, VDD and VSS in a
checkerboard at 43.2 x 48 µm per supply, each feeding its supply's M9 straps
under it every 1.6 µm (``scripts/feed_points.py``, 1,700 points). The sensor's
VDD pin read 0.18% in the same analysis.

Input headroom
--------------

The cycle model found that repeated short holds at the SRAM stages (2,916,
1,500, then 2,916 and 2,880 three times) held ``s_axis_tready`` low for 27
cycles with a headroom of 160 samples, and a testbench copy of the RTL for 29,
against 8 (design review row 16). The headroom is now 160 plus the 72 slots of
minimum hold, 232 samples, in commit 1056fc2. The model's search of such
patterns finds 27 cycles at 160 and none at 232. ``review_pairs`` sends the
sequence and sees a longest stall of 2 cycles; a copy with the old headroom
fails it::

    test=review_pairs  FAIL  ERROR s_axis_tready low for more than 8 cycles with beat 196 of transform 318 offered

Synthesis gave 153,156 cells, 33 more than before.

Layouts
-------

=========================  ==================  ==================
Stage (flow's timing)      75bc932 (grid)      1056fc2 (headroom)
=========================  ==================  ==================
Placement, WNS             +22.2 ps            +23.5 ps
Clock trees, WNS / hold    +25.0 / +10.0 ps    +20.7 / +10.0 ps
Global route, WNS / hold   +15.4 / +9.4 ps     +16.2 / +9.4 ps
Global route edges over    2 (adjusted only)   3 (adjusted only)
Detailed route markers     0                   0
After the routed repair    +15.2 / +10.4 ps    +17.2 / +10.2 ps
Area, utilization          52,528 µm², 56.4%   52,507 µm², 56.4%
SLVT share                 15.5%               16.3%
=========================  ==================  ==================

The denser grid costs about 9 ps of setup at global route against the old
layout's +21.1 ps, from detours around the M5 and M6 straps and the extra via
stacks. Both layouts pass the floorplan and scan check with every feed point on
its strap.
