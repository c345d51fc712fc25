Trial placement of both levels
==============================

The first full-size synthesis and placement of ``tmu_engine`` and
``andradite_tmu`` at 1.12 ns, slow corner (SS, 0.63 V, 100 C), with scan
flops swapped in and stitched, clock gates, 5% derates and 35 ps of setup
uncertainty, ideal clocks. The top takes the engines as abstracts written
from the engine after its clock tree.

Engine
------

At ``ENTRIES`` = 24 the engine synthesized to 28,987 cells and placed with
28,823 cells and 7,036 flops, which cannot fit twenty chains of 350 flops and
lies well above the 27,000 cells of the plan. With ``ENTRIES`` = 20 it
synthesized to 24,901 cells (6,072 flops, 42 clock gates) on a die of
138.4 x 56.7 um, sized at 54% from the synthesized area.

The worst path at placement runs from the grant inputs into the result
register::

    Startpoint: gnt_valid (input port clocked by clk)
    Endpoint: res_data[66]$_DFFE_PP_
                                   1047.93   data arrival time
                                      7.96   slack (MET)

It read -8 ps and -19 ps in the two earlier versions of the engine, so the
0.55 ns input budget has little to spare. After the clock tree, setup WNS
was +1.0 ps and hold was repaired with 3,627 buffers.

Nearly all of those buffers sat on scan chain links (``Q`` to ``SI``), where
the gated clocks of neighbouring entries arrive up to 52 ps apart at the fast
corner. The platform's low-drive pattern bars the delay cells, so the hold
repair after the tree now frees the ``HB`` cells: the same tree needed 706
cells instead of 3,627, for about the same area (+5.0% against +5.5%).

Global routing then stopped on the engine's clock pin::

    [ERROR DRT-0074] No access point for PIN/clk.

The pin had been drawn 24 nm wide and 96 nm tall on M4, whose tracks run
east to west. Drawn 96 nm along the track, it has access points, and the
engine placed again at +21.1 ps; its tree then needed 256 hold cells.

Top level
---------

The top placed on a 265.6 x 301.6 um die with the engines in one column at
x = 91.08 um, 10.8 um channels, the payload bus fenced at the channel
mouths, and timing-driven global placement off (it stopped with RSZ-2008 on
a port buffer). Timing was far off, and all of it lay on one path::

    u_engine3/prog_epoch[5] (tmu_engine)        157.35
    u_arbiter.gnt_answer[1]$_DFF_P_/D          2034.36   data arrival time
                                               -987.42   slack (VIOLATED)

The arbiter computed the oldest epoch of all reports and compared every
claim against it in the same cycle, about 25 levels of logic. The AXI
ready and valid outputs also missed by 37 to 72 ps, through the gating
behind the AXI reset synchronizer.

Second round on the top
-----------------------

The oldest epoch now has a register stage of its own, claims are compared
with it for equality in the next cycle, the post-epoch lookup is one-hot per
engine, the id pool updates from the registered kill, the reorder buffer's
round-robin choice is retimed and the AXI port gate comes from a flop. Three
placements followed:

======================================================= ========= ========
Run                                                     WNS       TNS
======================================================= ========= ========
first trial                                             -987 ps   -235 ns
registered oldest epoch, per-engine lookup, AXI flop    -805 ps   -179 ns
pool from the registered kill, id decoded first         -448 ps   -73 ns
kill id off the compare, reorder choice retimed         -463 ps   -89 ns
======================================================= ========= ========

The last run is slightly worse although its changes only shorten logic, so
placement varies by some tens of picoseconds from run to run. Its worst
paths go from the claim inputs through the post-epoch lookup and the 24-bit
compare into ``gnt_kill`` and ``gnt_answer``, about 450 ps of each in wire
buffers, because the arbiter's cells spread between the engines' ports
(the placer left 92 to 120 of them outside the arbiter's fence). The next
failing group runs from the reorder buffer's read pointer through the 8:1
head multiplexer to the regfile's write data (about -424 ps), and the AXI
ready outputs miss by 25 to 104 ps. The next fixes are a comparison of
each claim's post epoch against all 20 stored epochs at once, a fence that
holds, and an AXI port gate clocked on the AXI clock with the clock stopped
later.

Third round on the top
----------------------

The report of the second round's placement showed that most of the 463 ps
was sizing, not logic depth. The top was placed by wirelength alone and had
no timing repair before the clock tree, so the claim path ran through
``BUFx2`` cells driving ten loads at 200 ps of slew::

    u_engine3/clm_bid[2] (tmu_engine)          151.77
    _42768_/Y (BUFx2_ASAP7_75t_SL)             681.58
    _42878_/Y (BUFx2_ASAP7_75t_SL)             822.93
    u_arbiter.gnt_kill$_SDFF_PN0_/D           1515.87   data arrival time
                                              -462.63   slack (VIOLATED)

The changes of this round:

* The top's placement stage ends with the flow's timing repair
  (``3_6_place_repair_timing``) on the detailed placement.
* The arbiter compares a claim's post epoch with all 20 stored epochs while
  the id is decoded, so the lookup no longer sits in front of the compare.
* The result queues keep their read position one-hot, and the completion
  counters count one cycle after the completion is taken, so ``cpl_ready``
  no longer reaches the 32-bit adders.
* The AXI port gate is taken straight from the reset synchronizers (this
  also fixed the bench's reset finding, see below).

The first placement with these changes stopped in global placement::

    [INFO GPL-1012] Total routability artificial inflation: 22156.47 (+399.12%)
    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The routability pass had inflated the cells of the small stagger fences
four times over. The top's logic fills 16% of the free core, so the top is
now placed without the routability pass. The next placement passed, but the
flow's repair reported -1,017 ps on ``u_tap.state[5]``. The scan flop swap
after the floorplan recreates the BIST start synchronizer's flops, and the
exception that named their pins lost its ``-to`` list when the flow wrote its
SDC, so it bound every path from ``tck`` to 1.12 ns. The synchronizer
exceptions now name the two clocks instead of the pins. After that:

====================================== ============ ============
Figure                                 Second round Third round
====================================== ============ ============
Placed WNS, ``clk``                    -463 ps      +2.5 ps
Placed WNS, AXI outputs                -104 ps      -9.4 ps
Placed WNS, flow's ``scan_en`` bound   met          -18.8 ps
Placed cells (no taps)                 37,647       32,052
SLVT share                             8.0%         12.7%
====================================== ============ ============

The ``scan_en`` bound is the flow's own 5 ns limit on the scan enable's
buffer tree (the sign-off modes time it at the shift clock), and the worst
AXI output goes from the reset synchronizer through one AND gate. Both are
within the -56 ps goal of the trial stage. The engine, placed again with its
clock pin on its M4 track, reads +21.1 ps with 24,628 cells.

Results
-------

========================= ============= =============== ===============
Figure                    Engine (20)   Top, first run  Top, last run
========================= ============= =============== ===============
Synthesized cells         24,901        32,033          not recorded
Placed cells (no taps)    24,643        36,507          37,647
SLVT share                8.8%          6.9%            8.0%
Placed WNS                +8.0 ps       -987 ps         -463 ps
Placed TNS                0             -235 ns         -89 ns
Scan chains               20 x 303-304  26 x 313-314    26 x 313-314
========================= ============= =============== ===============

The engine's utilization was 54.0% at synthesis and 60.8% once placed with
scan flops, and the top's 56.9% with its macros. The top was placed with
timing-driven global placement off, because it stopped with RSZ-2008 on a
port buffer. Not run: routing, the fast corner and extraction.
