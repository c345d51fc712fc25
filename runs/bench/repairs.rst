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
