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

![Top level after its second route: engines in the middle column, context-table SRAMs west, reorder buffer east, the payload bus's repeaters in the channels, the south strip and the north margin](runs/route/andradite_tmu_final.png)

The specification is in [doc/](doc/index.rst): the design and its sizes in
*Andradite-TMU specification*, everything seen at the ports and registers in
*Andradite-TMU interface*, the engine's ports in *Match-engine partition*,
the protocol models in *Protocol models*, and the review findings in
*Design review*.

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
third route (grid of f259a4e, RTL of 2a71212, record
[runs/closure/tmu_engine.rst](runs/closure/tmu_engine.rst)). The top's
sign-off figures are still those of its second route (flow commit f82bcf8,
RTL of 10c12f5, record [runs/route/andradite_tmu.rst](runs/route/andradite_tmu.rst)),
because its third route, on the new RTL, has reached global routing but not
sign-off ([runs/closure/andradite_tmu.rst](runs/closure/andradite_tmu.rst)).
Timing is at the slow corner (SS, 0.63 V, 100 C) for setup and the fast
corner for hold, with 5% derates and 35 ps of setup uncertainty. Paths
through the SRAMs use their typical-only views and are estimates. Nothing
is signed off.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, engine | 1.12 ns | setup +8.7 ps | engine sign-off, third route |
| Hold, engine | met at FF | +12.3 ps | engine sign-off, third route |
| DRC, LVS, equivalence, crossings, gate-level bench, engine | pass | pass | engine sign-off, third route |
| Engine outline | at most 7,850 um² | 7,847 um² | engine sign-off |
| Static IR drop, engine | 0.6% (its share) | 0.37% at peak, 0.25% VDD and 0.32% VSS in shift (own check, SRAMs at the estimates); signoff's power and IR checks refuse the locked SRAM power of 0 | `checks/ir.py --engine-only`, third route |
| Core clock, top | 1.12 ns | second route: setup -67 ps (migration select, registered per slice in the RTL since); third route: +0.4 ps at placement, -13.8 ps at global route on the flow's constraints, -107.8 ps on the sign-off constraints after the hold sessions (two delay cells on `cpl_ready`) | top sign-off, second route; flow and `hold.tcl`, third route |
| Hold, top | met at FF in every mode | second route: -28.9 ps at FF, shift -228 ps, capture -155 ps; third route at global route: func, mbist and shift repaired at FF and SS, capture open | top sign-off, second route; `hold.tcl`, third route |
| Top outline | at most 80,100 um² | 80,093 um² | floorplan |
| Skew through the hierarchy | 100 ps | 114 ps at SS and 92 ps at FF on the second route | `make check-flat-timing` |
| Clock-pin slew, top | 60 ps at TT | second route: 106 ps on one pin, 129 um from its leaf (moved to a nearer leaf since) | top sign-off, second route |
| Slew and capacitance, top | Liberty limits | second route: 397 pins over at SS; third route at global route: met after the design repair at SS | top sign-off, second route; `hold.tcl` |
| Routing, DRC, LVS, equivalence, top | pass | second route: all pass; third route: detailed routing stopped at 15 violations | top sign-off, second route |
| Static IR drop, top | 1.8% (its share) | second route: 2.26% VDD, 2.60% VSS; third route not run | top sign-off, second route |
| Claim round trip | at most 3 cycles | 3 | bench `test=latency` |
| Header in to completion out | at most 14 cycles | 12 | bench `test=latency` |
| Operations per 1,000 cycles | at least 667 | 786 | bench `test=workload` |
| Stall cycles in the stream phase | 0 | 0 | bench `test=workload` |
| Cells | about 126,000 (estimate) | synthesized logic 128,251 (engines 24,899 each, top 28,655); placed 145,016 with taps (engines 26,004 each on their third route, top 41,000 on its second); final 176,008 with taps, 25,751 of them hold cells (second route's top, engines of record) | *Andradite-TMU specification*, Cell counts |
| ENTRIES | 16 to 32 | 20 | first synthesis |
| SLVT share | at most 28% | engine passes; top 12.4% at placement | `make check-slvt`, flow report |
| Stagger offsets | at least 200 ps at FF | second route: 275, 302, 286 and 230 ps; not read on the new stagger | `make check-stagger` |
| Static IR drop, both levels summed | 3% at 1.25 times peak and in shift | first route's grid: 5.08% and 4.94% at 1.25 times peak; engine alone on its third route 0.46% at 1.25 times peak | `make check-ir` |
| Scan chains | at most 350 flops, one length | 107 chains of 303 to 304 scan flops (top 27, engines 20 each), 306 shifts at an engine's ports with its head and tail; shift simulation passes at slow and fast line delays on a placed top of the new RTL | `make check-chains`, `make check-shift-sim` |
| Coverage | 90% of lines and branches | passes at both levels | `signoff` coverage |
| Mutants caught | 85% of 30, 70% of 20 in control | engine 90% and 85% | engine sign-off |
| Memory BIST through the TAP, four-state reset simulation | pass | pass on the second route's final netlists | `make check-bist-sim`, `make check-fourstate` |
| Protocol models | no error | both pass (6.6 and 1.8 million states) | `make model` |

## What is closed and what is open

Closed: the specification and interface, the design review with the
closure findings, the protocol models, the RTL and its bench with the claim
round trip, lint in CI (15 minutes from a clean clone of ab670fd), the constraints of all four modes at both levels
with every scan port timed against `scan_clk` at the port, and the engine
from RTL to GDS with every sign-off check passing except power and IR,
which signoff cannot run on the locked SRAM power (the own check stands in
and reads 0.37% against the engine's 0.6% share).

Open, each with its figure in [signoff/pending](signoff/pending):

* The top's third route, on the RTL of 2a71212, is placed again against the
  engines' new abstract and read at global route; its first detailed route,
  on a placement made against the engines' earlier pins, kept 15 spacing
  violations at the engines' west edges and was stopped. The hold sessions
  after global routing put a delay cell on `cpl_ready` that a fast-only
  session cannot price at SS (setup -107.8 ps); a setup guard at SS, added
  since, brings a copy of that database back to -13.8 ps, and the next
  route has to show it. Its sign-off, the flat timing and skew, the
  stagger offsets, the shift and BIST simulations on its final netlist and
  the summed IR check have not been run.
* Capture hold: the capture clocks are not levelled against each other as
  the functional ones are (the top's groups about 75 ps late against the
  engines' pins at FF), and repairing the misses with buffers cost 210 ps of
  functional setup at SS.
* Skew through the hierarchy, 114 ps on the second route: the engines'
  port registers alone spread 99 ps, and they are not balanced yet.
* signoff's power and IR checks stop on the locked `macro_mw` of 0 at both
  levels (`tool:` rows); the own IR check stands in.
* The top's hold ECO after routing is no longer used: hold is repaired before
  detailed routing. The cause of its DRT-1231 stop was not found.

## Building

The project needs these tools, as installed on the `chip` machine: the
`signoff` command (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD with the OpenROAD flow scripts in `$FLOW_HOME` (platform asap7),
Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout, and rumur from
Debian for the protocol models.

| Command | What it does |
|---|---|
| `make ci` | what CI runs (`.ci/run`): lint, then side by side the locked limits, the design file, the bench, its coverage and mutants on the RTL under `signoff`, and the engine through placement with the floorplan and scan checks and `signoff run --early` on both levels (15 minutes from a clean clone of ab670fd; 18 minutes on 8 of 15 cores from 169b420) |
| `make lint` | Verilator lint of both levels |
| `make bench` | the top-level testbench's twelve runs on the RTL |
| `make units` | unit benches of the memories, BIST, TAP and clock units, each with a planted fault |
| `make model` | the protocol models (rumur, outside CI) |
| `make flow-tmu_engine-place`, `make flow-andradite_tmu-place` | a level through placement; stages are redone when their inputs' content changes |
| `make flow-LEVEL-cts`, `-grt`, `-route`, `-final` | the later stages, `-final` ending in the GDS |
| `make flow-tmu_engine-eco` | the engine's ECO on its routed database (Vt swaps), whose results the engine's sign-off and the top read |
| `make flow-andradite_tmu-eco` | the top's earlier hold ECO at the fast corner, replaced by the repairs after global routing (`flow/andradite_tmu/hold.tcl`); its detailed route stops with DRT-1231, and it is not part of `make signoff` |
| `make signoff` | every level from its sources to GDS, `signoff run` in full at both levels with `--record`, then the own checks, the hand-off views and the scan chain description |
| `make views` | hand-off views of each level in `build/views/`: GDS, LEF, Liberty per corner, netlist, SPEF per corner, the SDC of every mode, the scan chain description |
| `make scan-description` | the scan chain description of both routed levels, written to `handoff/` |
| `make own-checks` | the project's own checks of what `signoff` does not measure (`checks/`) |

Build outputs go to `build/`, which is best made a link to a folder outside
the checkout.
