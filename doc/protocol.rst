Claim, broadcast and migration protocol models
==============================================

Copies of broadcast posts are the only state that the four engines share, and
the claim protocol, the broadcast post's search and store, software mode and
migration decide who may use them. We checked these rules with two Murphi
models before writing the claim logic. Both run under rumur at the smallest
size at which operations collide: two engines, two contexts (one per engine),
two entries per list and two broadcast ids. Each model carries the sequential
reference in its own state. Every operation gets its expected completion when
it is accepted, in arrival order, and every completion that the modelled
hardware writes is compared with it.

``make -f protocol/model.mk model`` builds and runs both and fails on any
error. ``make -f protocol/model.mk model-planted`` turns each protocol rule
off in turn and fails unless the model then finds an error.

Models
------

The message model (``protocol/tmu_protocol.m``) has the top, the two engines,
the arbiter, the id pool and the messages between them: claims and their
answers, kills per engine and id, broadcast reports and the verdict, the
software claim of a broadcast id over AXI, and the migration of one context
with its drain. An engine handles the head of its dispatch queue in one step
unless it has to wait for a claim answer, a broadcast verdict or room. A
message that arrives in a state that does not expect it is an error (an answer
without a claim, a kill for a copy the engine does not hold, engines
reporting different broadcast posts). Software is modelled as a perfect
sequential matcher for every operation that completes as overflow, so the
model also sees an entry that software has used and the hardware still holds.

The pipeline model (``protocol/tmu_pipeline.m``) steps the block one clock at
a time with one operation or none at the input. Each engine has the input
register, compare, select, list update and result stages, the two-deep forward
into compare, the holds of a claim, a broadcast post and a post waiting for
room, and the registered claim, answer, kill, report and verdict interfaces.
The arbiter reads the epochs that the engines registered in the previous
cycle and the heads of the dispatch queues. The specified timing is kept: the
claim request is registered at the end of select, arbitrated in the list
update cycle, and the grant and the kill land in the result cycle.

Fields that hold nothing (an empty stage, an unused list slot, a retired
result) are undefined, so that two states differ only in live data. Both
models start from one of three states, because two entries per list
would otherwise need most of the operation budget to fill a list:

.. list-table::
   :header-rows: 1

   * - Start state
     - Contents
   * - empty
     - Nothing stored.
   * - unexpected full
     - Engine 0 holds headers U0 (context 0, source 0) and U1 (context 0,
       source 1) in its unexpected list, which is then full.
   * - posted full with a copy
     - Broadcast post B0 (any context, any source) is stored on id 0 with a
       copy in both engines. Engine 0 also holds post P1 (context 0, source 0),
       so its posted list is full.

After that the message model takes up to four operations (headers, posts,
broadcast posts and software claims), at most one migration and one epoch
window step. The pipeline model takes up to four headers, posts and broadcast
posts at any cycles. Sources are 0 or 1, a post may have ``any_source`` set,
and the tag is the same everywhere, because a tag wildcard behaves like a
source wildcard.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - How it is checked
   * - Data and order
     - Each completion leaves in sequence order and must equal the reference
       outcome (matched, queued, overflow, claimed, not live) and, when
       matched, the reference entry.
   * - Ownership
     - An entry or copy matched twice, or matched by the hardware after
       software has used it, is an error. A returning id has a copy exactly in
       the engines that its kill has not reached, and a free id has none. The
       message model also requires a copy of every live id in each engine, and
       the pipeline model at most one grant per cycle.
   * - Deadlock and livelock
     - The liveness property "block drains" requires that every reachable
       state can still reach a state with nothing in flight. A broadcast
       verdict that never fires was seen to fail it.

Results
-------

The runs below used rumur 2025.02.02 on four threads, with the generated C
compiled at ``-O2 -mcx16``.

.. list-table::
   :header-rows: 1

   * - Model
     - State
     - States
     - Time
     - Result
   * - message
     - 350 bits
     - 6,612,961
     - 64 s
     - no error
   * - pipeline
     - 497 bits
     - 1,818,320
     - 55 s
     - no error

Every rule of the specification and the design review, with the changes below,
passes. Each rule was then turned off. The model names the fault it closes:

.. list-table::
   :header-rows: 1

   * - Model
     - Rule turned off
     - Error found
   * - message
     - Grant only at the minimum epoch (R3)
     - completion outcome differs (case M1)
   * - message
     - Post waits for room behind a copy
     - completion outcome differs (case M2)
   * - message
     - Broadcast verdict waits for the minimum epoch
     - completion outcome differs (case M3)
   * - message
     - Migration drains before it checks room
     - status differs (case M4), entry dropped (case M5)
   * - message
     - Migration ranks moved entries by transfer order
     - matched entry differs (case M6)
   * - message
     - Software mode as first specified
     - broadcast match held by software (case M7)
   * - message
     - Software mode with the context's entries handed to software
     - entry used by software and hardware (case M8)
   * - pipeline
     - Two-deep forward (R1)
     - insert into a full list (case P1)
   * - pipeline
     - Hold until the claim is resolved (R15)
     - completion outcome differs (case P2)
   * - pipeline
     - Post waits for room behind a copy
     - completion outcome differs (case P3)
   * - pipeline
     - Epoch reported from the input register (R3)
     - matched entry differs (case P4)

The post-epoch check of R2 is never needed in either model, so turning it off
passes. A claim can only go stale if its id is reused while the claim is
pending, and a broadcast post that would take the id sits in the claimant's
own engine behind the claimant until the claim is answered. We keep the check
because it costs one compare, but no test at the ports can reach it.

Review cases
------------

Four cases raised against the specification were put to the models, each
with the specified rule and with the proposed fix.

*A post overflows although an older header has freed its entry.* Both models
show it (cases P3 and M2). The fix holds: a post that finds its list full
while the list holds a copy stays unresolved until its epoch is the minimum
report and every earlier kill has landed in its engine, and then checks for
room again. The message model shows the same fault for a broadcast post
(case M3), which needs the same rule for its verdict.

*Migration checks for room before the block drains.* The message model shows
both a needless refusal (case M4) and an entry lost in the move (case M5).
Case M5 needs the status comparison turned off, because the model otherwise
stops at the wrong status first. The fix holds: stall the input, drain, then
check both lists and either move the entries or end with an error status.

*Migration loses posting order once entries are stale.* The model shows it
(case M6). The fix holds. Note that the model orders two stale entries of
different contexts by their true age, so it does not explore the order that
the specification leaves free there.

*A context in software mode keeps its entries in hardware.* The rule in which
every later operation of a marked context overflows fails (case M7). Making
broadcast posts overflow while any context is marked still fails, whether the
marked context's entries stay in hardware or are handed to software (case M8,
the first with a hand-edited copy of the model). Neither covers broadcast
copies, because a header of the marked context can take a copy in the
sequential order while the copy stays live for the other contexts. The rule
that passes is given as rule 5 below.

Rules for the specification
---------------------------

We had to settle the points below to make the models pass. The specification
should adopt them as written.

1. A broadcast post's verdict (winner, store or overflow) is taken only when
   its epoch is the minimum of all reports and no kill is in flight to any
   engine. Older claims and software claims can still free a posted entry or
   an id, so an earlier verdict can overflow where the sequential order
   stores.
2. A post that finds its posted list full while that list holds a copy is held
   as unresolved, and holds the younger operations of its engine at compare,
   until its epoch is the minimum report and every earlier kill has landed in
   its engine. It then checks for room again and is queued or overflows.
3. Migration stalls the input and waits until the dispatch queues are empty,
   every engine is idle, no kill is in flight and no software claim is
   pending. It then checks room in both destination lists and that neither
   the context nor the block is in software mode, and either moves the
   entries or ends with an error status.
4. The source engine sends each entry with its age bits against every live
   broadcast id. The destination ranks the moved entries among themselves in
   transfer order (oldest first), against copies by those age bits, and
   against other contexts' entries by epoch.
5. Software mode applies to inserts only. An operation of a marked context
   still searches the hardware lists, copies included, and completes as
   matched when it finds a match (claiming a copy as usual). Only an operation
   that would insert completes as overflow, and software keeps it. A broadcast
   post that arrives while any context is marked completes as overflow and
   puts the block in block-wide software mode. This keeps the sequential
   order because everything that software holds for a marked context is
   younger than every hardware entry of that context and every live copy.
   The engine's set of just-overflowed contexts therefore turns inserts of
   those contexts into overflow and leaves their searches alone.
6. Block-wide software mode starts at the epoch of the broadcast post that
   caused it. Older operations still in a dispatch queue complete normally,
   and the engines overflow only operations younger than that epoch. When a
   younger broadcast post set the mode first, the start moves back to the
   older one.
7. The software claim is placed in the operation stream by the top. It takes
   one input cycle (with ``in_ready`` low) and the next epoch, which advances
   ``EPOCH`` by one, but no sequence number, because it gives no completion.
   Every operation accepted before it is older, and every one accepted after
   it is younger. A claim that arrives while a migration runs takes its input
   cycle after the migration ends. It is granted only
   when its epoch is the minimum report. It is answered not live when the id
   is free, holds a different broadcast post, or block-wide software mode
   started before it.
8. The forward into compare also masks a forwarded insert. An entry that the
   operation in list update inserts and the operation in select has matched
   is not a candidate for the operation in compare. An overflow in select or
   list update marks the context for the operation in compare in the same
   way, so that a younger insert of that context overflows.
9. An engine applies a claim answer no later than the kill for the same id.
   Both arrive on ``gnt_*`` in the same cycle, and the claimant must not see
   its copy removed before it knows that it was granted.
10. After a broadcast post, the younger operations of every engine stay at
    compare until the verdict has been written to the lists, and compare in
    the following cycle.

Test cases
----------

Every counterexample is a directed testbench case below. Contexts A (0x011)
and C (0x033) have their context table entries set to ``u_engine0``, and B
(0x022) and D (0x044) to ``u_engine1``, before the case starts. A key is
written as context/source with tag 5, so "A/3" means context A, source 3,
tag 5. "Any/3" is a broadcast post (``any_context``) with source 3, "Any/any"
one with ``any_source`` as well, and "A/any" a post with ``any_source``. A
filler is an entry of context C or D with tag 9, which no operation of these
cases matches. Completions are listed in arrival order.

The start states are built with ordinary operations before the case:

.. list-table::
   :header-rows: 1

   * - Start state
     - Operations
   * - UF
     - Headers A/3 (U0) and A/4, then ENTRIES-2 filler headers of context C.
       The unexpected list of ``u_engine0`` is full.
   * - PF
     - Broadcast post B0 (Any/any), which is stored as copies, then post P1
       (A/3), then ENTRIES-2 filler posts of context C. The posted list of
       ``u_engine0`` is full and holds the copy.

Cases from the pipeline model give the cycle in which each operation is
accepted at ``in_*``, counted from the first operation of the case, with
``in_valid`` low in the other cycles. The checker runs on four threads, so
another run can report a different trace of the same fault. The cases below
are those of the recorded run. Cases from the message model have no timing
of their own. They are driven in consecutive cycles, and should also
be driven with gaps of 1 to 8 idle cycles.

.. list-table::
   :header-rows: 1
   :widths: 6 8 46 40

   * - Case
     - Start
     - Operations
     - Expected completions
   * - P1
     - ENTRIES-2 filler headers of context D
     - Cycles 1, 2, 3: headers B/3, B/3, B/3.
     - Queued, queued, overflow (context B enters software mode).
   * - P2
     - empty
     - Cycle 1: broadcast post Any/3 (B). Cycle 6: header A/3. Cycle 7:
       header B/3. Cycle 10: post B/3.
     - Queued, matched B, queued, matched the header B/3.
   * - P3
     - ENTRIES-2 filler posts of context C
     - Cycle 1: post A/3. Cycle 3: broadcast post Any/any (B). Cycle 4:
       header B/4. Cycle 5: post A/3.
     - Queued, queued, matched B, queued.
   * - P4
     - PF
     - Cycle 1: post A/3. Cycle 2: header A/3. Cycle 3: header B/3.
       Cycle 9: header A/3.
     - Overflow (context A enters software mode), matched B0, queued,
       matched P1.
   * - P5
     - empty
     - Cycles 1, 2, 3: header B/3, post B/3, post B/3.
     - Queued, matched the header, queued.
   * - M1
     - PF
     - Software claim of B0's id, then header A/3.
     - Claim answered with B0's record, then matched P1.
   * - M2
     - PF
     - Software claim of B0's id, then post A/3.
     - Claim answered with B0's record, then queued.
   * - M3
     - PF
     - Software claim of B0's id, then broadcast post Any/3.
     - Claim answered with B0's record, then queued (stored as copies).
   * - M4
     - PF, and ENTRIES-2 filler posts of context D
     - Header A/3, post B/3, then migration of context A to
       ``u_engine1``, then header A/3.
     - Matched B0, queued, migration succeeds, matched P1.
   * - M5
     - UF
     - Header B/3, then migration of context B to ``u_engine0`` in the next
       cycle, then post B/3.
     - Queued, migration ends with an error status, matched the header.
   * - M6
     - empty
     - Headers B/3 and B/3 (H1, H2), then the epoch counter is advanced until
       both headers are marked stale, then migration of context B to
       ``u_engine0``, then post B/3.
     - Queued, queued, migration succeeds, matched H1.
   * - M7
     - UF
     - Header A/3, post A/3, broadcast post Any/3.
     - Overflow (context A enters software mode), matched U0, overflow
       (block-wide software mode).
   * - M8
     - PF
     - Post A/3, header A/3, header B/3.
     - Overflow (context A enters software mode), matched B0, queued.
   * - M9
     - UF
     - Header B/3, header A/3, broadcast post Any/3.
     - Queued, overflow (context A enters software mode), overflow (block-wide
       software mode).

Case P5 comes from the forward rule 8, and case M9 from rule 6. Both were
found while building the models. Case M6 needs the epoch preset that the
design review asks for under R9.

Limits of the models
--------------------

Neither model was cut down to meet the five-minute limit. Both leave out the
following, which other tests must cover:

- The top's first three cycles are one step, so every operation pays the
  same top latency and relative timing is kept. Dispatch credits are a ready
  from the input register, and the software-mode mark reaches the table in
  the cycle of the overflow. The table port stall of R17 is not modelled.
- Completions are always accepted, the record SRAMs are not modelled, and
  lists keep their entries in age order instead of an age matrix.
- The pipeline model has no migration and no software claim. The message
  model has no pipeline, and its engines see exact epoch reports. It gives
  the software claim a sequence number as its place in the order and
  retires the claim's answer in order with the completions, where the RTL
  holds back no completion for it.
- Software never clears a mark, so leaving software mode is not checked.
- Only one context lives in each engine, so the broadcast post's choice among
  several contexts' unexpected entries in one engine is not exercised.
