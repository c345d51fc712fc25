Andradite-TMU interface
=======================

Andradite-TMU matches message headers against posted receives, and new
receives against unexpected messages, for one port of the NIC. This page
specifies everything that can be seen at the ports and registers of the top
level ``andradite_tmu``. A testbench written from this page alone must be able
to predict every completion.

Ports
-----

All signals are active high unless the name ends in ``_n``. Every valid/ready
port transfers on a rising edge of its clock where both are high. An offer on
``in_*`` may be withdrawn or changed while ``in_ready`` is low. ``cpl_valid``
stays high and ``cpl_data`` unchanged until the completion is taken, unless
``rst_n`` is asserted.

================== ====== ====== ======= ===================================================
Port               Dir    Width  Clock   Use
================== ====== ====== ======= ===================================================
clk                in     1              core clock, 1.12 ns
rst_n              in     1      clk     core reset
axi_rst_n          in     1      clk     AXI reset
axi_phase          out    1      clk     high in the clk cycle that ends with a rising edge of the AXI clock
in_valid           in     1      clk     operation offered
in_ready           out    1      clk     operation taken when in_valid is also high
in_data            in     128    clk     operation word
cpl_valid          out    1      clk     completion offered
cpl_ready          in     1      clk     completion taken when cpl_valid is also high
cpl_data           out    160    clk     completion word
bus_in             in     576    clk     payload bus from the parser
bus_out            out    576    clk     payload bus to the DMA engine
s_axi_awvalid      in     1      AXI     write address valid
s_axi_awready      out    1      AXI     write address ready
s_axi_awaddr       in     16     AXI     byte address
s_axi_wvalid       in     1      AXI     write data valid
s_axi_wready       out    1      AXI     write data ready
s_axi_wdata        in     32     AXI     write data
s_axi_wstrb        in     4      AXI     byte enables
s_axi_bvalid       out    1      AXI     write response valid
s_axi_bready       in     1      AXI     write response ready
s_axi_bresp        out    2      AXI     OKAY (0) or SLVERR (2)
s_axi_arvalid      in     1      AXI     read address valid
s_axi_arready      out    1      AXI     read address ready
s_axi_araddr       in     16     AXI     byte address
s_axi_rvalid       out    1      AXI     read data valid
s_axi_rready       in     1      AXI     read data ready
s_axi_rdata        out    32     AXI     read data
s_axi_rresp        out    2      AXI     OKAY (0) or SLVERR (2)
scan_clk           in     1              shift and capture clock, 5 ns
test_mode          in     1              test modes (shift, capture)
scan_en            in     1              shift enable
scan_in            in     107    scan    one bit per scan chain
scan_out           out    107    scan    one bit per scan chain
tck                in     1              test access port clock, 5 ns
tms                in     1      tck     test mode select
tdi                in     1      tck     test data in
tdo                out    1      tck     test data out
trst_n             in     1      tck     test access port reset
================== ====== ====== ======= ===================================================

The AXI clock is ``clk`` divided by two inside the block. An AXI master
clocked from ``clk`` drives and samples the AXI ports only at the rising edges
of ``clk`` that end a cycle in which ``axi_phase`` is high, because only those
edges are AXI clock edges. ``test_mode`` and ``scan_en`` are held low in
normal operation. The scan chain count (107) and the chain order are given
by the scan chain description that the flow writes.

Operation word
--------------

An operation is a header (a message has arrived) or a post (the host has
posted a receive). Both carry a key of context, source and tag and an opaque
28-bit record that the block stores and returns.

=========== ======= ===========================================================
Bits        Field   Meaning
=========== ======= ===========================================================
0           kind    0 header, 1 post
1           any_src post only: the receive matches any source
2           any_tag post only: the receive matches any tag
3           any_ctx post only: the receive matches any context (broadcast post)
15:4        ctx     context
35:16       src     source
67:36       tag     tag
95:68       record  header: the parser's message handle; post: the host's descriptor handle
127:96      \-      reserved, ignored
=========== ======= ===========================================================

Bits 3:1 are ignored on a header. Bits 95:4 form the 92-bit stored record of
an entry, so a stored entry returns exactly the key and record that it was
created with.

Matching
--------

A header with key (c, s, t) matches a stored receive when the receive has
``any_ctx`` set or context c, ``any_src`` set or source s, and ``any_tag`` set
or tag t. A post matches a stored message by the same rule, with the post's
flags. Headers carry no wildcards.

The block behaves exactly as if it took the operations one at a time in the
order in which they were accepted at ``in_valid``/``in_ready``:

* A header takes the oldest stored receive that it matches and removes it
  (status matched). If none matches, it is stored as an unexpected message
  (status queued).
* A post takes the oldest stored message that it matches and removes it
  (status matched). If none matches, it is stored as a posted receive
  (status queued).
* Oldest means first accepted. The only exception is the epoch window below.

Every operation gives exactly one completion, and completions leave in the
order the operations were accepted.

Each context belongs to one of four engines, given by the context table
(``CTX_DATA``). After a core reset the table holds, for context c, engine
``c[1:0] ^ c[3:2] ^ c[5:4] ^ c[7:6] ^ c[9:8] ^ c[11:10]`` and no software
mode. An engine holds 20 posted receives and 20 unexpected messages, shared by
all contexts that it owns. A stored broadcast receive takes one posted entry
in every engine.

Broadcast posts
~~~~~~~~~~~~~~~

A post with ``any_ctx`` set searches the stored messages of every context.
If ``STATUS.context_software`` is set at its turn, it searches nothing and
completes as overflow with cause 3, and the block enters software mode,
because a marked context's messages may already be in software's hands. If
it matches nothing, it is stored only when every engine has a free posted
entry and one of the 20 broadcast ids is free. Otherwise it completes as
overflow with cause 3 and the block enters software mode. A stored broadcast post completes as queued and reports its broadcast
id in the ctx field of the completion (bits 4:0 of ctx, the rest zero). The
id stays in use until a header takes the receive or software claims it
(``CLAIM``).

Overflow and software mode
~~~~~~~~~~~~~~~~~~~~~~~~~~

An operation that would be stored in a full list stores nothing and completes
as overflow with cause 1 (list full). Its context is then in software mode,
and ``STATUS.context_software`` is set. An operation of a context in software
mode still searches the hardware's entries, broadcast receives included, and
completes as matched when it finds one, because every entry that the hardware
holds for the context is older than anything that software holds. Only where
it would be stored does it store nothing and complete as overflow with cause
2. An insert of a context already in software mode overflows with cause 2,
even into a full list. A mark sets only the software mode bit of the
context's entry and leaves its engine as it is. Software clears the context's mark through
``CTX_DATA`` once it holds no entry of the context, and the status bit
through ``STATUS``.

The block enters software mode (``STATUS.block_software``) with a broadcast
post that completes as overflow. Every operation accepted after that
broadcast post completes as overflow with cause 3, while operations accepted
before it complete normally.

For example, with context 5's posted list full, post P1 (context 5, tag 7)
overflows with cause 1. A header H (context 5, tag 7) accepted next takes
the oldest stored receive that matches it, if the hardware holds one, and
otherwise overflows with cause 2 and is not stored. A broadcast post
accepted after P1 completes as overflow with cause 3, and so does every
operation after it.

Epoch window
~~~~~~~~~~~~

Every operation and every software claim gets a 24-bit epoch, which counts
accepted operations and claims (the count starts at zero after a core reset
and can be preset through ``EPOCH``).
An entry is stale once the epoch counter has entered the second quarter of
its range after the quarter in which the entry was made (the counter's bits
23:22 have advanced by two). Within one engine, order is exact for every
entry, except that after a migration a moved message is ordered against
other contexts' messages by epoch. Between engines (a broadcast post choosing
among the oldest matches of all engines), and in that one case within an
engine, a stale entry counts as older than every fresh one, and the order
between two stale entries is free: the block may take either. Every
entry older than 2^23 operations is stale, and no entry younger than 2^22
operations is.

Completion word
---------------

=========== ========== =========================================================================
Bits        Field      Meaning
=========== ========== =========================================================================
1:0         status     0 matched, 1 queued, 2 overflow
2           kind       kind of the operation: 0 header, 1 post
3           broadcast  post: ``any_ctx`` was set; header: the receive taken was a broadcast receive
5:4         engine     engine that completed the operation (engine 0 for a stored broadcast post)
7:6         cause      overflow cause: 0 none, 1 list full, 2 context in software mode, 3 block in software mode
19:8        ctx        context of the message (see below)
39:20       src        source of the message
71:40       tag        tag of the message
99:72       msg_rec    record of the message, or zero
127:100     recv_rec   record of the receive, or zero
159:128     sequence   number of the operation, counted from zero after a core reset
=========== ========== =========================================================================

The key fields carry the message's key. For a header this is its own key.
For a post that matched, it is the key of the message that it took. For a post
that was queued or overflowed, it is the post's own key as given (with the
broadcast id in ctx for a stored broadcast post). ``msg_rec`` is the header's
own record, or for a post that matched the stored message's record, else
zero. ``recv_rec`` is the post's own record, or for a header that matched the
stored receive's record, else zero. The engine field of an overflow with
cause 2 or 3 is the context's engine (engine 0 for a broadcast post).

Timing at the ports
-------------------

* Latency: on an idle block, an operation accepted at edge n gives ``cpl_valid``
  at edge n + 12, and never later than n + 14 without contention.
* Throughput: one operation per cycle. With headers and posts without
  broadcasts and without overflows, spread over contexts and with
  ``cpl_ready`` held high, ``in_ready`` never falls after the table sweep.
* ``in_ready`` is low while the core is in reset, during the table sweep
  after a core reset (4,096 entries, two banks in parallel, 2,048 cycles),
  while the top's memory BIST runs, while a migration runs, for one cycle
  for each software claim, while 128 operations are accepted and not yet
  completed, while a dispatch queue of the engine that the next
  operation needs is full, and for one cycle when a mark or a ``CTX_DATA``
  access takes the table port as the next operation reads the same bank
  (``ctx[0]``).
* The payload bus passes through exactly two register stages: ``bus_out`` at
  edge n + 2 equals ``bus_in`` sampled at edge n. It has no reset and keeps
  passing data through every reset.

Registers
---------

AXI4-Lite, 32-bit data, 16-bit byte address. Only the listed addresses
select a register; any other address, an unaligned one included, is unlisted.
Reads of unlisted addresses return zero with OKAY, and writes to them are
ignored. ``s_axi_wstrb`` selects the bytes that a write changes. Below, "after
the write response" means once ``s_axi_bvalid`` of the write's response is
high.

========= ================ ====== ===================================================================
Offset    Name             Access Fields
========= ================ ====== ===================================================================
0x0000    ID               RO     31:16 version (1), 15:8 entries per list (20), 7:0 engines (4)
0x0004    STATUS           RW     0 block_software (W1C), 1 context_software (W1C), 2 table_ready (RO)
0x0008    EPOCH            RW     23:0 epoch of the next operation; a write presets it
0x0010    CTX_INDEX        RW     11:0 context for CTX_DATA
0x0014    CTX_DATA         RW     1:0 engine, 2 software mode of context CTX_INDEX
0x0020    MIGRATE          RW     11:0 context, 17:16 destination; 29:28 result, 31 busy (RO)
0x0024    MIGRATE_STALL    RO     cycles of ``clk`` for which the last migration held ``in_ready`` low
0x0030    CLAIM            RW     4:0 broadcast id; 29:28 result, 31 busy (RO)
0x0040    OPERATIONS       RO     completions taken at the completion port
0x0044    MATCHED          RO     completions taken with status matched
0x0048    QUEUED           RO     completions taken with status queued
0x004C    OVERFLOWED       RO     completions taken with status overflow
========= ================ ====== ===================================================================

STATUS
  ``block_software`` is set when the block enters software mode.
  ``context_software`` is set by every overflow with cause 1 and by nothing
  else; a ``CTX_DATA`` write that sets a mark does not set it. Writing 1
  clears a bit.
  ``table_ready`` is high once the table sweep after a core reset has ended.

EPOCH
  A read returns the epoch that the next operation or claim will get. A
  write presets the counter and is meant for tests. It must be written only
  while no operation is in flight (every accepted operation completed) and
  ``CLAIM`` is not busy, and then
  the next operation gets the written value. While entries are stored, a
  preset must not move the counter back or forward across more than one
  quarter boundary.

CTX_INDEX and CTX_DATA
  A read of CTX_DATA returns the table entry of context CTX_INDEX. A write
  stores the engine and software mode fields into it (a write with byte 0
  disabled leaves the table unchanged). Software may change the
  engine of a context only while the block holds no entry of that context;
  ``MIGRATE`` moves a context with its entries. Clearing the software mode
  bit clears the context's mark. Bits 31:3 read zero.

MIGRATE
  A write with the block idle of migration starts moving the context to the
  destination engine. The block first holds ``in_ready`` low and lets every
  accepted operation complete. Then, if the destination has room for all of
  the context's posted receives and unexpected messages, they move with their
  order kept, the table entry is rewritten, and the result is 1 (done).
  Otherwise nothing moves and the result is 2 (no room). A context in
  software mode, the block in software mode, or a destination equal to the
  current engine gives result 3 (rejected) and nothing moves. Both are
  decided after the drain, and result 3 goes before result 2. Busy is 1 from the write until the result is
  set. A ``CTX_DATA`` write and a migration take effect in the order in
  which the core takes them. A write taken before the ``MIGRATE`` write
  applies before the migration reads the table, so a mark that it sets gives
  result 3. A write taken while the migration is busy waits, with its
  response, until the migration has ended, so the value that it writes
  stays. A write while busy is ignored. Every write starts a migration with
  the fields that its strobes leave, whichever bytes it enables. A core reset
  ends a migration under way: busy clears, and the fields and result keep
  their values. ``in_ready`` is low for at most 200 cycles plus the time the
  accepted operations take to complete.

CLAIM
  A write takes the live broadcast receive with that id away from the
  hardware, as a header would take it, and hands it to software: result 1
  (claimed) removes every copy and frees the id, and result 2 (lost) means
  that no broadcast receive was stored under the id when the claim took its
  turn. The claim takes its turn in one ``clk`` cycle in which ``in_ready``
  is low. It takes the next epoch, so ``EPOCH`` advances by one, but no
  sequence number, and it gives no completion. The claim takes its turn
  before every operation accepted after the write response, and after every
  operation accepted before the write began; for operations accepted while
  the write is in progress the order is free. A claim written while a
  migration runs takes its turn after the migration has ended. A claim that takes its turn after the block has entered software
  mode is answered lost. Busy is 1 from the write until the result is set.
  A write while busy is ignored. Every write starts a claim with the id that
  its strobes leave, whichever bytes it enables. A core reset ends a claim
  under way: busy clears, and the id and result keep their values.

Counters
  Each counts completions taken at the completion port since the core reset,
  and wraps. A completion is counted in the clk cycle after it is taken.

A write to ``STATUS`` or ``CTX_DATA`` changes how later operations complete.
It takes effect after every software-mode effect of every operation accepted
before the write began: the operation's mark, ``STATUS.context_software``,
and block software mode with ``STATUS.block_software``. It applies to every
operation accepted after the write response, and to none accepted before the
write began. For operations accepted while the write is in progress either
outcome is allowed. The response waits until every earlier operation is
resolved and its mark is in the table, but never for completions to be
taken. A read of ``STATUS``, ``EPOCH`` or ``CTX_DATA`` shows the effect of
every operation whose completion was taken before the read began, and of
none accepted after its response. A read of ``CTX_DATA`` also shows the mark
of every operation accepted before the read began. Accesses to
``EPOCH``, ``CTX_DATA``,
``MIGRATE``, ``CLAIM`` and the counters need the core: while the core is in
reset or its table sweep runs, they complete with SLVERR and have no effect.

Resets
------

``rst_n`` and ``axi_rst_n`` are synchronized in their own domain, in
assertion and in release, so the logic behind each enters and leaves reset
on one clock edge, and ``clk`` must run while either is low. ``trst_n``
resets the TAP asynchronously, with or without ``tck``, and its release is
timed against ``tck`` like ``tms``: it may rise from 0 to 2.0 ns after a
rising edge of ``tck``, or while ``tck`` is stopped. The TAP then follows
``tms`` from the next rising edge.

========== ============================ =====================================================================
Reset      Minimum length               Effect
========== ============================ =====================================================================
rst_n      8 cycles of clk              core: engines, lists, table (swept after release), reorder buffer,
                                        sequence and epoch counters, counters, ``STATUS``; ``in_ready`` and ``cpl_valid``
                                        low from the second clk edge after assertion until released; the
                                        AXI port keeps running
axi_rst_n  8 cycles of clk              AXI slave and its registers (CTX_INDEX and the MIGRATE and CLAIM
                                        fields and results, which read zero after it);
                                        the AXI clock has no edge after the third clk edge after assertion,
                                        and the AXI ready and valid outputs are low from the third, so the
                                        AXI port takes no transfer and ``axi_phase`` stays low; the
                                        core keeps running, and a table write, migration or claim that it
                                        has taken completes
trst_n     1 ns                         test access port: Test-Logic-Reset, IDCODE selected and MBIST_CTRL 0
                                        from the moment ``trst_n`` falls; ``tdo`` low from the next falling
                                        edge of ``tck``; a running memory BIST keeps running
========== ============================ =====================================================================

No port accepts a transfer while the logic behind it is in reset. A
completion that was offered and not taken when ``rst_n`` is asserted is
lost with the rest of the core's state. An AXI access that needs the core
completes with SLVERR when the core is in reset or sweeping its table at the
AXI clock edge that raises its response. The AXI slave sees the core reset
from the second clk edge after ``rst_n`` is asserted, so every such response
raised from the third edge on is SLVERR, and one raised earlier may still be
OKAY. After an AXI reset the AXI clock restarts on the fourth ``clk`` edge
after release, and the AXI logic leaves reset on that edge, so the AXI master
must follow ``axi_phase`` anew.

Test access port
----------------

IEEE 1149.1 with a 4-bit instruction register: IDCODE (0x1, 32'h1A7D0001, the
instruction after reset), MBIST_CTRL (0x8, 5 bits: bit k starts the memory
BIST of engine k, bit 4 that of the top), MBIST_STATUS (0x9, 10 bits: 4:0
done, 9:5 fail) and BYPASS (0xF, and every other code).

The TAP has no boundary-scan register, so SAMPLE/PRELOAD and EXTEST are not
implemented and select BYPASS. ``tdo`` is driven low outside Shift-IR and
Shift-DR rather than left floating.

A memory BIST run overwrites the context table, the reorder buffer and the
engines' record memories, so ``rst_n`` must be asserted after it before
functional traffic. A core reset stops a running memory BIST and clears its
done and fail bits. The top's BIST holds ``in_ready`` low while it runs; the
engines' BIST does not, so the host must not send operations during a BIST
run.

Scan
----

``scan_clk`` runs at 5 ns with a 50% duty cycle. In shift (``test_mode`` and
``scan_en`` high) the five stagger groups (the top, then engines 0 to 3)
shift one delay line apart, about 410 ps at the fast corner and 800 ps at the
slow one, but every scan port is timed against ``scan_clk`` at the port. The
block takes up the stagger with a head and a tail flop on every engine chain,
so the test controller shifts and strobes all 107 chains on the same edges.

================= =====================================================
Port              Timing against a rising edge of ``scan_clk``
================= =====================================================
scan_in           may change from 0 to 2.0 ns after the edge
scan_out          changes after the edge and is valid 2.0 ns before the next one
================= =====================================================

The head and tail flops move one place at every ``scan_clk`` pulse, capture
pulses included. An engine chain is therefore two flops longer at the ports
than in the engine. After a capture pulse its tail still holds the last bit
that was loaded, so the first bit unloaded from an engine chain is not a
captured one. Its head holds an unknown value, since it takes ``scan_in``
behind the hold delay cells at the capture pulse, and the last bit unloaded
from an engine chain is masked.
The scan chain description names the head and tail flops of each engine
chain in fields of their own, outside the chain's flop order and length.

``scan_en`` changes only after ``scan_clk`` has been stopped low for at least
10 ns, and ``scan_clk`` then stays low for at least 10 ns more. The first
shift pulse after ``scan_en`` rises is then staggered, and a capture pulse
reaches every group at once. ``test_mode`` changes only while ``clk`` and
``scan_clk`` are both stopped low, because the clock multiplexers are
glitch-free only then. The memories are held deselected during shift.
