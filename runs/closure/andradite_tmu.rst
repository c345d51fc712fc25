Top, third route
================

The third route builds the top from the RTL of commit 2a71212 (migration
select per slice, stagger by clock-gate pairs, head and tail flops on the
engine chains, 27 top chains) with the new repairs after global routing
(``flow/andradite_tmu/hold.tcl``), the M5 straps over the top's memories and
the far-sink move in the tree. It was run stage by stage with the flow's
settings at 6 threads, outside ``make`` so that the engine was not rebuilt
for a change of ``tmu_pkg`` that does not reach it. It has not reached a
sign-off run.

Placement
---------

Synthesis gave 8,194 scan flops at the top (27 chains of 303 and 304) and
175 plain flops kept out of the chains. Placement met timing on the flow's
constraints within 3.4 ps (WNS -3.4 ps, TNS -5 ps at SS), against -18.8 ps
before the migration select was registered per slice; 12.4% of the cells
are SLVT. The placed-level check then found 4,344 unconstrained endpoints
in capture behind the engines, because the stagger's direct gates have
their enable held at 1 there and OpenSTA passes no rising edge through such
a gate. The check and the hold sessions now read the Liberty with the clock
gates mended, as the own timing checks do, and capture has no unconstrained
endpoint.

Clock tree
----------

The first tree came out about 300 ps late everywhere:

.. code-block:: text

   clock: round 0, target 844.4 ps, short: engine0 engine1 engine2 engine3 ...
   clock: 184 levelling buffers

The placer had put the root multiplexer ``u_stagger.u_top_mux`` at
(88.1, 242.5), beside engine 3, so ``clk`` ran up the column and the trunk
came back down it and along the south strip (six repeaters to the east hub
instead of three). ``clock.tcl`` now puts the multiplexer on a south strip
row above the ``clk`` pin before the tree is built, and the target fell to
570 ps (639 ps on routed estimates before global routing, with 36 levelling
buffers).

Repairs after global routing
----------------------------

The global-route stage left setup at -21.9 ps at SS. The sessions of
``hold.tcl`` then read:

.. list-table::
   :header-rows: 1

   * - Session
     - Before
     - After
     - Cells
   * - slow, flow: slew
     - 13 pins over the limit, 154 within 25% of it
     - none over the limit
     - 9 buffers, 141 nets repaired
   * - fast, func: hold
     - -17.4 ps
     - +5.1 ps
     - 21 buffers
   * - fast, shift: hold
     - -579 ps
     - +4.7 ps
     - 362 buffers
   * - slow, shift: hold
     - -1,000 ps (the tester to head hop of the last groups)
     - +13.6 ps
     - 207 buffers
   * - fast, capture: hold (first run only)
     - -65 ps
     - +0.7 ps
     - 932 buffers

The capture session's buffers sat on paths between the top and the engines
that functional mode shares, and functional setup at SS fell from -22 ps to
-232 ps. In capture the engines are clocked through the stagger's gates and
OR and the top through its multiplexer behind the shift clock's tree, so at
FF the top's groups sit about 75 ps later against the engines' pins than in
functional mode. That run was taken back to the global-route stage, and
capture is left out of the sessions until its clocks are levelled.

Detailed route, stopped
-----------------------

Detailed routing went from 20,582 violations to 213 in seven iterations and
then to 15, which it kept from the 42nd iteration on, spending more than 13
minutes in the 53rd. It was stopped. All but one of the 15 are spacing
violations between top nets (the migration data, one scan-out bit) and an
engine's obstruction at its west edge, on M2 and M6. The engine's new
abstract was written while the top was being placed, so the top was placed
against the engines' earlier pins (the pin placer put many of them
elsewhere on the new route) and routed to the new ones, along the edge. The
top is placed again against the new abstract.

Placed again
------------

Against the new abstract the top placed with +0.4 ps of setup at SS, and
its tree levelled at 570 ps with 92 buffers (17 more before global
routing). The global-route stage ended at -13.8 ps on the flow's
constraints, and the sessions after it read:

.. list-table::
   :header-rows: 1

   * - Session
     - Before
     - After
     - Hold buffers
   * - fast, func
     - -6.6 ps
     - +4.7 ps
     - 192
   * - fast, mbist
     - met
     - +4.8 ps
     - 1
   * - fast, shift
     - -564 ps
     - +4.7 ps
     - 290
   * - slow, func and mbist
     - +27.6 ps
     - +27.6 ps
     - 0
   * - slow, shift
     - -1,031 ps
     - +13.5 ps
     - 208

On the sign-off functional constraints at SS the result then reads -107.8
ps on ``cpl_ready`` into the completion register (``u_reorder.cpl_data``)
and -11 ps on three AXI outputs:

.. code-block:: text

   1064.9 v cpl_ready (in)
   1191.4 v hold7033/Y (HB4xp67_ASAP7_75t_R)      126.5
   1233.4 v input743/Y (BUFx6f_ASAP7_75t_L)
   1357.3 v hold5333/Y (HB4xp67_ASAP7_75t_R)      123.9
   ...
   1692.3 v u_reorder.cpl_data[152]$_DFFE_PP_/D   slack -107.8

Two delay cells sit on the port, one from the global-route stage's own
repair and one from the fast session. A session that loads only the fast
corner cannot see what its hold buffers cost at SS, and on this input the
capturing registers clock 94 ps before the mean arrival that the port
budget counts from. The slow functional session now takes setup back after
the fast ones by sizing and pin swaps alone, so that no hold buffer is
removed. On a copy of this global-route database it brought setup from
-107.8 ps to -13.8 ps (worst then ``u_engine0/scan_in[2]``, the head flop's
half-cycle path into the engine in functional mode), and a fast functional
session on the result read +4.8 ps of hold.

The chains and the shift simulation were run on this database with the
setup guard applied (its netlist written from the database, with the
engines' final netlist of their third route): ``checks/chains.py`` passes on
107 chains of 303 to 304 scan flops (305 to 306 shifts at the engine ports),
and ``checks/shift_sim.py`` loads, captures and unloads every chain with no
mismatch at line delays of 825 ps and 275 ps (306 shifts a load, 920 pulses,
97,446 flop values checked in each run). That shows the chains as stitched
and repaired so far; it is not the final netlist's run.

At global route the top holds 46,892 placed cells: 28,809 from synthesis,
3,937 repair buffers, 1,680 clock cells, 3,448 hold cells and 9,018 taps.

Routed and read by signoff, on the wrong abstract
-------------------------------------------------

This placement was routed with the setup guard in the slow session (flow of
71227e0 with the guard). Detailed routing took 51 minutes on 6 threads and
ended with four M2 spacing markers, all where a top net climbs to M3 on the
last vertical track before an engine's west edge, so that the M2 end of the
via sits 13 nm from the engine's obstruction:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_engine1 net:mig_in_data\[36\]
     bbox = (91.0310, 106.3710) - (91.0440, 106.3890) on Layer M2

Two fixes were tried on copies and not kept. An M2 blockage 0.1 um wide
along the engines' edges, with the four nets routed again incrementally,
stopped at the router's second pass with DRT-1231 on a pin that the change
did not touch (``u_reorder.g_queue[0].u_queue.g_entry[6].entry[76]/D``), as
the old hold ECO had stopped on ``u_reorder.g_queue`` pins on the second
route. The same blockage ahead of a full detailed route moved the crowding
onto M4 at the engines' west pins: five markers after 30 iterations, three
of them shorts between top nets. The cause of DRT-1231 is still not known.

After routing, the flow's extraction read functional setup at SS of -44 ps
(the arbiter's ``gnt_answer`` registers) and -18.5 ps on the head flop's
half-cycle path into ``u_engine0/scan_in[2]``. That path ends on an SI pin
that scan_en holds deselected in func and mbist, so the functional
constraints no longer check its setup, and the flat timing check proves the
exception (80 head flops, 80 endpoints, every one such an SI pin). The new
ECO stage then swapped 53 cells to SLVT, which brought setup at SS to
+5.3 ps, and its fast sessions showed that hold was no worse than routing
had left it:

.. code-block:: text

   eco: func 53 cells swapped, worst setup slack 5.3 ps at the slow corner
   eco: hold in func at fast -9.9 ps, total -16.4 ps
   eco: hold in shift at fast -52.7 ps, total -375.1 ps

Routing took back up to 57 ps of the hold that the sessions had repaired on
global-route estimates (``scan_in[21]`` through ten delay cells to
``u_bus.bus_out[23]``), so the fast sessions now keep 12 ps (func, mbist)
and 15 ps (shift) in hand, and the shift session counts the scan ports from
45 ps before the tester's edge.

The whole sign-off run on this layout took 38 minutes and failed on what
gave the real cause away:

.. code-block:: text

   FAIL  macros   lef/tmu_engine: 723 differences from the LEF that the
                  layout was made with
   FAIL  lvs      shorts: clm_bid[3] to engine_scan_out[11] to
                  mig_out_data[72] ... opens: 593 of 40037 nets open
   FAIL  drc      rule/M4.S.2: 8 at (91.07, 123.66) ...

The floorplan database (``1_synth.odb``) embeds the engine's abstract that
was current when it was made, before the engines' final route, and the
placement was started again from that floorplan by a script that did not
rebuild it. Every stage since read the earlier engine pins, so the top's
wires end where the final engine has other pins. make would have rebuilt
the floorplan, since synthesis depends on the engine's views. The four M2
markers and the earlier 15 were very likely the same cause. Its other
figures (flow extraction, signoff's timing on the final abstract's Liberty)
were: functional setup met at SS, hold -9.9 ps at FF in func and -52.7 ps
in shift, 34 pins over the slew limit at SS (397 on the second route),
skew through the hierarchy 96.4 ps at SS and 88.0 ps at FF, and stagger
steps of 237, 295, 279 and 302 ps at FF (579, 598, 589 and 577 ps at SS).

The top is built again from synthesis against the final abstract. Its
global placement diverged there (GPL-0307) in the last stagger group's
fence and passed with the placer's smaller step.

The project's IR check, run afterwards on this layout alone (48 minutes,
SRAMs at the specification's estimates, the gate-level workload's activity
over its peak window), passes summed over both levels:

.. code-block:: text

   mode   level      net    power mW    drop %   limit
   func   top        VDD       60.10     1.510     1.8
   func   sum x1.25  VDD                 2.350     3.0
   func   top        VSS       60.10     1.220     1.8
   func   sum x1.25  VSS                 1.987     3.0
   shift  sum x1.00  VDD                 1.320     3.0
   shift  sum x1.00  VSS                 1.340     3.0
   PASS: static IR drop within the shares and the 3% total

On the first route it had read 5.08% and 4.94%. The grids changed since:
the top's denser M8 and M9 mesh of the second route, the M5 strap pairs over
its memories and the engines' grid of f259a4e.

Built again against the final abstract
--------------------------------------

The top was built again from synthesis (RTL of 2a71212, flow of 60bcfe4
with the smaller placement step) in a folder of its own, so that the layout
of record stayed readable. Its tree levelled at 568 to 580 ps. After global
routing the hold sessions, with the new margins, read:

.. list-table::
   :header-rows: 1

   * - Session
     - Before
     - After
     - Hold buffers
   * - fast, func
     - -17.6 ps
     - +11.7 ps
     - 319
   * - fast, mbist
     - +11.7 ps
     - +12.0 ps
     - 1
   * - fast, shift (scan ports 45 ps early)
     - -614.8 ps
     - +10.6 ps
     - 1,226
   * - slow, func (setup guard)
     - setup -116.1 ps
     - setup -24.0 ps
     - 0
   * - slow, shift
     - -1,050.8 ps
     - +13.0 ps
     - 200

Detailed routing went from 23,586 violations to 45 in 15 iterations and
then held at 20 to 21 from the 25th. Unlike the layout of record, the
markers were spread along every engine's west edge: spacing between top
wires on M2 and M6 and the engines' obstructions, and a few shorts between
top nets on M3, M5 and M6 next to the edge (for example
``g_scan_head[1].scan_head[19]`` against ``u_arbiter.now_epoch[58]`` on M3).
The 53rd iteration, the first on stubborn tiles, ran on one thread for more
than 17 minutes without writing a line, as the first detailed route of this
placement had in its 53rd iteration. The router writes nothing until it
ends, so this build has no routed database in this record. Capping the
router at the 52nd iteration would have ended it about an hour earlier with
the same markers, and the crowding at the engines' west pins (602 pins on
M4, one every second track) is what the next floorplan change has to
address.

Fourth route, through make
--------------------------

This build runs every stage of the top through ``make`` from synthesis, so
that the floorplan database embeds the engines' final abstract. The engine
was not built again. Its stamps were older than three flow files that
changed after its route (``flow/common/load.tcl``, ``flow/common/scan.tcl``
and the package's top chain count), so the engine's synthesis, floorplan and
placement were run again in a scratch folder from the committed files: the
netlist, ``1_synth.odb``, ``2_floorplan.odb`` and ``3_place.odb`` came out
byte for byte equal to the engine of record, and its stamps were brought up
to date with their old times. ``make flow-tmu_engine-eco`` then has nothing
to do.

The router was capped at 52 iterations (``DETAILED_ROUTE_END_ITERATION``),
since the rebuild's iterations from the 53rd worked on stubborn tiles on one
thread for 25 minutes and more each and changed nothing. Two changes at the
engines' pin edges were tried and both made detailed routing worse, so both
runs were stopped:

.. list-table::
   :header-rows: 1

   * - Global route
     - Iteration 2
     - Iteration 5
     - Iteration 8
   * - no blockages (the rebuild)
     - 5,335
     - 339
     - 115
   * - no M2, M3, M5 or M6 in a 0.3 um band along every pin edge
     - 9,015
     - 2,901
     - stopped
   * - last M3 and M5 track before every pin edge blocked
     - 7,305
     - 1,134
     - 636

In both trials the markers stayed within 6 um of the engines' west edges
(x = 85 to 91 um), mostly M3 shorts and end-of-line keep-outs on M2 to M5. A
blockage there moves the vias that reach the 602 west pins (one on every
second M4 track) further out but takes tracks from the same crowded
columns, so the route of record is made without blockages. The rebuild's
global route and hold sessions were repeated in a scratch folder with the
same commands and came out equal to it (319, 1, 1,226 and 200 hold buffers,
setup -24.0 ps after the sessions), and its detailed route was taken into
the build folder.

When the routed files were taken over, the stage stamps were first given
times newer than the synthesis results, and ``make`` ran synthesis,
floorplan, placement and the clock tree again (10 minutes) before it was
stopped in global routing. Every result it wrote (``1_2_yosys.v``,
``1_synth.odb``, ``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``) was
byte for byte equal to the scratch build's, which shows that the top repeats
exactly from the committed files at 6 threads. The stamps were then set back
to old times, and ``make`` went on from the final stage.

Detailed routing went as on the rebuild: 23,586 markers in the first
iteration, 45 after 15, and 21 when the cap stopped it at the 52nd (75
minutes on 6 threads). All 21 lie within 0.4 um of the engines' west edges:

.. code-block:: text

   Metal Spacing  M2  13   top via ends 13 nm from an engine's obstruction
   Metal Spacing  M6   5   top wires at an engine's obstruction
   Short          M6   2   mig_in_data[73] with u_engine2's obstruction
   Short          M5   1   mig_in_data[68] with mig_out_data[77]

The ECO stage then swapped 37 cells for setup at SS (-77.4 ps to -19.5 ps)
and stopped on a path with only SLVT cells left (``u_axi_logic_reset`` to
the ``s_axi_awready`` output, behind the west group's levelling pads). Until
then such a miss stopped the stage without a GDS; it is now reported and the
stage goes on. Its slew step swapped 33 drivers, and the fast sessions read
hold at +2.7 ps in func, mbist and shift on the flow's extraction, so the
session margins of 12 and 15 ps held through detailed routing this time.

A script that took the wires off the markers' nets and their neighbours at
the pins (223 nets) and routed them again went from 4,450 markers to 101 in
four iterations. It was then killed when the machine ran out of memory,
with a sign-off run and two netlist simulations beside it. It is not part
of the flow.

Sign-off on this layout
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --record`` in full took 34 minutes:

.. code-block:: text

   SIGNOFF FAIL andradite_tmu (not signed off): 17 passed; failed: crossings,
   macros, drc; open: routing, power, ir, lvs, slack, clocks, electrical,
   sdc, levels

``macros`` and ``drc`` failed only because their pending rows had nothing
left to hold: the layout now matches the engines' abstract, and the DRC deck
finds nothing. ``crossings`` failed on the 80 paths from ``scan_in`` into the
heads in capture, which the new capture exception turns into unclocked
crossings in signoff's reading; they got a ``[[crossing]]`` entry with the
exception's reason, and ``signoff run --only crossings`` then passed. LVS
finds no open and one short, the router's M5 marker.

.. list-table::
   :header-rows: 1

   * - Item
     - Third route (earlier abstract)
     - Fourth route
   * - LVS
     - 5 shorts, 593 opens
     - 1 short
   * - DRC (deck)
     - 8 M4.S.2
     - clean
   * - Router markers
     - 4
     - 21
   * - Setup at SS, func
     - +5.3 ps (flow's extraction)
     - -19.1 ps (27 endpoints)
   * - Hold at FF, func / shift
     - -9.9 ps / -52.7 ps
     - met / met
   * - Capture hold at FF
     - -42 ps
     - -99.6 ps
   * - Pins over the slew limit at SS
     - 34
     - 5
   * - Clock-pin slew at TT
     - met
     - 109 ps at 4 pins (limit 60)
   * - Skew through the hierarchy, SS / FF
     - 96.4 / 88.0 ps
     - 123.0 / 94.3 ps
   * - Stagger steps at FF
     - 237, 295, 279, 302 ps
     - 229, 245, 293, 311 ps

The skew through the hierarchy is now over its 100 ps at SS: the engines'
port registers arrive between 576.7 and 699.7 ps, the top's between 598.6
and 681.7 ps. The flat run also reads setup at SS of -124.2 ps on the core
reset from ``u_core_reset`` into ``u_engine0/u_posted.valid[13]`` (-56.3 ps
on the third route), hold at SS of -20.6 ps into
``u_migrate.mig_in_data[18]`` and hold at FF of -14.4 ps into
``scan_tail[26]`` from ``u_engine1/mig_out_data[102]``, all in func, none of
which signoff's top-level checks on the engines' timing views show. Shift
passes flat at both corners. None of these was looked into further in this
run.

The shift simulation first failed on this netlist: all 27 top chains
(those without heads) read wrong bits at both line delays, from the first
load on, while the 80 engine chains passed. The bench of the previous
commit passed the same netlist, and the new bench passed the third route's
netlist. The new bench drew its unknown ``scan_in`` bits in a process of its
own, and with the draws moved into the capture cycle's own steps it passes
the fourth route's netlist at both line delays and still fails its four bad
cases. Why the extra process broke only the top's chains, which take
``scan_in`` without a head, was not found.

Own checks, views and the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the sign-off netlist and parasitics of this layout the chains, shift
simulation, stagger, SLVT share, four-state reset and BIST checks pass (the
BIST netlist run was repeated alone, since the compiler of its first build
was killed when the machine ran out of memory). The summed IR check passes,
95 minutes beside the other runs:

.. code-block:: text

   mode   level      net    power mW    drop %   limit
   func   engine     VDD        9.09     0.370     0.6
   func   top        VDD       59.90     1.500     1.8
   func   sum x1.25  VDD                 2.338     3.0
   func   top        VSS       59.90     1.210     1.8
   func   sum x1.25  VSS                 1.975     3.0
   shift  sum x1.00  VDD                 1.320     3.0
   shift  sum x1.00  VSS                 1.340     3.0
   PASS: static IR drop within the shares and the 3% total

The log of the timing checks also holds an earlier flat reading in shift at
FF of -52.7 ps into ``u_bus.bus_out[23]``, the third route's figure and
path, from a run whose inputs could not be traced afterwards. The flat run
whose log names the fourth route's netlist and parasitics reads +2.7 ps
there, as do signoff's shift hold check and the top's views.

``make views`` built and loaded both levels' views (20 minutes). The top's
``signoff run --release`` took 42 minutes and failed on its open rows
(routing, power, ir, lvs, slack, clocks, electrical, sdc, levels); its
crossings, macros and DRC pass and its figures lie within 2% of the record.
CI from a clean clone of 78b2cc4 passed in 16 minutes beside these runs.

Capture levelling and the column edge (trials after the fourth route)
---------------------------------------------------------------------

Two faults of the fourth route were traced to their cause in its sign-off
reports, and each got a change in the flow:

* Capture hold (-99.6 ps at FF, ``u_engine2/mig_out_data`` into
  ``u_migrate``). In capture the top's registers take ``scan_clk`` through
  the shift clock's own tree and the top's multiplexer, which the path
  report shows at 215 ps at FF against 25 ps for ``clk`` in func, while
  ``u_engine2``'s multiplexer passes it at 196 ps through the direct gate
  and OR. Levelled in func, the engines came out 15 to 100 ps ahead of the
  top's groups in capture at SS (652 to 739 ps against 754 ps at A's tree
  stage). The engines are now levelled once more for capture, with
  ``BUFx12f`` pads ahead of each OR's direct input, which only capture uses
  (``clock_capture_level`` in ``levelling.tcl``, after the tree and again
  before global routing).
* Clock-pin slew at TT (109 ps at ``g_scan_head[1].scan_head[6]``). That
  head flop sat 71.8 um from its leaf buffer, and its tree has no leaf
  nearer, so the far-sink step left it. Such registers now get a copy of
  their leaf buffer beside them, driven from the same net.

The router's last markers were read against the track grids. The engines'
west edge lay at x = 91.044 um, 27 nm east of an M3 track, where a V2 ends
its M2 enclosure 13 nm from the obstruction (the 13 M2 markers), and the M7
tracks 20 and 84 nm west of the edge take no V6 within M6's 72 nm spacing to
wide metal (the 7 M6 markers). A third change moved the column to
x = 91.017 um, with the edge on an M3 track and the last M7 track 57 nm
west of it.

Two runs were made from these changes, both on the committed engine and
the fourth route's synthesis:

* A: every change, through ``make`` from the floorplan (column at
  91.017 um).
* B: the two clock changes alone, on the fourth route's placement, through
  the flow's stages by hand in a scratch folder.

The same capture session (sign-off constraints of capture, the mended clock
gates, global-route estimates) read all three global routes:

.. list-table::
   :header-rows: 1

   * - At global route
     - Fourth route
     - B
     - A
   * - Capture hold at FF
     - -95.8 ps (TNS -171.9 ns)
     - -38.2 ps (TNS -19.5 ns)
     - -12.5 ps (TNS -0.9 ns)
   * - Capture hold at SS
     - -90.8 ps
     - +20.1 ps
     - +19.7 ps
   * - Capture pads (tree + routed estimates)
     - none
     - 14 + 2
     - 18 + 6
   * - Setup at SS after the hold sessions
     - -24.0 ps
     - -37.2 ps (``s_axi_wready``)
     - +0.2 ps
   * - Hold buffers of the fast sessions (func, mbist, shift)
     - 319, 1, 1,226
     - 344, 5, 1,162
     - 471, 5, 1,177

The capture levelling works as intended: at SS both runs meet capture hold,
and at FF what remains (``u_reorder`` result queues and ``scan_tail``
behind ``res_data`` and ``scan_out``) is an eighth to two fifths of the
fourth route's. The first pad on each direct branch added 25 to 50 ps at the
tree stage rather than 17, so the engines end 10 to 25 ps after the top's
groups in capture at SS. In B two of the head flops of group 1 moved to the
other leaf and four got a leaf buffer of their own. B's setup miss is the
same AXI output structure as the fourth route's (``s_axi_awready``): a ready
gated by the AXI logic's reset synchronizer, which runs on the core clock
and sits in the west group behind its levelling pads.

Detailed routing went worse in both runs than in the fourth route:

.. list-table::
   :header-rows: 1

   * - Markers after iteration
     - 5
     - 10
     - 20
     - 40
     - 52
   * - Fourth route
     - 339
     - 99
     - 33
     - 20
     - 21
   * - B
     - 827
     - 319
     - 54
     - stopped at 24 with 50
     -
   * - A
     - 2,747
     - 1,046
     - 148
     - 35
     - 33

In A the 13 M2 markers are gone, as intended, but the router put its V6s on
the M7 track 57 nm from the edge instead (at the 40th iteration 22 M6
spacing and end-of-line markers, 30 nm from the obstruction) and its V5s on
the M5 track 93 nm from it (9 markers at 70 nm, 2 nm short of the spacing). With the edge anywhere,
one M7 track and up to two M5 tracks next to it take no via, and the router
uses them when the 602 pins leave it no other track. The column edge was
therefore taken back to x = 91.044 um before A had finished, and the flow
keeps the two clock changes. From the 39th iteration A's stubborn-tile
iterations took over 20 minutes each on one thread.

A then finished through ``make`` (final stage and ECO: 48 Vt swaps for
setup, 39 for slew) and was read by ``signoff run`` in full, without
``--record``, since the flow no longer makes it:

.. code-block:: text

   SIGNOFF FAIL andradite_tmu (not signed off): 20 passed; failed: lvs,
   clocks, record; open: routing, power, ir, slack, electrical, sdc, levels

LVS and clocks failed only because nothing was left under their pending
rows, and the record check because the figures differ from the record's.

.. list-table::
   :header-rows: 1

   * - Item
     - Fourth route
     - A
   * - Router markers
     - 21 (2 M6 shorts, 1 M5 short)
     - 33, every one a spacing marker at the west edges
   * - LVS
     - 1 short
     - clean
   * - Setup at SS, func and mbist
     - -19.1 ps, 27 endpoints
     - -11.2 ps, 14 endpoints (``u_engine1/clm_valid`` to the arbiter)
   * - Hold at FF, func, shift and mbist
     - met
     - -3.5 ps at 3 endpoints (inside ``u_reorder``)
   * - Capture hold at FF / TT / SS
     - -99.6 / -97 / -96 ps
     - -20.8 ps (240 endpoints, from ``bus_in``) / -0.8 ps / met
   * - Clock-pin slew at TT
     - 109 ps at 4 pins
     - met
   * - Pins over the slew limit at SS
     - 5
     - 19, worst 420 ps

A is better on LVS, the clock pins, capture hold and setup, and worse on
slew, on three hold endpoints and on the router's count. Neither is signed
off. B, the flow at HEAD, had its detailed route run again (its first
iterations repeated the stopped run exactly), which had not reached
sign-off at this commit. The fourth route stays the layout of record, and
the choice between the column edges waits for B's sign-off figures.

CI from a clean clone of f20e36d, with an empty HOME, passed in 21 minutes
beside the detailed routes of both trials.

Fifth route: column on the track grid, ECO with clock levelling and hold swaps
------------------------------------------------------------------------------

B's deterministic rerun of its detailed route stayed at 48 to 55 markers from
the 20th to the 45th iteration, against A's 33 at the cap, so the engine
column went back onto the M3 track grid (5119cb7). The flow at that commit
is A's with the two clock changes of the previous section. Built through
``make`` from the tree on A's placement, its tree stage wrote a database
identical to A's (same file), its global route placed the same 48,118
instances with the same masters at the same locations, and its detailed
route repeated A's iteration counts (26,974, 11,557 and 8,079 after the
first three) before it was stopped. A's routed and final databases were
therefore taken over as this flow's results, and the stopped detailed route
was run again to the end in a scratch folder to compare.

Two faults were traced in the fourth route's sign-off reports, and the ECO
stage was changed for both (7bd89d0):

* Skew through the hierarchy (123.0 ps at SS). The engines' port registers
  spread over 65 ps inside an engine (286 to 351 ps behind its clock pin at
  SS, the result registers last by design), but the four clock pins
  themselves arrived at 386.0, 360.2, 328.3 and 378.6 ps at SS, where the
  levelling on routed estimates had put them within 14 ps. The ECO now
  levels the four pins after routing by Vt swaps between each engine's
  multiplexer and its pin.
* Hold at FF after routing (A: -3.5 ps at three scan links inside
  ``u_reorder``, no cell between the two flops) and slew at SS (A: 19 pins,
  worst 420 ps, 17 of them at nine ``HB4xp67`` hold cells driving long wires
  into input buffers, where the slew step left hold cells alone). The ECO
  now runs three rounds of hold swaps to a slower flavour, found at FF in
  func, mbist, shift and capture and kept only where setup through the cell
  keeps 10 ps at SS and no pin goes over the slew limit, with the launching
  flop as the last choice on a link without cells. Hold cells over the slew
  limit take their fastest flavour that keeps hold through them at 2 ps.

The levelling alone, tried on the fourth route's database (8 swaps, pins at
353 to 355 ps), gave:

.. code-block:: text

   skew     slow   9982 port registers on clk, arrivals 598.6 to 681.7 ps, spread 83.1 ps (limit 100)
   skew     fast   9982 port registers on clk, arrivals 365.3 to 447.8 ps, spread 82.5 ps (limit 100)

On A's routed database the new ECO made these swaps:

.. list-table::
   :header-rows: 1

   * - Session
     - Swaps
     - Result
   * - SS, func: engine clock levelling
     - 8
     - pins at 344.9, 343.0, 341.2 and 346.6 ps (355.0, 360.4, 323.7 and
       354.1 before)
   * - SS, func and mbist: setup
     - 60 and 4 to SLVT
     - worst +2.7 ps in func, +3.3 ps in mbist (A's old ECO: -11.2 ps)
   * - SS, func: slew
     - 39 drivers to SLVT
     - 19 pins still over, 17 of them behind nine hold cells
   * - FF, func: hold cells over the slew limit
     - 9 ``HB4xp67`` from RVT to SLVT, hold through each kept at 2 ps
     - 2 pins left over the slew limit at SS
   * - FF finds, SS applies, three rounds: hold
     - 261, 38 and 30 cells one flavour slower, 8 refused
     - worst hold at FF -3.5 to +1.3 ps in func and mbist, +6.7 ps in
       shift; capture -21.8 to -19.0 ps

The stopped detailed route, run again to the end in a scratch folder,
repeated A's counts at every one of its 53 iterations and wrote a database
byte for byte equal to A's (3 hours 22 minutes on 6 threads).

``signoff run --record`` on the result:

.. code-block:: text

   SIGNOFF FAIL andradite_tmu (not signed off): 20 passed; failed: lvs,
   clocks; open: routing, power, ir, slack, electrical, sdc, levels

LVS and clocks failed only because their pending rows were still listed;
nothing fails under them, and the rows were removed before the release run.

.. list-table::
   :header-rows: 1

   * - Item
     - Fourth route
     - Fifth route
   * - Setup at SS, worst over the modes
     - -19.5 ps (``s_axi_awready``), -19.1 ps in func and mbist
     - +3.3 ps (``u_engine3`` into a clock gate of the arbiter),
       ``s_axi_awready`` +4.5 ps
   * - Hold at FF, func / shift / mbist
     - met
     - +1.3 / +6.7 / +1.3 ps
   * - Capture hold at FF
     - -99.6 ps
     - -19.0 ps at 284 endpoints (``bus_in`` into ``u_bus.stage_a``),
       met at TT and SS
   * - Pins over the slew limit at SS
     - 5, worst 403 ps
     - 2, 323.7 ps, the loads of ``u_engine2/clm_post_epoch[10]``
   * - Clock-pin slew at TT
     - 4 pins, worst 109 ps
     - met
   * - Router markers
     - 21, three of them shorts
     - 33 spacing markers, no short
   * - LVS
     - 1 short
     - clean
   * - Skew through the hierarchy (own check)
     - 123.0 ps at SS, 94.3 ps at FF
     - 78.2 ps at SS and at FF
   * - Flat setup at SS (own check)
     - -124.2 ps, core reset into ``u_engine0``
     - -36.3 ps, the same path
   * - Flat hold at FF, func / capture (own check)
     - -14.4 ps / -122.4 ps
     - -3.9 ps / -38.0 ps, both at ``u_arbiter.report_epoch[1][0]``
   * - Stagger offsets at FF
     - 229, 245, 293, 311 ps
     - 213, 251, 312, 294 ps

The chains, stagger, SLVT (11.27% of the top's 39,092 cells, 9.08% over
both levels), four-state, shift and BIST checks pass on this layout's
netlists. The summed IR check passes: 2.29% VDD
and 1.95% VSS at 1.25 times peak (the top 1.46% and 1.19% at 60.3 mW), 1.32%
and 1.35% in shift. The release run and ``make views`` on this layout are in
the release record; the views read the same worst slacks as sign-off.

The flat setup miss has a cause that the views hide. The engines'
timing views are single values taken with ideally driven inputs, and they
carry no slew limit on their inputs, so nothing at the top holds the slew at
an engine's pin. On the fifth route the top drives 1,122 of the engines'
1,280 inputs slower than 150 ps at SS and 235 of them slower than the
kit's 320 ps; the worst is 583 ps at ``u_engine0/mig_in_data[127]``, where
one ``INVx4`` drives the same bit of all four engines up the column. The core
reset reaches ``u_engine0/rst_n`` at 192 ps, through the top's last buffer,
which also drives ``u_engine1`` and four top loads, and the engine's view
reads that path 116 ps more kindly than the flat netlist did on the fourth
route. A limit in the views makes the top repair to it (trial D below).

Trial D: a slew limit on the engines' inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's engine abstract now puts ``max_transition : 100.0`` on every
data input of the engine's Liberty views (316 pins, every input but ``clk``
and ``test_mode``), so that the top's repair buffers the slow nets and
sign-off checks them (adfe6b6, taken back in bca8d27). The hand-off views
were written without it.
The top was built from synthesis to global route in a scratch checkout,
with engine views byte for byte equal to those that adfe6b6 writes:

.. list-table::
   :header-rows: 1

   * - At global route
     - Fifth route
     - D
   * - Placement repair
     - 2,024 buffers in 970 nets
     - 3,525 buffers in 1,182 nets
   * - Engine inputs over 100 / 150 / 320 ps at SS, placement estimates
     - 1,147 / 1,110 / 52, worst 378 ps
     - 0 / 0 / 0, worst 70 ps
   * - Overflow, wire length
     - none, 763 mm
     - none, 774 mm
   * - Setup at SS after the hold sessions
     - +0.2 ps
     - +3.3 ps
   * - Hold at FF, func / mbist / shift (fast sessions)
     - met
     - met (+12.0, +12.0, +12.8 ps)

Most of the extra buffers sit at the engines' west edges, where the
router's markers are: within 6 um west of the column D places 1,933
buffers and inverters against 1,058 in the fifth route's global route.
Its detailed route did not converge:

.. list-table::
   :header-rows: 1

   * - Markers after iteration
     - 0
     - 2
     - 4
     - 6
   * - Fifth route
     - 26,974
     - 8,079
     - 3,197
     - 2,319
   * - D
     - 38,152
     - 18,010
     - 11,320
     - 10,304

It was stopped there, and the flow went back to the views of 7bd89d0
(bca8d27). Most of the slowest inputs are nets that one driver takes to all
four engines up the column (``mig_in_data``, ``op_epoch``), and the next
attempt buffers those once per engine, away from the edge, rather than
letting the repair put its buffers at the pins.

Trial E: reset clock and capture hold from the ports, at global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two changes to the fifth route's flow were built from its placement to
global route (flow of 4add55c with the changes on top, not committed) and
read there. Neither was routed.

The first clocked the core reset synchronizer's output flop early, to take
the flat setup miss into ``u_engine0`` (-36.3 ps) at its start. The flop
sits in the west channel's clock group, which is padded by 16 buffers to
the latest group, so a copy of its leaf buffer on the padding chain put it
95 ps earlier at SS on placement estimates::

   clock: u_core_reset.stage\[1\]$_DFF_P_ below clock_group_channel0_west_pad_13_out (447.9 ps),
   at 483.1 ps against 578.4 ps on its leaf at SS

Its short paths into the top then missed hold at FF (the closest had 36 ps
before), and the hold repair put its delay cells on the flop's output,
ahead of the AND that feeds every load of the reset, so the engines lost
the gain and more:

.. code-block:: text

   0.22  507.72 ^ u_core_reset.stage[1]$_DFF_P_/CLK (DFFHQNx3_ASAP7_75t_SL)
  58.73  566.45 ^ u_core_reset.stage[1]$_DFF_P_/QN (DFFHQNx3_ASAP7_75t_SL)
  91.97  658.42 ^ hold7329/Y (HB4xp67_ASAP7_75t_R)
  30.36  688.78 ^ hold6490/Y (BUFx3_ASAP7_75t_SL)

``u_engine0/rst_n`` read +1.95 ps at SS on the engine's view after the hold
sessions, against +70.4 ps on the fifth route's global route. The early
clock would need the engines' reset and the top's own reset loads on
separate flops, which the reset synchronizer's RTL does not have, so the
change was dropped.

The second repaired capture hold on the paths from the ports (every other
capture path cut from the session, all engines included), which the flow
leaves to sign-off: the payload bus's first stage read -3.9 ps here and
-19.0 ps after routing. With 25 ps in hand:

.. list-table::
   :header-rows: 1

   * - Hold sessions at global route
     - Fifth route
     - E, capture from the ports
   * - Capture hold at FF before / after its session
     - not repaired
     - -12.5 ps at 531 endpoints / +11.4 ps, 495 delay cells
   * - Setup at SS before the setup guard
     - -152.6 ps, 348 endpoints
     - -152.6 ps, 1,109 endpoints
   * - Setup at SS after the guard
     - +0.15 ps
     - -7.4 ps, 89 endpoints, all ``u_bus.stage_a``
   * - Hold at SS in mbist after the guard's resizing
     - met
     - 26 misses, -13.0 ps, mended by 26 cells

The first stage has a narrow window. Both modes count the bus's budgets
from ``at_mean_arrival``, which picks a register near the mean clock
arrival of all registers, engines included. In func at SS that register
(in the reorder buffer's east gate group) is clocked at 648 ps and the bus
flop at 581 ps, and in capture at FF the reference reads 487 ps and the
bus flop 605 ps, so the data path must be short at SS and long at FF. A
delay cell gives about 39 ps at FF for 116 ps at SS (HB4xp67), so every
picosecond of capture hold repaired costs nearly three of functional setup
on the same path. The change was dropped, and capture hold on the bus
stays open at -19.0 ps.

A third step of the first trial gave paths that start in an engine 20 ps
of hold margin at FF. It cut the top's paths with ``all_registers``, which
also returns the four engine instances, so it saw no path at all. Read
again on that trial's global route with the engines left in, three
endpoints were under 20 ps, all on ``scan_tail`` flops and none on ``u_arbiter.report_epoch``,
whose flat hold miss is therefore not a margin of the pre-route repair.

A flat reading of capture on the fifth route, with the skew check's port
registers on scan_clk, puts the top's at 532.8 to 591.1 ps and the
engines' at 511.8 to 581.1 ps at FF (827.9 to 899.0 and 850.7 to 931.5 ps
at SS), so the engines are not early in capture as a whole. The capture
miss at ``u_arbiter.report_epoch[1][0]`` (-38.0 ps) is its own launch and
capture pair: 461.4 ps at the engine's flop (early, with the 5% derate)
against 588.4 ps at the arbiter's (late), with 10 ps of reconvergence
credit.

Trial F: delay cells after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the fifth route after its ECO, the bus's first-stage flops that miss
capture hold at FF keep 65 to 179 ps of functional setup at SS (68 flops,
read on the sign-off extraction), so a delay cell of the 19 ps that the
worst needs at FF (about 60 ps at SS) fits after routing, where trial E
found no room on global-route estimates. The ECO got a last session
(7400d3c, 5622c3e, taken back in a67df8c): at FF in capture, with every
path from a register cut, ``repair_timing -hold`` at a 5 ps margin,
fillers removed for room, the cells legalized, the routing cleared on
every net that a new or moved cell touches, fillers put back and those
nets routed again by ``detailed_route`` on the routed database.

The router kept the rest of the routing. On a probe with 20 cells it
started from 202 markers and was at 32 after six iterations (25 minutes
for ten); the ECO's run with 120 cells and 482 nets to route again ended
at 32 markers after eight, every one at the engines' west edges, against the
routed database's 33, and
DRT-1231, which stopped every earlier incremental route of the top, did not
come up. This procedure clears the routing of every net that a new or
moved cell touches before the router starts; whether that is what avoids
DRT-1231 is not known.

``signoff run --record`` on it (stopped after the checks below, since the
layout was not kept):

.. list-table::
   :header-rows: 1

   * - Check
     - Fifth route
     - F, first run
     - F, second run
   * - Delay cells, nets routed again
     - none
     - 136, 516
     - 120, 482
   * - grid
     - pass
     - fail: 337,228 supply pins on no net (no ``global_connect`` after the fillers)
     - pass
   * - LVS, equivalence, gate-level bench
     - pass
     - pass
     - pass
   * - Capture hold at FF
     - -19.0 ps, 284 endpoints (bus first stage)
     - -16.6 ps, 213 endpoints (``u_arbiter.report_epoch[1][0]``)
     - -16.6 ps, 214 endpoints
   * - Setup at SS, func and mbist
     - +3.3 ps
     - -91.8 ps, 428 endpoints
     - -91.8 ps, 412 endpoints
   * - Slew at SS
     - 2 pins, 323.7 ps
     - 2 pins, 323.7 ps
     - 2 pins, 323.7 ps

The bus's first stage met capture hold. The setup miss is on ``in_valid``,
whose capture hold into the reorder buffer the same session repaired with
one cell on the port's own net, ahead of every load:

.. code-block:: text

   0.5000    1.1243 v input external delay
   0.0099    1.1342 v in_valid (in)
   0.1559    1.2901 v hold8917/Y (HB4xp67_ASAP7_75t_R)
   0.0390    1.3291 v input840/Y (BUFx3_ASAP7_75t_SL)

The second run cut hold to the 16 capture endpoints that keep less than
75 ps of setup in func or mbist (558 endpoints in all), but the repair
reached ``in_valid``'s other loads through the same net and put the cell in
the same place. The step was taken back, so the fifth route stays the
layout of record.

A third run (a scratch copy of the step, not committed) cut hold from
every input port but ``bus_in``, whose nets each feed one flop, so no cell
can land ahead of another load. It put 111 cells in, routed 419 nets again
and left 32 markers. ``signoff run --only slack,electrical,grid`` on it
(with its own ``--out``, the ECO database of record put back afterwards):
grid passes, capture hold at FF is -16.7 ps at
``u_arbiter.report_epoch[1][0]`` (218 endpoints), and functional setup at
SS is -85.2 ps at 65 endpoints of the bus's first stage:

.. code-block:: text

   0.0037    1.2429 v bus_in[160] (in)
   0.1250    1.3679 v hold8949/Y (HB4xp67_ASAP7_75t_R)
   0.1461    1.5140 v hold4079/Y (HB4xp67_ASAP7_75t_R)
   0.0591    1.5731 v input234/Y (BUFx2_ASAP7_75t_R)
   0.1442    1.7172 v hold4080/Y (HB4xp67_ASAP7_75t_R)

The repair picks its cells at FF alone and chose HB4xp67 (about 145 ps at
SS) where a few picoseconds were missing. A fourth run, with the same cut
and HB2, HB3 and HB4 barred, put in 113 cells without moving any other
cell, routed 226 nets again and left 32 markers (8 threads). The same
checks read grid passing, capture hold at FF -16.7 ps at
``u_arbiter.report_epoch[1][0]`` (216 endpoints), and functional setup at
SS -8.2 ps at one endpoint (``bus_in[114]`` to ``u_bus.stage_a[114]``).
The next attempt takes that run into the flow with a slow session that
removes or steps down a new cell wherever setup at SS misses. The capture
miss that it leaves, ``u_arbiter.report_epoch[1][0]``, starts in an engine
and has no top cell but two NOR2.

CI from a clean clone of adfe6b6, with an empty HOME, passed in 17 minutes
beside two detailed routes, and again from a clean clone of 66cd86c, with
the views of 7bd89d0, in 14 minutes. From a clean clone of a67df8c, whose flow is that of 4add55c,
it passed in 18 minutes beside trial F's run on the bus's ports alone.
