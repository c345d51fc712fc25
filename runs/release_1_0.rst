Release 1.0
===========

Release 1.0 hands over the engine of its third route and the top of its
third route as they stand. It is not signed off. This record gives the
commits that built them, the verdict lines of each level, the project's own
checks and what was skipped or not met.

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
       record *Engine, third route*)
   * - ``andradite_tmu``
     - RTL of 2a71212, placed and routed with the flow of 71227e0 (stages
       run by hand, see below), the head-flop exception of 3f358c8 and the
       Vt-swap ECO of ebcbf14 (run record *Top, third route*)

The top was not built by one ``make signoff`` from a clean checkout. Its
stages were run one by one so that the engine, whose stamps had moved with a
package constant that it does not use, was not rebuilt. That is how its
placement came to start from a floorplan database that embeds the engines'
earlier abstract, which make would have rebuilt.

Verdicts
--------

.. code-block:: text

   tmu_engine, signoff run --record:
   SIGNOFF OPEN tmu_engine (not signed off): 26 passed; open: power, ir

   tmu_engine, signoff run --release:
   SIGNOFF FAIL tmu_engine (not signed off): 27 passed; failed: power, ir

   andradite_tmu, signoff run --record (38 minutes):
   SIGNOFF FAIL andradite_tmu (not signed off): 18 passed; failed: macros,
   routing, drc, lvs, sdc; open: power, ir, slack, clocks, electrical, levels

The engine's power and IR checks stop on the locked ``macro_mw`` of 0
(``tool:`` rows). The top's macro, LVS, DRC and routing failures come from
the abstract that its layout was made with, and its ``sdc`` failure from the
locked scan-port budget, which counts from the registers' mean arrival where
the specification counts from ``scan_clk`` at the port. ``signoff run
--release`` was not run on the top, since the whole run already fails.

Own checks
----------

Run on the top's sign-off netlist and parasitics with the engine's final
netlist and parasitics (``make`` targets with the sign-off outputs copied
aside):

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
     - 8.40% in the engine, 11.52% in the top's own cells
   * - ``check-stagger``
     - pass
     - 237, 295, 279 and 302 ps at FF
   * - ``check-flat-timing``
     - fail
     - skew through the hierarchy 96.4 ps at SS and 88.0 ps at FF (met);
       func setup -56.3 ps at SS inside ``u_engine3``, hold -9.9 ps (func)
       and -52.7 ps (shift) at FF, capture fails; the head exception's proof
       passes
   * - ``check-clock-slew``
     - pass
     - nothing to measure: no SDC of either level limits clock-path slew
   * - ``check-ir``
     - pass
     - at 1.25 times peak 2.35% VDD and 1.99% VSS summed (top 1.51% and
       1.22% at 60.1 mW, engine 0.37%), in shift 1.32% and 1.34%; SRAMs at
       the specification's estimates, 48 minutes

Hand-off views
--------------

``make views-tmu_engine`` built the engine's views from its final database
and sign-off's parasitics and loaded them in fresh sessions: every mode's
worst setup and hold at SS and FF are equal with the stand-alone SDCs and
the sourced ones (setup +8.7 ps and hold +39.8 ps at SS in func, hold
+12.3 ps at FF), and all 1,476 port slacks agree within 1 ps. The top's
views were not built, since its layout of record is not the one that chip
integration should take.

Scan and stagger hand-off
-------------------------

``handoff/`` holds the chain descriptions of the engine's final layout and
of the top's layout of record, written by ``scripts/write_scan_chains.tcl``.
The stagger offsets are the ``check-stagger`` figures above. The shift and
capture protocol and the BIST sequence are in *Andradite-TMU integration
notes*, Test.

Skipped or not met
------------------

* The top's layout of record fails LVS, DRC and routing at the engines'
  pins; it is being built again against the final abstract.
* Hold at FF after detailed routing, capture setup and hold, and 34 pins
  over the slew limit at SS, at the top.
* signoff's power and IR at both levels (``tool:`` rows); the summed own
  check stands in and passes.
* ``signoff run --release`` on the top, and the top's hand-off views.
