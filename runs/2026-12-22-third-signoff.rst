Third whole sign-off run
========================

The third whole sign-off run (``make signoff``, six jobs) started at commit
c511a54 and judged the same routed layout as the second: that of commit 1056fc2,
built by ``make gds``. No commit since 1056fc2 touches the RTL, the constraints
or a flow stage, so ``make`` redid no stage. The run took 135 minutes. The
project's own checks ran first in the same target and passed: the floorplan and
scan check (19 of 19), the scan flush (16 chains of 1,918 to 2,696 flops, 41,571
in all) and the four-state reset check. ``make ir`` ran last and passed: the
drop at the sensor's pins is 1.87 mV (0.267%) on VDD and 1.98 mV (0.283%) on
VSS, against 1.5%.

Results
-------

The verdict was ``SIGNOFF OPEN dauntless (not signed off): 27 passed; open:
mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record``.
Every check passed except ``mutants``, the one row in ``signoff/pending``. The
figures equal the second run's. ``--record`` wrote the same 17 figures to
``runs/signoff.csv``, so that file is unchanged.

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
rtl            pass     7 of 7 items, with the butterflies under ``[[retimed]]``
gatesim        pass     18 of 18 items
placement      pass     4 of 4 items
electrical     pass     worst slew 0.292 ns at SS (``rebuffer1985/A``) against 0.32 ns, both modes
parasitics     pass     3 of 3 items
slack          pass     42 of 42 items; worst setup +27.1 ps at SS, worst hold +9.9 ps at FF
corners        pass     11 of 11 items
mutants        open     25 of 30 caught, 26 needed; control logic 18 of 20
grid           pass     7 of 7 items
drc            pass     0 violations on the 198 windows drawn of 988
crossings      pass     10 of 10 items
lvs            pass     7 of 7 items
exceptions     pass     3 of 3 items
constrained    pass     19 of 19 items
clocks         pass     16 of 16 items; skew 44 ps, insertion 293 ps at SS
sdc            pass     21 of 21 items
macros         pass     19 of 19 items
power          pass     151.5 mW at the typical corner, 114.8 mW of it in the macros
ir             pass     1.16% on VDD and on VSS (8.1 mV) against 3%; 900 VDD and 800 VSS feed points
routing        pass     6 of 6 items, 0 router markers
goals          pass     3 of 3 items
record         n/a      17 figures written to ``runs/signoff.csv``
=============  =======  ==========================================================================

Open and unchecked
------------------

The design is not signed off: the mutants bar stays at 25 of 30 (see
2026-12-22-mutant-survivors.rst), and design review row 13 (a burst of more
than fourteen 12-point transforms between two 3,240-point ones) is open
outside sign-off. The DRC deck drew 198 of the die's 988 windows. The drop and
the power are estimates, because the SRAMs' power is the plan's figure on top of
their Liberty. The hand-off views (``make views``) are not judged by sign-off.
