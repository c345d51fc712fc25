First route of the engine
=========================

``tmu_engine`` was taken from its clock tree through global and detailed
routing, fill and GDS (``make flow-tmu_engine-final``, 8 threads) on the RTL
of a8c4a03, and the routed database was read by ``signoff`` for the layout
and timing checks only (``--only placement,macros,routing,antenna,
parasitics,slack,clocks,electrical,sdc,constrained,exceptions``). The DRC,
LVS, equivalence, gate simulation, IR and power checks were not run.

.. image:: tmu_engine_final.png

Global routing had no overflow (M2 58%, M3 45%, M4 45% used). Detailed
routing started at 11,419 violations and ended at 0 after its fourth pass,
with no antenna violation. It took 73 minutes, most of it in the last
passes. The flow's timing repair at global route added 203 hold buffers and
left setup at +0.25 ps.

Sign-off read the extracted layout as follows:

=============================== ============== =====================================
Item                            Result         Note
=============================== ============== =====================================
placement, routing, macros      pass
parasitics, clocks, SDC,        pass
constrained, exceptions
setup, func and mbist, SS       -17.4 ps       43 of 12,398 endpoints, 174 ps in all
setup, shift and capture, SS    +184 ps
hold, all modes, FF             +6.0 ps
clock skew                      50 ps
clock slew                      49 ps
port buffers                    fail           20 ``scan_out`` ports driven straight
                                               from the last flop of their chain
placed cells                    28,221
utilization                     68.6%
wire length                     207 mm
=============================== ============== =====================================

The failing paths start at ``gnt_valid`` and end in the result register
(``res_data``), the same path that had 8 to 21 ps to spare at placement, so
the 0.55 ns input budget of the grant is now 17 ps short once routed. The
scan outputs need a buffer each after the chains are stitched. Paths that
touch ``fakeram_32x46`` use its typical-only timing view, so they are
estimates.
