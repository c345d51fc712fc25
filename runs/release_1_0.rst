Release 1.0
===========

Release 1.0 hands over the engine of its third route and the top of its
fifth route with the ECO of d909600, whose last step (b771f4a) puts the
engines onto their edge abstract for the checks. It is not signed off. This record gives the commits that built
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
     - RTL of 2a71212, flow of d909600 (run record *Top*, sections *Fifth
       route* and *ECO with flat sessions*). Synthesis is the fourth
       route's, and floorplan and placement those of trial A, which
       ``make`` built with the same settings. The flow's ``make`` ran the
       clock tree and global route on them, and its tree database was byte
       for byte A's and its global route placed the same cells at the same
       places, so A's detailed route and final stage were taken over; that
       detailed route, run again to the end from the flow's global route in
       a scratch folder, wrote a database byte for byte equal to A's.
       ``make flow-andradite_tmu-eco`` ran the ECO at fcaea98 (6 threads),
       and d909600's last session (a net renamed for the netlists) and the
       GDS merge then ran on its result. The step of b771f4a, which moves
       the four engine instances onto ``tmu_engine_edge.lef`` and changes
       no cell or wire, was run by hand on that database, and synthesis to
       global routing were built again at 6 threads after the route against
       the edge abstract had been stopped (run record *Top*, section *Edge
       abstract*); ``make`` at ddfabba finds every stage built.

The whole ``make signoff`` from a clean checkout has not finished for this
release. One started from a clean clone of f53b09f rebuilt the engine
through its ECO with netlists and DEF identical to the engine of record,
and, resumed at ddfabba, signed off the engine with the same verdict and
figures as the engine's record run and built the top to its global route,
byte for byte as in the build of record, where it was stopped. The top's flow takes about 4 hours on this machine, 3 of them
in its detailed route, before its ECO and the sign-off runs.

Verdicts
--------

.. code-block:: text

   tmu_engine, signoff run --record:
   SIGNOFF OPEN tmu_engine (not signed off): 26 passed; open: power, ir

   tmu_engine, signoff run --release:
   SIGNOFF FAIL tmu_engine (not signed off): 27 passed; failed: power, ir

   andradite_tmu, signoff run --record (29 minutes, at afb0a77):
   SIGNOFF OPEN andradite_tmu (not signed off): 25 passed; open: power, ir,
   sdc, levels

   andradite_tmu, signoff run --release (39 minutes, after the record run,
   beside the own checks):
   SIGNOFF FAIL andradite_tmu (not signed off): 26 passed; failed: power,
   ir, sdc, levels

The record run wrote the figures into ``runs/signoff.csv`` (setup +1.6 ps
at SS, hold +4.8 ps at FF, both the worst over every mode), the same as the
record run before the engines' edge abstract, and the release run's record
check then passed all 24 items. The routing check passed all 6 items in
both runs. Under the release bars every open row fails. The engine's runs
are those of the previous release record (signoff 1.6d) on the same engine.
The power and IR checks, tried again on the engine alone with ``--only``
and at the top in both runs, still stop on the locked ``macro_mw`` of 0
(``tool:`` rows). The top's other rows in ``signoff/pending`` are the
locked scan-port budget and ``levels``, which follows from the engine's
tool rows.

Own checks
----------

Run by their ``make`` targets on the top's sign-off netlist and parasitics
of the fifth route with the ECO of d909600 and the engine's final netlist
and parasitics, at afb0a77 beside the release run (the figures equal those
of the run before the engines' edge abstract):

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
     - every BIST done, none failed, on the RTL and on the final netlists
       (status 01f after 41,027 cycles)
   * - ``check-fourstate``
     - pass
     - no control output unknown after reset (RTL and final netlists)
   * - ``check-slvt``
     - pass
     - 8.40% in the engine, 11.14% in the top's own cells, 9.06% over both
       levels
   * - ``check-stagger``
     - pass
     - 213, 252, 312 and 294 ps at FF (535, 564, 598 and 580 ps at SS)
   * - ``check-flat-timing``
     - pass
     - every mode at both corners: func and mbist setup +4.4 ps at SS,
       hold +4.3 ps at FF; capture hold +3.2 ps at FF; shift hold +6.7 ps
       at FF; skew through the hierarchy 78.5 ps at SS and FF; the
       exceptions' proofs pass (80 head flops, 4,064 leaf endpoints in the
       engines and 4,901 out of them deselected by ``scan_en``)
   * - ``check-clock-slew``
     - pass
     - nothing to measure: no SDC of either level limits clock-path slew
   * - ``check-ir``
     - pass
     - at 1.25 times peak 2.29% VDD and 1.95% VSS summed (top 1.46% and
       1.19% at 60.4 mW, engine 0.37%), in shift 1.32% and 1.35%; SRAMs at
       the specification's estimates (most of the own checks' 83
       minutes, in the gate-level workload's build, beside the release
       run, the views and CI)

Hand-off views
--------------

``make views`` built each level's views from its final database and
sign-off's parasitics (19 minutes for both levels at 7b0d306, beside the
own checks), among them the abstract for routing and the edge abstract for
checking, and loaded each folder in a fresh session that read nothing
else. Every stand-alone SDC gives the same worst slacks as the
sourced one on the same layout (3,562 to 3,564 port paths compared at the
top, 1,476 at the engine, none more than 1 ps apart). The top's worst slacks from its views
equal the record run's:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at FF
     - Sign-off (record run)
   * - func
     - +1.6 ps
     - +6.7 ps
     - setup +1.6 ps, hold +6.7 ps
   * - shift
     - +158.5 ps
     - +6.7 ps
     - met
   * - capture
     - +158.5 ps
     - +4.8 ps (+10.8 ps at SS)
     - hold +4.8 ps at FF, +10.8 ps at SS
   * - mbist
     - +1.6 ps
     - +6.7 ps
     - setup +1.6 ps, hold +6.7 ps

The views carry a layout that is not signed off (the rows in
``signoff/pending``), so they are fit for integration trials, not for a
chip.

Scan and stagger hand-off
-------------------------

``handoff/`` holds the chain descriptions of the engine's final layout and
of the top's fifth route, written by ``make scan-description`` (run again
on this layout, with no change), and
``handoff/stagger_offsets.txt``. The stagger offsets are the
``check-stagger`` figures above. The shift and capture protocol and the BIST
sequence are in *Andradite-TMU integration notes*, Test.

Skipped or not met
------------------

* signoff's power and IR at both levels (``tool:`` rows).
* The locked scan-port budget (``andradite_tmu:sdc:*``).
* One ``make signoff`` from a clean checkout, which has run through the
  engine and up to the top's detailed route.
