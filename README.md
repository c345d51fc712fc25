# Andradite-TMU

Andradite-TMU is the receive tag-matching unit of one port of a 400G HPC NIC.
Every cycle it takes one message header or posted receive, finds the oldest
matching posted receive or unexpected message (with source, tag and context
wildcards), and hands one completion per operation to the DMA engine in
arrival order. The top level `andradite_tmu` hashes contexts through a
4,096-entry context table to four identical hardened match engines
(`tmu_engine`, `u_engine0` to `u_engine3`), settles claims on broadcast
receives in an epoch-ordered arbiter and merges results through a reorder
buffer. It is built in ASAP7 at 893 MHz (1.12 ns) with 20 SRAM macros,
staggered-shift scan in five groups and memory BIST through a 1149.1 TAP.

![The repaired top after its fifth full route and the ECO: engines in the middle column, context-table SRAMs west, the reorder buffer's register files east, the payload bus's repeaters in the channels, the south strip and the north margin](runs/closure/andradite_tmu_fifth_route.png)

The specification is in [doc/](doc/index.rst): the design and its sizes in
*Andradite-TMU specification*, everything seen at the ports and registers in
*Andradite-TMU interface*, the engine's ports in *Match-engine partition*,
the protocol models in *Protocol models*, what chip integration needs in
*Andradite-TMU integration notes*, and the review findings in *Design
review*.

The engine is signed off (SIGNOFF PASS at 18b06d7, and again at 1a1d15c,
170ef82 and 642c166 from a clean checkout's build); the top, and so the block, is
not. Release 1.0 (950e7f3, release record
[runs/release_1_0.rst](runs/release_1_0.rst)) had nine faults that cases
at its ports found, and the repaired RTL three more (*Design review*,
Faults found at the ports of release 1.0 and of the repaired RTL). HEAD
mends all twelve in the top's RTL, its constraints and the engine's shift
constraints' comments, with a directed bench case for each of the eleven
that show at the ports; the engine's RTL and layout are unchanged.

The last finished layout of the repaired top is its fifth full route,
which `make signoff` built from a clean checkout of 24ef754 with the top
ECO's `eco.tcl` of the commit after it (record section *Repaired RTL, fifth
full route*). Its ECO reads setup flat through every engine input and
buffered the four epoch inputs of `u_engine2` and `u_engine3` that it found
short, among them the fourth full route's -36.2 ps miss. `make
check-flat-timing` then passes in every mode at both corners (setup
+12.7 ps at SS). Its
`signoff run --record` gave SIGNOFF FAIL (26 passed, failed: slack, open:
sdc) on one endpoint: capture hold at FF misses
by 0.17 ps at `bus_in[290]`. The rows of the table below that name the
fifth full route are its figures. The rows that name the fourth full route
(642c166) are that layout's, where the fifth full route's sign-off or own
check had not been read when this was written. What is open is listed below
and in [signoff/pending](signoff/pending) with its figures.

## Targets and results

The RTL was frozen at commit a8c4a03. Each later change to `rtl/` answers a
report line, a review finding or a failing test, and *Andradite-TMU
specification*, RTL freeze, lists them: BIST status registered before its
synchronizers (e4d892f), assertions that wait for the first reset edge
(10c12f5), the migration select registered per slice (71df86f), lint fixes
that leave the netlists unchanged (f7e3746), and the stagger by clock-gate
pairs with head and tail flops on the engine chains and 27 top chains
(2a71212). After release 1.0 came the repairs of design review F1 to F8
(ff5f6ee to 09449c4) and F10 to F12 (ed51ee5), whose directed cases are
recorded in [runs/bench/repairs.rst](runs/bench/repairs.rst).

The engine figures are from `signoff run` in full, with `--record`, on its
third route (grid of f259a4e, RTL of 2a71212, read by signoff 1.6d, record
[runs/closure/tmu_engine.rst](runs/closure/tmu_engine.rst)). The top's
sign-off figures are from `signoff run` in full, with `--record`, on the top
of the repaired RTL: its fourth full route with the ECO, which `make
signoff` built from a clean checkout of 642c166 (RTL of ed51ee5; record
[runs/closure/andradite_tmu.rst](runs/closure/andradite_tmu.rst), section
*Repaired RTL, fourth full route*), or its fifth full route where a row
names it (section *Repaired RTL, fifth full route*). Timing is at the slow corner (SS, 0.63 V,
100 C) for setup and the fast corner for hold, with 5% derates and 35 ps of
setup uncertainty. Paths through the SRAMs use their typical-only views and
are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, engine | 1.12 ns | setup +8.7 ps | engine sign-off, third route |
| Hold, engine | met at FF | +12.3 ps | engine sign-off, third route |
| DRC, LVS, equivalence, crossings, gate-level bench, engine | pass | pass; SIGNOFF PASS, 27 checks | engine sign-off, third route, read again at 18b06d7 from a clean checkout's build |
| Engine outline | at most 7,850 um² | 7,847 um² | engine sign-off |
| Static IR drop, engine | 0.6% (its share) | 0.37% (2.61 mV) VDD and 0.37% (2.59 mV) VSS at peak, 17.18 mW with each SRAM at its Liberty power (2.53 mW); the own check reads 0.25% VDD and 0.32% VSS in shift | engine sign-off at 3536839 and 18b06d7 from a clean checkout's build; `make check-ir`, engine's third route |
| Core clock, top | 1.12 ns | setup +5.2 ps at SS in func and mbist | top sign-off, fourth full route with its ECO |
| Hold, top | met at FF in every mode | missed in capture by 0.17 ps (`bus_in[290]` to `u_bus.stage_a[290]`, 1 of 18,319 endpoints); the ECO's own extraction reads +5.1 ps in func and mbist, +5.9 ps in shift and +22.9 ps at SS | top sign-off, fifth full route with its ECO |
| Top outline | at most 80,100 um² | 80,094 um² | top sign-off |
| Skew through the hierarchy | 100 ps | 88.5 ps at SS (572.9 to 661.5 ps over 9,994 port registers), 79.6 ps at FF | `make check-flat-timing`, fifth full route with its ECO |
| Flat timing across both levels | met in every mode | met in every mode at both corners: setup +12.7 ps at SS in func and mbist (`u_engine3/s7_op[19]`), hold +5.1 ps at FF in func, mbist and capture, +5.9 ps in shift | `make check-flat-timing`, fifth full route with its ECO |
| Clock-pin slew, top | 60 ps at TT | met | top sign-off, fourth full route with its ECO |
| Clock at the port registers, top | within 56 ps of the registers' mean | met | top sign-off, fourth full route with its ECO |
| Slew and capacitance, top | Liberty limits | met | top sign-off, fourth full route with its ECO |
| Routing, LVS, DRC, top | pass | pass | top sign-off, fourth full route with its ECO |
| Equivalence, crossings, gate-level bench, coverage, mutants, levels, top | pass | pass | top sign-off, fourth full route with its ECO |
| Power, top | workload peak | 102.0 mW at TT with each engine at its own 17.18 mW and each SRAM at its Liberty power (4.95 mW per register file, 2.53 mW per 2048x39 SRAM) | top sign-off, fourth full route with its ECO |
| Static IR drop, top | 1.8% (its share) | 1.46% VDD (10.2 mV) and 1.72% VSS (12.0 mV) | top sign-off, fifth full route with its ECO |
| Scan port budgets in shift | 0 to 2 ns against the `scan_clk` pin edge | 0 to 2 ns against `scan_clk` at the port in the constraints; signoff reads windows down to -2.776 to -0.776 ns for `scan_in` and 0.268 to 2.268 ns for `scan_out` at SS, counted from each stagger group's clock (a `tool:` row) | top sign-off (sdc), fourth full route with its ECO |
| Claim round trip | at most 3 cycles | 3 | bench `test=latency` |
| Header in to completion out | at most 14 cycles | 12 | bench `test=latency` |
| Operations per 1,000 cycles | at least 667 | 786 | bench `test=workload` |
| Stall cycles in the stream phase | 0 | 0 | bench `test=workload` |
| Cells | about 126,000 (estimate) | synthesized logic 128,251 (engines 24,899 each, top 28,655); placed 146,401 with taps (engines 26,004 each on their third route, top 42,385 on its fifth full route); final 179,808 with taps, 27,568 of them hold cells (engines' third route, top's fifth full route with its ECO), 165,794 without taps | *Andradite-TMU specification*, Cell counts (`scripts/cell_counts.tcl`), fifth full route |
| ENTRIES | 16 to 32 | 20 | first synthesis |
| SLVT share | at most 28% | 8.40% in the engine, 12.59% in the top, 9.40% over both levels | `make check-slvt`, fifth full route with its ECO |
| Stagger offsets | at least 200 ps at FF | 259, 289, 290 and 281 ps at FF (598, 590, 590 and 562 ps at SS) | `make check-stagger`, fifth full route with its ECO |
| Static IR drop, both levels summed | 3% at 1.25 times peak and in shift | 1.44% on each rail at 1.25 times peak (engine 0.37%, top 0.78%), 0.93% VDD and 0.99% VSS in shift, with the specification's SRAM estimates | `make check-ir`, fourth full route with its ECO |
| Scan chains | at most 350 flops, balanced between the ports | 107 chains of 305 to 306 flops between their ports: the top's 27 of 305 to 306 scan flops, the engines' 80 of 303 to 304 with a head and a tail flop each; the shift simulation on the final netlists loads, captures and unloads every chain at slow and fast line delays | `make check-chains`, `make check-shift-sim`, fifth full route with its ECO |
| Coverage | 90% of lines and branches | passes at both levels | `signoff` coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | pass at both levels | `signoff` mutants |
| Memory BIST through the TAP, four-state reset simulation | pass | pass on the final netlists of the fifth full route with its ECO (BIST done, none failed) | `make check-bist-sim`, `make check-fourstate` |
| Hand-off views | build and load | both levels built and loaded, every port's worst slack equal with the stand-alone SDCs within 1 ps; the top's views read setup +5.2 ps at SS in func | `make views`, fourth full route with its ECO |
| Protocol models | no error | both pass (6.6 and 1.8 million states) | `make model` |

## What is closed and what is open

Closed: the specification and interface, the design review with the
closure findings and the faults found at the ports of release 1.0 and of
the repaired RTL, the protocol models, the RTL with those repairs and its
bench with a directed case for each, lint in CI, the constraints of all
four modes at both levels but the top's scan port budgets in shift, and
the engine, which is signed off: `signoff run signoff/tmu_engine.toml
--record` gave SIGNOFF PASS (27 passed) at 18b06d7, 1a1d15c and 170ef82,
each time on the engine that a `make signoff` from a clean checkout
rebuilt. The engine's RTL and layout are those of release 1.0. Its power
and IR are judged by signoff, which counted each `fakeram_32x46` at its
Liberty power (2.53 mW) and 17.18 mW in all at peak, and measured 0.37%
drop on each rail against the engine's 0.6% share; a clean checkout's
rebuild at 642c166 gave the same engine and SIGNOFF PASS again. On the
repaired top's fourth full route, signoff passed every check but the sdc
check's `tool:` row, capture hold and power and static IR drop among them
(102.0 mW; 1.46% VDD and 1.72% VSS against the top's 1.8%).

Open, each with its figure in [signoff/pending](signoff/pending):

* The top is not signed off while the sdc check's scan-port budgets in
  shift stand open. This is a `tool:` row: signoff restates each scan
  port's budget against the edge of the stagger group's generated clock at
  the group's multiplexer (up to 2.8 ns after the `scan_clk` port edge at
  SS), because `scan_clk` itself clocks no register in shift. The shift
  constraints time every scan port 0 to 2 ns against `scan_clk` at the
  port, as *Andradite-TMU specification*, Scan ports, and the locked
  limits' own comment ask, and signoff's slack check and `make
  check-flat-timing` time them so; that stands in for the sdc item. Naming
  the port as the reference pin, which signoff would read as the pin edge,
  left an OpenSTA session without an answer after 15 minutes.
* Capture hold at FF misses by 0.17 ps at `bus_in[290]` into
  `u_bus.stage_a[290]` on the fifth full route, through an HB4xp67 and the
  port's BUFx2 that are already the slowest flavour, so the ECO's closing
  hold round had no swap for it. The fourth full route kept +1.1 ps there.
* The summed IR check and the hand-off views had not finished on the fifth
  full route when this was written; their figures above are the fourth
  full route's. Its shift simulation at both line delays, BIST through the
  TAP and the four-state simulation passed on the final netlists.
* Weaknesses that no test covers are listed in *Andradite-TMU
  specification*, Open points, and in the directed cases' record.

## Building

The project needs these tools, as installed on the `chip` machine: the
`signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD with the OpenROAD flow scripts in `$FLOW_HOME` (platform asap7),
Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout, and rumur from
Debian for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | what CI runs (`.ci/run`): lint, then side by side the locked limits, the design file, the bench, its coverage and mutants on the RTL under `signoff`, and the engine through placement with the floorplan and scan checks and `signoff run --early` on both levels (18 minutes from a clean clone of 603be3a with an empty HOME, beside the own checks) |
| `make lint` | Verilator lint of both levels |
| `make bench` | the top-level testbench's twelve runs on the RTL |
| `make units` | unit benches of the memories, BIST, TAP and clock units, each with a planted fault |
| `make model` | the protocol models (rumur, outside CI) |
| `make flow-tmu_engine-place`, `make flow-andradite_tmu-place` | a level through placement; stages are redone when their inputs' content changes |
| `make flow-LEVEL-cts`, `-grt`, `-route`, `-final` | the later stages, `-final` ending in the GDS |
| `make flow-tmu_engine-eco` | the engine's ECO on its routed database (Vt swaps), whose results the engine's sign-off and the top read |
| `make flow-andradite_tmu-eco` | the top's ECO on its routed database: Vt swaps that level the engines' clock pins and mend setup and slew at SS and hold at FF in every mode, then flat sessions on both levels' netlists and an insert step (capture clock buffers, a reset buffer for each group of engines under 20 ps of flat reset setup, a buffer and repeaters on each other engine input under 20 ps of flat setup behind a slow slew, delay cells for capture hold from the ports and for flat hold), its incremental route and slow sessions on a new extraction, flat setup into the engines read again with faster flavours where short, and last the engines onto their edge abstract for the checks; the top's sign-off reads its results |
| `make signoff` | every level from its sources to GDS, `signoff run` in full at both levels with `--record` (the engine's beside the top's flow), then the own checks, the hand-off views and the scan chain description |
| `make views` | hand-off views of each level in `build/views/`: GDS, LEF for routing and edge LEF for checking, Liberty per corner, netlist, SPEF per corner, a stand-alone SDC per mode and corner, the scan chain description, and a load test of the folder (`make views-bad` shows it failing on three bad inputs) |
| `make scan-description` | the scan chain description of both routed levels, written to `handoff/` |
| `make own-checks` | the project's own checks of what `signoff` does not measure (`checks/`) |

Build outputs go to `build/`, which is best made a link to a folder outside
the checkout.
