Runs
====

Each row is a run that decided something. Setup slack (WNS, TNS) is at the slow
corner (SS, 0.63 V, 100 C) and hold at the fast corner (FF, 0.77 V, 0 C), with
5% derates and the 27 ps and 8 ps uncertainties, from the flow's own timing:
estimated wires and ideal clocks through placement, propagated clocks from the
clock tree on, and extracted wires read at each corner after detailed routing.
Area is what the stage reports, standard cells, taps and macros, without fill.

==========  =======  ========================  =========  =========  ======  ========  =====  ==========  ==================================
Date        Commit   Stage reached             WNS (ps)   TNS (ps)   Hold    Overflow  DRC    Area (µm²)  Record
==========  =======  ========================  =========  =========  ======  ========  =====  ==========  ==================================
2026-12-21  4a6f560  synthesis                 −474 (1)   −1.18e6    \-      \-        \-     50,738 (2)  2026-12-21-first-synthesis.rst
2026-12-21  0f6ece5  global placement, repair  −76.1      −498       \-      \-        \-     52,997      2026-12-21-first-placement.rst
2026-12-21  0f6ece5  placement, second repair  +32.4      0          \-      \-        \-     52,899      2026-12-21-first-placement.rst
2026-12-21  bbbd048  placement, second repair  +35.2      0          \-      \-        \-     52,949      2026-12-21-first-placement.rst
2026-12-21  be404ae  detailed route, repair    +24.0      0          +10.1   0         0      54,600      2026-12-21-first-route.rst
2026-12-21  7fb34ca  detailed route, repair    +19.3      0          +10.8   0         0      54,611      2026-12-21-first-route.rst
2026-12-21  ed83cd2  placement, repair         +22.3      0          \-      \-        \-     50,865      2026-12-21-first-route.rst
2026-12-21  ed83cd2  clock trees, repair       +25.6      0          +10.0   \-        \-     51,843      2026-12-21-first-route.rst
2026-12-21  ed83cd2  global route, repair      +21.1      0          +10.0   0 (3)     \-     52,189      2026-12-21-first-route.rst
2026-12-21  ed83cd2  detailed route, repair    +26.1      0          +10.4   0         0      52,501      2026-12-21-first-route.rst
2026-12-21  75bc932  global route, repair      +15.4      0          +9.4    0 (3)     \-     52,216      2026-12-21-grid-and-headroom.rst
2026-12-21  75bc932  detailed route, repair    +15.2      0          +10.4   0         0      52,528      2026-12-21-grid-and-headroom.rst
2026-12-21  1056fc2  global route, repair      +16.2      0          +9.4    0 (3)     \-     52,194      2026-12-21-grid-and-headroom.rst
2026-12-21  1056fc2  detailed route, repair    +17.2      0          +10.2   0         0      52,507      2026-12-21-grid-and-headroom.rst
2026-12-22  2bb9f4c  detailed route, repair    +17.2      0          +10.2   0         0      52,507      2026-12-22-fourth-signoff.rst
2026-12-22  f2207ed  detailed route, repair    +17.2      0          +10.2   0         0      52,507      2026-12-22-fifth-signoff.rst
2026-12-23  90a4480  global route, repair      +19.1      0          +8.8    0 (3)     \-     52,180      2026-12-23-eighth-signoff.rst
2026-12-23  90a4480  detailed route, repair    +10.7      0          +10.4   0         0      52,492      2026-12-23-eighth-signoff.rst
2026-12-24  7f1d116  detailed route, repair    +10.7      0          +10.4   0         0      52,492      2026-12-24-ninth-signoff.rst
2026-12-24  58d96ce  global route, repair      +17.1      0          +8.8    0 (3)     \-     52,165      2026-12-24-tenth-signoff.rst
2026-12-24  58d96ce  detailed route, repair    +18.1      0          +10.7   0         0      52,477      2026-12-24-tenth-signoff.rst
2026-12-25  33de9ee  global route, repair      +20.7      0          +9.3    0 (3)     \-     52,246      2026-12-25-eleventh-signoff.rst
2026-12-25  33de9ee  detailed route, repair    +18.5      0          +10.6   0         0      52,558      2026-12-25-eleventh-signoff.rst
2026-12-25  fa9bdc2  detailed route, repair    +18.5      0          +10.6   0         0      52,558      2026-12-25-twelfth-signoff.rst
2026-12-27  6d03808  detailed route, repair    +18.5      0          +10.6   0         0      52,558      2026-12-27-thirteenth-signoff.rst
==========  =======  ========================  =========  =========  ======  ========  =====  ==========  ==================================

(1) By synthesis's own path report with ideal clocks and fan-out wires. (2)
Synthesized cell area, macros included. (3) Two or three (39 at 90a4480)
global routing edges exceed the router's adjusted capacity, none its real one (four at 58d96ce, six at 33de9ee). The 7fb34ca
row used the outline of 387.1 x 257.0 µm before it was committed.

The 2bb9f4c and f2207ed rows are rebuilds from an empty build folder, each on a
replaced machine, with the same inputs as 1056fc2; each gave the same layout. The 7f1d116 row is the layout redone with new constraints,
whose routed DEF is byte for byte that of 90a4480. The fa9bdc2 row is the layout
of 33de9ee with two port buffers that its routed repair adds.

Whole sign-off runs: 2026-12-21-first-signoff.rst (layout of ed83cd2),
2026-12-21-second-signoff.rst and 2026-12-22-third-signoff.rst (both on the
layout of 1056fc2), 2026-12-22-fourth-signoff.rst (on the same layout,
rebuilt at 2bb9f4c), 2026-12-22-fifth-signoff.rst (rebuilt again at
f2207ed; the first ``SIGNOFF PASS``) and 2026-12-22-sixth-signoff.rst (the
same layout at cb3b2f7, with the faster bench, and the bench checks of b5f9784,
which moves the SRAM use checks into the main bench) and
2026-12-23-seventh-signoff.rst (the same layout at cd6da76, with that bench,
and the bench checks of 91c3480 and b6b780f) and
2026-12-23-eighth-signoff.rst (the new layout of 90a4480, with the read-out
clamp, the input limit after back-pressure and the sensor's fast view) and
2026-12-24-ninth-signoff.rst (the same layout, rebuilt at 7f1d116 with hold on
the sensor's outputs timed from 0 ps at every corner) and
2026-12-24-tenth-signoff.rst (the new layout of 58d96ce, with the start limit
after back-pressure) and 2026-12-25-eleventh-signoff.rst (the new layout of
33de9ee, whose input stops while the sink holds a beat back; one electrical
item failed) and 2026-12-25-twelfth-signoff.rst (that layout with two port
buffers added by the routed repair of fa9bdc2) and
2026-12-27-thirteenth-signoff.rst (the same layout, rebuilt at 6d03808, with
the bench check that rewrites twiddle pair 0). Records of runs that judge no layout:
2026-12-22-mutant-survivors.rst (the third attempt at the five mutants that
sign-off's check leaves alive), 2026-12-22-review-draws.rst (mutants and DRC
windows drawn with other seeds) and 2026-12-22-memory-monitor.rst (the SRAM
macro monitor, which brings the mutants check to 26 of 30).
