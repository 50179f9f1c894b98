Runs
====

Each row is a run that decided something. Slack is at the slow corner (SS,
0.63 V, 100 C) with 5% derates and the 27 ps uncertainty, from the flow's own
timing with estimated wires and ideal clocks; hold, overflow and DRC need the
clock tree and routing, which no run has reached yet. Area is the standard-cell
area that the placement reports, macros included.

==========  =======  ========================  =========  =========  ======  ========  =====  ==========  ===============================
Date        Commit   Stage reached             WNS (ps)   TNS (ps)   Hold    Overflow  DRC    Area (µm²)  Record
==========  =======  ========================  =========  =========  ======  ========  =====  ==========  ===============================
2026-12-21  4a6f560  synthesis                 −474 (1)   −1.18e6    \-      \-        \-     50,738 (2)  2026-12-21-first-synthesis.rst
2026-12-21  0f6ece5  global placement, repair  −76.1      −498       \-      \-        \-     52,997      2026-12-21-first-placement.rst
2026-12-21  0f6ece5  placement, second repair  +32.4      0          \-      \-        \-     52,899      2026-12-21-first-placement.rst
2026-12-21  bbbd048  placement, second repair  +35.2      0          \-      \-        \-     52,949      2026-12-21-first-placement.rst
==========  =======  ========================  =========  =========  ======  ========  =====  ==========  ===============================

(1) By synthesis's own path report with ideal clocks and fan-out wires. (2)
Synthesized cell area, macros included.
