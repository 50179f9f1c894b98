Second whole sign-off run
=========================

The second whole sign-off run (``make signoff``, six jobs) judged the routed
layout of commit 1056fc2: the RTL with the input headroom of 232 samples, the
grid with M5 and M6 every 5.4 µm and the M8/M9 mesh every 10.8 µm, the feed
points under 16 µm pads, and the slew repair with the test inputs free. The
layout was built by ``make gds`` and the run started at commit 12ef9f4, whose
changes after 1056fc2 touch neither the design nor the flow's stages. It took
168 minutes. The project's own checks ran first in the same target and passed:
the floorplan and scan check (19 of 19), the scan flush (16 chains, 41,571
flops, no guard violation) and the four-state reset check.

Results
-------

The verdict was ``SIGNOFF FAIL dauntless (not signed off): 25 passed; failed:
ir, electrical; open: mutants``. Both failures have a single failing item,
``nothing fails under the pending row ... remove the row``: the drop and the
electrical limits were met, and ``signoff/pending`` still listed them from the
first run. The rows are removed. The main figures::

    synth_cells=153135 logic_cells=152838 power_mw=151.49 ir_drop_pct=1.16
    setup_slack_ns=0.027069 hold_slack_ns=0.009907 utilisation_pct=56.37

=============  =======  ==========================================================================
Check          Result   Figure or note
=============  =======  ==========================================================================
lock           pass     the project's copies equal the locked files
design         pass     14 of 14 items
size           pass     152,838 cells counted against 153,000
bench          pass     nine runs, 13 of 13 items
structure      pass     6 of 6 items
coverage       pass     99.8% of lines and 99.0% of branches
equiv          pass     final netlist proved equal to the synthesized one, with ``scan_en`` at 0
crossings      pass     10 of 10 items
placement      pass     4 of 4 items
lvs            pass     7 of 7 items
grid           pass     7 of 7 items
rtl            pass     7 of 7 items, with the butterflies under ``[[retimed]]``
gatesim        pass     18 of 18 items
mutants        open     25 of 30 caught, 26 needed; control logic 18 of 20
drc            pass     0 violations on the 198 windows drawn
power          pass     151.5 mW at the typical corner, 114.8 mW of it in the macros
macros         pass     19 of 19 items
ir             fail     1.16% on VDD (8.10 mV) and on VSS (8.11 mV) against 3%; failed only on the stale pending row
electrical     fail     worst slew 0.292 ns against 0.32 ns at SS; failed only on the stale pending row
parasitics     pass     3 of 3 items
slack          pass     42 of 42 items; worst setup +27.1 ps at SS, worst hold +9.9 ps at FF
corners        pass     11 of 11 items
clocks         pass     16 of 16 items; skew 44 ps, insertion 293 ps at SS
sdc            pass     21 of 21 items
constrained    pass     19 of 19 items
exceptions     pass     3 of 3 items
routing        pass     6 of 6 items, 0 router markers
goals          pass     3 of 3 items
record         n/a      17 figures written to ``runs/signoff.csv``
=============  =======  ==========================================================================

A run of ``ir`` and ``electrical`` alone (``signoff run --only
ir,electrical``, six jobs, 64 minutes) on the same layout, with the two rows
removed, passed both: ``PASS electrical 13 of 13 items`` and ``PASS ir 2 of 2
items``, at 1.16% on both supplies.

Before and after
----------------

===============================  =============================  ==============================
Figure                           First run (ed83cd2)            Second run (1056fc2)
===============================  =============================  ==============================
Static drop VDD / VSS            4.81% / 7.55%                  1.16% / 1.16%
Drop at the sensor VDD / VSS     1.59% / 1.03%                  0.27% / 0.28% (``make ir``)
Worst slew at SS                 0.51 ns (44 pins over)         0.292 ns
Setup slack at SS                +33.6 ps                       +27.1 ps
Hold slack at FF                 +10.1 ps                       +9.9 ps
Cells counted                    152,792                        152,838
Power                            151.2 mW                       151.5 mW
Register compare (rtl)           fail (574 registers)           pass
===============================  =============================  ==============================

The register compare passed this time with the butterflies listed under
``[[retimed]]``, as a separate ``--only rtl`` run had shown. The setup
slack fell by 6.5 ps with the denser grid, which the flow had shown at global
route.

Open and unchecked
------------------

The mutants stay at 25 of 30, with the same five survivors, which the bench
changes of this round did not reach. The DRC deck drew 198 of the die's 988
windows. The drop is an estimate, because the SRAMs' power is the plan's figure
on top of their Liberty. The hand-off views (``make views``) are written by
the flow and are not judged by the sign-off run.
