Engine, third route
===================

The third route rebuilds the engine with the grid of commit f259a4e: three
M5 strap pairs over each record SRAM and one pair down the logic column
between them. Nothing else changed in its flow. The RTL is that of commit
2a71212 for the engine's files (the lint changes of f7e3746 rename constants
and move an assertion-only initial value, and a generic synthesis gives the
same netlist before and after). It was built with ``make
flow-tmu_engine-final flow-tmu_engine-eco flow-tmu_engine-abstract`` at 8
threads, and read by ``signoff run`` in full with ``--record``.

.. image:: tmu_engine_final.png
   :width: 600

Flow
----

Detailed routing took 88 minutes and 19 iterations, the last twelve on 11 to
1 stubborn violations, and ended with none. Peak memory was 12.6 GB, against
18 GB in the run that was killed for memory in the last session. The ECO
swapped one hold cell's Vt and left 8.7 ps of setup at SS on the flow's
extraction.

Sign-off
--------

Every check that ran passed: lock, placement, grid, size, structure, design,
macros, LVS, equivalence, routing, crossings, parasitics, electrical, slack,
corners, coverage, bench, RTL, DRC, constrained, clocks, exceptions, SDC,
gatesim, mutants and goals (26). ``power`` and ``ir`` stopped before they
ran:

.. code-block:: text

   ERROR power        0 of 1 items passed, 835 s
           error run: power.macro_mw: fakeram_32x46 must be a macro of the layout, with a power above zero
   ERROR ir           0 of 1 items passed, 835 s
   SIGNOFF FAIL tmu_engine (not signed off): 26 passed; failed: power, ir

The locked limits of that time set ``macro_mw`` to 0 for the SRAMs, and
signoff's documented rule asks for a macro power above zero, so the stop
was that rule applied to the locked value and not a fault of the command.
The rows were filed as ``tool:`` rows all the same, which was wrong. The
locked limits now set no ``macro_mw``, signoff counts each SRAM at its
view's Liberty power (2.53 mW), and the engine's power and IR checks pass
(17.18 mW, 0.37% on each rail).

.. list-table::
   :header-rows: 1

   * - Figure
     - Second route with ECO
     - Third route with ECO
   * - Setup at SS
     - +5.4 ps
     - +8.7 ps
   * - Hold at FF
     - +13.6 ps
     - +12.3 ps
   * - Shift setup at SS
     - not recorded
     - +176 ps
   * - Clock skew, port skew
     - not recorded
     - 81 ps, 52 ps
   * - Placed cells (signoff)
     - 31,401
     - 31,504
   * - Utilization
     - not recorded
     - 73.1%
   * - Mutants, control mutants
     - 27 of 30, 17 of 20
     - 90%, 85%
   * - IR drop (signoff)
     - 1.14% VDD, 1.01% VSS
     - not run (tool row)

By origin (``scripts/cell_counts.tcl``) the final database holds 22,876
cells from synthesis, 1,921 repair buffers, 955 clock cells, 5,752 hold
cells and 1,249 taps. About 5,300 of the hold cells sit on chain links
(QN to SI of the next flop), which the 20 ps hold margin of the engine's
flow asks for on nearly every link.

The project's IR check stands in for signoff's at this level. Run on the
engine alone (``checks/ir.py --engine-only``, the SRAMs at the
specification's estimates, activity from the gate-level workload run over
its peak window of 4,007 to 6,595 ns, with the second route's top netlist
around the new engines), it reads:

.. code-block:: text

   mode   level      net    power mW    drop %   limit
   func   engine     VDD        9.09     0.370     0.6
   func   engine     VSS        9.09     0.370     0.6
   shift  engine     VDD        8.16     0.250     0.6
   shift  engine     VSS        8.16     0.320     0.6

against 1.14% and 1.01% from signoff on the second route's grid (which also
counted each SRAM at its Liberty power plus 0.5 mW). The two readings differ
in SRAM power as well as in the grid. Every engine flop's output was
annotated from the VCD; 49,003 of 111,343 pins were, and the rest take the
default activity. The gate-level workload took 44 minutes to build and run.

Read again with signoff 1.6d
----------------------------

The same databases were read again in full with ``--record`` (38 minutes at
``-j 4``) after the pending rows were written: 26 checks pass and power and
IR stay open on their ``tool:`` rows, so the verdict is ``SIGNOFF OPEN
tmu_engine (not signed off)``. The figures in ``runs/signoff.csv`` come from
that run. A run with ``--release`` (40 minutes) gave ``SIGNOFF FAIL
tmu_engine (not signed off): 27 passed; failed: power, ir``, since a release
allows no open row. A run of ``--only power,ir`` under 1.6d still stops on
the locked ``macro_mw`` of 0 with the same message.

Clean rebuild under the changed limits
--------------------------------------

The locked limits stopped giving the SRAMs a ``macro_mw`` of 0, so signoff
now counts each at its view's Liberty power and runs its power and IR
checks. ``make signoff`` in a clean clone of 950e7f3 with an empty build
folder, pulled to 3536839 (limits, top RTL and documents; no engine input
changed) before the engine's sign-off began, rebuilt the engine from
synthesis through its ECO. Detailed routing took about three hours on a
shared machine (8 threads), and the engine's ``signoff run --record``
(``-j 6``) then read:

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  slack        72 of 72 items passed
   PASS  power        3 of 3 items passed
   PASS  ir           2 of 2 items passed
   FAIL  gatesim      22 of 24 items passed
           fail synth/test=tap,...: fails from ones: BENCH FAIL (1 failures), after:
                FAIL completion with no operation outstanding: status 3 ... ctx fff src fffff ...
   SIGNOFF FAIL tmu_engine (not signed off): 26 passed; failed: gatesim

   power_mw 17.18   macro_power_mw 10.14 (2.53 per fakeram_32x46)   clock_power_mw 3.29
   ir_drop_pct 0.373   VDD worst 2.61 mV, VSS worst 2.59 mV, fed over the M6 pin shapes

Setup (+8.7 ps at SS) and hold (+12.3 ps at FF) are those of the record.
Power and IR are met against the engine's 0.6% share, with the SRAMs at
about five times the specification's estimate; the own check had read
0.37% at peak with the estimates.

The gate-level miss is a fault of the bench. The TAP case, which runs first
in ``test=tap`` because it needs the TAP as it powers up, left the
completion port ready before any core reset, so a run from an all-ones
state took the unknown core's ``cpl_valid`` as a completion. 18b06d7 keeps
completions refused until the core reset has acted, as every run's start
does.

The same build was read again in full with ``--record`` at 18b06d7 (51
minutes at ``-j 6``, beside other runs): ``SIGNOFF PASS tmu_engine: 27
passed``, with gatesim at 24 of 24, power and IR as above, and every figure
in ``runs/signoff.csv`` unchanged but the new ``power_mw``. The engine is
signed off.
