Top clock tree and route
========================

The top was taken from its third-round placement (``runs/trial``) through
the clock tree four times, against the abstracts of the engine's second
route, with 6 threads. Figures are the flow's own at the slow corner (setup)
and fast corner (hold), with clock wires estimated on M5, unless a line
says otherwise.

Clock tree runs
---------------

========================== =========== ============ ============= ============
Run                        Setup WNS   Hold after   Hold buffers  Stopped by
                           after       the tree
                           repair
========================== =========== ============ ============= ============
1, stock tree              -149.8 ps   -1,097 ps    1,543         finished
2, multiplexers x2, SRAMs  +10.4 ps    -873 ps      46            RSZ-0064
   on the register tree
3, divider chain removed,  -269.8 ps   -203 ps      8,556         RSZ-0060
   top tree delayed
4, no flow hold check      -269.8 ps   -108 ps      6,872         finished
   between clk and axi_clk
========================== =========== ============ ============= ============

Run 1 showed three faults. The stagger's mode multiplexers (one AO22x1
each) took 145 to 169 ps and left 250 to 277 ps of slew at the engines'
clock pins and at the root of the top's tree. The tree builder put the four
SRAMs on a macro tree of their own. And with ``scan_en`` free, the chain
links between ``clk`` and ``axi_clk`` registers were timed as crossings
whose hold check asks for a whole ``clk`` period. Run 2 resized the
multiplexers to AO22x2, buffered the engine pins, hung the SRAM clock pins
on the nearest leaf of the register tree, and dropped the hold check of
those links in the flow's constraints.

Run 2 then showed the tree builder's latency balancing at work: 26 delay
buffers (about 410 ps) ahead of the AXI clock divider's gate, which put every
``axi_clk`` register that far behind the ``clk`` registers it exchanges data
with (hold -873 ps at ``u_axi.claim_result``). Run 3 removes that chain
after the tree and puts two buffers between the top's multiplexer and its
tree, so that the top's registers meet the engines' (about 310 ps to an
engine pin and 260 ps inside it, against 527 ps to the arbiter's
registers).

Runs 3 and 4 still found 8,400 to 11,800 hold endpoints. The flow's
session loads both corners, and gives the divided clock the slow corner's
latency up to its divider at the fast corner too (about 200 ps on every
``clk``/``axi_clk`` crossing that sign-off, one corner at a time, does not
see). Run 4 leaves the hold check between the two clocks to sign-off and
keeps a hold margin of 10 ps instead of 20, which had asked for a buffer on
nearly every one of the 8,160 chain links.

Run 4 met hold with 6,872 buffers, but setup is far off. Read with the
functional constraints at SS, the worst path runs from an engine's
``clm_report`` to the arbiter's ``gnt_answer`` register through four
HB4xp67 hold cells (570 ps in all), inserted for the fast corner, where the
engine's registers run ahead of the top's:

::

   295.50 ^ u_engine2/clk (tmu_engine)
   730.42 v u_engine2/clm_report (tmu_engine)
   923.72 v hold4508/Y (HB4xp67_ASAP7_75t_R)
   ...
  1918.50 v u_arbiter.gnt_answer[4]$_DFF_P_/D
  -271.85   slack (VIOLATED)

The AXI outputs read -58 ps. Neither is repaired. The engine's clock runs
ahead of the top's at the fast corner and level with it at the slow one,
so the hold cells that the fast corner asks for on the claim paths cost
two to three times their delay at the slow corner. The next round must
balance the two trees at the fast corner as well, or fix these hold paths
with buffers, whose delay scales between the corners like the trees'.

Global route
------------

Global routing left an overflow of one track in about 90 to 120 gcells, at the
engines' west pin edges (``clm_*``, ``mig_*``) and at the payload bus's
east channel mouths:

::

   violation type: Horizontal congestion
     srcs: net:clm_epoch[61] net:mig_in_data[40] ... net:mig_out_data[289] ...
     comment: capacity:22 usage:23 overflow:1
     bbox = (90.6300, 163.0200) - (91.2000, 163.5900)

The overflow did not converge: three rounds of 30 congestion iterations
took about 30 minutes and ended where they began (the reports after 5, 10,
15, 20 and 25 iterations are about the same in every round). A second attempt with
``-allow_congestion`` went on through a fourth round in 50 minutes without
stopping, and was ended. The setting was taken out again. The router's
CUGR mode (``-use_cugr``) on the same database ended in 14 seconds, but
with far more overflow (20,891 tracks on 13,881 nets), so it was not taken
further. A third attempt lowered the layer adjustment from the platform's
0.25 to 0.15 on M2 to M7: after 25 congestion iterations it still reported
121 gcells with overflow, against 91 with the platform's setting. Detailed
routing, GDS and the top's sign-off run were not reached.
The overflow sits where the engines' 600 west-edge pins meet the top's
horizontal layers and where the bus leaves the channels, so the next
floorplan needs more room there rather than another router setting.

Hold repair with plain buffers
------------------------------

A fifth tree run kept the HB delay cells out of the top's hold repair, to
see whether buffers, whose delay scales between the corners like the
trees', would cost less setup. Repair ran out of room instead (RSZ-0060
after 8,558 buffers, hold still -37 ps), so the fast-corner balance of the
trees is the fix to make, not the choice of hold cell.

Bus corridors, clock padding and chain order
--------------------------------------------

The overflow of the earlier rounds sat at the channel mouths, where each
channel's 192 bus bits met the engines' west pin fields. Those pins take
every M4 track over the lower half of the engine's edge (83 pins in each
4 um, counted in the engine's abstract), so the bus had only M2 and M6 left
there. The bus now takes five corridors: 192 bits in the south strip, which
was nearly empty east of the west strip, 96 in each channel and 96 in the
margin north of the column. Its fences no longer spread into the engines'
pin fields. The first global route on this floorplan ended without overflow:

::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1119149        247377           22.10%             0 /  0 /  0
   ...
   Total          6412181       1187895           18.53%             0 /  0 /  0

A reading of the fourth tree's database, one corner at a time, showed the
top's registers 70 to 130 ps behind the engines' at SS and 60 to 100 ps
behind them at FF. The tree builder pads every branch of a clock to the
latest one, and it also padded the shift clock ahead of the stagger
multiplexers with 71 buffers, which undoes the stagger. Those and the chain
ahead of the AXI divider are now taken out, and the engines' pins get
buffers at their multiplexers until the engines' registers are level with
the median of the top's (six buffers a pin). Padding inside the top's tree
stays: a trial without it spread the reorder buffer's registers over 188 ps
at SS instead of 108.

Most of the remaining hold buffers were on chain links between the reorder
buffer's gated entries, whose clocks arrive up to 140 ps apart at FF. The
top's chains are now ordered by clock net within each chain, which leaves
545 of 8,134 links between two clock nets.

======================================== ============= ============ ==============
Clock tree run (same flow settings)      Hold          Hold         Setup, func,
                                         endpoints     buffers      SS, one corner
======================================== ============= ============ ==============
run 4 (third-round placement)            8,400 or more 6,872        -247 ps
corridors, all padding removed           8,447         6,540        not read
shift and divider padding removed,       5,175         6,043        not read
engine pins buffered
and chains ordered by clock net          1,990         3,674        -157 ps
======================================== ============= ============ ==============

Setup is read with the functional constraints and placement parasitics. The
worst paths are the AXI ready outputs (-157 ps, from the AXI reset
synchronizer, which sits on a late leaf) and the BIST's write data into the
context table (-114 ps), which carries four hold cells for the SRAM's 50 ps
hold time.

First route
-----------

With the settings above the top was placed, given its tree, routed and
streamed to GDS (``make flow-andradite_tmu-final``, 6 threads). The repair at
global route was switched off (``SKIP_INCREMENTAL_REPAIR``): with both corners
loaded, its hold repair had put about 3,000 buffers on the tree's detours in
its first 950 iterations, with the hold TNS still at -28 ns. Global routing
ended without overflow, and detailed routing took 26.5 minutes and ended
clean:

::

   [INFO DRT-0195] Start 6th stubborn tiles iteration.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 685973 um.
   Total number of vias = 472995.

Read one corner at a time with the flow's extraction, the routed tree is far
from the estimate that the tree builder worked with. The top's registers
arrive between 401 and 691 ps at FF (between 402 and 494 ps on the M5
estimate). The tree's branches between the west and the east strips may cross
the engine column only through the channels and corridors, on M4 and M6, and
the tree builder's straight-line estimate did not see those detours. At SS
the worst paths read -315 ps (AXI ready outputs, from the AXI reset
synchronizer on a late leaf) and -257 ps (engine migration data into the
top), and hold at FF -235 ps.

Hold ECO
--------

``flow/andradite_tmu/eco.tcl`` repairs hold on the routed database with the
fast corner alone, where the divided clock's latency is right. On the flow's
extraction it found 2,366 endpoints and met all but one of them with 71
buffers (-101.6 ps left at a chain link, ``u_reorder.count_matched[27]``).
Global routing's estimates stopped the repair (GRT-0183 in the incremental
maze route of a new buffer's net), and placement estimates mixed with the
extraction were refused (EST-0104), so the repair reads the extraction alone.
Its detailed route then stopped on a pin that the ECO had not touched:

::

   [ERROR DRT-1231] Pin u_reorder.g_queue\[0\].u_queue.g_entry\[7\].entry\[55\]$_DFF_P_/SE does not have access point

Legalizing the 71 buffers moved enough cells to send 10,780 nets back to the
router. The stage stays in the flow (``make flow-andradite_tmu-eco``) but not
in ``make signoff``, and the top's sign-off reads the routed database without
it.

Sign-off of the first route
---------------------------

``signoff run signoff/andradite_tmu.toml -j 8 --record`` on the routed top
(without the ECO) ended in FAIL: 21 checks passed, among them design,
bench, coverage, mutants, equivalence, placement, routing, DRC (168 of 837
windows, no violation), LVS, power and every constraint check. These failed:

=========== =====================================================================
Check       First figure
=========== =====================================================================
slack       setup -257 ps (func, SS), AXI ready outputs -315 ps, hold -261 ps
            (func, SS) and -235 ps (func, FF), shift hold -4.67 ns from the
            scan inputs to the engines' delayed chains
electrical  603 pins over the slew limit at SS, worst 1.8 ns on the
            ``test_mode`` inverter that reaches every clock multiplexer
clocks      port-register skew 163 ps at SS (limit 56 ps), clock-pin slew
            149 ps at TT (limit 60 ps)
crossings   315 unlisted crossings in func and mbist, 132 in capture
ir          5.57% VDD and 6.16% VSS at the reorder buffer (share 1.8%), with
            the supplies at the five M9 pin shapes
gatesim     fails from the third random start state on, at the engine's
            ``operation_kept`` assertion in ``u_engine1``
structure   two constant AXI response bits and 41 unread inputs not listed;
            the three ``[[allow]]`` entries added after the run pass it
            (``--only structure``)
levels      the engine's full run was made beside the top's, so its report
            was not there when the top read it; read again afterwards
            (``--only levels``), the check is open on the engine's IR drop
=========== =====================================================================

The engine's full run on the same day (new bench, same layout) ended OPEN,
with IR drop its only open check.

Second route: a tree per region
===============================

Cause
-----

Read by branch on the first route's global-route database, the tree had two
halves. The tree builder had split the 3,248 registers that hang directly on
the top's clock net from its 53 clock gates, rooted their tree at their
centroid, which fell in channel 1 over the engine column, and padded it with
two delay buffers to match the gated branches. From there every branch had
to detour through the channels to the strips:

::

   sinks  min     median  max     path from the top's multiplexer (FF, ps)
    3248  558.3   631.1   731.6   delaybuf_39_clk delaybuf_40_clk clkbuf_regs_0_clk @(147, 157)
    2128  457.4   468.2   483.0   clkbuf_0_top_clk clkbuf_1_1_0_top_clk max_length3095 @(237, 98)
     186  432.2   434.7   437.6   clkbuf_0_top_clk clkbuf_1_0_0_top_clk u_clock_div.u_gate.u_icg

Fix
---

The tree is now built by region (``flow/andradite_tmu/clock.tcl``): a group
for each strip's free registers and one for its clock gates, and one for
each channel end, each with a driver placed among its registers, joined to
the multiplexer by a trunk that reaches the east strip along the south
strip. The tree builder builds only below the drivers and the gates
(``-clk_nets``); it skipped every group at first (CTS-0105, a net already
driven by a buffer inserted for timing), until the drivers were marked as
netlist cells. After the tree, the groups and the engines are padded to the
latest group's median at SS (``levelling.tcl``), the SRAMs' clock pins get a
copy of the nearest leaf buffer, and slew is repaired with ``test_mode``
free, since the stagger's select nets kept 1.2 ns of slew while it was held.
Before global routing the groups are levelled again on routed estimates
(``pre_route.tcl``), and repair at global route is on again.

Runs
----

Each run started from the placement of its own RTL and flow. The trial
rows are read with one corner loaded at a time, with global-route estimates
(GRT) or the flow's extraction (route); the last row's setup and hold are
signoff's.

=============================== ======= ============ ============ ========== ============
Run                             Stage   Registers,   Setup at SS  Hold at FF Hold buffers
                                        10th-90th                            at the tree
                                        pct (FF)
=============================== ======= ============ ============ ========== ============
first route, one tree           GRT     429-684 ps   -257 ps      -235 ps    3,674
regions, placement levelling    GRT     358-415 ps   -147 ps      -27 ps     2,586
+ SRAM buffers, repair after    route   325-389 ps   -274 ps      -19.7 ps   2,360
the tree, no repair at GRT
+ levelling before GRT, repair  GRT     see below    -8.0 ps      -21.6 ps   2,360 + 630
at GRT (trial on the above)                                                  at GRT
second route                    route   335-393 ps   -67 ps       -28.9 ps   211 + 4 at GRT
=============================== ======= ============ ============ ========== ============

The third row's setup miss is the migration data path into the top
(``u_migrate.command_engine`` to ``mig_in_data``), whose select fans out
through six levels of ``BUFx2`` with 130 to 290 ps of slew. It was not
repaired after the tree, where the placement estimate showed less of it, and
repair at global route was off. In that run the west strip's registers
arrived 30 to 40 ps after the east strip's at SS (medians 577 and 541 ps),
which the levelling before global routing now takes out (the fourth row:
medians 604 and 591 ps, with 16 pads).

Hold ECO
--------

The ECO repaired hold at FF with 245 buffers on the third row's database
and stopped again with DRT-1231, at the same scan-enable pin in both tries,
first with the unchanged cells free and then with them locked and the new
buffers one site clear:

::

   [ERROR DRT-1231] Pin u_reorder.g_queue\[2\].u_queue.g_entry\[4\].entry\[120\]$_DFF_P_/SE does not have access point

Routing every signal net again on the kept guides left 1,020 violations,
and routing only that pin's net (``net2932``) again left 293 (shorts on M2,
M3 and M6), so the ECO stays out of ``make signoff``.

Sign-off of the second route
----------------------------

``signoff run signoff/andradite_tmu.toml -j 8 --record`` on the second route
(flow commit f82bcf8, RTL of 10c12f5, the top fed from the plan's bumps)
passed 22 checks, among them placement, routing, DRC (168 of 837 windows),
LVS, equivalence, power, bench, coverage and mutants. Against the first
route:

============================ ============================ ============================
Check                        First route                  Second route
============================ ============================ ============================
setup, func, SS              -257 ps                      -67 ps (67 endpoints)
AXI outputs, SS              -315 ps                      met
hold, func, FF               -235 ps                      -28.9 ps (33 endpoints)
hold, capture, SS            -266 ps                      -155 ps (84 endpoints, scan_in)
shift, hold / output setup   -4.67 ns / -2.20 ns          -4.70 ns / -2.27 ns
port-register skew, SS       163 ps (limit 56)            passes
clock-pin slew, TT           149 ps on 7 pins             106 ps on one pin
slew, SS                     603 pins, worst 1.8 ns       397 pins, worst 496 ps
crossings                    315 unlisted (func)          2 unlisted, listed since
gate-level bench             fails from seed 3            passes
IR drop from the bumps       7.1% / 8.1% (old grid)       2.26% / 2.60% (dense mesh)
============================ ============================ ============================

The two crossings that were left are the top BIST controller's registered
done and fail, now listed with the engines' status bits; a run of the
crossings check alone then passed in every mode. The gate-level bench
failed only on its pending row, which is removed. ``levels`` failed
because the engine's own run in the same folder was then a run of its power
and IR checks alone, after its whole run had lost them to a Verilator build
that ran out of memory. The engine's whole run was repeated afterwards and
ended OPEN on IR drop alone, and ``levels`` run again alone is open under its
pending row.

The shift-mode misses did not move: the shift constraints timed every scan
port on the top's group clock, while an engine's chains shift up to four
delay lines later, so the scan inputs raced the engines' first flops and
the engines' chain ends reached the scan outputs late. The integration
notes already have the test controller strobe each group's scan bits by
the group's offset, so each engine group's ports are now timed against that
group's clock. On the same layout (``--only sdc,constrained,exceptions,slack``):

=================================== ============ ============
Shift mode                          Before       After
=================================== ============ ============
hold, SS (scan_in to engine chains) -4.70 ns     -228 ps (138 endpoints)
hold, FF                            -2.22 ns     -167 ps (178 endpoints)
output setup, SS                    -2.27 ns     met
=================================== ============ ============
