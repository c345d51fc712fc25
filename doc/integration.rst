Andradite-TMU integration notes
===============================

Andradite-TMU is delivered as one hard block, ``andradite_tmu``, that contains
four hardened copies of the match engine ``tmu_engine``. The NIC takes one
block per port. It is built in ASAP7 for a core clock of 893 MHz (1.12 ns),
routes signals on M2 to M7 and carries power on M8 and M9. Ports and registers
are specified in *Andradite-TMU interface*, and the design in *Andradite-TMU
specification*. These notes collect what the chip team needs to place the
block, time it, feed it and test it.

Every measured figure below names the run it comes from. The record SRAMs,
the context table and the reorder buffer are fakeram macros with a typical
view only. Timing through them carries a 10% derate, and every figure that
rests on them is an estimate.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 18 22 18 20 22

   * - Level
     - Outline (um)
     - Signal layers
     - Supply pins
     - Core inset
   * - ``andradite_tmu``
     - 265.572 x 301.59 (80,093.9 um²)
     - M2 to M7
     - VDD, VSS on M9
     - 1.08 um on every side
   * - ``tmu_engine``
     - 138.402 x 56.70 (7,847.4 um²)
     - M2 to M6
     - VDD, VSS on M6
     - 1.08 um on every side

The outlines are set in each level's flow configuration and frozen with the
RTL. The abstract LEF (``LEVEL.lef``) obstructs every routing layer that a
level uses over its whole outline, so the chip routes nothing across the
block and no wire enters the outline. Route against it. The views also hold
``LEVEL_edge.lef``, the same abstract with the level's own metal (shapes as
``write_abstract_lef`` gives them at its default bloat) in place of the
obstruction within 0.5 um of each edge. Check the routed chip against that
one. Against the solid rectangle, the router's checker reads spacing
markers beside the pins that the merged layout does not have. The top's
own flow does the same with the engines (32 such markers on its layout,
none with the edge abstract).

The pin scripts pick the ports by name pattern from each level's pin-side
settings and hold them to their edge. The pin placer then puts them on the
flow's pin layers, M4 on the west and east edges and M5 on the south edge.
Positions along an edge come from the pin placer and are read from the
hand-off LEF. The north edge carries no pins.

.. list-table::
   :header-rows: 1
   :widths: 10 40 8 8 34

   * - Edge
     - Top-level ports
     - Pins
     - Layer
     - Position along the edge
   * - West
     - ``in_valid``, ``in_ready``, ``in_data[127:0]``, ``bus_in[575:0]``
     - 706
     - M4
     - bus bits level with their corridor (see Payload bus), ``in_*``
       between the bands of the first and second channels, level with the
       context table
   * - East
     - ``cpl_valid``, ``cpl_ready``, ``cpl_data[159:0]``, ``bus_out[575:0]``
     - 738
     - M4
     - the same bands as on the west edge, ``cpl_*`` level with the reorder
       buffer
   * - South
     - ``clk``, ``rst_n``, ``axi_rst_n``, ``axi_phase``, ``s_axi_*``,
       ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in[106:0]``,
       ``scan_out[106:0]``, ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - 340
     - M5
     - anywhere along the edge

Inside the top, the four engines stand in one column at x = 91.017 um, all in
R0, with their lower edges at y = 31.056, 98.592, 166.080 and 233.568 um
(``u_engine0`` to ``u_engine3``, the floorplan of the fifth route). The column's
west edge lies on an M3 track. The channels
between them are about 10.8 um high. The top routes over the engines on M7
only, and every east-west top net takes a channel, the south strip or the
north margin.

.. list-table::
   :header-rows: 1
   :widths: 10 42 8 8 32

   * - Edge
     - Engine ports
     - Pins
     - Layer
     - Seen from the top
   * - West
     - ``clk``, ``rst_n``, ``op_*``, ``ovf_*``, ``clm_*``, ``gnt_*``,
       ``prog_*``, ``mig_*``, ``mbist_*``, ``test_mode``, ``scan_en``,
       ``scan_in[19:0]``, ``scan_out[19:0]``
     - 602
     - M4
     - faces the west strip. ``clk`` is placed by script at the engine's
       mid-height (28.38 um above its lower edge), beside the stagger fence
       that drives it. The other pins may take adjacent M4 tracks.
   * - East
     - ``res_valid``, ``res_seq[6:0]``, ``res_data[127:0]``, ``res_ready``
     - 137
     - M4
     - faces the east strip and the result queues

The engine's supply pins are its M6 straps (0.288 um wide, 5.4 um pitch),
which run across its whole width. The top drops via stacks from its M7 straps
onto every crossing.

Views
-----

``make views`` collects each level's hand-off views in
``build/views/LEVEL/``, where ``LEVEL`` is ``andradite_tmu`` or
``tmu_engine``, after ``make signoff`` has built both levels and run
``signoff`` on them. Both levels' views come from their ECO, the flow variant
``eco``, which changes only the Vt of a few cells on the routed layout.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - View
     - Written by
     - File
   * - GDS
     - final stage of the flow after the ECO
     - ``LEVEL.gds``
   * - LEF abstract
     - written from the final database
     - ``LEVEL.lef`` (for routing), ``LEVEL_edge.lef`` (for checking)
   * - Liberty, one per corner
     - timing model of the final database on sign-off's parasitics of that
       corner, one corner per session, with ideally driven inputs and the
       built tree's latency
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
   * - Netlist
     - sign-off's export of the final layout
     - ``LEVEL.v``
   * - SPEF, one per corner
     - sign-off's extraction
     - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
   * - SDC, one per mode and corner
     - ``flow/common/views_sdc.tcl``: the project's constraints read on the
       final layout, written out with every port budget as a number against
       its clock at that corner
     - ``LEVEL_MODE_SS.sdc``, ``LEVEL_MODE_TT.sdc``, ``LEVEL_MODE_FF.sdc``
       for the modes ``func``, ``shift``, ``capture`` and ``mbist``
   * - Scan chain description
     - ``scripts/write_scan_chains.tcl`` on the routed database
       (``make scan-description``), kept in ``handoff/``
     - ``LEVEL_scan_chains.json``
   * - Load report
     - ``scripts/views_load.tcl``, which reads only the folder, the kit's
       Liberty and the fakeram Liberty of the platform
     - ``load_report.txt``

The SDCs in ``constraints/`` source a file of the sign-off tool and count
port budgets from the registers' mean clock arrival; the hand-off SDCs need
nothing outside the views. Each is checked against the sourced form on the
same layout at SS and FF, and ``make views`` fails if any port's worst setup
or hold differs by more than 1 ps. ``make views-bad`` shows the load test
failing on a Liberty cut short and on an SDC that names a missing pin.

The kit's clock-gate cells carry a condition on their clock arc that OpenSTA
reads as passing no rising edge when the enable is held at 1. The project
reads them with that condition removed, as sign-off does, and chip timing
must do the same, or the registers behind the stagger's gates lose their
clock in shift. The Liberty views list VDD and VSS as inputs.

Because the Liberty models carry the tree's latency, chip timing sees the
block's insertion delay without a separate figure.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - Clock
     - Period
     - Source
     - Ports timed against it
   * - ``clk``
     - 1.12 ns
     - port, from the chip
     - ``in_*``, ``cpl_*``, ``bus_*``, ``axi_phase``
   * - ``axi_clk``
     - 2.24 ns
     - inside the block, ``clk`` divided by two in a clock gate
     - ``s_axi_*``
   * - ``scan_clk``
     - 5.0 ns
     - port, from the chip test controller, asynchronous to ``clk``, 50% duty
       cycle
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``, and every other
       port in shift and capture
   * - ``tck``
     - 5.0 ns
     - port, from the chip's test access controller
     - ``tms``, ``tdi``, ``tdo``

The constraints give every clock 35 ps of setup and 8 ps of hold uncertainty.
The budgets of each port are listed under Port budgets.

``axi_clk`` keeps every second ``clk`` pulse and is high for the first half
of every second ``clk`` cycle. The AXI master is clocked by ``clk`` and
must drive and sample the AXI ports only at the ``clk`` edges that end a
cycle in which ``axi_phase`` is high, because only those are ``axi_clk``
edges. For example, if ``axi_phase`` is high in the cycle between edges 10
and 11, the master samples ``s_axi_awready`` at edge 11 and changes its
outputs there, and the block samples them next at edge 13. ``axi_clk``, and
with it ``axi_phase``, stops while the AXI reset is in effect and keeps
running through a core reset. The master must find the phase again after
every AXI reset.

``scan_clk`` clocks nothing in functional mode. ``trst_n`` acts without
``tck``, and its release is timed against ``tck`` like ``tms``.

Resets
------

``rst_n`` and ``axi_rst_n`` are synchronized inside the block on ``clk``,
for assertion and release alike, and ``clk`` must run while either is low.
``trst_n`` resets the TAP asynchronously, with or without ``tck``, and may
rise from 0 to 2.0 ns after a rising edge of ``tck`` or while ``tck`` is
stopped. The minimum lengths are those of *Andradite-TMU interface*, Resets.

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
     - 1 ns
     - Test access port, with or without ``tck``. A running memory BIST
       keeps running.

No port accepts a transfer while the logic behind it is in reset.
``in_ready`` and ``cpl_valid`` are low from the second ``clk`` edge after
``rst_n`` is asserted. After ``axi_rst_n`` is asserted, ``axi_clk`` has no
edge after the third ``clk`` edge, and the AXI ready and valid outputs are low
from the third. After release, ``axi_clk`` restarts on the fourth ``clk``
edge, and the AXI logic leaves reset on that edge. The reset synchronizers are forced inactive while ``test_mode`` is
high.

Port budgets
------------

Each port's budget is the part of the period left to the logic outside the
block. The maximum applies to setup. A minimum of 0 means that an input may
change at the clock edge and that an output holds until the edge. Budgets
count from the clock's mean arrival at the block's registers, except those
marked "at the port", which count from the edge at the ``scan_clk`` port.
The figures are those of ``constraints/andradite_tmu/``, and the ``mbist``
mode takes the functional constraints unchanged.

.. list-table::
   :header-rows: 1
   :widths: 34 16 8 26 16

   * - Ports
     - Maximum
     - Minimum
     - Clock
     - Modes
   * - ``in_valid``, ``in_data`` (in), ``in_ready`` (out)
     - 500 ps
     - 0
     - ``clk``
     - func, mbist
   * - ``cpl_ready`` (in), ``cpl_valid``, ``cpl_data`` (out)
     - 450 ps
     - 0
     - ``clk``
     - func, mbist
   * - ``bus_in`` (in), ``bus_out`` (out)
     - 615 ps
     - 0
     - ``clk``
     - func, mbist
   * - ``s_axi_*`` (in and out)
     - 896 ps (40% of 2.24 ns)
     - 0
     - ``axi_clk``
     - func, mbist
   * - ``axi_phase`` (out)
     - 448 ps (40% of 1.12 ns)
     - 0
     - ``clk``
     - func, mbist
   * - ``scan_in``, ``scan_en``, ``test_mode`` (in), ``scan_out`` (out)
     - 2.0 ns
     - 0
     - ``scan_clk`` at the port
     - func, mbist
   * - ``scan_in`` (in), ``scan_out`` (out)
     - 2.0 ns
     - 0
     - ``scan_clk`` at the port
     - shift
   * - every other port except the TAP's
     - 2.0 ns
     - 0
     - ``scan_clk`` of the top's group (g0)
     - shift
   * - every port except the TAP's
     - 2.0 ns
     - 0
     - ``scan_clk``
     - capture
   * - ``tms``, ``tdi``, ``trst_n`` (in), ``tdo`` (out)
     - 2.0 ns
     - 0
     - ``tck``
     - every mode
   * - ``rst_n``, ``axi_rst_n`` (in)
     - none
     - none
     - asynchronous, bounded to 1.12 ns into their synchronizers
     - func, mbist
In shift and capture the core and AXI resets are bounded to 5 ns, and ``test_mode`` and
``scan_en`` are constant. ``tdo`` is launched on the falling edge of ``tck``
and strobed on the rising one.

Payload bus
-----------

The 576-bit payload bus passes from ``bus_in`` on the west edge to
``bus_out`` on the east edge through exactly two register stages, so
``bus_out`` at edge n + 2 equals ``bus_in`` sampled at edge n. The stages
have no reset and keep passing data through every reset of the block. In
shift and capture their 1,152 flops are part of the top's scan chains, so
``bus_out`` then carries scan data.

Stage A (``u_bus.stage_a``) sits just west of the engine column and stage B
(``u_bus.bus_out``, which drives the ports) just east of it, each in a fence
14 um wide at the mouth of the bit's corridor. The stage A fences span
x = 75.006 to 88.992 um and the stage B fences x = 231.444 to 245.430 um. The
pin script finds each corridor from the placed engines and holds its bits to
a band on each edge, within 8 um of the corridor's middle (15.4 um for the
south strip's 192 bits). The fences below are those of the fifth route's
floorplan.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Corridor
     - Bits
     - Fence height (y, um)
   * - south strip
     - 0 to 191
     - 1.08 to 29.16
   * - channel 0
     - 192 to 287
     - 87.75 to 98.55
   * - channel 1
     - 288 to 383
     - 155.25 to 166.05
   * - channel 2
     - 384 to 479
     - 222.75 to 233.55
   * - north margin
     - 480 to 575
     - 292.14 to 300.51

The wire from ``bus_in`` to stage A crosses the 75 um of the west strip, and
the wire from stage B to ``bus_out`` the 20 um east of the fence, each in the
period left by the 615 ps budget.

Power
-----

The block's supply pins are VDD and VSS on M9, as straps 1.6 um wide at a
pitch of 6.4 um, one of each net per pitch, over the whole outline. M8
carries straps of the same size beneath them.

The block assumes bumps on a 50 um grid, the first one VDD at (25, 25) um
from its lower-left corner, with VDD and VSS alternating in both directions.
Over the outline that gives five columns (x = 25 to 225 um) and six rows
(y = 25 to 275 um), 15 bumps of each net, and the nearest bumps of one net
are 70.7 um apart on the diagonal. The IR checks feed each bump through a
20 um pad at points on the M9 straps of its own net
(``signoff/andradite_tmu.bumps.toml``, written by
``scripts/bump_sources.py`` from the final DEF). If the chip's bumps sit
differently over the block, the IR figures below do not hold and the checks
must be run again with the chip's positions.

Static IR drop is held to 3% of the supply per rail at 1.25 times peak
functional power, and in shift with every flop toggling at 50%. Drops add up
over the levels, and the limit is shared out at peak.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Level
     - Share at peak
     - At 0.7 V
     - Measured from
   * - ``tmu_engine``
     - 0.6%
     - 4.2 mV
     - its M6 pins
   * - ``andradite_tmu``
     - 1.8%
     - 12.6 mV
     - the bumps

The chip's own drop ahead of the bumps is not included.

Peak power is taken over the peak phase of the testbench's workload run
(``test=workload``, 4,007 to 6,595 ns). Sign-off counts each SRAM at its
view's own Liberty power. On the engine it counted 17.18 mW, 2.53 mW of it
for each ``fakeram_32x46``, and measured 0.37% on each rail against the
0.6% share (run record *Engine*, section *Clean rebuild under the changed
limits*). On the top's fourth full route with its ECO (run record *Top*,
section *Repaired RTL, fourth full route*) it counted 102.0 mW with each
engine at its own 17.18 mW, and measured 1.46% on VDD (at ``u_engine1``)
and 1.72% on VSS (at the reorder buffer's second register file) against
the top's 1.8% share. The project's own IR check
(``make check-ir``, ``checks/ir.py``) sums both levels and covers shift. It
takes 0.5, 1.0 and 1.8 mW for each 32x46, 128x64 and 2048x39 macro in place
of the views' own Liberty power, and its figures are estimates.

On the engine alone (run record *Engine, third route*, grid of f259a4e, RTL
of 2a71212), with the gate-level workload's activity, the own check reads:

.. list-table::
   :header-rows: 1
   :widths: 30 20 15 15 20

   * - Mode
     - Power per engine
     - VDD drop
     - VSS drop
     - Share
   * - func, at peak
     - 9.09 mW
     - 0.370%
     - 0.370%
     - 0.6%
   * - shift, flops at 50%
     - 8.16 mW
     - 0.250%
     - 0.320%
     - 0.6%

On the top's fourth full route with its ECO (run record *Top*, section
*Repaired RTL, fourth full route*), the same check reads for the whole
block, both levels summed:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Mode
     - VDD drop
     - VSS drop
     - Limit
   * - func, at 1.25 times peak
     - 1.44%
     - 1.44%
     - 3%
   * - shift, flops at 50%
     - 0.93%
     - 0.99%
     - 3%

The bumps are taken as in ``signoff/andradite_tmu.bumps.toml``, written by
``scripts/bump_sources.py``.

The memory BIST mode was not analysed for power or IR drop.

Clock at the pins
-----------------

Each engine's clock pin is fed through the top's stagger multiplexer for
that engine. On the engine's own sign-off run (run record *Engine, third
route*), the registers' mean clock arrival behind the engine's ``clk`` pin is
274 ps at SS, 207 ps at TT and 171 ps at FF, and ``signoff`` reports a clock
skew of 81 ps and a port-register skew of 52 ps.

The top's tree is levelled at about 570 ps at SS from the ``clk`` pin to the
engines' registers and the top's register groups, and after routing the ECO
levels the four engines' clock pins once more. On the fourth full route
with its ECO the port registers on ``clk`` of both levels arrive between
572.9 and 661.5 ps at SS, 88.6 ps apart, and 79.7 ps apart at FF, against
the 100 ps that the specification allows, read flat by ``make
check-flat-timing`` (run record *Top*, section *Repaired RTL, fourth full
route*). In capture, the ECO puts two or three buffers between each
engine's direct clock gate and its group's OR, so that the engines' outputs
keep their hold into the top at FF and the paths into the engines keep
theirs at SS. Shift and func do not pass through these buffers. The core
reset reaches ``u_engine0`` and ``u_engine1`` from a buffer of the ECO at
the engines' west edge, fed from the synchronizer's end of the reset tree.

Test
----

Scan chains
~~~~~~~~~~~

The block has 107 chains, each with its own ``scan_in`` and ``scan_out`` bit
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
     - one delay line later
   * - g2
     - ``u_engine1``
     - 20
     - bits 66:47
     - two lines later
   * - g3
     - ``u_engine2``
     - 20
     - bits 86:67
     - three lines later
   * - g4
     - ``u_engine3``
     - 20
     - bits 106:87
     - four lines later

The top synthesizes to 8,194 scan flops and each engine to 6,072, which gives
303 or 304 scan flops a chain. An engine chain also passes a head and a tail
flop at the top and is two shifts longer at the ports. A load or
unload therefore takes 306 shifts, and shorter chains are padded at the
start. On the final netlists of the fourth full route the chains check
passes on these lengths (run record *Top*, section *Repaired RTL, fourth
full route*).

The chain description (``handoff/andradite_tmu_scan_chains.json``, written
by ``make scan-description`` from the routed layouts) is a JSON file with
one entry per chain. The top's own chains come first, under ``chains``.
Each entry gives the chain's index, its ``scan_in`` and ``scan_out`` ports,
its stagger group and shift clock, its length in scan flops and its flops in
shift order from ``scan_in``. The engine chains follow under
``block_chains``. Each of them also names the engine instance and the
engine's own chain, and gives its head and tail flop with clock and active
edge in fields of their own (the length and the flop list leave them out).
The description in ``handoff/`` is that of the engine's third route and the
top's fourth full route.

Shift and capture
~~~~~~~~~~~~~~~~~

The chip test controller shifts and strobes all 107 chains on the same
``scan_clk`` edges, at 5 ns with a 50% duty cycle. The block takes up its own
stagger, because each engine chain starts with a head flop on the falling
edge of the group ahead and ends with a tail flop on the top's rising edge.
The duty cycle matters for that reason, since the head-to-engine hop holds
only while ``scan_clk`` is high for longer than one stagger step.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Port
     - Timing against a rising edge of ``scan_clk`` at the port
   * - ``scan_in``
     - may change from 0 to 2.0 ns after the edge
   * - ``scan_out``
     - changes after the edge and is valid from 2.0 ns before the next edge
       until that edge
   * - ``scan_en``
     - changes only after ``scan_clk`` has been stopped low for at least
       10 ns, and ``scan_clk`` then stays low for at least 10 ns more
   * - ``test_mode``
     - changes only while ``clk`` and ``scan_clk`` are both stopped low

In capture nothing is staggered, and the scan ports keep the same budgets
against ``scan_clk`` at the port. ``scan_in`` need not be held across the
capture pulse. It may change at any time after the capture edge, as long as
the first bit of the next load is settled 3.0 ns before the first shift edge,
as in shift. ``test_mode`` and ``scan_en`` are held low in functional mode. A
pattern runs as follows:

1. With ``clk`` and ``scan_clk`` stopped low, set ``test_mode`` high.
2. With ``scan_clk`` stopped low for at least 10 ns, set ``scan_en`` high,
   and keep ``scan_clk`` low for at least 10 ns more.
3. Shift 306 pulses of ``scan_clk`` at 5 ns.
4. Stop ``scan_clk`` low for at least 10 ns, set ``scan_en`` low, and wait at
   least 10 ns.
5. Give one capture pulse on ``scan_clk``, high for 2.5 ns. It reaches every
   group at once.
6. Stop ``scan_clk`` low and continue at step 2 to unload this pattern and
   load the next.

The 10 ns around a ``scan_en`` change let every pulse leave the delay lines
first, which takes up to about 3.9 ns at SS. Otherwise a gate that switches
while a pulse is still in its line adds or drops an edge. The first shift
pulse after ``scan_en`` rises is already staggered.

The head and tail flops have no capture function and move one place at every
pulse, the capture pulse included. For an engine chain of N scan flops, the
tester shifts N + 2 bits in. The first bit shifted in sits in the tail and
the last in the head, and neither reaches an engine flop. On unload, the first
bit out is the value loaded into the engine's last flop (the second bit
shifted in), not a captured one.
The next N bits are the captured values from the last flop to the first, and
the last bit out is whatever the head took at the capture pulse. A top chain
of N flops unloads its N captured values, last flop first.

That last bit of an engine chain is a don't-care, and the tester must mask
it. The head takes ``scan_in`` on the falling edge of the capture pulse,
behind the hold delay cells that the later groups need in shift (up to about
1.7 ns at SS), and can catch a bit in transition. The bit is never captured,
because ``scan_en`` is high all the while it moves down the chain. The N + 2
shifts of the unload push it out through the tail, and no flop holds it once
the next load is done. The capture constraints therefore drop the setup check
from ``scan_in`` into the heads and keep the hold check. The shift simulation
drives ``scan_in`` unknown from the capture edge until the next load. After
each load it checks that no head, tail or scan flop is left with an earlier
bit, and compares every scan flop with the bits shifted in.

The five groups shift one delay line apart, to limit the package di/dt. A
line of 24 ``BUFx4`` cells delays a rising edge by about 410 ps at FF and
800 ps at SS, and the requirement is at least 200 ps between adjacent groups
at FF. The offsets are measured by ``make check-stagger`` from the latest
register clock arrival of one group to the earliest of the next, and are
handed over in ``handoff/stagger_offsets.txt``. On the fourth full route
with its ECO (run record *Top*, section *Repaired RTL, fourth full route*)
they are:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - FF
     - SS
   * - top to ``u_engine0``
     - 259 ps
     - 598 ps
   * - ``u_engine0`` to ``u_engine1``
     - 289 ps
     - 590 ps
   * - ``u_engine1`` to ``u_engine2``
     - 290 ps
     - 590 ps
   * - ``u_engine2`` to ``u_engine3``
     - 281 ps
     - 562 ps

Test access port and memory BIST
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction
register. It samples ``tms`` and ``tdi`` on the rising edge of ``tck`` and
changes ``tdo`` on the falling edge. It has no boundary-scan register, and
``tdo`` is driven low outside Shift-IR and Shift-DR rather than left
floating, so it cannot share a wire with another TAP's output.

.. list-table::
   :header-rows: 1
   :widths: 20 10 14 56

   * - Instruction
     - Code
     - Register
     - Contents
   * - IDCODE
     - 0x1
     - 32 bits
     - 0x1A7D0001, the instruction after a TAP reset
   * - MBIST_CTRL
     - 0x8
     - 5 bits
     - bit k starts the BIST of engine k, bit 4 that of the top
   * - MBIST_STATUS
     - 0x9
     - 10 bits
     - bits 4:0 done, bits 9:5 fail, in the same order
   * - BYPASS
     - 0xF
     - 1 bit
     - also selected by every other code

Each engine has one March C- controller that tests its four
``fakeram_32x46`` together. The top has one controller with two groups that
start together, one for the two ``fakeram7_2048x39`` of the context table and
one for the two ``fakeregfile_128x64`` of the reorder buffer. The BIST runs
in ``mbist`` mode, which is functional mode (``test_mode`` and ``scan_en``
low) with ``clk`` running and ``rst_n`` released. Because it overwrites the
context table, the reorder buffer and the records, the block must be idle
(``in_valid`` low) while it runs and must get a core reset before it carries
traffic again. The BIST simulation starts it once the table sweep after reset
has ended.

From Run-Test/Idle, with TMS and TDI changed on the falling edge of ``tck``,
a full run takes these sequences. TDI bits are shifted least significant bit
first, and a dash is a don't-care.

.. list-table::
   :header-rows: 1
   :widths: 22 30 30 18

   * - Step
     - TMS
     - TDI
     - ``tck`` cycles
   * - Load MBIST_CTRL
     - 1 1 0 0 0 0 0 1 1 0
     - \- \- \- \- 0 0 0 1 \- \-
     - 10
   * - Write all five start bits
     - 1 0 0 0 0 0 0 1 1 0
     - \- \- \- 1 1 1 1 1 \- \-
     - 10
   * - Wait in Run-Test/Idle
     - 0
     - \-
     - at least 9,200 (46 us)
   * - Load MBIST_STATUS
     - 1 1 0 0 0 0 0 1 1 0
     - \- \- \- \- 1 0 0 1 \- \-
     - 10
   * - Read MBIST_STATUS
     - 1 0 0 0 0 0 0 0 0 0 0 0 1 1 0
     - \-
     - 15

During an instruction load, ``tdo`` returns 1, 0, 0, 0 in cycles 5 to 8. In
the status read, ``tdo`` at the rising edges of cycles 4 to 13 gives status
bits 0 to 9, the five done bits first. A set fail bit marks a controller that
found a fault. The start bits change on the falling edge of ``tck`` in
Update-DR.

A controller starts on a rising edge of its start bit. MBIST_CTRL must
therefore be written with 0 before the next run, and a TAP reset also clears
it. Clearing the bit or resetting the TAP does not stop a running BIST. Done
and fail hold until the next start or a core reset.

March C- has six elements (⇑w0, ⇑r0w1, ⇑r1w0, ⇓r0w1, ⇓r1w0, ⇑r0), which
make 10 accesses per word. The controllers run it on a solid and then on a
checkerboard background, one access per ``clk`` cycle without a gap, which
keeps them busy for 20 cycles per word. Done is set one cycle after the last
read, when its check ends, and the top registers the combined done of its
two groups once more. The start bit passes a two-flop synchronizer and
an edge detector, so a controller starts on the third ``clk`` edge after the
update.

.. list-table::
   :header-rows: 1
   :widths: 28 10 14 18 16 14

   * - Controller
     - Words
     - Busy (cycles)
     - Start edge to done
     - Update to done
     - At 893 MHz
   * - engine k (bit k)
     - 32
     - 640
     - 641
     - 644
     - 0.72 us
   * - top, reorder buffer group
     - 128
     - 2,560
     - 2,561
     - \-
     - \-
   * - top, context-table group
     - 2,048
     - 40,960
     - 40,961
     - \-
     - \-
   * - top (bit 4)
     - \-
     - 40,960
     - 40,962
     - 40,965
     - 45.9 us

Written together, the five start bits start all controllers in the same
cycle, give or take one cycle of synchronizer skew, and the controllers run in
parallel. A full run therefore lasts as long as the top's context-table
group, 40,965 ``clk`` cycles or 45.9 us from the update, plus two ``tck``
cycles for the status synchronizers and about 0.25 us of TAP sequences. The
top's BIST holds ``in_ready`` low while it runs, and the engines' BIST does
not. We checked the counts on the RTL in the BIST simulation through the TAP
at 1.12 ns (``checks/bist_sim.py``, which passes), rebuilt once with a monitor
on the controllers. The engines' controllers and the top's two groups were
busy for exactly 640, 2,560 and 40,960 cycles, and the top's done rose 40,962
cycles after its start edge.

What is not signed off
----------------------

The block is not signed off. The layout of record is the repaired top's
fourth full route with its ECO, built by ``make signoff`` from a clean
checkout of 642c166, on the engine's third route. Its ``signoff run
--record`` passed every check but one, among them setup at SS (+5.2 ps),
hold at FF in every mode (+1.1 ps in capture), slew and capacitance,
routing, DRC, LVS, power and static IR drop. The open check is the sdc
check's scan-port budgets in shift. Signoff counts each scan port's budget
from the clock of its stagger group, up to 2.8 ns after the ``scan_clk``
port edge at SS, where the constraints time every scan port 0 to 2 ns
against ``scan_clk`` at the port, as above. That row is a fault of the
tool, and the slack check and the flat timing check, which time the ports
at the port, stand in for it.

Timing across both levels, read flat by ``make check-flat-timing``, misses
setup at SS in func and mbist by 36.2 ps at ``u_engine3``'s
``prog_epoch[2]`` register. The path crosses the die on one top buffer
whose long wire ends at the engine's input hold cell, and the engine's
view, timed at the pin, does not show the slew that reaches that cell.
Every other mode and corner is met flat. The README and
``signoff/pending`` list each open item with its figure.
