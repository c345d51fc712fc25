Runs
====

Every figure is at the slow corner, with ideal clocks before the clock tree
and propagated clocks after it. Hold is at the fast corner. Routed rows are
``signoff``'s reading of the extracted layout; the first route's DRC figure
is the router's, since the sign-off DRC was not run on it.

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
second route                  engine     GDS          -2.3 ps  -2.3 ps      not read   0     31,401
second route, Vt-swap ECO     engine     GDS          +5.4 ps  0            +13.6 ps   0     31,401
clock tree, run 1             top        clock tree   -150 ps  -53 ns       met        n/a   + 1,543 hold buffers
clock tree, run 2             top        clock tree   +10.4 ps -22 ns       -873 ps    n/a   + 46 hold buffers
clock tree, run 3             top        clock tree   -270 ps  -17 ns       stopped    n/a   RSZ-0060 at 8,556 buffers
clock tree, run 4             top        clock tree   -272 ps  not read     met        n/a   + 6,872 hold buffers
clock tree, run 5 (corridors) top        clock tree   -157 ps  not read     met        n/a   + 3,674 hold buffers
first route                   top        GDS          -315 ps  -61.5 ns     -235 ps    0     37,374
tree by region, trial         top        global route -147 ps  -10.3 ns     -27 ps     n/a   + 2,586 hold buffers
+ SRAM buffers, slew repair   top        GDS (flow)   -274 ps  -22.5 ns     -19.7 ps   n/a   not recorded
+ levelling before GRT, trial top        global route -8.0 ps  n/a          -21.6 ps   n/a   + 630 hold buffers at GRT
second route                  top        GDS          -67 ps   -1.25 ns     -28.9 ps   0     36,390
third route, grid of f259a4e  engine     GDS          +8.7 ps  0            +12.3 ps   0     31,504
third route, tree at 844 ps   top        clock tree   n/a      n/a          n/a        n/a   + 184 levelling buffers
third route, capture hold     top        global route -232 ps  n/a          met        n/a   + 932 capture hold buffers
third route, first placement  top        detailed     n/a      n/a          n/a        15    stopped at iteration 53
third route, placed again     top        placement    +0.4 ps  0            not run    n/a   32,654
third route, placed again     top        global route -108 ps  n/a          met        n/a   46,892 (3,448 hold cells)
third route, routed           top        GDS          met func 0            -52.7 ps   fail  37,874 own cells
third route, M2 edge band     top        detailed     n/a      n/a          n/a        5     stopped at iteration 40
rebuilt on final abstract     top        global route -24.0 ps n/a          met        n/a   + 1,746 session hold cells
rebuilt on final abstract     top        detailed     n/a      n/a          n/a        20    iteration 53 on one thread
fourth route, 0.3 um band     top        detailed     n/a      n/a          n/a        2,901 stopped at iteration 6
fourth route, last tracks     top        detailed     n/a      n/a          n/a        636   stopped at iteration 9
fourth route, routed          top        GDS          -19.5 ps -0.40 ns     met        0     39,129 own cells
capture levelling, edge (A)   top        global route +0.2 ps  n/a          met        n/a   + 1,847 session hold cells
capture levelling, edge (A)   top        GDS          -11.2 ps -0.08 ns     -3.5 ps    0     not counted
capture levelling (B)         top        global route -37.2 ps n/a          met        n/a   + 1,711 session hold cells
capture levelling (B)         top        detailed     n/a      n/a          n/a        50    stopped at iteration 24
capture levelling (B), again  top        detailed     n/a      n/a          n/a        49    stopped at iteration 46
fifth route, after the ECO    top        GDS          +3.3 ps  0            +1.3 ps    0     39,092 own cells
input slew limit (D)          top        global route +3.3 ps  n/a          met        n/a   + 3,525 repair buffers
input slew limit (D)          top        detailed     n/a      n/a          n/a        n/a   10,304 markers at iteration 6, stopped
early reset clock (E)         top        global route -0.58 ps n/a          met        n/a   + 622 capture hold cells, not routed
capture from the ports (E)    top        global route -7.4 ps  n/a          met        n/a   + 495 capture hold cells, not routed
delay cells after routing (F) top        GDS          -91.8 ps -17.2 ns     -16.6 ps   n/a   + 120 delay cells, 32 router markers, not kept
F, bus ports alone            top        GDS          -85.2 ps -2.1 ns      -16.7 ps   n/a   + 111 delay cells, 32 router markers, not kept
F, bus ports, small cells     top        GDS          -8.2 ps  -8.2 ps      -16.7 ps   n/a   + 113 delay cells, 32 router markers, not kept
insert step, first run        top        GDS          +3.5 ps  0            -2.9 ps    n/a   + 152 cells, 152 open nets, patches lost, not kept
insert step, second run       top        GDS          -6.9 ps  -29.2 ps     met        n/a   + 429 cells, 429 open nets, not kept
insert step, third run        top        GDS          -12.1 ps -60.7 ps     -21.4 ps   n/a   + 414 cells, 32 router markers, not kept
fifth route, insert step      top        GDS          +2.0 ps  0            +5.2 ps    0     39,506 own cells, 32 router markers
flat cells (G), same session  top        GDS (flow)   -11.5 ps n/a          not read   n/a   + 662 cells, 1,480 router markers, not kept
flat cells (G), fresh         top        detailed     n/a      n/a          n/a        186   + 662 cells, 8 iterations, not kept
more capture buffers (G2)     top        GDS          +0.8 ps  0            -7.35 ps   n/a   + 474 cells, 33 markers (1 short), not kept
M6/M7 edge band (H)           top        detailed     n/a      n/a          n/a        1,157 stopped at iteration 6 by DRT-1231
ECO with flat sessions        top        GDS          +1.6 ps  0            +4.8 ps    0     39,594 own cells, 32 router markers
abstract of shapes (I)        top        detailed     n/a      n/a          n/a        0     first iteration on the wires of record, not kept
edge abstract, routed         top        detailed     n/a      n/a          n/a        11    stopped at iteration 42 (8 M6 in the band, 2 shorts), not kept
edge abstract for the check   top        GDS          +1.6 ps  0            +4.8 ps    0     39,594 own cells, no router marker
clean rebuild, 3536839        engine     GDS          +8.7 ps  0            +12.3 ps   0     as the record
repaired RTL, first build     top        clock tree   n/a      n/a          n/a        n/a   stopped at CTS-0056
repaired RTL, 19e2422         top        global route -251 ps  -1.2 ns      +10.0 ps   n/a   + 2,796 hold buffers
repaired RTL, first full      top        detailed     n/a      n/a          n/a        39    52 iterations, ECO stopped at its reset buffer
repaired RTL, second full     top        GDS          -17.8 ps -103 ps      -7.2 ps    0     8 + 10 + 194 inserted cells, no router marker
repaired RTL, third full      top        GDS          +7.9 ps  0            -1.1 ps    0     6 + 13 + 311 inserted cells, 2 router markers
clean rebuild, 642c166        engine     GDS          +8.7 ps  0            +12.3 ps   0     as the record
repaired RTL, fourth full     top        GDS          +5.2 ps  0            +1.1 ps    0     6 + 14 + 339 inserted cells, 3 router markers
============================= ========== ============ ======== ============ ========== ===== ============

Engine routes are read by ``signoff``; the DRC column is its sign-off DRC
from the second route on. The top's clock tree rows are the flow's own
repair figures (TNS against the repair's 10 ps margin), except the WNS of
runs 4 and 5, which are the functional constraints read at SS on their
databases. The first route of the top is read by ``signoff``: its global
route had no overflow and its DRC is the sign-off DRC on 168 of 837 windows.
The trials of the tree by region are read one corner at a time on
global-route estimates or on the flow's extraction (TNS at SS on the
functional constraints), and the second route by ``signoff``. The records
are ``trial/placement.rst``, ``route/tmu_engine.rst``,
``route/andradite_tmu.rst``, ``closure/tmu_engine.rst`` and
``closure/andradite_tmu.rst``. The top's third-route rows are the flow's
and the hold sessions' own readings (setup at SS on the functional
constraints, on placement or global-route estimates). The tree at 844 ps was
rebuilt with the root multiplexer beside the clk pin; the run with capture
hold buffers was taken back to the global-route stage without them; its
detailed route, on a placement made against the engines' earlier abstract,
was stopped, and the top was placed again against the new one. The routed
third route was read by ``signoff`` after its Vt-swap ECO (WNS at SS on
signoff's extraction, hold at FF in shift, DRC failing at the engines' pins
because it was made on the engines' earlier abstract); the row with the M2
band is a trial detailed route on a copy, stopped. The fourth route's rows
with a band and with the last tracks blocked are its trials, stopped; the
routed row is ``signoff``'s reading after the ECO (WNS and TNS at SS over
func's 27 and the outputs' 5 missing endpoints, hold at FF in func and
shift, with capture hold at -99.6 ps; DRC is the deck's, and the router
left 21 markers). The capture-levelling rows are the trials after the fourth
route (A with the engine column moved onto the M3 track grid, B on the
fourth route's placement), read by the hold sessions at global route
(setup at SS in func) and by the router; A's routed row is ``signoff``'s
reading after its ECO, without ``--record`` (hold at FF in func, shift and
mbist; capture hold -20.8 ps; the router left 33 markers). B's second
detailed route, run again from its global route, was stopped at the end of
the previous session. The fifth route is the flow of 7bd89d0 on A's
placement with A's detailed route taken over (record *Top*, section *Fifth
route*); its row is ``signoff``'s reading with ``--record`` after the new
ECO (setup at SS over every mode, hold at FF in func, shift and mbist, with
capture hold at -19.0 ps; DRC is the deck's, and the router left 33
markers). D is the top from synthesis with the engine views' input slew
limit, read by the hold sessions at global route (setup at SS in func). The
E rows are two trials on the fifth route's placement, read the same way
(record *Top*, section *Trial E*); the first also repaired capture from
the ports with 30 ps in hand. F is the fifth route with delay cells put in
by its ECO after routing, read by ``signoff --record`` up to the slack
check (setup at SS in func and mbist, hold at FF in capture), and not
kept. The insert-step rows are the ECO's insert step of the fifth route
(record *Top*, section *ECO with inserted cells*): three failed runs read by
``signoff --only grid,slack,electrical,routing`` (hold is capture's at FF
in the first, the worst over all modes and corners after that), and the
run of record, read by ``signoff --record`` in full.
The G rows are the ECO's insert step with flat hold cells and a reset
buffer for the engines (record *Top*, section *Trial G*): the same-session
row is the flow's own reading after its slow sessions (setup at SS on the
views, TNS and hold not read), with the router started again in the same
session after DRT-1231; the fresh row is its detailed route in a session of
its own on the step's database. G2 is G with more capture clock buffers
and its own routing session, read by ``signoff --only
slack,electrical,routing`` without ``--record`` (setup at SS over every
mode, hold at SS in capture, the worst of all). H is the M6 and M7 band along the engines'
west edges with the band's nets routed again on the layout of record
(section *Trial H*). The row "ECO with flat sessions" is the fifth route
with the ECO of d909600 (section *ECO with flat sessions*), read by
``signoff --record`` in full. I is the router's first iteration on the layout of record's
wires with the engines swapped to an abstract of their own shapes (section
*Trial I*); the same session with the project's abstract reads the 32
markers. The last two rows are in section *Edge abstract*: the top routed
again against the edge-band abstract, stopped, and the layout of record,
the same database with its engines moved onto the edge abstract by the
ECO's last step, read by ``signoff --record`` in full at afb0a77.

The last three rows come from the clean clone's build of this layout
pair: the engine's row is its ``signoff --record`` (section *Clean rebuild
under the changed limits*), and the top's rows are the flow's own figures
at the stages named (section *Repaired RTL, first build to global route*),
with TNS summed over the violating endpoints and hold at the repair's
10 ps margin.
