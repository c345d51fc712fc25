Release 1.0
===========

Release 1.0 hands over the engine of its third route and the top of its
fifth route. It is not signed off. This record gives the commits that built
them, the verdict lines of each level, the project's own checks and what was
skipped or not met.

What was built
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Built from
   * - ``tmu_engine``
     - RTL of 2a71212, grid of f259a4e, flow stages and Vt-swap ECO as
       ``make flow-tmu_engine-final flow-tmu_engine-eco`` run them (run
       record *Engine, third route*). Its synthesis, floorplan and placement
       were run again from the committed files of an earlier release record
       and came out byte for byte equal, so ``make`` has nothing to rebuild
       there.
   * - ``andradite_tmu``
     - RTL of 2a71212, flow of 7bd89d0 (run record *Top*, section *Fifth
       route*). Synthesis is the fourth route's, and floorplan and placement
       those of trial A, which ``make`` built with the same settings. This
       flow's ``make`` ran the clock tree and global route on them, and its
       tree database was byte for byte A's and its global route placed the
       same cells at the same places, so A's detailed route and final stage
       were taken over and the ECO stage run on them. That detailed
       route, run again to the end from this flow's global route in a
       scratch folder, wrote a database byte for byte equal to A's.

The whole ``make signoff`` from a clean checkout was not run for this
release. It takes the engine's and the top's flows (about 5 hours on this
machine, 3 of them in the top's detailed route) before the sign-off runs.

Verdicts
--------

.. code-block:: text

   tmu_engine, signoff run --record:
   SIGNOFF OPEN tmu_engine (not signed off): 26 passed; open: power, ir

   tmu_engine, signoff run --release:
   SIGNOFF FAIL tmu_engine (not signed off): 27 passed; failed: power, ir

   andradite_tmu, signoff run --record (36 minutes):
   SIGNOFF FAIL andradite_tmu (not signed off): 20 passed; failed: lvs,
   clocks; open: routing, power, ir, slack, electrical, sdc, levels

   andradite_tmu, signoff run --release (46 minutes, beside the own checks):
   SIGNOFF FAIL andradite_tmu (not signed off): 23 passed; failed: routing,
   power, ir, slack, electrical, sdc, levels

signoff refuses ``--record`` and ``--release`` in one run, so the top's
release run followed its record run. The record run failed LVS and clocks
only because their pending rows, written for the fourth route, were still
listed with nothing failing under them; they were removed before the release
run. Under the release bars every open row fails. LVS and clocks pass
there, and its figures lie within 2% of the record run's (``record``, 24 of
24). The engine's runs are those of the previous release record (signoff
1.6d), and its power and IR checks, tried again under 1.6d for this
release, still stop on the locked ``macro_mw`` of 0 (``tool:`` rows). The top's rows are in
``signoff/pending``: 33 router markers at the engines' west pins, capture
hold at FF, 2 pins over the slew limit, and the locked scan-port budget.

Own checks
----------

Run on the top's sign-off netlist and parasitics of the fifth route with the
engine's final netlist and parasitics (``make`` targets with the sign-off
outputs copied aside):

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - Check
     - Result
     - Figures
   * - ``check-chains``
     - pass
     - 107 chains of 303 to 304 scan flops, 306 shifts a load with heads
       and tails
   * - ``check-shift-sim``
     - pass
     - every chain loads, captures and unloads at line delays of 825 ps
       and 275 ps
   * - ``check-bist-sim``
     - pass
     - every BIST done, none failed (RTL and final netlists)
   * - ``check-fourstate``
     - pass
     - no control output unknown after reset (RTL and final netlists)
   * - ``check-slvt``
     - pass
     - 8.40% in the engine, 11.27% in the top's own cells, 9.08% over both
       levels
   * - ``check-stagger``
     - pass
     - 213, 251, 312 and 294 ps at FF (535, 564, 598 and 579 ps at SS)
   * - ``check-flat-timing``
     - fail
     - skew through the hierarchy 78.2 ps at SS and FF (passes); func and
       mbist setup -36.3 ps at SS on the core reset into ``u_engine0``, hold
       -3.9 ps at FF in func and mbist and -38.0 ps in capture at
       ``u_arbiter.report_epoch[1][0]``; shift passes at both corners,
       capture at SS; the exceptions' proofs pass
   * - ``check-clock-slew``
     - pass
     - nothing to measure: no SDC of either level limits clock-path slew
   * - ``check-ir``
     - pass
     - at 1.25 times peak 2.29% VDD and 1.95% VSS summed (top 1.46% and
       1.19% at 60.3 mW, engine 0.37%), in shift 1.32% and 1.35%; SRAMs at
       the specification's estimates (81 minutes together with the flat timing
       runs, beside the other runs)

Hand-off views
--------------

``make views`` built both levels' views from their final databases and
sign-off's parasitics (25 minutes) and loaded each folder in fresh sessions
that read nothing else. Every stand-alone SDC gives the same worst slacks as
the sourced one on the same layout (3,562 to 3,564 port paths compared at
the top, 1,476 at the engine, none more than 1 ps apart). The top's worst
slacks from its views equal the record run's:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at FF
     - Sign-off (record run)
   * - func
     - +3.3 ps
     - +1.3 ps
     - setup +3.3 ps, hold +1.3 ps
   * - shift
     - +159.3 ps
     - +6.7 ps
     - met
   * - capture
     - +159.3 ps
     - -19.0 ps
     - hold -19.0 ps
   * - mbist
     - +3.3 ps
     - +1.3 ps
     - setup +3.3 ps, hold +1.3 ps

The views carry the layout with its open rows (33 router markers), so they
are fit for integration trials, not for a chip.

Scan and stagger hand-off
-------------------------

``handoff/`` holds the chain descriptions of the engine's final layout and
of the top's fifth route, written by ``make scan-description``, and
``handoff/stagger_offsets.txt``. The stagger offsets are the
``check-stagger`` figures above. The shift and capture protocol and the BIST
sequence are in *Andradite-TMU integration notes*, Test.

Skipped or not met
------------------

* Routing at the top: 33 router markers, all spacing, at the engines' west
  pins.
* Capture hold at FF (-19.0 ps at 284 endpoints) and 2 pins 3.7 ps over the
  slew limit at SS, at the top.
* Flat timing: setup -36.3 ps at SS on the core reset into ``u_engine0``
  and hold at FF on one path from ``u_engine1`` into the arbiter.
* signoff's power and IR at both levels (``tool:`` rows).
* The locked scan-port budget (``andradite_tmu:sdc:*``).
* One ``make signoff`` from a clean checkout.
