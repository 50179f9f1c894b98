Fourth whole sign-off run
=========================

The fourth whole sign-off run judged a layout rebuilt from scratch on a
replaced machine (15 cores, 48 GiB), whose build folder started empty.
``make gds`` at commit 2bb9f4c redid every stage from synthesis to the GDS
merge in 355 s. No commit since 1056fc2 touches the RTL, the constraints or a
flow stage, and the rebuild gave the same layout as before: the same stage
figures (placement +23.5 ps, clock trees +20.7 ps, global route +16.2 ps and
+9.4 ps hold, final +17.2 ps and +10.2 ps hold, 52,507 µm²), and a routed
picture (``make picture``'s command, to a scratch file) byte for byte equal to
runs/routed.png. The machine's tools print the versions in tools/README.rst.

``make signoff SIGNOFF_JOBS=10`` then ran at commit 2bb9f4c and took 146
minutes. It is the first whole run with the bench of commit f4d5a19 (the
one-beat-a-cycle bursts, the droop alarm timing and the twiddle write in test
mode). The project's own checks ran first in the same target and passed: the
floorplan and scan check (19 of 19), the scan flush (16 chains of 1,918 to
2,696 flops, 41,571 in all, 0 guard violations) and the four-state reset check.
``make ir`` ran last and passed: the drop at the sensor's pins is 1.87 mV
(0.267%) on VDD and 1.98 mV (0.283%) on VSS, against 1.5%.

The landing checks (``.ci/run``, with an empty home) also ran on a clean clone
of commit 2bb9f4c on this machine and passed in 659 s. There the lock compare
was not applicable, because the clone's folder had no locked files beside it.

Results
-------

The verdict was ``SIGNOFF OPEN dauntless (not signed off): 27 passed; open:
mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record``.
Every check passed except ``mutants``, the one row in ``signoff/pending``. The
figures equal the third run's, and ``--record`` wrote the same 17 figures to
``runs/signoff.csv``, so that file is unchanged::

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
coverage       pass     99.8% of lines (2,071 of 2,076) and 99.0% of branches (852 of 861)
equiv          pass     final netlist proved equal to the synthesized one, with ``scan_en`` at 0
rtl            pass     7 of 7 items, with the butterflies under ``[[retimed]]``
gatesim        pass     18 of 18 items, with the new bench
placement      pass     4 of 4 items
electrical     pass     worst slew 0.292 ns at SS (``rebuffer1985/A``) against 0.32 ns, both modes
parasitics     pass     3 of 3 items
slack          pass     42 of 42 items; worst setup +27.1 ps at SS, worst hold +9.9 ps at FF
corners        pass     11 of 11 items
mutants        open     25 of 30 caught, 26 needed; control logic 18 of 20
grid           pass     7 of 7 items
drc            pass     0 violations on the 198 windows drawn of 988; 189,312 markers in 17
                        rules that stock blocks also break, which the check does not judge
crossings      pass     10 of 10 items
lvs            pass     7 of 7 items
exceptions     pass     3 of 3 items
constrained    pass     19 of 19 items
clocks         pass     16 of 16 items
sdc            pass     21 of 21 items
macros         pass     19 of 19 items
power          pass     151.5 mW at the typical corner on the workload run
ir             pass     1.16% on VDD and on VSS (8.1 mV) against 3%; 900 VDD and 800 VSS feed points
routing        pass     6 of 6 items
goals          pass     3 of 3 items
record         n/a      17 figures written to ``runs/signoff.csv``
=============  =======  ==========================================================================

The mutants check left the same survivors as in the third run: 1, 7, 10, 13
and 20 in the main draw, 100 and 110 in the control draw. Its draw equals that
of the landing checks' run on a clean clone of the same commit, mutant by
mutant. The check proved one control mutant (94, a condition of the APB read
data register) equivalent and replaced it; it decided none of the seven
survivors. The new bench cases catch mutants of other draws
(2026-12-22-review-draws.rst), not of this one.

Open and unchecked
------------------

The design is not signed off: the mutants bar stays at 25 of 30 (see
2026-12-22-mutant-survivors.rst), and design review row 13 (a burst of more
than fourteen 12-point transforms between two 3,240-point ones) is open
outside sign-off. The DRC deck drew 198 of the die's 988 windows. The drop and
the power are estimates, because the SRAMs' power is the plan's figure on top of
their Liberty. The hand-off views (``make views``, rebuilt on this machine
after the run) are not judged by sign-off.
