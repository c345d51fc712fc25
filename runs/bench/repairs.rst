Directed cases for the faults of release 1.0
============================================

Nine faults were found at the ports of release 1.0 (*Design review*, Faults
found at the ports of release 1.0). Eight of them can be seen at the ports,
and each got a directed case in the top-level bench, written from the
interface before the RTL was mended. Each case starts from a fresh reset and
runs after the run of its subject, so the bench keeps its twelve runs;
``+test=repairs`` runs all eight, and ``+case=N`` one of them.

Before the repairs
------------------

Each case was run alone (``+test=repairs +case=N``) on the RTL of release
1.0 with the bench's reference model at that time, except that the model
already rejected a migration in block software mode (case 8). Every case
failed. Cases 1 and 5 stop first on an assertion of the arbiter, and the
lines below for them come from runs with ``+verilator+error+limit+1000``.

.. code-block:: text

   1 claim_and_header    %Error: tmu_top_arbiter.sv:480 (at most one grant a cycle)
                         FAIL CLAIM of id 0: result 1, expected 2
   2 stale_cycle         FAIL broadcast post over 3 stale messages never completed
   3 overflow_burst      FAIL operation 4 after four overflows of engine 1's unexpected list never completed
   4 late_mark           FAIL header of 0x00a after CTX_DATA was written with engine 0, mark 0
                              (write began 3 cycles after H was accepted): status 2 ... cause 2
                         FAIL read of CTX_DATA: 00000004, expected 00000000
                         FAIL read of STATUS: 00000005, expected 00000004
   5 migrate_drain       %Error: tmu_top_arbiter.sv:484 (registered minimum younger than a live report)
                         FAIL MIGRATE into a list with one free entry, post accepted 7 cycles after
                              the write began: result 1, post status 1 ... engine 1
   6 slverr_fields       FAIL MIGRATE reads 10010123 after a write of 00010123 answered SLVERR ..., expected 1002000e
                         FAIL CLAIM reads 10000007 ..., expected 10000000
   7 tap_reset_stopped   FAIL TAP reset with tck stopped after power-up: scan reads 00000000, expected IDCODE 1a7d0001
   8 migrate_block_software
                         FAIL MIGRATE in block software mode: result 1, expected 3 (rejected)

The model's change for case 8 also made ``test=migrate`` fail on the old
RTL (``FAIL MIGRATE of context 000 to engine 3: result 1, expected 3``),
because its last section puts the block into software mode before two of
its migrations.

The first trial of the TAP repair released the reset through a two-flop
synchronizer on ``tck``. Case 7 still read 0x00000000 there, because the
controller ignored the first two rising edges after release, where the case
drives TMS 0 out of Test-Logic-Reset. The repair of record takes the
release straight to the TAP's flops and times it against ``tck`` instead.

After the repairs
-----------------

``sh tb/run.sh`` on the repaired RTL: every run passes and every case
prints its pass line.

.. code-block:: text

   test=broadcast           pass   1.87 s      case 1 claim_and_header: pass
   test=overflow            pass   5.04 s      case 3 overflow_burst: pass
                                               case 4 late_mark: pass
   test=migrate             pass   1.62 s      case 5 migrate_drain: pass
                                               case 8 migrate_block_software: pass
   test=epoch               pass   0.88 s      case 2 stale_cycle: pass
   test=axi                 pass   4.27 s      case 6 slverr_fields: pass
   test=tap,...             pass   6.18 s      case 7 tap_reset_stopped: pass

The twelve runs took 43 s together on a loaded machine, against about 36 s
before the cases. The bench's figures are unchanged: latency 12 cycles,
claim round trip 3, 786 operations per 1,000 cycles and no stream stall.

Faults found at the ports of the repaired RTL
---------------------------------------------

Three more faults were found at the ports of the repaired RTL (8f6b7e1)
and got cases 9 to 11, written from the interface on that RTL before the
mends of ed51ee5. Each sweeps its timing over a few cycles and checks every
round against the rule, since the rule leaves the order free for accesses
in progress. Case 10 needed an option of the bench's AXI master that starts
a queued transfer on the edge that ends the one before it (``follow``),
because with a gap of one AXI clock the ``CTX_DATA`` write always reached
the table after the migration's rewrite. Case 11 added tasks that hold
``RREADY`` or ``BREADY`` low.

Run alone on 8f6b7e1 (``+test=repairs +case=N``), each case failed:

.. code-block:: text

   9 status_clear_broadcast   round 3 (post's verdict on the edge of the write's effect):
        FAIL header of 0x00d accepted 2 cycles after the response, broadcast post accepted
             6 cycles after a STATUS write of 3 began and 12 before its response: ...
             cause 3 ctx 00d ... expected queued in engine 2
        FAIL STATUS reads 00000005 ... expected table_ready 1, block_software 0 and context_software 0
   10 migrate_table_write     round 0 (write begins on the edge of MIGRATE's response):
        FAIL CTX_DATA write of 7 began 0 cycles after the response of MIGRATE of 0x01a to
             engine 3 and was answered 14 cycles after it began: CTX_DATA reads 00000003
             (response 0) after MIGRATE result 1, expected 00000007 (engine 3 with the mark)
   11 held_responses          (a) and (b); the two mirror cases passed:
        FAIL EPOCH read answered SLVERR in the table sweep, then a CTX_INDEX write: RRESP 0 and
             RDATA 00000000 while RVALID waits with RREADY low, expected RRESP 2 ...
        FAIL ID read, then a CTX_DATA write answered SLVERR in the table sweep: RRESP 2 and
             RDATA 00011404 while RVALID waits with RREADY low, expected RRESP 0 ...

In the same run of ``sh tb/run.sh`` on 8f6b7e1, ``test=overflow``,
``test=migrate`` and ``test=axi`` failed only on their new case, and every
FIGURE line was unchanged. On the mended RTL every run passes and every
case prints its pass line (case 9 in ``test=overflow``, case 10 in
``test=migrate``, case 11 in ``test=axi``).

Weaknesses
----------

* The scoreboard places a register write in its free window at the first
  completion that fits, and never revisits that choice. It can reject a
  legal outcome when an operation's own completion does not show the order,
  so case 4 begins its writes only after header H is accepted.
* Case 6 always drew SLVERR, so the branch for a write answered OKAY just
  before the reset was not exercised.
* Calling the cases from each run's branch made Verilator inline all eight
  cases at every call and grew the bench's main C++ file from 4 to 18 MB,
  which took over 15 minutes to compile. The runs now share one call.
* The scoreboard applies register commands in their AXI order, so in case
  10 it always predicts ``MIGRATE`` result 1. The case accepts result 1 or
  3 and checks the table entry, which both orders leave at 0x7.
* The mirror halves of case 11 (a write response waiting while a read
  starts) passed on 8f6b7e1 too, because the AXI slave does not start a
  read while a write response waits. They do not show the fault.
