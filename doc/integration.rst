Integration notes
=================

Andradite-TMU is delivered as one hard block, ``andradite_tmu``, that contains
four hardened copies of the match engine ``tmu_engine``. The NIC takes one
block per port. It is built in ASAP7 for a core clock of 893 MHz, routes
signals up to M7 and carries power on M8 and M9. The first size of the die is
270 x 310 um, and the final size is the one in the hand-off LEF. Ports and
registers are specified in *Andradite-TMU interface*, and the design in
*Andradite-TMU specification*.

Views
-----

``make views`` collects each level's hand-off views in
``build/views/LEVEL/``, where ``LEVEL`` is ``andradite_tmu`` or
``tmu_engine``, after ``make signoff`` has built both levels and run
``signoff`` on them. The engine's views come from its ECO, the flow variant
``eco``, which changes only the Vt of a few cells on the routed engine.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - View
     - Written by
     - File
   * - GDS
     - final stage of the flow (the engine's ECO)
     - ``LEVEL.gds``
   * - LEF abstract
     - written from the final database
     - ``LEVEL.lef``
   * - Liberty, one per corner
     - timing model written from the final database, one corner per session,
       with ideally driven inputs
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
   * - Netlist
     - sign-off's export of the final layout
     - ``LEVEL.v``
   * - SPEF, one per corner
     - sign-off's extraction
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
   * - SDC, one per mode
     - kept in the repository (``constraints/LEVEL/``)
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``, ``LEVEL_capture.sdc``,
       ``LEVEL_mbist.sdc``
   * - Scan chain description
     - ``scripts/write_scan_chains.tcl`` on the routed database
       (``make scan-description``), kept in ``handoff/``
     - ``LEVEL_scan_chains.json``
   * - Stagger offsets
     - the stagger-offset script on the final layout
     - its report, with the own checks' logs

The scan chain description lists each chain with its ``scan_in`` and
``scan_out`` ports, its length and its flops from ``scan_in`` to
``scan_out``. The top's description also lists the engines' chains on the
top's ports. Both levels' descriptions are in ``handoff/``, traced in their
routed databases. The stagger offsets were not measured on the first routed
top, since the stagger script reads no shift-clock arrival behind the clock
gates whose test enable is held (see the README).

The record SRAMs, the context table and the reorder buffer are fakeram macros
with a typical view only. Timing through them carries a 10% derate, and every
figure that rests on them is an estimate.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Port
     - Period
     - Notes
   * - ``clk``
     - 1.12 ns
     - Core clock. ``axi_clk`` is derived from it inside the block.
   * - ``scan_clk``
     - 5.0 ns
     - Shift and capture clock from the chip test controller, asynchronous
       to ``clk``, with a 50% duty cycle. Held low in functional mode.
   * - ``tck``
     - 5.0 ns
     - Test access port clock.

The AXI4-Lite slave runs on ``axi_clk``, which is ``clk`` divided by two. The
AXI master is clocked by ``clk`` and must drive and sample the AXI ports only
at the ``clk`` edges that end a cycle in which ``axi_phase`` is high, because
only those are ``axi_clk`` edges. For example, if ``axi_phase`` is high in
the cycle between edges 10 and 11, the master samples ``s_axi_awready`` at
edge 11 and changes its outputs there, and the block samples them next at
edge 13. The AXI inputs are timed at 40% of 2.24 ns against ``axi_clk``, and
``axi_phase`` at 40% of 1.12 ns against ``clk``. ``axi_clk`` stops while the
core is in reset, so the master must find the phase again after every core
reset.

Resets
------

Each reset is synchronized inside the block in its own clock domain, for
assertion and release alike, and that clock must run while the reset is low.
The minimum lengths are those of *Andradite-TMU interface*, Resets.

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Reset
     - Minimum length
     - Notes
   * - ``rst_n``
     - 8 cycles of ``clk``
     - Core. After release the context table is swept for 2,048 cycles, with
       ``in_ready`` low, and ``STATUS.table_ready`` is set at the end.
   * - ``axi_rst_n``
     - 8 cycles of ``clk``
     - AXI slave and registers. The core keeps running.
   * - ``trst_n``
     - 4 cycles of ``tck``
     - Test access port. A running memory BIST keeps running.

No port accepts a transfer while the logic behind it is in reset. The ready
and valid outputs of a port are low from the second edge of its clock after
its reset is asserted.

Payload bus
-----------

The 576-bit payload bus passes from ``bus_in`` on the west edge to
``bus_out`` on the east edge through exactly two register stages, so
``bus_out`` at edge n + 2 equals ``bus_in`` sampled at edge n. The stages
have no reset and keep passing data through every reset of the block. The
neighbors' share of the period is 615 ps on each side, given as the input
delay of ``bus_in`` and the output delay of ``bus_out``.

Test
----

Scan chains
~~~~~~~~~~~

The block has 107 chains, each with its own ``scan_in`` and ``scan_out`` bit,
and each inside one stagger group. No chain is longer than 350 flops.

.. list-table::
   :header-rows: 1
   :widths: 12 22 14 24 28

   * - Group
     - Logic
     - Chains
     - ``scan_in``, ``scan_out``
     - Shift clock
   * - g0
     - top
     - 27
     - bits 26:0
     - ``scan_clk``
   * - g1
     - ``u_engine0``
     - 20
     - bits 46:27
     - one step later
   * - g2
     - ``u_engine1``
     - 20
     - bits 66:47
     - two steps later
   * - g3
     - ``u_engine2``
     - 20
     - bits 86:67
     - three steps later
   * - g4
     - ``u_engine3``
     - 20
     - bits 106:87
     - four steps later

The chain description (``handoff/andradite_tmu_scan_chains.json``, written by
``make scan-description`` from the routed layouts) is a JSON file with one
entry per chain: its index, its ``scan_in`` and ``scan_out`` ports, its
stagger group and shift clock, its length in scan flops, its flops in shift
order from ``scan_in``, and its head and tail. For an engine chain the head
and tail are the top's plain flops with their clock and edge, and the entry
also names the engine instance and the engine's own chain. Top chains have
neither. The longest chain takes 304 shifts at the top's ports and 306 at an
engine's. A step of the stagger is about 410 ps at FF and about
800 ps at SS before the clock trees, but the test controller does not see it.
Every chain is shifted and strobed on the same ``scan_clk`` edges, with the
port timing of *Andradite-TMU interface*, Scan, because each engine chain
begins with a head flop and ends with a tail flop at the top that take up the
stagger. These two flops shift at capture pulses too, so an engine chain is
two flops longer at the ports than in the engine, and the first bit unloaded
from it after a capture is the last bit loaded.

Shift and capture
~~~~~~~~~~~~~~~~~

``test_mode`` and ``scan_en`` are held low in functional mode. A pattern runs
as follows:

1. With ``clk`` and ``scan_clk`` stopped low, set ``test_mode`` high.
2. With ``scan_clk`` stopped low for at least 10 ns, set ``scan_en`` high,
   and keep ``scan_clk`` low for at least 10 ns more.
3. Shift with ``scan_clk`` at 5 ns for the length of the longest chain.
4. Stop ``scan_clk`` low for at least 10 ns, set ``scan_en`` low, and wait at
   least 10 ns.
5. Give one capture pulse on ``scan_clk``. It reaches every group at once.
6. Stop ``scan_clk`` low and continue at step 2 to unload and load the next
   pattern.

``scan_en`` must change only while ``scan_clk`` is stopped low, and
``test_mode`` only while both ``clk`` and ``scan_clk`` are stopped low,
because the clock gates and multiplexers that they switch are glitch-free
only then. The 10 ns around a ``scan_en`` change let every pulse leave the
delay lines first, which takes up to about 3.9 ns at SS. The first shift
pulse after ``scan_en`` rises is already staggered.

Test access port and memory BIST
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Its
instructions (IDCODE, BYPASS, MBIST_CTRL and MBIST_STATUS) and the IDCODE
value are given in *Andradite-TMU interface*, Test access port. To test the
20 SRAM macros, keep ``clk`` running in functional mode, write MBIST_CTRL
with one bit per BIST controller (bits 3:0 for the engines, bit 4 for the
top), and read MBIST_STATUS until every done bit is set. A fail bit marks a
controller that found a fault.

Power
-----

The block's supply pins, VDD and VSS, are on M9. They expect bumps on a 50 um
grid over the whole block with VDD and VSS alternating, so the nearest bumps
of one rail are 70.7 um apart. Static IR drop is held to 3% of the supply per
rail at 1.25 times peak functional power, measured from the bumps, with 1.8%
at peak for the top level and 0.6% for the engines. The chip's own drop ahead
of the bumps is not included.

Peak power is measured by sign-off over the peak phase of the testbench's
workload run (``test=workload``), and the figures stand in
``build/signoff/andradite_tmu/report.json``. The drop in shift, with every
flop toggling at 50%, is reported by the IR script under ``make signoff``.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Edge
     - Ports
   * - West
     - ``in_valid``, ``in_ready``, ``in_data[127:0]``, ``bus_in[575:0]``
   * - East
     - ``cpl_valid``, ``cpl_ready``, ``cpl_data[159:0]``, ``bus_out[575:0]``
   * - South
     - ``clk``, ``rst_n``, ``axi_rst_n``, ``axi_phase``, the AXI4-Lite ports
       (``s_axi_*``), ``scan_clk``, ``test_mode``, ``scan_en``,
       ``scan_in[106:0]``, ``scan_out[106:0]``, ``tck``, ``tms``, ``tdi``,
       ``tdo``, ``trst_n``

Port budgets at the boundary are 500 ps of input delay on ``in_*``, 450 ps of
output delay on ``cpl_*``, 615 ps on each side of the payload bus, and 40% of
the clock period on the AXI, scan and TAP ports.
