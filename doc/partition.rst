Match-engine partition
======================

The four match engines (``u_engine0`` to ``u_engine3``) are copies of one
hardened block, ``tmu_engine``. Each holds a posted-receive list and an
unexpected-message list of ``ENTRIES`` entries (20), with the keys, flags,
epochs and age matrices in flops and the 92-bit records in two
``fakeram_32x46`` per list. This page gives the block's ports and the
protocol between an engine and the top. Field positions and codes are in
``rtl/tmu_pkg.sv``. Every output comes straight from a flop. An input may
pass at most 0.55 ns of logic before its first flop.

Ports
-----

============================ ====== ========== ==========================================================
Port                         Dir    Width      Use
============================ ====== ========== ==========================================================
clk                          in     1          core clock (the staggered scan clock in test modes)
rst_n                        in     1          synchronous reset, from the top's reset synchronizer
op_valid                     in     1          operation from the top's dispatch queue
op_code                      in     3          OP_HEADER, OP_POST, OP_BROADCAST, OP_OVERFLOW, OP_MIGRATE_COUNT, OP_MIGRATE_OUT
op_flags                     in     4          1:0 any_tag, any_src (OP_OVERFLOW: broadcast, kind); 3:2 cause (below)
op_key                       in     64         {tag, src, ctx}; ctx alone for the migration codes
op_record                    in     28         record
op_seq                       in     7          reorder buffer slot
op_epoch                     in     24         epoch
op_quarter                   in     2          bits 23:22 of the top's epoch counter
op_credit                    out    1          one input buffer slot freed (4 slots, so 4 credits after reset)
ovf_valid                    out    1          mark this context in software mode
ovf_context                  out    12         context
ovf_ack                      in     1          the mark is in the table and the operation sent to this engine in the write cycle has left dispatch
res_valid                    out    1          result
res_seq                      out    7          reorder buffer slot
res_data                     out    128        completion bits 127:0, engine field zero
res_ready                    in     1          the top's result queue can take 6 more results
clm_valid                    out    1          claim or broadcast report
clm_report                   out    1          0 claim by a header, 1 report of a broadcast post's search
clm_hit                      out    1          report: a stored message matched
clm_room                     out    1          report: the posted list has room for a copy
clm_bid                      out    5          claim: broadcast id of the copy
clm_post_epoch               out    24         claim: epoch stored with the copy
clm_epoch                    out    24         claim: the header's epoch; report: the matched message's epoch
clm_stale                    out    1          report: the matched message is stale
gnt_valid                    in     1          answer to this engine's claim or report
gnt_answer                   in     3          ANSWER_* codes
gnt_bid                      in     5          ANSWER_STORE, ANSWER_STORE_WRITE: the copy's broadcast id
gnt_kill                     in     1          remove the copy with id gnt_kill_bid (all engines, same cycle)
gnt_kill_bid                 in     5          id
gnt_software                 in     1          the answers of this cycle put the block into software mode
prog_valid                   out    1          the engine has an unresolved operation
prog_epoch                   out    24         oldest epoch among its unresolved operations
prog_oldest                  in     1          the prog_epoch of the cycle before was the oldest of all reports
mig_count_valid              out    1          answer to OP_MIGRATE_COUNT
mig_posted_count             out    6          posted receives of the context
mig_unexpected_count         out    6          unexpected messages of the context
mig_posted_free              out    6          free posted entries
mig_unexpected_free          out    6          free unexpected entries
mig_out_valid                out    1          one entry of the context, oldest first per list
mig_out_data                 out    MIG_W      migration beat
mig_in_valid                 in     1          one entry to insert
mig_in_data                  in     MIG_W      migration beat
mbist_start                  in     1          memory BIST start (level, clk domain)
mbist_done                   out    1          BIST finished
mbist_fail                   out    1          BIST found a fault
test_mode                    in     1          test modes
scan_en                      in     1          shift
scan_in                      in     20         scan chain inputs
scan_out                     out    20         scan chain outputs
============================ ====== ========== ==========================================================

Operations
----------

The top sends an operation only while it holds a credit, and the engine
returns one credit for each operation that leaves its input buffer. Headers
search the posted list and posts the unexpected list, as the interface
specification describes, and the result carries the completion's bits 127:0
with the engine field zero (the top fills it in). ``OP_OVERFLOW`` passes
through to a result with status overflow and the cause in ``op_flags[3:2]``.
For ``OP_HEADER`` and ``OP_POST``, a nonzero ``op_flags[3:2]`` is the cause
with which the operation overflows if it would insert: the top sets cause 2
for a context whose table entry is marked, and the operation still searches
and takes a match as usual. When the input buffer is empty, an arriving
operation goes straight into the compare register, so the engine adds
exactly cycles 4 to 8.

An engine takes one operation a cycle. An operation that has left compare
always finds room in the result queue, because the engine lets an operation
into compare only while ``res_ready`` is high.

Claims
------

A header whose oldest match is a broadcast copy sends a claim from a boundary
register (cycle 6) and holds younger operations at compare. The top answers
in the next cycle:

* ``ANSWER_GRANT``: the header takes the copy. ``gnt_kill`` with the copy's
  id reaches every engine in the same cycle, and each engine removes its copy
  in the cycle after. The header's result is written by its own engine.
* ``ANSWER_LOST``: the id is free or holds another broadcast. The header
  searches again once every kill sent up to that cycle is applied, ahead of
  the held operations.
* ``ANSWER_RETRY``: an older operation is still unresolved somewhere. The
  engine claims again in the next cycle.

A claim is granted only when its header epoch is the oldest of every
engine's ``prog_epoch``, the heads of the top's dispatch queues and the top's
own software claim, so at most one claim is granted a cycle. The top frees
the id two cycles after the kill. A claim can reach the top up to two cycles
after its id was killed, so the top answers lost for an id whose kill has
gone out as well as for a free one. Only the oldest claim gets the full check
of the post epoch, and any other claim is answered retry.

``prog_oldest`` tells an engine that the epoch it reported in the cycle
before was the oldest of all reports. A post that finds its posted list full
while the list holds a copy, and a broadcast report that finds no hit and no
room while copies exist, wait for it and for every earlier kill to be
applied, then search again, because an older header's claim may still free
an entry.

Broadcast posts
---------------

An ``OP_BROADCAST`` reaches every engine's dispatch queue in the same cycle.
Each engine searches its unexpected list over every context, sends a report
(``clm_report``, hit, the matched message's epoch and stale bit, and whether
its posted list has room for a copy) and holds younger operations. When all
four reports are in, the broadcast post's epoch is the oldest of all reports
and no kill is in flight, the top answers each engine:

* a hit exists: ``ANSWER_WIN`` to the engine with the oldest message (stale
  before fresh, else by epoch modulo 2^24, else the lowest engine), which
  removes it and writes the matched result; ``ANSWER_LOSE`` to the others.
* no hit, room everywhere, a free id, block not in software mode and no
  context marked: ``ANSWER_STORE_WRITE`` to engine 0 and ``ANSWER_STORE`` to
  the others, with the id in ``gnt_bid``. Each inserts a copy with the post's
  epoch, and engine 0 writes the queued result.
* otherwise ``ANSWER_OVERFLOW_WRITE`` to engine 0 (overflow, cause 3) and
  ``ANSWER_LOSE`` to the others, and the block enters software mode, except
  that a broadcast post that finds no free id only because ids are on their
  way back waits for one. While a context is marked, a hit is not taken and
  the broadcast post overflows.

With the answers that put the block into software mode, ``gnt_software`` is
high for one cycle, and every operation already in an engine's input buffer
then completes as overflow with cause 3.

Progress
--------

``prog_epoch`` is the oldest epoch among the engine's unresolved
operations: those in its input buffer (including one arriving on ``op_*`` in
this cycle), at compare and select, waiting for a claim answer, lost and not
yet searched again, and broadcast posts waiting for the top's answer. An
operation is resolved once its outcome cannot change.

Overflow marks
--------------

An engine that completes an operation as overflow with cause 1 sends
``ovf_valid`` with the context and keeps the context in a small set. The top
writes the mark into the table and answers ``ovf_ack`` one cycle later, or
two when it sent an operation to this engine in the write cycle. A context in
the set turns only the inserts of later operations into overflows with cause
2, and their searches go on. The engine keeps at most four contexts, and drops
each one the cycle after its acknowledgement. The top keeps up to four pending
marks per engine and acknowledges them in order.

Migration
---------

Migration runs with input stalled and the block drained. The top sends
``OP_MIGRATE_COUNT`` for the context to its engine, which answers with
``mig_count_valid`` and both counts. The top compares them with the
destination's ``mig_posted_free`` and ``mig_unexpected_free``. If there is
room it sends ``OP_MIGRATE_OUT``, and the source removes the context's
entries and sends them on ``mig_out_*``, posted receives then unexpected
messages, each list oldest first, at most one a cycle. The top registers each
beat once and passes it to the destination on ``mig_in_*``, which inserts it
as the youngest entry of the moved context. A beat carries the entry's flags,
epoch, stale bit and stored record, and for a posted receive one bit per
broadcast id telling whether the receive is older than the copy with that
id. The destination orders a moved receive against copies by those bits,
and a moved message against other contexts' messages by epoch (stale before
fresh).
