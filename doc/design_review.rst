Design review
=============

The plan was reviewed before any design work by working concrete cases
through it and recomputing its budgets. Every finding was fixed in the plan,
and no requirement was eased. Findings R1 to R17 come from that review, and
C1 to C6 from a later review of the plan. Each row names the testbench run
(by its plusargs), the protocol models (*Protocol models*, run by
``make model``) or the flow check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A post and a header with one key reach one engine a cycle apart. The
       header compares before the post's insert lands, so both stay queued,
       and in the reverse order one post matches two headers.
     - serious
     - A two-deep forward into compare and select, and a held operation
       computes its match again when released.
     - ``test=forward``, ``test=traffic,seed=1``, ``test=traffic,seed=2``,
       protocol models
   * - R2
     - Four headers in four engines claim broadcast B (id 5) in four
       consecutive cycles. Once the first grant frees id 5, a later claim
       takes B again or kills a new broadcast on id 5.
     - serious
     - A claim carries the copy's post epoch, the top keeps each id's post
       epoch, and a claim for a free id or another epoch is answered lost.
     - ``test=broadcast``, protocol models
   * - R3
     - An older operation waiting in a dispatch queue is not seen, so a
       younger claim gets the copy that a retried older header should have.
       Two claims in one cycle could both be granted.
     - serious
     - Each engine reports the oldest epoch of all its unresolved operations,
       the top adds its queue heads, and only the oldest claim overall is
       granted.
     - ``test=broadcast``, protocol models
   * - R4
     - Context 5 has a full posted list, and P1, H and P2 arrive in cycles 1
       to 3. H and P2 pass the table before P1 overflows, so the block gives
       overflow, matched, queued instead of three overflows.
     - serious
     - The engine keeps a set of recently overflowed contexts and completes
       their later operations as overflow until the table holds the mark.
     - ``test=overflow``
   * - R5
     - A broadcast post matches nothing while engine 2's posted list is full.
       Three engines store a copy and engine 2 overflows, so the post has two
       outcomes.
     - serious
     - The post is stored only when every engine has room and an id is free.
       Otherwise it overflows and the block enters software mode. Software
       removes a live broadcast through the arbiter with ``CLAIM``.
     - ``test=overflow``, ``test=broadcast``
   * - R6
     - The kit's scan flops have no asynchronous reset, so ``in_ready``
       still accepts at the two edges after ``rst_n`` falls, and an AXI
       handshake completes 4.48 ns after ``axi_rst_n`` falls.
     - serious
     - Reset synchronizers of non-scan flops outside the chains, with the
       port ready and valid outputs following them. C5 later made the
       assertion synchronous as well.
     - ``test=resets``
   * - R7
     - ``axi_clk`` is divided inside, and its phase depends on the reset
       release. A master that samples on the wrong ``clk`` edge sees a write
       twice or loses it.
     - serious
     - The ``axi_phase`` output, and the AXI ports timed against
       ``axi_clk``.
     - ``test=axi``
   * - R8
     - The stagger multiplexers switch while a delayed capture edge is still
       in a delay line, so the last engine sees a second edge and its chains
       shift one bit too many.
     - serious
     - The select is retimed on the falling edge of the latest clock, and it
       has a clock-gating check in shift and capture.
     - shift simulation, sign-off's timing
   * - R9
     - Entries marked stale three quarters back leave fresh entries spread
       over three quarters of the epoch range, which a modulo compare
       cannot order.
     - serious
     - Entries are marked stale two quarters back.
     - ``test=epoch``
   * - R10
     - A context with 10 posted receives is moved to an engine with 5 free
       entries, and the outcome is not defined.
     - serious
     - The command ends with result 2 (no room), and nothing moves.
     - ``test=migrate``
   * - R11
     - In shift the scan flop checks D at all times, so a top dispatch flop
       that feeds an engine clocked 800 ps later fails hold by about 740 ps,
       on thousands of boundary bits.
     - serious
     - A path between groups ends only on a pin that ``scan_en`` deselects.
       The shift SDC bounds such paths with ``set_max_delay`` and removes
       their hold check.
     - shift-crossing script, shift simulation
   * - R12
     - The IR shares were scaled from average power, so 0.8% and 1.6% reach
       3% at 1.25 times the average, not the peak.
     - serious
     - IR power is taken over the peak phase of the workload run.
     - IR script, sign-off's power and IR checks over the peak window of
       ``test=workload``
   * - R13
     - The stagger was measured between group means. With means 200 ps apart
       and spreads of 50 to 60 ps, edges of adjacent groups come 120 ps
       apart.
     - serious
     - The offset runs from the latest arrival of one group to the earliest
       of the next, at least 200 ps at FF, about 300 ps per step.
     - stagger-offset script
   * - R14
     - If VDD and VSS share one 50 um bump grid, the bumps of one rail are
       70.7 um apart and each feeds twice the area, which roughly doubles the
       top's drop.
     - serious
     - The shared grid is assumed, bumps are fed as pad-sized groups, and
       the split is 0.6% for the engine and 1.8% for the top.
     - IR script, sign-off's IR check
   * - R15
     - After a lost answer, a held post with the losing header's key
       compared before the header searched again, so the header took it.
       After a grant, a held operation claimed the dead copy again.
     - serious
     - Younger operations stay held until the claim is resolved: after a
       grant until the kill is applied, after a lost answer until the second
       search has passed select.
     - ``test=forward``, ``test=broadcast``, protocol models
   * - R16
     - Nothing said which engine writes a broadcast post's one result, and a
       pool emptied only by ids on their way back put the whole block into
       software mode.
     - serious
     - The winner writes the result, or ``u_engine0`` when copies are
       stored. A broadcast post waits for an id in transit.
     - ``test=broadcast``
   * - R17
     - ``op_*`` had no flow control, so a ready taken from a flop came a
       cycle late. The overflow mark had no path to the table, whose single
       port is read every cycle.
     - minor
     - Credits from each engine, and an ``ovf_*`` interface. The mark takes
       the table port when the operation reads the other bank, else input
       stalls a cycle.
     - ``test=workload``, ``test=overflow``
   * - C1
     - A context in software mode keeps its entries in the hardware, so a
       stored broadcast post and software can both use one message, which
       then goes to two receives.
     - serious
     - Software mode of a context turns only its inserts into overflows, and
       its operations still take the hardware's matches, so every entry has
       one owner. Broadcast posts complete as overflow while any context is
       marked. The models showed that overflowing every later operation of
       the context fails (cases M7 and M8).
     - ``test=overflow``, protocol models, engine unit bench ``test=protocol``
   * - C2
     - A migration places the moved entries by epoch, which gives no order
       once entries are stale, so the moved context's receives lose their
       posting order.
     - serious
     - A moved receive carries older-than bits against the copies, and the
       moved entries keep their order of transfer.
     - ``test=migrate``, protocol models
   * - C3
     - The stagger select flop waits for a clock edge, so the first capture
       pulse after ``scan_en`` falls is still staggered.
     - serious
     - The select is cleared asynchronously when ``scan_en`` falls, and
       ``scan_en`` changes only with ``scan_clk`` stopped low.
     - shift simulation (shift, one capture pulse, shift)
   * - C4
     - Migration checks the destination for room before the block has
       drained, so a post already queued for the destination takes the room
       and a moved receive is lost.
     - serious
     - The block drains first and then checks for room.
     - ``test=migrate``, protocol models
   * - C5
     - An asynchronous reset assertion reaches the synchronous logic of a
       level at different edges, and ``cpl_valid`` can fall in the middle of
       a cycle.
     - serious
     - Assertion is synchronized as well as release.
     - ``test=resets``
   * - C6
     - Engine 1's posted list is full and holds a copy of broadcast B.
       Header H in engine 0 wins B in cycle 1, and post P for engine 1 finds
       the list full in cycle 2, before the kill lands, so P overflows
       although H has freed an entry.
     - serious
     - A post that finds its list full while it holds a copy waits until it
       is the oldest unresolved operation and every earlier kill is applied,
       and only then may overflow.
     - ``test=overflow``, protocol models

Findings from sign-off
----------------------

Sign-off of the first routed top found one fault of the constraints (S1).
Reading the second route found the rest, and S1's fix turned out to be too
kind as well (S2).

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The shift constraints timed every scan port on the top's group
       clock, but an engine's chains shift one to four delay lines later.
       A new ``scan_in`` bit raced engine 0's first flops (hold -4.70 ns
       at SS), and engine 3's chain ends reached ``scan_out`` late (setup
       -2.27 ns at SS).
     - serious
     - Each engine group's ``scan_in`` and ``scan_out`` bits are timed
       against that group's clock, as the test controller strobes them by
       the group's offset (*Andradite-TMU integration notes*, Scan chains).
       Output setup then passes; hold into the first flops is -228 ps at
       SS and is not repaired yet. Replaced by the fix of S2.
     - ``signoff`` slack in shift mode, ``make check-flat-timing``
   * - S2
     - S1's budgets count from the delay-line outputs on the die, so they
       assume a test controller that launches group 4's bits one on-die
       stagger span after its ``scan_clk`` edge at every corner. The span
       is about 1.1 ns at FF and 3.3 ns at SS. A controller that launches
       every bit on its own edge at SS has engine 3's first flops take the
       new bit a shift early, while sign-off showed only -228 ps.
     - serious
     - Every scan port is timed against ``scan_clk`` at the port in shift
       and capture. Each engine chain starts at a head flop on the falling
       edge of the preceding group's clock and ends at a tail flop on the
       top clock's rising edge, with a 50% shift clock (K1). The tester to
       head hop is repaired for hold at SS as well as FF.
     - ``signoff`` slack in shift and capture, ``make check-shift-sim``
       with the delay lines at their slow and fast delays
   * - S3
     - The first shift pulse after ``scan_en`` rises reached all five
       groups together, because the stagger select flop changed only on a
       falling edge. OpenSTA inferred no gating check on the AO22
       multiplexers, so the select's check in the constraints checked
       nothing.
     - serious
     - Two clock gates and an OR per engine group (K2).
     - stagger unit bench (shift, capture, shift), ``make
       check-shift-sim``
   * - S4
     - Setup -67 ps at SS on 67 endpoints: ``u_migrate``'s encoded
       ``source`` reached the select of the 144-bit beat register
       ``mig_in_data`` through six BUFx2 levels.
     - moderate
     - A one-hot copy of the source for each of eight slices of the beat,
       loaded in CHECK like ``source``, with an assertion that every beat
       takes the source's slice (K3).
     - ``test=migrate``, ``signoff`` setup at SS
   * - S5
     - The flow's sessions read ``flow.sdc``, which drops hold between
       ``clk`` and ``axi_clk`` because a two-corner session gives
       ``axi_clk`` the slow latency at FF. The -28.9 ps at
       ``u_axi.claim_result``, the output hold on ``s_axi_rvalid`` and the
       capture hold at ``scan_in`` (-155 ps) reached the routed database,
       whose incremental route then stopped with DRT-1231 (K4).
     - serious
     - Hold is repaired after global routing in sessions of one corner,
       on the sign-off constraints of func, mbist and shift, at FF and SS
       (``flow/andradite_tmu/hold.tcl``). After detailed routing nothing
       but footprint-preserving swaps: the ECO slows cells on paths that
       miss hold at FF in every mode, where setup at SS keeps 10 ps.
       Capture is left out of the buffer repair before routing (repairing
       it cost 210 ps of functional setup); its clocks are levelled in the
       tree instead. After routing, the ECO's insert step puts buffers on
       the engines' capture clocks and HB1xp67 cells on capture hold from
       the ports where setup at SS leaves room, routes the touched nets
       again, and slow sessions make the new cells faster where setup
       misses: capture hold +1.1 ps at FF on the fourth full route with
       its ECO. The fast sessions still need a
       setup guard at SS (a delay cell on ``cpl_ready`` cost 94 ps on the
       third route, and 34 ps, 21 ps once made SLVT, in a run of the insert
       step before ports got their own rule). DRT-1231 is the router's: a
       worker that rips up a net stops when one of the net's pins lies in
       its route box and all of the pin's access points lie outside it. It
       stopped trial G's incremental route on untouched scan pins whose
       cells and access points had not changed, so the ECO's router runs
       in sessions of its own and starts again with the named pin's net
       unrouted.
     - ``signoff`` hold in every mode
   * - S6
     - 397 pins over the slew limit at SS after extraction, worst 496 ps,
       most of them drivers of the nets up the engine column that the
       global route's timing repair had left over the limit; the stagger
       line's first cell at 481 ps; the reorder buffer's scan-enable pins
       at 380 ps at FF; one clock pin at 106 ps at TT, 129 um from its
       leaf buffer.
     - moderate
     - Design repair at SS once more after the global route's timing
       repair, 25% slew in hand; delay lines of BUFx4; registers more than
       40 um from their leaf move to the nearest leaf of their tree.
     - ``signoff`` electrical and clocks checks
   * - S7
     - The top's IR drop peaked at the reorder buffer's register files in
       the east strip (2.26% VDD, 2.60% VSS against 1.8%), 29 um east of
       the last bump column. The core's M5 straps crossed each file once or
       twice (K5).
     - moderate
     - M5 strap pairs every 2 um over the context-table and reorder-buffer
       macros, joined to M6.
     - ``signoff`` ir, ``make check-ir``
   * - S8
     - On the fourth route the engines' clock pins arrived at 328 to 386 ps
       at SS, where the levelling on routed estimates had put them within
       14 ps, and the skew through the hierarchy was 123 ps at SS.
     - serious
     - The ECO levels the four pins after routing by Vt swaps between each
       engine's multiplexer and its pin (88.6 ps at SS and 79.7 ps at FF
       on the fourth full route).
     - ``make check-flat-timing``
   * - S9
     - The engines' views take their checks with ideally driven inputs and
       limit no input slew, so the top drives 1,122 engine inputs slower
       than 150 ps at SS on the fifth route (583 ps at
       ``u_engine0/mig_in_data[127]``, one inverter for all four engines),
       and flat timing misses setup on the core reset into ``u_engine0`` by
       36 ps where sign-off on the views reads it as met.
     - serious
     - A 100 ps limit on the views' data inputs, which the top's repair
       then met (trial D), put most of its extra buffers at the engines'
       west edges, and its detailed route did not converge, so it was
       taken back. The views still take ideal input slews. Instead, flat
       sessions in the top's ECO read both netlists with both levels'
       extractions. They list setup through every engine input in every
       mode at SS and FF, and the insert step feeds the engines' reset
       from a buffer at the synchronizer's end of the tree and buffers
       every other input under 20 ps whose first cell sees a slow slew,
       at the pin and back to its driver. It also puts delay cells at the
       top registers whose flat hold from an engine is short, with at most
       three buffers on each engine's capture clock (trials G and G2 found
       the route and the hold into engine 1 at SS that this needs). After
       routing, flat setup into the engines is read again and the top's
       cells into a short input go faster. The fourth full route, whose
       ECO read only the reset pins, missed flat setup by 36.2 ps at SS
       into ``u_engine3``.
     - ``make check-flat-timing``

Review of the closure changes
-----------------------------

The changes behind S2 to S4, and the chain count, were reviewed before they
were built by working cases through them against the requirements, the
specification, the constraints and the flow. K1 to K6 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - A lock-up latch on the root alone cannot absorb the stagger. With
       the shift clock high for only 1.25 ns, a latch transparent while the
       root is low passes a bit at 1.3 to 2.2 ns, which races groups 1 and
       2 and is taken a shift early by groups 3 and 4.
     - serious
     - Head flops on the falling edge of the preceding group's clock and
       tail flops on the root's rising edge, with a 50% shift clock. The
       per-group port budgets were not kept, because they assume a
       controller whose timing follows the die's corner.
     - ``signoff`` slack in shift and capture at SS and FF, ``make
       check-shift-sim`` at slow and fast delays
   * - K2
     - Two clock gates and an OR per group give a staggered first pulse
       and an undelayed capture pulse. The gates' own test enable must be
       tied low, because the clock-gate wrapper ties it to ``scan_en``
       elsewhere, which would open the direct clock in shift and give each
       group two edges a period.
     - serious
     - Test enables tied low at the stagger gates.
     - stagger unit bench, ``make check-shift-sim``
   * - K3
     - A stage after the migration beat register leaves the -67 ps path
       untouched, since the path ends at ``mig_in_data`` through its
       144-bit select.
     - moderate
     - Registered one-hot select per slice, valid in time because the
       source is written only in CHECK.
     - ``signoff`` setup at SS, the assertion in ``test=migrate``
   * - K4
     - Pre-route hold repair cannot see ``clk`` to ``axi_clk`` on
       ``flow.sdc``, so those misses reach the post-route ECO, whose
       incremental route stops at DRT-1231.
     - serious
     - Hold repair after global routing in one-corner sessions on every
       mode's sign-off constraints (S5).
     - ``signoff`` hold at FF in every mode
   * - K5
     - The east strip has no bump column of its own, and the register
       files cannot move further west.
     - moderate
     - Stronger grid over the register files at the bump positions that
       the integration notes state (S7).
     - ``signoff`` ir, ``make check-ir``
   * - K6
     - A 27th top chain balances today's flop counts only. Head and tail
       flops and new registers change them.
     - minor
     - The chain count follows the final flop counts (27 top chains of 303
       to 304 scan flops, engines 20 of 303 to 304).
     - ``make check-chains``

Faults found at the ports of release 1.0
----------------------------------------

Cases worked at the ports of release 1.0 found the faults below. Each has a
directed testbench case that failed before its fix (``+test=repairs
+case=N`` runs case N alone) and runs inside the run named in the last
column.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A ``CLAIM`` write of a broadcast id and a header that matches its
       copy, accepted a few cycles before the write response, are both
       granted the receive, because the claim took the epoch of the next
       operation.
     - serious
     - The claim takes an input cycle of its own with ``in_ready`` low and
       the next epoch (*Protocol models*, rule 7).
     - case 1, ``test=broadcast``
   * - F2
     - A broadcast post whose hits are three stale messages a quarter of
       the epoch range apart never completes, because the modulo compare is
       not transitive there and no engine wins.
     - serious
     - Of two stale hits the lower engine wins.
     - case 2, ``test=epoch``
   * - F3
     - Four overflows in one engine, then a broadcast post and one more
       operation: the block hangs. The engine's full overflow set holds
       compare, the operation behind the broadcast post waits in dispatch
       stage 2 for its verdict, and the mark's acknowledgement waited for
       that operation.
     - serious
     - The operation in stage 2 takes a written mark by a context compare,
       so the acknowledgement no longer waits for it.
     - case 3, ``test=overflow``
   * - F4
     - Under back-pressure a mark, ``STATUS.context_software`` or block
       software mode of an earlier operation lands after a later
       ``STATUS`` or ``CTX_DATA`` write, and a mark overwrote the engine
       field.
     - serious
     - Those accesses wait for every earlier operation's software-mode
       effects, and a mark sets only the software mode bit.
     - case 4, ``test=overflow``
   * - F5
     - A migration leaves its drain on the edge at which ``in_ready`` still
       takes an operation, so a receive moves into a list that the post
       then fills.
     - serious
     - The drain also waits for ``in_ready`` to be low.
     - case 5, ``test=migrate``
   * - F6
     - A ``MIGRATE`` or ``CLAIM`` write that a core reset turns into
       SLVERR still changes the register's fields.
     - moderate
     - The fields load with an OKAY response only.
     - case 6, ``test=axi``
   * - F7
     - ``trst_n`` resets the TAP only while ``tck`` runs.
     - moderate
     - ``trst_n`` goes straight to the TAP flops' asynchronous resets, and
       its release is timed against ``tck`` like ``tms``.
     - case 7, ``test=tap``
   * - F8
     - A migration while the block is in software mode moves the context,
       where the protocol models reject it.
     - moderate
     - Result 3, as for a context in software mode.
     - case 8, ``test=migrate``
   * - F9
     - The engine's shift constraints justified their 3 ns crossing bound
       by a stagger span of 1.6 ns at SS, which is the fast corner's.
     - minor
     - The reason is the 20 ns from the last shift edge to the capture
       edge.
     - none, a comment of the constraints

Faults found at the ports of the repaired RTL
---------------------------------------------

Cases worked at the ports of the RTL with the repairs above found three
more faults, each with a directed case that failed before its fix.

.. list-table::
   :header-rows: 1
   :widths: 6 32 8 32 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F10
     - A broadcast post decided on the edge at which a ``STATUS`` write of
       3 takes effect overflows because ``context_software`` was set, and
       block software mode stays on after the write, so a header accepted
       after the write response overflows with cause 3.
     - serious
     - The write's clear of ``block_software`` wins over a set in the same
       cycle, since the post read ``STATUS`` before the write.
     - case 9, ``test=overflow``
   * - F11
     - A ``CTX_DATA`` write of a mark, answered OKAY while a migration of
       the same context is busy, is undone when the migration rewrites the
       whole table entry.
     - serious
     - A ``CTX_DATA`` write waits until the migration has ended.
     - case 10, ``test=migrate``
   * - F12
     - A write started while read data waits changes ``RRESP``.
     - moderate
     - Each response is assigned only for its own channel.
     - case 11, ``test=axi``
