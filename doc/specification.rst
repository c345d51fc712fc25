Andradite-TMU specification
===========================

Andradite-TMU is the receive tag-matching unit of one port of the NIC. Every
cycle it can take one header or post from the parser and the host command
engine, find the oldest matching entry among the posted receives or the
unexpected messages, and hand one completion per operation to the DMA engine
in the order the operations came in. The top level ``andradite_tmu`` hashes
each context through a 4,096-entry context table to one of four identical
match engines (``tmu_engine``, instances ``u_engine0`` to ``u_engine3``),
settles competing claims on broadcast receives in an epoch-ordered arbiter,
and merges the engines' results through a reorder buffer. The core clock is
893 MHz (1.12 ns) in ASAP7.

What can be seen at the ports and registers is specified in *Andradite-TMU
interface*, and the engine's ports and its protocol with the top in
*Match-engine partition*. This page explains how the design meets them, and
derives its sizes and budgets. The claim, broadcast and migration rules are
model-checked, and *Protocol models* describes the models and what they
found.

Operation and ordering
----------------------

An operation is a header (a message has arrived) or a post (the host has
posted a receive). Both carry a key of context (12 bits), source (20) and tag
(32), and a 28-bit record. A post can also carry the wildcards ``any_src``,
``any_tag`` and ``any_ctx``. A header searches the posted receives and a post
searches the unexpected messages. The block must behave exactly as if it took
the operations one at a time in the order they were accepted, and the
reference model of the testbench implements that sequential rule (*Andradite-TMU
interface*, Matching).

Each context belongs to exactly one engine, so all ordering inside a context
is local to one engine. An engine keeps a posted list and an unexpected list
of ``ENTRIES`` entries each, shared by all its contexts, and orders each list
by an age matrix. The only state shared between engines is the set of copies
of broadcast posts, and the claim protocol below keeps those consistent.

For example, a post P (context 7, source 3, tag 5) followed in the next cycle
by a header H with the same key gives two completions: P is queued, and H is
matched with P's record. If H came first, H would be queued and P would take
it.

``ENTRIES`` is a parameter of ``tmu_engine`` with no override at the
instances (``tmu_pkg::LIST_ENTRIES``). It sets the capacity of the lists, not
the throughput, and it is 20.

The value was chosen from the first synthesis. At 24 entries the engine
synthesized to 28,987 cells, and a generic synthesis at 16, 20 and 24 entries
gave 21,446, 26,110 and 31,249 cells, about 1,200 cells an entry. Twenty
entries came nearest to the plan's 27,000 cells per engine and 126,000 in
all.

Cell counts
~~~~~~~~~~~

The plan estimated about 27,000 cells per engine and 18,000 at the top, or
126,000 in all. That was an estimate made before the RTL existed, and the
measured counts below are the size of the design. The synthesized logic of
the whole block comes to 128,251 cells, within 2% of the plan, but the
engines came out under their share and the top well over its own. Layout
then adds hold cells, taps, repair buffers and the clock tree at both
levels. ``ENTRIES`` stays 20.

.. list-table::
   :header-rows: 1
   :widths: 28 12 10 10 10 10 12

   * - Level and stage
     - Synthesis
     - Repair
     - Clock tree
     - Hold
     - Taps
     - Total
   * - Engine, netlist
     - 24,899
     - 0
     - 0
     - 0
     - 0
     - 24,899
   * - Engine, placement
     - 22,836
     - 1,919
     - 0
     - 0
     - 1,249
     - 26,004
   * - Engine, final
     - 22,876
     - 1,921
     - 955
     - 5,752
     - 1,249
     - 32,753
   * - Top, netlist
     - 28,655
     - 0
     - 0
     - 0
     - 0
     - 28,655
   * - Top, placement
     - 29,538
     - 3,683
     - 0
     - 146
     - 9,018
     - 42,385
   * - Top, final
     - 29,552
     - 4,002
     - 1,664
     - 4,560
     - 9,018
     - 48,796
   * - Block, netlist (four engines and the top)
     - 128,251
     - 0
     - 0
     - 0
     - 0
     - 128,251
   * - Block, final (four engines and the top)
     - 121,056
     - 11,686
     - 5,484
     - 27,568
     - 14,014
     - 179,808

The netlist rows are the flow's flat synthesis of the current RTL, with the
macros left out. The other rows count the layouts of record with
``scripts/cell_counts.tcl``, which sorts cells by the names that the flow
gives them and leaves fill and macros out. They are the engine's third
route and the repaired top's fifth full route, each after its ECO (the
top's with the insert step of its capture clock buffers, slew buffer,
engine input buffers and delay cells).

Without taps the final layouts hold 165,794 cells against the plan's
126,000, and most of the difference is hold repair. On the second route
5,326 of the engine's 5,765 hold cells lay on scan links. Such a path runs
from one flop straight to the SI pin of the next and has almost no delay,
so hold at the fast corner, with the engine's 20 ps margin, is met there
with delay cells. At the top, 1,026 of the second route's 2,691 hold cells
were on scan links and the rest on functional paths. The top's later routes
repair hold in every mode's own constraints after global routing, which
took its hold cells to 4,207 on the fifth full route, and the ECO's
delay cells for capture hold from the ports and for hold across the
hierarchy to 4,560. Note that the engine is placed by timing and removes the
2,068 buffers of its netlist first, so its synthesis column lies below the
netlist and repair adds buffers of its own. The top is placed by wirelength
and keeps them.

The top's own logic synthesizes to 28,655 cells and 8,459 flops, which is
10,655 cells over its 18,000. The plan gives no split of the 18,000 by unit,
so the table shows where the cells are and what makes each unit large,
rather than which unit took the difference. It comes from a synthesis of the
top with its hierarchy kept, which gives 30,068 cells and 8,462 flops. That
is 4.9% more cells than the flat netlist, mostly inverters and buffers at
unit boundaries that a flat synthesis merges into the logic around them.

.. list-table::
   :header-rows: 1
   :widths: 26 10 10 54

   * - Unit
     - Cells
     - Flops
     - Content
   * - Result queues (``u_reorder``, four)
     - 7,900
     - 4,320
     - eight entries of 133 bits per engine in flops, a clock gate per entry
       and a one-hot read multiplexer
   * - Claim arbiter (``u_arbiter``)
     - 6,883
     - 716
     - the oldest of nine unresolved epochs found in one cycle by comparing
       every pair (72 compares), the claims and the pending broadcast post
       checked against it, and the 24-bit post epoch of each of the 20
       broadcast ids
   * - Reorder buffer (rest of ``u_reorder``)
     - 4,339
     - 628
     - the write arbiter of the four queues, valid and broadcast flags for
       128 slots, the 160-bit completion register, the 32-bit counters, and
       the wrappers and BIST multiplexers of the two register files
   * - Payload bus (``u_bus``)
     - 2,304
     - 1,152
     - two stages of 576 flops and an inverter behind each flop
   * - Input stage (``u_input``)
     - 1,464
     - 298
     - input register and skid entry, sequence and epoch counters, the
       128-operation window
   * - Migration (``u_migrate``)
     - 1,397
     - 238
     - the beat register into the destination engine, with its select
       copied for each slice, and the room checks
   * - Overflow marks (``u_marks``)
     - 1,218
     - 236
     - a queue of overflowed contexts per engine and the drain tracking of
       each mark
   * - Registers (``u_axi``, ``u_control``)
     - 1,596
     - 250
     - AXI4-Lite slave, command hand-over to the core, ``STATUS``
   * - Dispatch (``u_dispatch``)
     - 1,084
     - 284
     - the stage 2 register, the ``op_*`` register with a valid per engine,
       and the engines' credits
   * - Context table (``u_table``)
     - 391
     - 18
     - bank select, the clearing sweep, and the SRAM wrappers with their
       BIST multiplexers
   * - Test (``u_tap``, ``u_mbist``, ``u_stagger``, chain heads and tails)
     - 1,389
     - 281
     - TAP, the top's two BIST controllers, four delay lines of 24 cells,
       and the 160 plain flops that take each engine chain in and out
   * - Clock divider and synchronizers (resets, BIST start and status)
     - 103
     - 41
     -
   * - Total
     - 30,068
     - 8,462
     -

The flops that synthesis may use in ASAP7 (``DFFHQNx1``) have only an
inverted output, so an inverter follows every flop whose output cannot be
folded into the next gate. The top's flat netlist has 2,808 inverters, and
about 1,150 of them sit behind the bus flops. Scan insertion replaces each
flop by one ``SDFH`` flop and adds no cells, but its chain links take hold
cells in layout, as above.

In layout the top adds 3,683 repair buffers and 9,018 taps at placement, and
then 1,664 clock tree cells and 4,560 hold cells (fifth full route, after its ECO). Its die is sized by the
engine column, the SRAMs and the wiring rather than by its cells. The rows
outside the engines and SRAMs cover about 34,800 um², and the logic fills
16% of them at placement. Taps go into every row whether it holds logic or not, so
they are a fifth of the top's final count.

The same hierarchical synthesis of the engine gives 27,174 cells, 9.1% over
the flat 24,899, again mostly inverters at unit boundaries, and 6,072 flops
in both. The posted and unexpected lists take 7,748 and 7,564 cells (2,150
and 1,990 flops, each with an age matrix of 190 flops and about 1,390
cells). The pipeline in ``tmu_engine`` itself takes 7,227 cells and 1,306
flops, the input buffer 3,168 and 536, the overflow set 648 and 73, and the
record SRAM wrappers with their BIST controller 817 and 17.

Pipeline
--------

A header is accepted at cycle 1 and its completion leaves at cycle 12. The
limit is 14 cycles, and the two spare cycles are kept for a repeater stage
that closure may need.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Cycle
     - Where
     - Work
   * - 1
     - top, west
     - Input register. The 32-bit sequence number and the 24-bit epoch are
       assigned, and the reorder buffer slot is ``sequence[6:0]``.
   * - 2
     - top, west
     - Context table read, one bank selected by ``ctx[0]``.
   * - 3
     - top, west
     - Engine select, software-mode check, per-engine dispatch queue.
   * - 4
     - engine
     - Input register (the head of the engine's four-entry input buffer).
   * - 5
     - engine
     - Compare of the key with every entry of one list, giving a match vector.
   * - 6
     - engine
     - Oldest match by the age matrix. A claim or a broadcast report leaves
       from a boundary register.
   * - 7
     - engine
     - List update, and the record SRAM read (match) or write (insert).
       Arbitration at the top.
   * - 8
     - engine
     - Record data, result formatted, grant applied, result register.
   * - 9
     - top, east
     - Result queue of the engine.
   * - 10
     - top, east
     - Reorder buffer write.
   * - 11
     - top, east
     - Reorder buffer read of the head entry.
   * - 12
     - top, east
     - Completion register.

Each engine takes one operation a cycle. Operations that follow each other in
one engine see each other's updates through a two-deep forward into compare
and select. The entries that the operations in cycles 6 and 7 will remove are
masked, and the keys that they will insert are compared as the youngest
entries of their list. An operation held at compare computes its match vector
again when it is released. With an interlock in place of the forward, traffic
on one context would run at one operation in three cycles.

The top sends an operation to an engine only while it holds one of the
engine's four credits, and the engine returns a credit when an operation
leaves its input buffer. An engine lets an operation into compare only while
``res_ready`` says that its result queue has room, so a result never waits
inside the engine. The top takes no new operation while 128 are in flight,
which is the depth of the reorder buffer.

Claims and the arbiter
----------------------

A header whose oldest match in its engine is a broadcast copy must win that
copy against the other engines before it may use it. The steps are these:

1. The engine sends a claim (broadcast id, the copy's stored post epoch, the
   header's epoch) from its boundary register in cycle 6. The record read of
   the copy goes ahead in parallel.
2. Every cycle each engine reports in ``prog_epoch`` the oldest epoch among
   its unresolved operations, and the top adds the heads of its dispatch
   queues and its own software claim. The software claim takes one input
   cycle of its own, with ``in_ready`` low, and the next epoch, so no
   operation shares its epoch and it is never granted in the same cycle as a
   header's claim. It takes no sequence number, because it gives no
   completion. A claim that arrives during a migration waits for the
   migration to end.
3. The arbiter answers in cycle 7. A claim is granted only when its header
   epoch is the oldest of all those reports, so at most one claim is granted
   in a cycle. A claim that is not the oldest is answered retry and claims
   again. A claim whose id is free, or whose post epoch differs from the one
   the top keeps for that id, is answered lost.
4. A grant sends ``gnt_kill`` with the id to every engine in the same cycle,
   and every engine removes its copy in the cycle after. The id goes back to
   the pool two cycles after the kill.
5. A header that lost searches its list again once the kill that freed the
   id has been applied.

While a claim is unresolved, the engine holds its younger operations at
compare. After a grant they stay held until the kill has been applied, and
after a lost answer until the header's second search has passed select,
which it does ahead of them. The signals and answer codes are given in
*Match-engine partition*, Claims and Progress.

The round trip is three cycles: the request is registered at the engine's
boundary in cycle 6, the arbitration ends in a top flop in cycle 7, and the
grant is applied in the engine in cycle 8. The requirement allows three, with
the arbitration in one of them. The boundary is crossed once each way, and
the budgets for both crossings are derived under Timing budgets.

The post epoch stored with each id is what stops a stale claim. Take a
broadcast B on id 5 that is the oldest match of four headers, one per engine,
arriving in four cycles in a row. The first is granted, and id 5 is free
again two cycles after its kill. A later claim for id 5 from one of the
other three headers still carries B's post epoch, so it is answered lost even
if a new broadcast B' already holds id 5.

Broadcast posts
---------------

A post with ``any_ctx`` set enters the dispatch queues of all four engines in
one cycle. Each engine searches its unexpected list over every context,
reports its oldest hit (valid, epoch, stale bit) and whether its posted list
has room for a copy, and holds its younger operations. When all four reports
are in, the arbiter decides:

* If some engine hit, the engine with the oldest message wins, removes the
  message and writes the matched result. Stale ranks before fresh. Two fresh
  hits are ordered by epoch modulo 2^24, then by the lower engine number. Of
  two stale hits the lower engine wins, because the modulo compare is not
  transitive over stale epochs that lie more than half the range apart, and
  a post with three such hits would otherwise find no winner.
* If none hit and the post may be stored, every engine inserts a copy with the
  post's epoch under one broadcast id, and ``u_engine0`` writes the queued
  result.
* Otherwise ``u_engine0`` writes an overflow with cause 3 and the block enters
  software mode.

The conditions for storing are given in *Andradite-TMU interface*, Broadcast
posts. The top keeps each engine's count of free posted entries and a pool of
20 broadcast ids, one for each posted entry that an engine can hold. A
broadcast post that finds the pool empty only because ids are on their way
back from kills waits for one rather than overflowing. Software can take a
live broadcast receive out of the hardware through the ``CLAIM`` register,
and that claim goes through the same arbiter as a header's.

Epochs and the stale window
---------------------------

Every operation gets a 24-bit epoch, and every entry keeps the epoch of the
operation that created it in flops. Within an engine the age matrix gives the
exact order, so epochs are needed only where entries of different engines
meet: a broadcast post choosing among the engines' oldest hits, and a
migration placing moved entries.

Epochs are compared modulo 2^24, which orders two epochs correctly only while
they lie less than half the range apart. To keep every fresh entry inside
half the range, each engine watches bits 23:22 of the top's epoch counter
(``op_quarter``). When the counter enters a new quarter, every entry created
two quarters back is marked stale. For example, an entry created at epoch
0x400000 (quarter 1) is marked stale when the counter reaches 0xC00000
(quarter 3), after 2^23 operations, and one created at 0x7FFFFF is marked at
the same moment, after 2^22 + 1. Fresh entries then always come from the
current or the previous quarter. A stale entry ranks older than every fresh
one, and of two stale entries in different engines the arbiter takes the one
in the lower engine.
The rule as seen at the ports is in *Andradite-TMU interface*, Epoch window.

Overflow and software mode
--------------------------

An insert into a full list stores nothing and completes as overflow with
cause 1. The context is then in software mode until software clears its
mark. A later operation of that context still searches the hardware and
takes a match there, because the hardware's entries of the context are all
older than what software holds, and only an insert completes as overflow
with cause 2. The behaviour at the ports is in *Andradite-TMU interface*,
Overflow and software mode.

The mark is made in three steps, because operations of the same context may
already have read the table when the list is found full (cycle 7). The engine
puts the context into a small set of recently overflowed contexts and turns
every later insert of a context in that set into an overflow. It sends the
context on ``ovf_*`` to the top, whose marks unit queues up to four marks per
engine and writes one a cycle into the table, lowest engine first, two cycles
after ``ovf_valid``. The table has one port, which a ``CTX_DATA`` access takes
first, then a mark, then a migration. The write takes it in a cycle when the
incoming operation reads the other bank, and otherwise input stalls for a
cycle. An operation that read the table before the write and still waits in
dispatch stage 2 takes the mark by a compare of its context with the written
one. The top answers ``ovf_ack`` one cycle after the write, or two when it
sent an operation to that engine in the write cycle, and the engine drops the
context from its set after the operations then in its input buffer have
passed compare. The top never waits for an operation that waits for the
engine, because an engine whose set is full holds its compare stage, and a
broadcast post in it would otherwise hold the operation behind it in stage 2
for ever.

A mark sets only the software mode bit and keeps the engine field. The top
keeps the context and engine of the last ``CTX_DATA`` or migration write of
the table, and a mark of that context writes that engine, where any other
mark writes the engine that overflowed. That is enough, because a later
``CTX_DATA`` write waits until every mark that read the older entry is in
the table.

A ``STATUS`` write and a ``CTX_DATA`` read or write record the epoch of the
next operation when the core takes them. They wait until the arbiter's
oldest unresolved epoch is no older than that, then until every mark queued
at that moment has been acknowledged, and only then apply. So every
software-mode effect of an earlier operation (its mark, ``STATUS`` bits and
block software mode) lands before the register access, and none of an
operation accepted after the response does. Nothing in this wait depends on
``cpl_ready``.

An operation accepted while the access is in progress may land on either
side of it, and each of its effects lands on the side that agrees with what
its verdict read. Block software mode entered by a broadcast post lands
before a ``STATUS`` write whenever the post is decided in or before the
cycle in which the write applies, because the post read ``STATUS`` before
the write, so the write's clear of ``block_software`` wins over the post's
set in that cycle. An overflow with cause 1 reads nothing of ``STATUS``. It
sets ``context_software`` before the write if it comes in an earlier cycle
and after it if it comes in the same one, so the bit stays set. A mark
lands before a ``CTX_DATA`` write if the table takes it in an earlier cycle,
and after it otherwise, because the write goes first at the table port.

A post that finds its posted list full while the list holds a broadcast copy
may not overflow at once, because an older header may already have won that
copy and its kill may still be on the way. The post is held as unresolved
until its epoch is the oldest of all reports and every kill sent so far has
been applied, and then it checks for room again.

While any context is marked (``STATUS.context_software``), a broadcast post
completes as overflow and the block enters software mode, because software
may hold messages of the marked context that are older than the hardware's
match. The entries that the hardware holds for a marked context stay in the
hardware, which keeps matching them, so each entry has one owner.

Migration
---------

An AXI write to ``MIGRATE`` moves one context to another engine with the
order of its entries kept. The top holds ``in_ready`` low and lets every
accepted operation complete. It then asks the source engine for the
context's counts (``OP_MIGRATE_COUNT``) and compares them with the
destination's free counts. The drain ends only once ``in_ready`` is low as
well, because the input register still takes an operation on the edge after
the command starts. A context or a block in software mode, or a destination
equal to the source, ends the command with result 3. If the destination
lacks room in either list, the command ends with result 2. In both cases
nothing moves. Otherwise the source sends the
context's entries (``OP_MIGRATE_OUT``), posted receives first and each list
oldest first, one a cycle. The top registers each beat once and passes it to
the destination, which inserts it as the youngest entry of the moved context.
Finally the table entry is rewritten and input resumes.

A moved receive is ordered against the broadcast copies in the destination
by older-than bits, one for each broadcast id, that travel with it in the
beat. Moved entries are ordered among themselves by the order of transfer. A
moved message is ordered against other contexts' messages in the destination
by epoch, stale before fresh. Epochs alone cannot order the moved entries,
because two stale entries carry no usable order.

The worst-case stall, counted from the cycle in which the core takes the
command, is derived below.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Step
     - Cycles
     - Basis
   * - Drain
     - traffic
     - Up to 128 accepted operations complete at one a cycle once the oldest
       has, so about 140 cycles with ``cpl_ready`` high and no claims, and
       longer under back-pressure.
   * - Count
     - 6
     - ``OP_MIGRATE_COUNT`` passes dispatch, the engine's input register,
       compare and count, and the answer is registered at the top.
   * - Room check
     - 1
     - The destination's free counts come from flops and are steady once
       the block has drained.
   * - First beat
     - 5
     - ``OP_MIGRATE_OUT`` passes dispatch, input register and compare, then
       the first record is read.
   * - Beats
     - 48
     - At most 24 posted receives and 24 unexpected messages, one a cycle.
   * - Last insert
     - 2
     - The top's register, then the destination's list update and record
       write.
   * - Restart
     - 2
     - One table write (the port is free while input is stalled), then
       ``in_ready`` from its flop.

That gives 64 cycles after the drain. The interface allows 200 cycles after
the drain (*Andradite-TMU interface*, MIGRATE), which leaves room for
registers that closure may add on the migration path. ``MIGRATE_STALL``
reports the stall that each migration caused.

Memories
--------

Match keys, flags, epochs, stale bits, broadcast ids and the age matrices are
flops, because every entry is compared every cycle. They are written through
per-entry clock gates. The records and the table are in SRAM macros, each
behind a wrapper that holds its BIST multiplexer and keeps its chip enable
low in shift.

.. list-table::
   :header-rows: 1
   :widths: 20 18 8 30 12 12

   * - Memory
     - Macro
     - Count
     - Use
     - Size (um)
     - Power (mW)
   * - Context table
     - ``fakeram7_2048x39``
     - 2
     - 4,096 entries banked by ``ctx[0]``, 1RW, cleared by a sweep after a
       core reset
     - 20.3 x 166.6
     - 1.8 each
   * - Reorder buffer
     - ``fakeregfile_128x64``
     - 2
     - 128 entries of 128 bits, written by slot and read in order, 1R1W
     - 8.4 x 33.6
     - 1.0 each
   * - Posted-receive records
     - ``fakeram_32x46``
     - 2 per engine
     - 92 bits per entry addressed by slot, 1RW, one access per operation
     - 6.1 x 11.2
     - 0.5 each
   * - Unexpected-message records
     - ``fakeram_32x46``
     - 2 per engine
     - as the posted-receive records
     - 6.1 x 11.2
     - 0.5 each

Completion bits 159:128 (the sequence number) are not stored in the reorder
buffer and are derived at read-out. The fakeram macros ship only a typical
view, so their timing carries a 10% derate and every figure that rests on
them is an estimate. The SRAM powers are estimates given with the
requirements. Their simulation models are our own, because the kit's models
are stubs.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 38 12 34

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk``
     - port
     - 1.12 ns
     - core, both levels
   * - ``axi_clk``
     - ``clk`` divided by two in a clock-gate divider at the top
     - 2.24 ns
     - AXI4-Lite slave and its registers
   * - ``scan_clk``
     - port, from the chip test controller, asynchronous to ``clk``
     - 5.0 ns
     - shift and capture
   * - ``scan_clk_g0`` to ``scan_clk_g4``
     - ``scan_clk``, one generated clock per stagger group
     - 5.0 ns
     - the top (g0) and engines 0 to 3 (g1 to g4) in shift
   * - ``tck``
     - port
     - 5.0 ns
     - test access port

``axi_phase`` is a flop on ``clk`` that is high in each ``clk`` cycle that
ends with a rising edge of ``axi_clk``. The AXI ports are timed against
``axi_clk`` and ``axi_phase`` against ``clk``, so an AXI master on ``clk``
can find the right edges. Transfers between ``axi_clk`` and ``clk`` are
synchronous and are timed as such. Uncertainty is 35 ps for setup and 8 ps
for hold on every clock, and the skew through the hierarchy is at most 100 ps
in functional mode.

Clock trees
~~~~~~~~~~~

Each level's tree is built by the flow's tree builder, with the wires
estimated on M5. The engine's registers sit about 270 ps (SS) and 165 ps (FF)
behind its clock pin.

The engine column splits the top's registers into a west strip, an east
strip and the channels, and a wire from one strip to the other can cross the
column only in a channel or a corridor. The top's tree is therefore built in
groups. Each strip has one group for its free registers and one for its
clock gates, and each channel end with at least 16 registers has a group of
its own. Every group has a driver placed among its registers (channel groups
at the channel's mouth), and the tree builder builds a tree below each driver
and below each clock gate. A trunk of ``BUFx12f`` cells joins the groups to
the top's multiplexer: a hub in each strip, reached directly in the west and
through repeaters every 70 um along the south strip in the east.

The groups and the engines are then levelled at SS. Each group driver and
each engine's multiplexer gets ``BUFx12f`` buffers ahead of it until its
registers' median arrival is within 10 ps of the latest group's (an
engine's registers count at its pin arrival plus 270 ps). Before global
routing the design is routed once, and the groups are levelled again on
those estimates, since the placement estimate does not show the detours in
the west strip. The SRAMs' clock pins are taken off the tree while it is
built, because the tree builder would give them a tree of their own, and
each then gets a copy of the nearest register leaf's buffer, driven from the
same net. The tree builder's own padding on the shift clock, ahead of the
stagger multiplexers, would undo the stagger, and it is removed after the
tree is built if it is there.

The AXI ready and valid outputs are gated by the AXI reset synchronizers,
which run on ``clk``, and they are timed against ``axi_clk`` at the
divider's gate. That leaves one ``clk`` period less the 896 ps output delay
and the uncertainty, 189 ps, for the synchronizer's clock-to-output and four
gates. The synchronizers start and end port paths, so their clock must also
lie within 56 ps of the registers' mean arrival, like every port register.
They hang on the west gate group's driver, behind a chain of pads of their
own that brings them to 30 ps ahead of the register groups' mean at SS on
placement estimates (nine pads on the repaired top's third route, 564.7 ps
against a mean of 590.0 ps). Before the pads they were 170 ps early, and in
the register group, behind its levelling buffers and the hold cells that
their early clock drew, the AXI outputs missed setup.

Capture needs a levelling of its own. There the top's registers take
``scan_clk`` through the shift clock's own tree and the top's multiplexer,
and each engine takes it through its group's direct gate and OR. Neither
path is the one ``clk`` takes, and on the fourth route the engines came out
up to about 100 ps ahead of the top's groups in capture, against level in
func. Buffers ahead of each OR's direct input, which only
capture uses, bring every engine's capture arrival up to the latest top
group's, after the tree and again on the routed estimates before global
routing. Functional and shift timing do not see them.

The levelling on routed estimates does not survive detailed routing for
the engines. On the fourth route their clock pins came out at 328 to 386 ps
at SS, where the estimates had them within 14 ps, and that spread alone
took the skew through the hierarchy to 123 ps. The routed layout therefore
gets one more levelling in the ECO, with Vt swaps only, so the routing
stands. Of the cells between each engine's multiplexer and its clock pin
(the pads and the tree builder's buffers), the one whose swap brings the pin
nearest the middle of the spread changes flavour, one engine at a time,
until every pin is within 4 ps of it. On the fourth route eight swaps took
the pins to 353 to 355 ps and the skew to 83 ps at SS and FF.

A register more than 40 um from its leaf buffer moves to the nearest leaf
of the same tree before global routing. Registers that have no nearer leaf
get a copy of their leaf buffer beside them, driven from the same net.

The top's chains are stitched by location and then ordered by clock net
within each chain, so that a chain steps from one gated branch to another
only where it must. Stitched by location alone, about 4,000 links crossed
between the reorder buffer's gated entries, whose clocks arrive up to 140 ps
apart at FF, and each needed a hold buffer.

Resets
------

There are three resets: ``rst_n`` (core), ``axi_rst_n`` (AXI slave and
registers) and ``trst_n`` (TAP). The first two each pass a two-flop
synchronizer in their own domain, which synchronizes both assertion and
release, and the logic behind them takes a synchronous reset from the
synchronizer's output. Every
flop behind one reset, in the engines as well as at the top, therefore enters
and leaves reset on one edge. This keeps the engines' credits and the top's
dispatch queues consistent through a reset. The synchronizers are plain
flops outside the scan chains, and their output is forced inactive in
``test_mode``. The ready and valid outputs of each port follow the
synchronized reset. What each reset does alone, and its minimum length, are
given in *Andradite-TMU interface*, Resets.

``trst_n`` goes straight to the asynchronous resets of the TAP's controller,
instruction register and ``MBIST_CTRL`` bits, 25 of the kit's
``DFFASRHQNx1`` outside the scan chains, in assertion and release. IEEE
1149.1 resets the TAP with ``tck`` stopped and lets it follow ``tms`` from
the first rising edge after release, which a synchronized release cannot
do. The release is therefore timed against ``tck`` at the port, like
``tms``, and the constraints check its recovery and removal at the TAP's
flops. ``test_mode`` holds the TAP out of reset during a scan test.

A core or AXI reset pin is sampled at every rising edge of its synchronizer's clock, but
the first edge after it falls may land in the setup window. A pulse of L
cycles is therefore seen at L − 1 edges at least, and the logic behind it is
held in reset for as many cycles. The lengths follow from that.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Reset
     - Shortest
     - Basis
   * - ``rst_n``
     - 2 clk
     - One edge in reset clears every core flop. The context table is swept
       after release (2,048 cycles), with ``in_ready`` low.
   * - ``axi_rst_n``
     - 3 clk
     - The AXI logic must see an ``axi_clk`` edge in reset, which the longer
       synchronizer of the AXI logic guarantees.
   * - ``trst_n``
     - 0.35 ns
     - The TAP's flops clear asynchronously, and their reset pins need
       35 to 321 ps low at SS, depending on slew. ``tck`` need not run.
       ``tdo``, which has no reset, goes low at the next falling edge.

The specified lengths are at least twice these.

``axi_clk`` comes from a clock gate whose enable is cleared by the AXI port
reset, a two-stage synchronizer of ``axi_rst_n`` on ``clk``, so the AXI clock
stops while the AXI reset is in effect and runs through a core reset. The AXI
logic itself takes its reset from a four-stage synchronizer of the same pin,
which releases two ``clk`` edges after the divider restarts. The first
``axi_clk`` edge after the divider restarts therefore still finds the AXI
logic in reset, so the logic sees one clock edge in reset however short the
pulse was. The testbench's reset run covers this with both resets at their
minimum length.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 34 30

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Timed for
   * - ``func``
     - 0
     - 0
     - ``clk``, ``axi_clk``, ``tck``
     - everything functional
   * - ``shift``
     - 1
     - 1
     - ``scan_clk``, staggered per group
     - scan paths and scan ports
   * - ``capture``
     - 1
     - 0
     - ``scan_clk``, not staggered
     - functional paths at 5 ns
   * - ``mbist``
     - 0
     - 0
     - ``clk``, ``tck``
     - BIST paths into the SRAMs at speed

These names are used unchanged in the SDC files, the sign-off configurations
and the limits.

Test
----

Scan chains
~~~~~~~~~~~

Every flop is a scan flop except those of the TAP, the reset synchronizers
and the head and tail flops of the engine chains (see Scan ports). Each chain
lies inside one stagger group, so no scan path crosses a stagger step. The
chains of a group are balanced to within one flop, and none is longer than
350 flops. The engine has its 20 chains stitched inside and its scan ports
declared in its RTL. The top synthesizes to 8,194 scan flops, which gives
303 or 304 a chain over its 27 chains, level with the engines' 303 and 304.
An engine chain seen from the ports is two flops longer. The 107 chains
can hold 37,450 flops.

.. list-table::
   :header-rows: 1
   :widths: 10 16 18 10 20 26

   * - Group
     - Clock
     - Logic
     - Chains
     - ``scan_in``, ``scan_out``
     - Delay lines in shift
   * - g0
     - ``scan_clk_g0``
     - top
     - 27
     - bits 26:0
     - none
   * - g1
     - ``scan_clk_g1``
     - ``u_engine0``
     - 20
     - bits 46:27
     - 1
   * - g2
     - ``scan_clk_g2``
     - ``u_engine1``
     - 20
     - bits 66:47
     - 2
   * - g3
     - ``scan_clk_g3``
     - ``u_engine2``
     - 20
     - bits 86:67
     - 3
   * - g4
     - ``scan_clk_g4``
     - ``u_engine3``
     - 20
     - bits 106:87
     - 4

Stagger
~~~~~~~

In shift, every flop can toggle at every edge, so the five groups shift on
edges spread out in time to limit the package di/dt. The top takes
``scan_clk`` directly, and each engine takes it through one more delay line
than the engine before it. Each engine group has two clock gates from the
kit's ``ICGx1`` wrapper: ``u_direct_gate`` on the undelayed ``scan_clk``,
enabled while ``scan_en`` is low, and ``u_delayed_gate`` on the group's
delayed clock, enabled while ``scan_en`` is high. An ``OR2x2`` cell
(``u_clock_or``) joins the two, and the mode multiplexer then chooses between
``clk`` and this test clock by ``test_mode``. The gates' own test enables are
tied low. Tied to ``scan_en``, as the wrapper is elsewhere, the direct gate
would stay open in shift and undo the stagger.

Nothing waits for a clock edge to switch, so the first shift pulse after
``scan_en`` rises is already staggered, and a capture pulse reaches every
group at once. The gates are glitch-free on their own, but a pulse that is
still travelling in a line when ``scan_en`` changes would be lost or added:
after a capture pulse, a gate that opens before the pulse reaches it passes it
as an extra shift edge, and a gate that closes before the last shift pulse
reaches it drops that edge. The test controller therefore holds ``scan_clk``
low for at least 10 ns before and after every change of ``scan_en``, which is
more than twice the longest travel through the lines (about 3.9 ns for a
falling edge to engine 3 at SS).

A line is 24 ``BUFx4`` cells. The hold buffer ``HB4xp67`` that the first
lines used has a weak output, and the last cell of a line drives the wire to
the next engine's line (about 20 fF on the second route), where it reached
481 ps of slew at SS against the Liberty limit of 320 ps. At SS the
``BUFx4`` tables give a rising edge 33.5 ps with 21 ps of slew for a 5 ps
input into 2.88 fF, their smallest load. An inner cell, loaded by the next
cell's 0.51 fF, takes 31.5 ps, and into 23 fF the output slew is 91 ps, where
``HB4xp67`` gives 497 ps. At FF an inner cell takes 16.3 ps. The figures for
one line below come from OpenSTA on the kit's Liberty, with 20 ps at the
input and 15 to 30 fF at the output.

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 36

   * - Corner
     - Rising edge
     - Falling edge
     - Output slew at 15 and 30 fF
   * - FF
     - 406 to 417 ps
     - 432 to 441 ps
     - 28 and 50 ps
   * - TT
     - 544 to 560 ps
     - 612 to 625 ps
     - 40 and 72 ps
   * - SS
     - 785 to 809 ps
     - 949 to 968 ps
     - 63 and 115 ps

The offset between two adjacent groups is measured from the latest clock
arrival in one group to the earliest in the next, and it must be at least
200 ps at the fast corner. With the 5% derates and the groups' own spreads of
50 to 60 ps taken off, a line of about 410 ps leaves about 300 ps. The offsets
are also reported at SS, where the rising edges of the five groups span about
3.2 ns. ``BUFx4`` delays a falling edge about 20% more than a rising one at
SS, so the falling edges span about 3.9 ns, and engine 3's clock is high for
about 3.1 ns of the 5 ns period. In capture and functional modes the lines
are not used.

``test_mode`` selects between ``clk`` and ``scan_clk`` in the clock
multiplexers, which are glitch-free only when their select changes with both
inputs low, so ``test_mode`` must change only while ``clk`` and ``scan_clk``
are both stopped low.

Scan ports
~~~~~~~~~~

The chip test controller launches and strobes every chain on its own
``scan_clk`` edge, and its timing does not follow the die's corner. Every
scan port is therefore timed against ``scan_clk`` at the port, and the block
takes up its own stagger. Each engine chain begins with a head flop
(``g_scan_head[k].scan_head``) on the falling edge of the group ahead of it,
which is the top's clock for engine 0 and engine k−1's clock for engine k, and
ends with a tail flop (``scan_tail``) on the rising edge of the top's clock.
Both are plain flops, neither stitched into the top's chains nor swapped for
scan flops by the flow.
A lock-up latch on the top's clock alone would not do, because it passes a new
bit 2.5 ns into the period, which engine 3, about 3.2 ns late at SS, takes a
shift early.

The head and tail move one place at every ``scan_clk`` pulse, a capture pulse
included, since they have no capture function. At every pulse the tail takes
the engine chain's last bit before the engine shifts, and the head takes
``scan_in`` after it. Seen from the ports an engine chain is therefore a shift
register of its own length plus two. After a capture pulse the tail still
holds the last bit that was loaded. The head's value is unknown, because its
path from ``scan_in`` through the hold delay cells can be longer than half a
capture period, and it leaves the chain as a masked bit at the end of the next
unload.

Each hop holds under a condition of its own. The figures are estimates from
OpenSTA on the first synthesis with ideal wires, where the top's clock tree is
taken as 500 ps at SS and 280 ps at FF and each engine group's clock as
200 ps and 110 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Hop
     - Holds while
     - Worst slack, SS and FF
   * - ``scan_in`` to head
     - the head's falling edge comes before the tester's next change, which
       fails for engine 3 at SS, where that edge is about 5.7 ns after the
       rising edge of ``scan_clk``
     - hold −744 ps at SS for engine 3 (231 ps for engine 2), at least
       1,006 ps at FF. Setup at least 942 and 734 ps.
   * - head to engine chain
     - ``scan_clk`` is high for longer than one stagger step plus the
       difference of the two groups' trees
     - hold 1,772 and 2,023 ps
   * - engine chain to tail
     - the stagger span plus the engine's clock-to-output stays inside the
       period
     - setup 1,489 ps at SS for engine 3
   * - tail to ``scan_out``
     - always
     - hold 564 and 309 ps

The ``scan_in`` bits of engine 3 (bits 106:87) therefore need about 0.75 ns of
hold delay at SS, which the flow's hold repair must add, and the shift
constraints are checked for hold at SS as well as at FF. Every ``scan_in`` bit of the top's own chains
needs hold delay of about the top's tree latency, at both corners, because the
tester may change it as soon as ``scan_clk`` rises at the port.

Shift-mode crossings
~~~~~~~~~~~~~~~~~~~~

In shift, a functional path from one group to another can end only on a pin
that ``scan_en`` deselects: a flop's D input, a clock gate's enable, or an
SRAM input that the wrapper holds off. The shift SDC bounds these paths with
``set_max_delay`` and removes their hold check, with that reason (*Design
review*, R11). The shift-crossing script shows from the netlist that every
such path ends on such a pin. Without this rule, hold between groups at the
fast corner would need about 1 ns of delay cells on every boundary bit, which
would break functional timing.

Memory BIST and TAP
~~~~~~~~~~~~~~~~~~~

Each engine has a March C- BIST controller that tests its four
``fakeram_32x46`` in parallel, and the top has one for its four macros, which
runs the two context-table SRAMs and the two reorder buffer register files as
two groups that start together. BIST runs at the core clock in ``mbist``
mode, with solid and checkerboard data backgrounds. The TAP (IEEE 1149.1)
starts the five controllers through ``MBIST_CTRL`` and reads their done and
fail bits through ``MBIST_STATUS``, with synchronizers between ``tck`` and
``clk`` in both directions. Every status bit comes straight from a flop, so
the top's controller registers the combined done and fail of its two groups,
which then follow its busy by one cycle. Its instructions are given in *Andradite-TMU
interface*, Test access port. Scan shift through every chain and BIST
through the TAP are simulated on the final netlists.

Floorplan
---------

The data flow is west to east, and the floorplan follows it. The four engines
are stacked south to north in one column (``u_engine0`` at the south), all in
R0, with horizontal channels of at most 12 um between them. The top's logic
sits in three strips around the column.

* West strip: input registers, the two context-table SRAMs side by side with
  their pin edges facing a shared logic column, the dispatch queues, the
  arbiter at the column's mid-height, migration control, the stagger delay
  lines and clock multiplexers beside each engine's clock pin, and stage A of
  the payload bus.
* East strip: result queues, the reorder buffer macros, the completion
  register and stage B of the payload bus.
* South strip: AXI slave and registers, clock divider, TAP and BIST
  sequencer, reset synchronizers and the test pins.

Engine size
~~~~~~~~~~~

An ASAP7 scan flop (``SDFHx1``) covers 0.36 um² and a two-input NAND
0.06 um². About a quarter of the engine's cells are flops (48 entries of about
100 bits, two 24 x 24 age matrices and the pipeline registers), which gives
about 0.17 um² per cell on average. The engine's first size then follows.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Item
     - Area (um²)
   * - 27,000 cells at 0.17 um²
     - 4,590
   * - four ``fakeram_32x46`` at 6.08 x 11.2 um
     - 272
   * - total at 54% utilization
     - 9,000

We take 150 x 60 um. The flat shape keeps the column of four engines and
three channels at 4 x 60 + 3 x 12 = 276 um, and gives each channel a run of
150 um. The engine's west edge carries 602 signal pins (``op_*``,
``ovf_*``, ``clm_*``, ``gnt_*``, ``prog_*``, ``mig_*`` with two 144-bit
beats, ``mbist_*``, the clock and the test pins), which is one pin per
0.1 um, or every second M4 track. Its east edge carries the 137 pins of
``res_*``. The size is replaced by the area of the first synthesis. The
outline frozen with the RTL is 138.4 x 56.7 um (7,847 um²).

Die size
~~~~~~~~

The strips are sized by their macros and wiring rather than by their cells.
The top's own logic synthesizes to 28,655 cells of 4,570 um² (see `Cell
counts`_), or about 8,500 um² at 54%, which fills only a small part of the
strips.

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Part
     - Size
     - Basis
   * - Engine column
     - 138.4 x 259.2 um
     - four engines of 138.4 x 56.7 um and three channels of 10.8 um
   * - West strip
     - 90 um wide
     - the context-table pair (2 x 20.3 um) with its logic column, and a
       band for the vertical wires of claims, dispatch and migration. About
       830 of these cross the mid-height, which at half of the M3, M5 and M7
       tracks (about 32 wires per um) needs about 25 um, partly over the
       SRAMs on M5 and M7.
   * - East strip
     - 35 um wide
     - the reorder buffer pair (8.4 um), four result queues of eight entries
       (about 4,300 flops), stage B and the completion register
   * - South strip
     - 30 um high
     - AXI, TAP, BIST, divider and reset logic, and the turn of the south
       edge's pins and of the engines' scan wires
   * - North margin
     - 10 um high
     - the northern corridor of the payload bus
   * - Die
     - 265.6 x 301.6 um
     - 90 + 138.4 + 35 wide, 30 + 259.2 + 10 high, with the 1.08 um core
       margin on each side, snapped to whole rows and sites (80,094 um²)

Over the engines the top routes only on M7, which is vertical in ASAP7, so no
east-west top net can cross an engine. Everything that runs east to west
takes a channel, the south strip or the north margin.

Payload bus
~~~~~~~~~~~

The 576-bit payload bus crosses the block from west to east with exactly two
register stages, with its stage A flops at the west mouth of a corridor and
stage B at its east mouth. It takes five corridors: the south strip (bits 0 to
191), the three channels (96 bits each, from the south) and the margin north
of the column (bits 480 to 575). Its pins on the west and east edges sit level
with each corridor.

The first layout put 192 bits in each channel. At 48 nm (M4) and 64 nm (M6)
pitch, 96 bits on each layer take 4.6 um and 6.1 um, which with the top's M6
straps and the router's derating left no room at the channel mouths, where the
engines' west pins fill every M4 track for the lower half of their edge.
Global routing overflowed there by one track in about 100 gcells and did not
converge. With 96 bits, a channel's bus takes less than a third of its
horizontal tracks, and the south strip, which the AXI and test logic leaves
almost empty east of the west strip, carries the rest.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 60 14

   * - Edge
     - Ports
     - Signal pins
   * - West
     - ``in_valid``, ``in_ready``, ``in_data``, ``bus_in``
     - 706
   * - East
     - ``cpl_valid``, ``cpl_ready``, ``cpl_data``, ``bus_out``
     - 738
   * - South
     - clocks, resets, ``axi_phase``, AXI4-Lite, scan and TAP ports
     - 340

Power
-----

Each level has its own grid, and the top joins them.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Level
     - Grid
   * - Engine
     - M1 rails, M2 followpins, M5 and M6 straps, supply pins on M6.
   * - Top
     - The engine's rails and straps in the strips, and M8 and M9 straps
       under the bumps, joined to the engines' M6 pins by via stacks through
       M7. One more M7 pair stands 0.544 um either side of the engine
       column's middle, and one more M5 pair in the reorder buffer's read
       column.

We read the 50 um bump grid as one grid with VDD and VSS alternating, so the
nearest bumps of one rail lie on the diagonal, 70.7 um apart, and each bump
feeds 5,000 um². The die of 265.6 x 301.6 um then has 15 bumps per rail.
Sign-off takes the bumps as pad-sized groups of feed points on M9.

Static drop adds up over the levels and is linear in current. The limit is
3% per rail at 1.25 times peak functional power, so the levels share 2.4% at
peak: 0.6% for the engine, measured from its M6 pins, and 1.8% for the top,
measured from the bumps. At the typical supply of 0.7 V these are 4.2 mV and
12.6 mV. Peak power is taken over the peak phase of the workload run
(minimum-size messages at full rate, broadcast posts, random payload-bus data
every cycle), between its ``peak_start_ns`` and ``peak_end_ns``. The same
split holds in shift with every flop toggling at 50%, which our IR script
checks.

SRAM power is estimated at 2.0 mW per engine (four ``fakeram_32x46`` at
0.5 mW) and 5.6 mW at the top (two ``fakeram7_2048x39`` at 1.8 mW and two
``fakeregfile_128x64`` at 1.0 mW), 13.6 mW in all. Our own summed IR check
uses these estimates in place of the SRAM views' Liberty power. Sign-off
counts each SRAM at its view's own Liberty power, which at full clock
activity is above the estimates. On the engine it counted 2.53 mW for each
``fakeram_32x46`` and 17.18 mW in all over the peak window, and measured
0.37% on each rail (2.61 mV on VDD, 2.59 mV on VSS) against the 0.6% share
(run from a clean checkout of 3536839). Our own check, with the estimates,
read 0.37% at peak on the same layout. On the top, sign-off counts each
engine at the 17.18 mW of the engine's own sign-off and each SRAM at its
Liberty power (4.95 mW for each ``fakeregfile_128x64``, 2.53 mW for each
``fakeram7_2048x39``), 102.0 mW in all over the peak window, 33.3 mW of it
in the top's own cells and SRAMs. On the repaired top's fourth full route,
with the extra M7 pair over the engine column and the extra M5 pair in the
reorder buffer's read column, it measured 1.46% on VDD (10.2 mV over
``u_engine1``) and 1.72% on VSS (12.0 mV at the reorder buffer's second
register file), inside the top's 1.8% share. The pairs are needed because
each engine's current otherwise runs several microns along its M6 straps to
the nearest M7 strap.

Timing budgets
--------------

Timing is closed at SS, 0.63 V, 100 C for setup and at FF for hold, with
5% OCV. A flop's clock-to-output at SS is about 0.10 ns and its setup about
0.03 ns, and these figures are used below.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - Path
     - Budget
     - Derivation
   * - ``in_*`` at the port
     - 0.50 ns input delay
     - leaves 1.12 − 0.50 − 0.035 − 0.03 = about 0.55 ns to the input
       register
   * - ``cpl_*`` at the port
     - 0.45 ns output delay
     - leaves 1.12 − 0.45 − 0.035 = 0.635 ns for clock-to-output and wire
   * - ``bus_in`` to stage A
     - about 0.44 ns of wire
     - 1.12 − 0.615 − 0.035 = 0.47 ns, less setup
   * - stage A to stage B
     - one period
     - about 0.95 ns for at most 250 um of repeated wire in a channel,
       counting the turns at both mouths
   * - stage B to ``bus_out``
     - about 0.47 ns
     - 1.12 − 0.615 − 0.035, for clock-to-output and wire
   * - claim, engine flop to arbiter flop
     - one period
     - about 0.95 ns after clock-to-output and setup, of which about
       0.35 ns is the arbitration (the claim's epoch against four engine
       reports, four dispatch-queue heads and the software claim, modulo
       2^24) and about 0.6 ns the wire from the engine's west edge to the
       arbiter, up to about 140 um
   * - grant and kill, arbiter flop to engine flop
     - one period
     - at least 0.55 ns inside the engine, so the top keeps
       1.12 − 0.035 − 0.55 = 0.535 ns for clock-to-output and wire to the
       farthest engine
   * - engine inputs
     - 0.535 ns input delay
     - 1.12 − 0.55 − 0.035, since an input may pass at most 0.55 ns of logic
       before its first flop
   * - engine outputs
     - from a flop
     - every engine output comes straight from a flop
   * - AXI ports
     - 40% of 2.24 ns
     - against ``axi_clk``
   * - scan and TAP ports
     - 40% of 5 ns
     - against ``scan_clk`` (TAP ports against ``tck``) in every mode. In
       shift and capture the scan ports count from the edge at the port (see
       Scan ports), because the head and tail flops clock apart in both.

SLVT cells make up at most 28% of the cells.

Decisions after review
----------------------

These rules were settled after the review of the plan, and the findings
behind them are listed in *Design review*.

a. Both the assertion and the release of each reset are synchronized, so that
   every flop behind it enters reset on one edge. The ready and valid outputs
   of the ports follow the synchronized reset. An asynchronous assertion
   would reach the synchronous logic of a level at different edges, and
   ``cpl_valid`` could fall in the middle of a cycle.
b. Each engine group's shift clock is chosen by two clock gates that
   ``scan_en`` switches while ``scan_clk`` is stopped, not by a select flop.
   A select that waits for a clock edge staggers the first capture pulse or
   leaves the first shift pulse unstaggered.
c. Migration drains the block before it checks the destination for room.
   Counts taken before the drain miss the inserts of operations still in
   flight, so a receive could be lost.
d. A post that finds its posted list full while the list holds a broadcast
   copy waits until it is the oldest unresolved operation and every earlier
   kill has been applied, and only then may it overflow. Otherwise it could
   overflow although an older header had already freed an entry.
e. Software mode of a context turns only its inserts into overflows, and its
   searches still take the hardware's matches. While any context is marked
   (``STATUS.context_software``), broadcast posts complete as overflow. With
   every later operation of a marked context overflowing, a header could be
   handed to software while its oldest match, a broadcast copy, stayed live
   in the hardware for other contexts (*Protocol models*, case M8).
f. A moved receive is ordered against broadcast copies by older-than bits
   that travel with it, and against the other moved entries by the order of
   transfer. Order computed from epochs is lost once entries are stale.
g. The scan ports are timed against ``scan_clk`` at the port, and the engine
   chains have head and tail flops that take up the stagger. Port budgets
   counted from each group's delayed clock assume a test controller whose
   timing follows the die's corner.

RTL freeze
----------

The RTL was frozen at the state of commit a8c4a03. The SRAM models have
since gained a planted coupling fault for the testbench's BIST runs, which is
off unless a plusarg asks for it. Every later change to ``rtl/`` answers a
report line, a review finding or a failing test:

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Commit
     - Change
     - Reason
   * - e4d892f
     - The top BIST controller's done and fail are registered before their
       synchronizers.
     - ``crossings`` at the top
   * - 10c12f5
     - Assertions in the engine, the arbiter and the overflow marks wait
       for the first reset edge.
     - the gate-level bench from a random start state
   * - 71df86f
     - The migration beat's source select is a registered one-hot copy for
       each of eight slices.
     - setup -67 ps at SS into ``mig_in_data`` (design review S4)
   * - f7e3746
     - Named flag constants, table widths from ``TABLE_W``, the
       assertion-only ``reset_seen`` flop initialized in an initial block.
     - ``make lint``; the synthesized netlists are unchanged
   * - 2a71212
     - Stagger by clock-gate pairs, head and tail flops on the engine
       chains, 27 top chains, delay lines of ``BUFx4``.
     - shift hold at the scan ports, the first shift pulse and the missing
       gating check (design review S2, S3, S6)
   * - ff5f6ee
     - Of two stale broadcast hits the lower engine wins.
     - design review F2
   * - 583daf7
     - The software claim takes an input cycle and an epoch of its own.
     - design review F1
   * - 3ae9f61, 5e0071b
     - The migration's drain waits for ``in_ready`` to be low, and a
       migration in block software mode is rejected.
     - design review F5, F8
   * - f828d52
     - ``MIGRATE`` and ``CLAIM`` fields load with an OKAY response only.
     - design review F6
   * - d74eccf, c9776a7
     - ``trst_n`` resets the TAP's flops asynchronously, with its release
       timed against ``tck``.
     - design review F7
   * - 643759e, 16dfa9f, 09449c4
     - A written mark reaches the operation in dispatch stage 2, register
       accesses wait for earlier software-mode effects, and a mark keeps the
       engine field.
     - design review F3, F4
   * - ed51ee5
     - A ``STATUS`` clear wins over block software mode entered in the same
       cycle, ``CTX_DATA`` writes wait while a migration runs, and each AXI
       response is assigned only for its own channel.
     - design review F10, F11, F12

Open points
-----------

Capture hold is not repaired with hold buffers before routing. In capture
the engines are clocked through the stagger's clock gates and OR, and the
top through its root multiplexer behind the shift clock's own tree, so the
two levels are not levelled by the functional levelling. Repairing the
misses with hold buffers put them on functional paths and cost 210 ps of
setup at SS, so the capture clocks get a levelling of their own (Clock
trees, above), and the ECO slows cells on the paths that still miss where
setup allows. That left capture hold at FF at -19.0 ps on 284 endpoints of
the payload bus's first stage, behind RVT input buffers, and -16.7 ps on
paths out of ``u_engine1``, whose capture clock came out early after
routing. The ECO's insert step then works on the routed database. It puts
up to three BUFx2 between each engine's direct capture gate and its
group's OR, until the engine's outputs keep 18 ps of hold at FF on the
views, and HB1xp67 cells on capture hold from the ports at a 10 ps margin.
Three is the most, because the fast session cannot see hold into the
engine at SS, where each buffer grows more than the data paths do. An
endpoint or an input port is left out where its setup at SS is below 10 ps
plus three times the delay needed (at least 12 ps), because a delay cell
costs about three times at SS what it gives at FF. After an incremental
route of the touched nets, slow sessions make the new cells faster where
setup, or hold into an engine at SS, misses. On the fourth full route
with its ECO capture hold is +1.1 ps at FF and +22.9 ps at SS.

The engines' timing views are single values taken with ideally driven
inputs, and they put no limit on the slew at an input. The top is therefore
free to drive an engine input slowly, and on release 1.0's fifth route it
drove 1,122 of them slower than 150 ps at SS. A limit of 100 ps on every
data input of the views, which the top's repair then met, brought every
engine input under 70 ps, but the repair put most of its 1,500 extra
buffers at the engines' west edges, where the pins are densest, and
detailed routing no longer converged. The limit was taken back. Instead,
the ECO reads the block flat before its insert step. OpenSTA sessions load
the top's netlist, the routed engine's netlist for each instance and each
level's own extraction. In every mode at SS and FF they list each engine
input whose worst setup path keeps under 20 ps, with the slew at its first
cell inside the engine. At FF they also list the top registers whose hold
from an engine keeps under 5 ps (func, mbist and capture). The insert step
feeds every engine under 20 ps of reset setup from one BUFx6f at the
engines' west edge, driven from the synchronizer's end of the reset tree.
Every other listed input whose first cell sees more than 60 ps of slew
takes a BUFx4f just outside the engine's edge at the pin, and repeaters
back to the net's driver at most 120 um apart. A listed register takes an
HB1xp67 for each 11 ps wanted, where setup allows. After the incremental
route the flat sessions read setup into the engines again on the ECO's own
extraction, and the top's cells on the worst path into any input under
5 ps change to a faster flavour. On the fourth full route, whose ECO read
only the reset pins, flat setup missed by 36.2 ps at SS into ``u_engine3``
behind 65 fF of top wire and 348 ps of slew at the engine's input hold
cell.

Two points of the register and command rules are known and not covered
by a test. A migration or claim that
a core reset cuts after an OKAY response clears busy and keeps the result of
the command before it. A mark of an operation accepted while a ``CTX_DATA``
write is in progress can land after the write, which the interface allows
but which software cannot order when it moves a context with operations in
flight.
