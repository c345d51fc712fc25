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

Sign-off of the routed top found one fault of the constraints.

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
       SS and is not repaired yet.
     - ``signoff`` slack in shift mode, ``make check-flat-timing``
