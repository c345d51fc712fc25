Engine routes
=============

``tmu_engine`` was routed twice on the RTL of a8c4a03 (``make
flow-tmu_engine-final``, 8 threads). The second route and its ECO are the
engine's current layout, read by a whole ``signoff run`` (``--record``).

.. image:: tmu_engine_final.png

First route
-----------

Global routing had no overflow and detailed routing ended with no violation
after 73 minutes. ``signoff`` read setup at -17.4 ps at SS in the functional
and BIST modes, on 43 of 12,398 endpoints, all from ``gnt_valid`` to the
result register (``res_data``):

::

   0.5350    0.8321 ^ input external delay
   ...
   0.0578    1.1661 v place2676/Y (BUFx10_ASAP7_75t_L)     64 loads
   ...
                      1.3686 ^ res_data[43]$_DFFE_PP_/CLK   (latency 249 ps, mean 297 ps)
                     -0.0174   slack (VIOLATED)

The grant decides whether and what the result register loads, and the
register was clocked 48 ps ahead of the mean arrival that the port budget
counts from. Its outputs go straight to the top with most of a cycle to
spare. ``port_buffers`` failed on the 20 scan outputs, which the last flop
of each chain drove directly, because ports are buffered before the chains
are stitched.

Second route
------------

Three changes went into the second run:

* the result registers (``res_data``, ``res_seq``, ``res_valid``) are
  clocked about 35 ps later, by one buffer on each of their 12 leaf nets
  after the tree (``flow/tmu_engine/post_cts.tcl``);
* every output port that a scan flop drives gets a buffer after the tree
  (``flow/common/post_cts.tcl``);
* repair aims at 15 ps of setup and 20 ps of hold, since the first route
  lost 17 ps of setup and 4 ps of hold from the flow's last repair to
  sign-off.

The flow's repair after the tree reached +17.2 ps of setup, and +15.5 ps at
global route, with 8 hold buffers. Detailed routing ended with no violation
and no antenna violation, 82 minutes for the whole run. ``signoff`` then
read -2.3 ps on one endpoint (``gnt_valid`` to ``res_data[47]``).

ECO
---

``flow/tmu_engine/eco.tcl`` (``make flow-tmu_engine-eco``) swaps cells on the
worst path to their SLVT flavour, which keeps footprint and pins, so the
routing stands and only the GDS is written again. Four cells were swapped:

::

   eco: _38889_ to OA211x2_ASAP7_75t_SL, slack -2.3 ps
   eco: _38914_ to OA211x2_ASAP7_75t_SL, slack 0.1 ps
   eco: place3180 to BUFx2_ASAP7_75t_SL, slack 3.4 ps
   eco: _38910_ to OA211x2_ASAP7_75t_SL, slack 3.8 ps
   eco: 4 cells swapped, worst setup slack 5.4 ps at the slow corner

========================= ================ ================ ==================
Item                      First route      Second route     After the ECO
========================= ================ ================ ==================
setup, func/mbist, SS     -17.4 ps (43)    -2.3 ps (1)      +5.4 ps
hold, FF                  +6.0 ps          not recorded     +13.6 ps
clock skew                50 ps            not recorded     80 ps
clock-pin slew            49 ps            not recorded     52 ps
port_buffers              fail (20)        pass             pass
placed cells              28,221           31,401           31,401
utilization               68.6%            73.0%            73.0%
wire length               207 mm           215 mm           215 mm
========================= ================ ================ ==================

The whole sign-off run on the ECO's layout passed every check except two:
``mutants`` (24 of 30, 80%, against 85%, with 14 of 20 in control logic)
and ``ir`` (1.14% on VDD and 1.01% on VSS at the posted-list record SRAM
against the engine's 0.6% share of the drop). DRC (0 violations in the
windows that the deck ran, 16,375 markers in rules that stock blocks break
too), LVS, equivalence with the synthesized netlist and with the RTL,
gate-level simulation of all twelve bench runs, coverage (98.4% of lines,
98.2% of branches), power (19.1 mW) and every timing mode passed. Paths
through ``fakeram_32x46`` use its typical-only view and are estimates.

The whole run was made again on the same layout with the bench's new
checks and the SRAM models' planted faults (commit e9a5d74). It ended OPEN:
26 checks passed, mutants among them (27 of 30), and IR drop is the only
open check, under its pending row.

Run on the RTL with the reset-aware assertions
----------------------------------------------

The engine's RTL changed in its assertions alone (commit 10c12f5), so its
layout of record was judged again, whole, on that RTL. The run ended OPEN:
26 checks passed, equivalence among them, and IR drop is open as before
(1.14% on VDD, 1.01% on VSS). A first try lost its power and IR checks to a
Verilator build that ran out of memory beside other runs, and was repeated.

A new grid over the record SRAMs is committed (commit f259a4e). A trial of
the flow with it, from the signed-off synthesis and with its detailed route
cut after two passes, read 0.446% on VDD and 0.415% on VSS in signoff's
power and IR checks; the engine of record has not been routed again with it.
The drop had sat almost wholly in each SRAM's own feed, one M5 strap pair
over each macro, with one two-cut via on each M4 rail:

================== ======= =========== ======== =========== =======
Node (engine of    Drop    M6 to M5    M5       M5 to M4    M4
record, peak)              vias        strap    vias        rails
================== ======= =========== ======== =========== =======
u_posted_low, VDD  8.00 mV 1.20 mV     2.76 mV  2.05 mV     1.98 mV
u_posted_low, VSS  7.10 mV 1.17 mV     2.48 mV  1.91 mV     1.53 mV
================== ======= =========== ======== =========== =======

With the SRAM straps alone, the logic column between the SRAMs (its rows fed
from the west end only) still dropped 0.93% on VSS, so the column has a
strap pair of its own.
