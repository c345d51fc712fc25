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

![Top level at placement: engines in the middle column, context-table SRAMs west, reorder buffer east](runs/trial/andradite_tmu_place.png)

The specification is in [doc/](doc/index.rst): the design and its sizes in
*Andradite-TMU specification*, everything seen at the ports and registers in
*Andradite-TMU interface*, the engine's ports in *Match-engine partition*,
the protocol models in *Protocol models*, and the review findings in
*Design review*.

## Targets and results

Figures are from the RTL at commit a8c4a03 unless a row says otherwise.
Placement figures are at the slow corner (SS, 0.63 V, 100 C) with ideal
clocks, scan flops, clock gates, 5% derates and 35 ps of uncertainty, from
the runs in [runs/](runs/index.rst). The engine has been routed once and
read by `signoff` for its layout and timing checks; every other figure is
from placement. Nothing is signed off.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, engine | 1.12 ns | routed WNS -17.4 ps at SS (43 endpoints, `gnt_valid` to `res_data`); placed +21.1 ps | first route of the engine, `signoff` slack |
| Hold, engine | at FF, met | +6.0 ps routed | first route of the engine |
| Clock skew, engine | 100 ps through the hierarchy | 50 ps inside the engine | first route of the engine |
| Core clock, top | 1.12 ns | placed WNS +2.5 ps on `clk`, -9.4 ps on the AXI outputs, -18.8 ps on the flow's `scan_en` bound | trial placement, third round |
| Placed WNS goal of the trial stage | -56 ps | met at both levels | as above |
| Cells, engine | about 27,000 | 24,628 placed (taps aside) | trial placement |
| Cells, top's own logic | 36,000 ceiling | 32,052 placed (taps aside) | trial placement, third round |
| Cells, all levels | about 126,000 | about 130,600 placed (4 x 24,628 + 32,052), before clock trees | as above |
| ENTRIES | 16 to 32 | 20 | first synthesis, see *Andradite-TMU specification* |
| SLVT share | at most 28% | engine 8.8%, top 12.7% | trial placement |
| Scan chains | at most 350 flops, balanced | engine 20 x 303-304, top 26 x 313-314 | trial placement (second round) |
| Header in to completion out | at most 14 cycles | 12 | bench `test=latency` |
| Operations per 1,000 cycles | at least 667 | 786 | bench `test=workload` |
| Stall cycles in the stream phase | 0 | 0 | bench `test=workload` |
| Bench runs on the RTL | 12 of 12 | 12 of 12 | `signoff run --only design,bench` |
| Mutants caught | 85% of 30, 70% of 20 in control | 24 of 30 (80%) over all, 16 of 20 (80%) in control | [runs/bench/mutants.rst](runs/bench/mutants.rst) |
| Memory BIST of all 20 macros through the TAP | passes | passes on the RTL (41,027 cycles) | `make check-bist-sim-rtl` |
| Four-state reset simulation | no unknown control output | passes on the RTL | `make check-fourstate-rtl` |
| Protocol models | no error | both pass (6.6 and 1.8 million states) | `make model` |
| Routing of the engine | no overflow, no DRC | no overflow, 0 router violations, 0 antenna violations; sign-off DRC not run | first route of the engine |
| Top clock tree and routing, DRC, LVS, IR drop, power | as specified | not run | - |

## What is closed and what is open

Closed: the specification and interface, the design review table, the
protocol models, the full RTL at its final size (four engines of 20 entries
and the top with all 20 SRAM macros), the reference model and the
self-checking bench (all twelve runs pass), the constraints of all four
modes at both levels, placement of both levels within the trial stage's
timing goal, the floorplan and flow checks in CI, and the project's own
check scripts with their failing inputs.

Open, each with its figure in [signoff/pending](signoff/pending) where the
`signoff` command judges it:

* Mutants: 24 of 30 caught over all modules against 85%. Two survivors
  need a memory fault for the BIST to report, two change only the stagger
  clocks in test mode, and the rest are believed equivalent or unobservable
  (listed in [runs/bench/mutants.rst](runs/bench/mutants.rst)).
* The engine is routed to GDS and misses setup by 17.4 ps on the grant
  input path, and its 20 scan outputs need buffers. Its DRC, LVS,
  equivalence, gate-level simulation, IR drop and power have not been run.
* The top's clock tree, routing, GDS, the hand-off views and the sign-off
  runs of the top are not done. The flow has the route and final stages
  (`make flow-LEVEL-final`).
* Coverage is not measured yet, and the RTL is not frozen.
* The first shift pulse after `scan_en` rises reaches the five stagger
  groups together (one unstaggered edge per scan load).
* OpenSTA infers no clock-gating check on the AO22 cells of the stagger
  multiplexers, so the check that the constraints ask for checks nothing yet.
* The block places about 130,600 cells before its clock trees against about
  126,000, because the top's own logic is nearly twice its estimate (wide
  result queues and repeaters on the long wires).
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
| `make ci` | what CI runs (`.ci/run`): the locked limits, the design file, the bench and its mutants on the RTL under `signoff`, the engine through placement with the floorplan and scan checks, and `signoff run --early` on both levels (24 minutes from a clean clone of 25527fc, 11 of them in the mutants) |
| `make lint` | Verilator lint of both levels |
| `make bench` | the top-level testbench's twelve runs on the RTL |
| `make units` | unit benches of the memories, BIST, TAP and clock units, each with a planted fault |
| `make model` | the protocol models (rumur, outside CI) |
| `make flow-tmu_engine-place`, `make flow-andradite_tmu-place` | a level through placement; stages are redone when their inputs' content changes |
| `make flow-LEVEL-cts`, `-grt`, `-route`, `-final` | the later stages, `-final` ending in the GDS |
| `make own-checks` | the project's own checks of what `signoff` does not measure (`checks/`) |

Build outputs go to `build/`, which is best made a link to a folder outside
the checkout.
