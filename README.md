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

![Top level after its fourth route: engines in the middle column, context-table SRAMs west, reorder buffer east, the payload bus's repeaters in the channels, the south strip and the north margin](runs/closure/andradite_tmu_final.png)

The specification is in [doc/](doc/index.rst): the design and its sizes in
*Andradite-TMU specification*, everything seen at the ports and registers in
*Andradite-TMU interface*, the engine's ports in *Match-engine partition*,
the protocol models in *Protocol models*, what chip integration needs in
*Andradite-TMU integration notes*, and the review findings in *Design
review*.

This is release 1.0 of the block. It is not signed off: the engine passes
every sign-off check that runs, and the top's layout of record (its fourth
route) has open rows, listed below and in [signoff/pending](signoff/pending)
with their figures. The release record is
[runs/release_1_0.rst](runs/release_1_0.rst).

## Targets and results

The RTL was frozen at commit a8c4a03. Each later change to `rtl/` answers a
report line, a review finding or a failing test, and *Andradite-TMU
specification*, RTL freeze, lists them: BIST status registered before its
synchronizers (e4d892f), assertions that wait for the first reset edge
(10c12f5), the migration select registered per slice (71df86f), lint fixes
that leave the netlists unchanged (f7e3746), and the stagger by clock-gate
pairs with head and tail flops on the engine chains and 27 top chains
(2a71212).

The engine figures are from `signoff run` in full, with `--record`, on its
third route (grid of f259a4e, RTL of 2a71212, read by signoff 1.6d, record
[runs/closure/tmu_engine.rst](runs/closure/tmu_engine.rst)). The top's
figures are from `signoff run` in full, with `--record`, and the own checks
on its fourth route, built through `make` from synthesis (flow of 4bf30e8,
RTL of 2a71212, record
[runs/closure/andradite_tmu.rst](runs/closure/andradite_tmu.rst), section
*Fourth route, through make*). The top's `signoff run --release` on the
same layout read the same figures (its record check passes) and fails on the
open rows below. The flow at HEAD adds two clock changes made after that
route, a levelling of the capture clocks and leaf buffers for far
registers, so `make` at HEAD builds a top that differs from the layout of
record from the clock tree on. Their trials reached detailed routing but not
sign-off (same record, section *Capture levelling and the column edge*). Timing is at the slow corner (SS, 0.63 V,
100 C) for setup and the fast corner for hold, with 5% derates and 35 ps of
setup uncertainty. Paths through the SRAMs use their typical-only views and
are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, engine | 1.12 ns | setup +8.7 ps | engine sign-off, third route |
| Hold, engine | met at FF | +12.3 ps | engine sign-off, third route |
| DRC, LVS, equivalence, crossings, gate-level bench, engine | pass | pass | engine sign-off, third route |
| Engine outline | at most 7,850 um² | 7,847 um² | engine sign-off |
| Static IR drop, engine | 0.6% (its share) | 0.37% at peak, 0.25% VDD and 0.32% VSS in shift (own check, SRAMs at the estimates); signoff's power and IR checks refuse the locked SRAM power of 0 | `make check-ir`, engine's third route in the fourth route's run |
| Core clock, top | 1.12 ns | setup -19.1 ps at SS in func and mbist (27 endpoints) and -19.5 ps at the `s_axi_awready` output, after 37 Vt swaps | top sign-off, fourth route |
| Hold, top | met at FF in every mode | met in func, shift and mbist; capture -99.6 ps (-96 ps at SS) | top sign-off, fourth route |
| Top outline | at most 80,100 um² | 80,094 um² | top sign-off |
| Skew through the hierarchy | 100 ps | 123.0 ps at SS, 94.3 ps at FF | `make check-flat-timing`, fourth route |
| Clock-pin slew, top | 60 ps at TT | 4 of 8,459 pins over, worst 109 ps (`g_scan_head[1].scan_head[6]`) | top sign-off, fourth route |
| Slew and capacitance, top | Liberty limits | 5 pins over at SS, worst 403 ps (34 on the third route) | top sign-off, fourth route |
| Routing, DRC, LVS, top | pass | DRC clean, macros match the engines' abstract; LVS 1 short and 21 router markers at the engines' west pins | top sign-off, fourth route |
| Equivalence, crossings, gate-level bench, top | pass | pass (crossings with the capture entry for the heads, `--only crossings`) | top sign-off, fourth route |
| Static IR drop, top | 1.8% (its share) | 1.50% VDD, 1.21% VSS at peak (59.9 mW), 1.07% and 1.02% in shift (own check, SRAMs at the estimates); signoff's power and IR checks refuse the locked SRAM power of 0 | `make check-ir`, fourth route |
| Claim round trip | at most 3 cycles | 3 | bench `test=latency` |
| Header in to completion out | at most 14 cycles | 12 | bench `test=latency` |
| Operations per 1,000 cycles | at least 667 | 786 | bench `test=workload` |
| Stall cycles in the stream phase | 0 | 0 | bench `test=workload` |
| Cells | about 126,000 (estimate) | synthesized logic 128,251 (engines 24,899 each, top 28,655); placed 145,016 with taps (engines 26,004 each on their third route, top 41,000 on its second); final 176,008 with taps, 25,751 of them hold cells (second route's top, engines of record); on the fourth route the SLVT check counts 39,129 cells in the top and 165,145 over both levels | *Andradite-TMU specification*, Cell counts; `make check-slvt`, fourth route |
| ENTRIES | 16 to 32 | 20 | first synthesis |
| SLVT share | at most 28% | 8.40% in the engine, 11.22% in the top, 9.07% over both levels | `make check-slvt`, fourth route |
| Stagger offsets | at least 200 ps at FF | 229, 245, 293 and 311 ps at FF (571, 557, 551 and 614 ps at SS) | `make check-stagger`, fourth route |
| Static IR drop, both levels summed | 3% at 1.25 times peak and in shift | 2.34% VDD and 1.98% VSS at 1.25 times peak, 1.32% and 1.34% in shift | `make check-ir`, fourth route |
| Scan chains | at most 350 flops, one length | 107 chains of 303 to 304 scan flops (top 27, engines 20 each), 306 shifts at an engine's ports with its head and tail; chains check and shift simulation pass at slow and fast line delays | `make check-chains`, `make check-shift-sim`, fourth route |
| Coverage | 90% of lines and branches | passes at both levels | `signoff` coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | pass at both levels | `signoff` mutants |
| Memory BIST through the TAP, four-state reset simulation | pass | pass on the fourth route's final netlists | `make check-bist-sim`, `make check-fourstate` |
| Hand-off views | build and load | both levels built and loaded, every port's worst slack equal with the stand-alone SDCs within 1 ps; the top's views read setup -19.5 ps at SS and hold +2.7 ps at FF in func | `make views`, fourth route |
| Protocol models | no error | both pass (6.6 and 1.8 million states) | `make model` |

## What is closed and what is open

Closed: the specification and interface, the design review with the
closure findings, the protocol models, the RTL and its bench with the claim
round trip, lint in CI (21 minutes from a clean clone of f20e36d with an empty HOME, beside two detailed routes), the constraints of all four modes at both
levels with every scan port timed against `scan_clk` at the port, the
engine from RTL to GDS with every sign-off check passing except power and
IR, which signoff cannot run on the locked SRAM power (the own check stands
in and reads 0.37% against the engine's 0.6% share), the hand-off views of
both levels, the top rebuilt through `make` against the engines' final abstract (macros
match, DRC clean, hold met at FF in func, shift and mbist), the stagger
offsets, the scan chains with the shift simulation on the final netlists,
and the capture protocol, in which the heads' capture-time bits are masked.

Open, each with its figure in [signoff/pending](signoff/pending):

* Routing at the engines' west pins (602 pins on every second M4 track):
  the router stops at 21 markers, one of them a short between two top nets
  that LVS finds. Blockages along the pin edges made it worse. Moving the
  engine column onto the M3 track grid (trial A) removed the M2 markers, but
  the router put its vias next to the edge on M5 and M6 instead and ended at
  33 spacing markers, with LVS clean; the flow at HEAD keeps the old column
  edge until its own route has been read. The next step is the engine's pin
  plan (fewer pins a track, or pins on M6 too).
* Setup at SS after the ECO: -19.1 ps in func and mbist
  (`u_engine0/clm_valid` to the arbiter) and -19.5 ps at the
  `s_axi_awready` output, where every cell is SLVT already.
* Capture hold (-99.6 ps at FF): in capture the top's registers are
  clocked up to about 100 ps later against the engines than in func, and the flow
  does not repair capture hold, since doing so cost 210 ps of functional
  setup. The capture levelling at HEAD took it to -38.2 ps at FF and +20.1
  ps at SS on the same placement's global route; not yet signed off. Trial
  A, with it, read -20.8 ps at FF in sign-off.
* Skew through the hierarchy 123.0 ps at SS (limit 100), and the flat
  run's setup miss on the core reset into `u_engine0` (-124.2 ps at SS,
  186 ps of it from the top's last buffer through a 42 fF net to the
  output of the engine's input hold buffer on `rst_n`; the top's sign-off
  on the engine's timing view does not show it). The skew needs the
  engine's port registers balanced, so the engine is rebuilt.
* Slew: 5 pins over at SS; clock-pin slew at TT over 60 ps at 4 pins
  (head flops of group 1, up to 72 um from their leaf buffer, which the
  flow at HEAD gives a leaf buffer of their own; not yet routed).
* The locked scan-port budget counts from the registers' mean arrival,
  which the specification rules out for the staggered groups, and signoff's
  lock refuses the pin-timed entry (`andradite_tmu:sdc:*`).
* signoff's power and IR checks stop on the locked `macro_mw` of 0 at both
  levels (`tool:` rows, tried again under signoff 1.6d on the engine after
  the fourth route, with the same refusal); the own IR check
  stands in and passes summed over both levels on the fourth route.
* The cause of DRT-1231 in incremental routes was not found.

## Building

The project needs these tools, as installed on the `chip` machine: the
`signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD with the OpenROAD flow scripts in `$FLOW_HOME` (platform asap7),
Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout, and rumur from
Debian for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | what CI runs (`.ci/run`): lint, then side by side the locked limits, the design file, the bench, its coverage and mutants on the RTL under `signoff`, and the engine through placement with the floorplan and scan checks and `signoff run --early` on both levels (21 minutes from a clean clone of f20e36d, beside two detailed routes) |
| `make lint` | Verilator lint of both levels |
| `make bench` | the top-level testbench's twelve runs on the RTL |
| `make units` | unit benches of the memories, BIST, TAP and clock units, each with a planted fault |
| `make model` | the protocol models (rumur, outside CI) |
| `make flow-tmu_engine-place`, `make flow-andradite_tmu-place` | a level through placement; stages are redone when their inputs' content changes |
| `make flow-LEVEL-cts`, `-grt`, `-route`, `-final` | the later stages, `-final` ending in the GDS |
| `make flow-tmu_engine-eco` | the engine's ECO on its routed database (Vt swaps), whose results the engine's sign-off and the top read |
| `make flow-andradite_tmu-eco` | the top's ECO on its routed database, Vt swaps only: the engines' clock pins levelled, setup and slew at SS, hold at FF in every mode where setup allows, and a check that hold came out no worse; the top's sign-off reads its results |
| `make signoff` | every level from its sources to GDS, `signoff run` in full at both levels with `--record`, then the own checks, the hand-off views and the scan chain description |
| `make views` | hand-off views of each level in `build/views/`: GDS, LEF, Liberty per corner, netlist, SPEF per corner, a stand-alone SDC per mode and corner, the scan chain description, and a load test of the folder (`make views-bad` shows it failing) |
| `make scan-description` | the scan chain description of both routed levels, written to `handoff/` |
| `make own-checks` | the project's own checks of what `signoff` does not measure (`checks/`) |

Build outputs go to `build/`, which is best made a link to a folder outside
the checkout.
