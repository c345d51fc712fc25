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

![Top level after its first route: engines in the middle column, context-table SRAMs west, reorder buffer east, the payload bus's repeaters in the channels, the south strip and the north margin](runs/route/andradite_tmu_final.png)

The specification is in [doc/](doc/index.rst): the design and its sizes in
*Andradite-TMU specification*, everything seen at the ports and registers in
*Andradite-TMU interface*, the engine's ports in *Match-engine partition*,
the protocol models in *Protocol models*, and the review findings in
*Design review*.

## Targets and results

The RTL was frozen at commit a8c4a03. Two changes followed, each for a
failing check: the top BIST controller's done and fail are registered before
their synchronizers (crossings, commit e4d892f), and the assertions in the
engine, the arbiter and the overflow marks wait for the first reset edge
(the gate-level bench from a random start state, commit 10c12f5).

Figures are from `signoff run` in full at both levels (with `--record`, in
[runs/signoff.csv](runs/signoff.csv)). The engine is the layout of its
second route and Vt-swap ECO (flow commit e5de09a), judged on the RTL of
commit 10c12f5, whose change to the engine is in assertions alone; its
equivalence check passes on that RTL. The flow now builds a new engine grid
(commit f259a4e) that has not been routed yet. The top is its second route
(flow commit f82bcf8, RTL of 10c12f5). Timing is at the slow corner (SS,
0.63 V, 100 C) for setup and the fast corner for hold, with 5% derates and
35 ps of setup uncertainty. Paths through the SRAMs use their typical-only
views and are estimates. Nothing is signed off.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, engine | 1.12 ns | setup +5.4 ps | engine sign-off, [runs/route/tmu_engine.rst](runs/route/tmu_engine.rst) |
| Hold, engine | met at FF | +13.6 ps | engine sign-off |
| DRC, LVS, equivalence, gate-level bench, engine | pass | pass | engine sign-off |
| Static IR drop, engine | 0.6% (its share) | 1.14% VDD, 1.01% VSS | engine sign-off |
| Core clock, top | 1.12 ns | setup -67 ps on 67 endpoints (engine migration data select into the top), AXI outputs met (first route: -257 ps, AXI outputs -315 ps) | top sign-off, [runs/route/andradite_tmu.rst](runs/route/andradite_tmu.rst) |
| Hold, top | met at FF | -28.9 ps at FF on 33 endpoints, -12.8 ps at SS (first route: -235 ps, -261 ps); shift -228 ps at SS from the engines' scan inputs, with each group's scan ports on its own clock (before: -4.70 ns) | top sign-off, shift ports from `signoff run --only sdc,constrained,exceptions,slack` |
| Skew through the hierarchy | 100 ps | port-register skew at the top passes; flat reading among 9,982 port registers of both levels 114 ps at SS and 92 ps at FF (first route: 163 ps from the top's mean) | top sign-off, `make check-flat-timing` |
| Clock-pin slew, top | 60 ps at TT | 106 ps on one pin (first route: 149 ps on 7) | top sign-off |
| Slew and capacitance, top | Liberty limits | 397 pins over at SS, worst 496 ps, capacitance met (first route: 603 pins, worst 1.8 ns) | top sign-off |
| Routing, DRC, LVS, equivalence, top | pass | global route without overflow, detailed route without violations; DRC (168 of 837 windows), LVS and equivalence pass | top sign-off |
| Gate-level bench, top | 12 of 12 | passes on the synthesized and final netlists from every start state | top sign-off |
| Static IR drop, top | 1.8% (its share) | 2.26% VDD, 2.60% VSS at the reorder buffer, fed from the bumps of the plan (first route's grid: 7.1% and 8.1%) | top sign-off |
| Cells | about 126,000 | about 162,000 (4 x 31,401 in the engines with taps, 36,390 in the top without taps, 2,691 of them hold buffers) | routed databases |
| ENTRIES | 16 to 32 | 20 | first synthesis, see *Andradite-TMU specification* |
| SLVT share | at most 28% | passes on both final netlists | `make check-slvt` |
| Stagger offsets | at least 200 ps at FF | 275, 302, 286 and 230 ps (top to engine 0 to engine 3); 679, 699, 671 and 503 ps at SS | `make check-stagger` |
| Static IR drop, both levels summed | 3% at 1.25 times peak and in shift | 5.08% and 4.94% at 1.25 times peak, 3.13% and 2.92% in shift (VDD, VSS), on the first route's grid | `make check-ir` |
| Scan chains | at most 350 flops, one length | engine 20 x 303-304, top 26 x 313-314, the shortest longest chain that the 106 ports allow; the shift simulation through all 106 chains passes on the final netlists | `make check-chains`, `make check-shift-sim` |
| Header in to completion out | at most 14 cycles | 12 | bench `test=latency` |
| Operations per 1,000 cycles | at least 667 | 786 | bench `test=workload` |
| Stall cycles in the stream phase | 0 | 0 | bench `test=workload` |
| Coverage | 90% of lines and branches | passes at both levels | `signoff` coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | top draw 26 of 30 and 17 of 20, engine draw 27 of 30 and 17 of 20 | [runs/bench/mutants.rst](runs/bench/mutants.rst) |
| Memory BIST of all 20 macros through the TAP | passes | passes on the RTL and on the final netlists of both levels | `make check-bist-sim` |
| Four-state reset simulation | no unknown control output | passes on the RTL and on the final netlists | `make check-fourstate` |
| Protocol models | no error | both pass (6.6 and 1.8 million states) | `make model` |

## What is closed and what is open

Closed: the specification and interface, the design review table, the
protocol models, the RTL, the reference model and the self-checking bench
with its mutant bars at both levels, coverage (in CI), the constraints of
all four modes at both levels, the engine from RTL to GDS with every
sign-off check but IR drop, and the top through routing to GDS with a whole
sign-off run. At the top, the clock-domain crossings, the gate-level bench,
port-register skew and the stagger offsets now pass.

Open, each with its figure in [signoff/pending](signoff/pending):

* Top timing in functional mode: setup -67 ps on the migration data select
  into the top, and hold -29 ps at FF on 33 endpoints, mostly crossings
  between clk and axi_clk. The hold ECO at the fast corner is written
  (`make flow-andradite_tmu-eco`), but its detailed route stops at a pin
  that it did not touch (DRT-1231).
* Top timing in shift mode: each engine group's scan ports are now timed
  against that group's clock, as the test controller strobes them. Output
  setup then passes, and hold from the engines' `scan_in` bits into their
  chains' first flops reads -228 ps at SS (it was -4.70 ns); nothing repairs
  hold on those ports yet, nor on `scan_in` into the top's chains in capture
  (-155 ps).
* Slew at the top: 397 pins over the limit at SS after routing, and one
  clock pin at 106 ps at TT.
* IR drop: the engine reads 1.14% against its 0.6% share. The flow now
  builds a denser grid over the record SRAMs (0.45% on a trial route), but
  the engine has not been routed again with it. The top reads 2.26% and
  2.60% against 1.8%, worst at the reorder buffer's register file on the
  east edge. The summed own check reads 5.1% at 1.25 times peak on the first
  route's grid.
* Skew through the hierarchy, read flat: 114 ps at SS among the port
  registers of both levels against 100 ps; the engines' own port registers
  spread 99 ps.
* The top's `levels` check is open while the engine's run is open on IR
  drop. signoff counts each SRAM at its view's own Liberty power (about
  2.4 mW per clock pin at full activity), which is above the
  specification's estimates (0.5, 1.0 and 1.8 mW); our summed IR check uses
  the estimates.
* The chains run at two lengths (303 and 314 flops); no split of the 106
  scan ports reaches one length.
* The first shift pulse after `scan_en` rises reaches the five stagger
  groups together, and OpenSTA infers no clock-gating check on the AO22
  stagger multiplexers.
* About 162,000 cells against about 126,000.
* `make lint` stops on Verilator's `-Wall` warnings (unused package
  parameters and the kit's cell models) and is not part of CI.

## Building

The project needs these tools, as installed on the `chip` machine: the
`signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD with the OpenROAD flow scripts in `$FLOW_HOME` (platform asap7),
Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout, and rumur from
Debian for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | what CI runs (`.ci/run`): the locked limits, the design file, the bench, its coverage and mutants on the RTL under `signoff`, the engine through placement with the floorplan and scan checks, and `signoff run --early` on both levels (24 minutes from a clean clone of ef9cd88, on a machine shared with other runs) |
| `make lint` | Verilator lint of both levels |
| `make bench` | the top-level testbench's twelve runs on the RTL |
| `make units` | unit benches of the memories, BIST, TAP and clock units, each with a planted fault |
| `make model` | the protocol models (rumur, outside CI) |
| `make flow-tmu_engine-place`, `make flow-andradite_tmu-place` | a level through placement; stages are redone when their inputs' content changes |
| `make flow-LEVEL-cts`, `-grt`, `-route`, `-final` | the later stages, `-final` ending in the GDS |
| `make flow-tmu_engine-eco` | the engine's ECO on its routed database (Vt swaps), whose results the engine's sign-off and the top read |
| `make flow-andradite_tmu-eco` | the top's hold ECO at the fast corner; its detailed route stops with DRT-1231 at a pin that it did not touch, and it is not part of `make signoff` |
| `make signoff` | every level from its sources to GDS, `signoff run` in full at both levels with `--record`, then the own checks, the hand-off views and the scan chain description |
| `make views` | hand-off views of each level in `build/views/`: GDS, LEF, Liberty per corner, netlist, SPEF per corner, the SDC of every mode, the scan chain description |
| `make scan-description` | the scan chain description of both routed levels, written to `handoff/` |
| `make own-checks` | the project's own checks of what `signoff` does not measure (`checks/`) |

Build outputs go to `build/`, which is best made a link to a folder outside
the checkout.
