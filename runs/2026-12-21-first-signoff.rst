First whole sign-off run
========================

The whole sign-off run (``make signoff``, five jobs) judged the routed layout of
commit ed83cd2: the RTL of cc744aa in the derived 379.3 x 252.72 µm outline,
41,571 scan flops in 16 chains, 52,501 µm² of cells, taps and macros. The run
took 222 minutes; gate-level simulation (72 runs of the nine bench
runs, on two netlists from four starts each) was most of it, at up to 12 minutes
for one workload run on the routed netlist. Its figures are in
``runs/signoff.csv``. The project's own checks ran first in the same target.

Results
-------

The verdict was ``SIGNOFF FAIL dauntless (not signed off): 24 passed; failed:
rtl, ir, electrical, record; open: mutants``. The main figures::

    synth_cells=1.531e+05 die_area_um2=95856 core_area_um2=93144 power_mw=151.15
    period_ns=0.8889 setup_slack_ns=0.033596 hold_slack_ns=0.010097 timed_endpoints=1.7678e+05

=============  =======  ==========================================================================
Check          Result   Figure or note
=============  =======  ==========================================================================
lock           pass     the project's copies equal the locked files
design         pass     14 of 14 items
size           pass     152,792 cells counted against 153,000
bench          pass     nine runs, 13 of 13 items
structure      pass     6 of 6 items
coverage       pass     line and branch bars of 90% reached
equiv          pass     final netlist proved equal to the synthesized one, with ``scan_en`` at 0
antenna        n/a      the kit has no antenna rules
crossings      pass     10 of 10 items
grid           pass     7 of 7 items
gatesim        pass     18 of 18 items: every run on both netlists from four starts
placement      pass     4 of 4 items
rtl            fail     574 of 39,797 registers unmatched or differing, all in the butterflies
mutants        open     25 of 30 caught, 26 needed; control logic 18 of 20
drc            pass     3 of 3 items
power          pass     4 of 4 items
lvs            pass     7 of 7 items
electrical     fail     slew up to 0.51 ns against 0.32 ns on 44 pins at SS, 4 at TT, both modes
parasitics     pass     3 of 3 items
slack          pass     42 of 42 items; worst setup +33.6 ps at SS, worst hold +10.1 ps at FF
corners        pass     11 of 11 items
macros         pass     19 of 19 items
ir             fail     4.81% on VDD and 7.55% on VSS against 3%
sdc            pass     21 of 21 items
constrained    pass     19 of 19 items
exceptions     pass     3 of 3 items
clocks         pass     16 of 16 items
routing        pass     6 of 6 items
goals          pass     3 of 3 items
record         fail     17 figures written to ``runs/signoff.csv``; the open row for it is removed
=============  =======  ==========================================================================

Misses
------

The register compare (``rtl``) found no RTL name for 4,300 netlist registers
of the butterflies' arrays of pipeline structs (``outer_rotated``,
``inner_rotated``), and left the registers fed from them unmatched or
differing::

    fail registers: 574 of 39797 registers' next states differ from the RTL:
    u_stage1.butterfly.summed_is5, u_stage2.butterfly.summed_is5, ... and 569 more

The equivalence check of CI proves the placed netlist equal to the RTL, and
sign-off's ``equiv`` proved the final netlist equal to the synthesized one. A
later run of the ``rtl`` check alone, with the butterflies listed under
``[[retimed]]``, passed its 7 items, with 618 of 127,767 compare points left
to 20,000 random cycles. The configuration now has that entry.

The slew check (``electrical``) failed on the scan enable tree::

    fail slew/func/SS: 44 pins over; worst u_ring.data_lane[1]$_DFF_P_/SE 0.5095 ns (at most 0.32)
    fail slew/func/TT: 4 pins over; worst u_ring.data_lane[1]$_DFF_P_/SE 0.3495 ns (at most 0.32)

Every pin over the limit is a scan flop's or clock gate's ``SE`` or a buffer
of the ``scan_en`` tree. The placement stage builds and repairs that tree
with estimated wires, and the flow's own electrical report on the routed
layout listed no violation, so the flow does not see these slews as sign-off
does. The likely cause is that the functional constraints hold ``scan_en`` at
0, so the later repairs pass over its nets. This is left for the next layout.

The drop check (``ir``) failed on both supplies at 151 mW::

    fail drop/VDD: 4.8069 % (at most 3), 33.6 mV at u_stage5.u_twiddle.table_ram.ram (171.872, 23.328)
    fail drop/VSS: 7.5467 % (at most 3), 52.8 mV at clkbuf_leaf_66_clk (129.654, 46.98)

Each supply is fed at single M9 points about 43 by 48 µm apart, and the worst
drops lie between the southern row of points and the south edge. The project's
check at the sensor read 1.59% on VDD, over its 1.5% limit, and 1.03% on VSS.
The feed points and the M8 and M9 mesh need to be denser.

Mutants: the bench caught 25 of the 30 drawn mutants, one short of the bar.
The five survivors show at no port under legal inputs, as listed with their
reasons in ``signoff/pending``; the check could not prove them equivalent
within its time.

Project checks
--------------

``make signoff`` ran the project's checks of the targets that sign-off does not
measure, on the same layout::

    check_floorplan: final_utilisation: 56.4% of the routed core (52501 of 93144 um2), 56% within 1 point: ok
    check_floorplan: slvt_share: 11.6% of 176677 cells are SLVT, at most 35%: ok
    check_floorplan: scan_chains: 16 chains of 1918 to 2696 flops, 16 wanted: ok
    check_floorplan: scan_ends: 0 chains end on a synchronizer's first stage: ok
    19 passed, 0 failed
    SCAN FLUSH PASS: 16 chains, 41571 flops, 2772 cycles
    XCHECK PASS: control outputs known for 400 cycles after reset
    check_ir: VDD: 11.11 mV (1.587%) at M1 (265.644, 172.32) of 1448507 nodes, at most 1.5%: FAIL
    check_ir: VSS: 7.19 mV (1.027%) at M1 (275.124, 172.32) of 1448507 nodes, at most 1.5%: ok

The utilization check failed as it should on the same RTL in the earlier
387.1 x 257.0 µm outline (54.2%, outside one point of 56%), and the scan flush
failed on a chain crossed to another, a skipped flop, an added inverter and
enables driven from chain flops. The drop check failed on a missing, a short and
a foreign voltage file.

The first sign-off run
----------------------

A first whole run on the earlier RTL (be404ae) in the 387.1 x 257.0 µm outline
was stopped after its first checks, once the size result had led to the RTL
change. It had counted 160,100 cells against the bar of 153,000, and passed the
structure, equivalence, bench, coverage and crossing checks; its register compare
failed on the same 574 butterfly registers as this run.
