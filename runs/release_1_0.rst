Release 1.0
===========

Release 1.0 hands over the engine of its third route and the top of its
fourth route. It is not signed off. This record gives the commits that built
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
       were run again from the committed files of this release and came out
       byte for byte equal, so ``make`` has nothing to rebuild there.
   * - ``andradite_tmu``
     - RTL of 2a71212, every stage from synthesis to the ECO's GDS as
       ``make flow-andradite_tmu-eco`` runs them, flow of 4bf30e8 (run
       record *Top*, section *Fourth route, through make*). Its detailed
       route was run with the same commands in a scratch folder and taken
       over, and ``make`` then found synthesis to the clock tree byte for
       byte equal when it ran them again.

The whole ``make signoff`` from a clean checkout was not run for this
release. It takes the engine's and the top's flows (about 4 hours on this
machine) before the sign-off runs.

Verdicts
--------

.. code-block:: text

   tmu_engine, signoff run --record:
   SIGNOFF OPEN tmu_engine (not signed off): 26 passed; open: power, ir

   tmu_engine, signoff run --release:
   SIGNOFF FAIL tmu_engine (not signed off): 27 passed; failed: power, ir

   andradite_tmu, signoff run --record (34 minutes):
   SIGNOFF FAIL andradite_tmu (not signed off): 17 passed; failed: crossings,
   macros, drc; open: routing, power, ir, lvs, slack, clocks, electrical,
   sdc, levels

   andradite_tmu, signoff run --release (42 minutes):
   SIGNOFF FAIL andradite_tmu (not signed off): 21 passed; failed: routing,
   power, ir, lvs, slack, clocks, electrical, sdc, levels

signoff refuses ``--record`` and ``--release`` in one run, so the top's
release run followed its record run, with the pending rows and the capture
crossing entry that the record run called for. Under the release bars every
open row fails. Crossings, macros and DRC pass there, and its figures lie
within 2% of the record run's (``record``, 24 of 24). The engine's runs are those
of the previous release record (signoff 1.6d), and its power and IR checks,
tried again under 1.6d for this release, still stop on the locked
``macro_mw`` of 0 (``tool:`` rows). The top's rows are in
``signoff/pending``: 21 router markers and the one LVS short among them at
the engines' west pins, setup at SS 19 ps short after the ECO, capture hold,
5 pins over the slew limit, 4 clock pins over the clock-slew limit at TT,
and the locked scan-port budget.

Own checks
----------

Run on the top's sign-off netlist and parasitics of the fourth route with
the engine's final netlist and parasitics (``make`` targets with the
sign-off outputs copied aside):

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
       and 275 ps, with ``scan_in`` unknown through each capture pulse
   * - ``check-bist-sim``
     - pass
     - every BIST done, none failed (RTL and final netlists; the netlist
       run was repeated alone after its first build was killed when the
       machine ran out of memory)
   * - ``check-fourstate``
     - pass
     - no control output unknown after reset (RTL and final netlists)
   * - ``check-slvt``
     - pass
     - 8.40% in the engine, 11.22% in the top's own cells, 9.07% over both
       levels
   * - ``check-stagger``
     - pass
     - 229, 245, 293 and 311 ps at FF (571, 557, 551 and 614 ps at SS)
   * - ``check-flat-timing``
     - fail
     - skew through the hierarchy 123.0 ps at SS (94.3 ps at FF); func
       setup -124.2 ps at SS on the core reset into ``u_engine0``, func hold
       -20.6 ps at SS and -14.4 ps at FF, capture hold -152.3 ps; shift
       passes; the exceptions' proofs pass
   * - ``check-clock-slew``
     - pass
     - nothing to measure: no SDC of either level limits clock-path slew
   * - ``check-ir``
     - pass
     - at 1.25 times peak 2.34% VDD and 1.98% VSS summed (top 1.50% and
       1.21% at 59.9 mW, engine 0.37%), in shift 1.32% and 1.34%; SRAMs at
       the specification's estimates, 95 minutes beside the other runs

Hand-off views
--------------

``make views`` built both levels' views from their final databases and
sign-off's parasitics (20 minutes) and loaded each folder in fresh sessions
that read nothing else. Every stand-alone SDC gives the same worst slacks as
the sourced one on the same layout (3,562 to 3,564 port paths compared at
the top, none more than 1 ps apart). The top's worst slacks from its views:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS
     - Hold at FF
     - Sign-off (record run)
   * - func
     - -19.5 ps
     - +2.7 ps
     - setup -19.5 ps (output), hold met
   * - shift
     - +337.4 ps
     - +2.7 ps
     - met
   * - capture
     - +337.4 ps
     - -99.6 ps
     - hold -99.6 ps
   * - mbist
     - -19.5 ps
     - +2.7 ps
     - setup -19.5 ps (output), hold met

The views carry the layout with its open rows (one LVS short), so they are
fit for integration trials, not for a chip.

Scan and stagger hand-off
-------------------------

``handoff/`` holds the chain descriptions of the engine's final layout and
of the top's fourth route, written by ``make scan-description``, and
``handoff/stagger_offsets.txt``. The stagger offsets are the
``check-stagger`` figures above. The shift and capture protocol and the BIST
sequence are in *Andradite-TMU integration notes*, Test.

Skipped or not met
------------------

* Routing and LVS at the top: 21 router markers and one short between two
  top nets at the engines' west pins.
* Setup at SS (-19.1 ps in func and mbist, -19.5 ps at ``s_axi_awready``),
  capture hold (-99.6 ps at FF), 5 pins over the slew limit at SS and 4
  clock pins over 60 ps at TT, at the top.
* Flat timing: skew through the hierarchy 123.0 ps at SS, and the flat
  setup and hold misses above.
* signoff's power and IR at both levels (``tool:`` rows).
* The locked scan-port budget (``andradite_tmu:sdc:*``).
* One ``make signoff`` from a clean checkout.
