Runs
====

Every figure is at the slow corner with ideal clocks unless stated. Hold is
at the fast corner, as the flow repairs it (10 ps margin). The routed row is
``signoff``'s reading of the extracted layout, with propagated clocks; its
DRC figure is the router's, since the sign-off DRC was not run.

============================= ========== ============ ======== ============ ========== ===== ============
Run                           Level      Stage        WNS      TNS          Hold       DRC   Cells
============================= ========== ============ ======== ============ ========== ===== ============
trial, ENTRIES 24             engine     placement    -8 ps    n/a          not run    n/a   28,823
trial, ENTRIES 20             engine     placement    +8.0 ps  0            not run    n/a   24,643
trial, ENTRIES 20             engine     clock tree   +1.0 ps  0            met        n/a   24,643 + 3,627 hold buffers
trial, first                  top        placement    -987 ps  -235 ns      not run    n/a   36,507
trial, second round (best)    top        placement    -448 ps  -73 ns       not run    n/a   not recorded
trial, second round (last)    top        placement    -463 ps  -89 ns       not run    n/a   37,647
trial, third round            top        placement    -18.8 ps -1.1 ns      met        n/a   32,052
trial, clock pin on M4 track  engine     placement    +21.1 ps 0            not run    n/a   24,628
trial, delay cells for hold   engine     clock tree   +1.0 ps  0            met        n/a   24,643 + 706 hold cells
trial, clock pin on M4 track  engine     clock tree   +1.3 ps  0            met        n/a   24,628 + 256 hold cells
first route                   engine     GDS          -17.4 ps -174 ps      +6.0 ps    0     28,221
============================= ========== ============ ======== ============ ========== ===== ============

The records are ``trial/placement.rst`` and ``route/tmu_engine.rst``.
