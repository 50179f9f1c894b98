First placement of the full netlist
===================================

The CI flow (commit 0f6ece5, ``MANTISSA_W`` = 14) synthesized the RTL to
160,322 cells, 45,811 of them registers, with 3,421 inferred clock gates, and
placed it in the 398.7 x 265.7 µm outline (core 394.4 x 261.4 µm) at 51%
utilization. 45,807 flip-flops were swapped for scan flip-flops and stitched
into 16 chains (14 of 2,996 to 2,998 flops on ``clk``, 2 of about 1,919 on
``pclk``). Equivalence of the synthesized netlist with the RTL, and of the placed
netlist with the synthesized one, was proved.

After timing-driven placement and one pass of repair, 17 endpoints missed
setup, the worst by 76 ps::

    Startpoint: u_stage4.out_valid$_SDFFE_PP0P_
    Endpoint: u_stage5.u_twiddle.real_high[20]$_DFFE_PP_
    ...  28   18.88   81.51   61.83  240.47 v _234369_/Y (AO22x2_ASAP7_75t_SL)
    ...   1    4.64  218.59  205.45  611.23 v _272255_/SN (FAx1_ASAP7_75t_R)
                                   -76.14   slack (VIOLATED)
    tns max -497.87

The path runs from the previous stage's output register through the twiddle
unit's choice between the held first pair and the table pair, with a fan-out of
28, into the first half of the multiplier. Legalization after the repair moved
cells on such paths. A second repair pass on the legal placement, using sizing
and threshold swaps only (margin 10 ps), closed every endpoint:

============================  ========  ========  ===========
After                         WNS (ps)  TNS (ps)  SLVT share
============================  ========  ========  ===========
First repair, legalized       −76.14    −497.87   8.2%
Second repair, legalized      +32.35    0         not counted
Second repair, CI of bbbd048  +35.17    0         10.2%
============================  ========  ========  ===========

The second pass is now part of ``flow/place.tcl``. The CI run of commit bbbd048,
with the pass in the flow, gave a worst slack of +35.2 ps and no failing
endpoint, at 51.4% utilization. Neither figure includes the
clock tree, so the port budgets from the mean clock arrival and hold are not
judged yet; both need the clock tree stage. The twiddle unit's first-pair
choice stays the first thing to move off the multiplier input if the clock tree
takes the margin back.
