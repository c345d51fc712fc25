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

The locked limits set ``macro_mw`` to 0 for the SRAMs because their views'
own Liberty power is already above the specification's estimates, and
signoff refuses that value. Both stay open as ``tool:`` rows in
``signoff/pending`` (a run of ``--only power,ir`` then reads OPEN), and the
project's IR check stands in.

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

Not run: the engine's IR drop from signoff. The own check's engine-only
reading is in the top's record once it has run.
