include = ["signoff/andradite_tmu.limits.toml", "signoff/andradite_tmu.bumps.toml"]
design = "designs/andradite_tmu.json"
patience = 4

[files]
synth = "build/flow/andradite_tmu/results/asap7/andradite_tmu/base/1_2_yosys.v"
odb = "build/flow/andradite_tmu/results/asap7/andradite_tmu/eco/6_final.odb"
gds = "build/flow/andradite_tmu/results/asap7/andradite_tmu/eco/6_final.gds"

# The TAP reset's release, timed against tck at the port like tms in the
# functional and BIST modes (Andradite-TMU interface, Resets). The test
# modes' entry for every port covers it in shift and capture.
[[timing.port]]
name = ["trst_n"]
modes = ["func", "mbist"]
input_pct = [0, 40]

# modes, in the plan's names
[[mode]]
name = "func"
sdc = ["constraints/andradite_tmu/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/andradite_tmu/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/andradite_tmu/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/andradite_tmu/mbist.sdc"]

# the hardened engine, by its abstract views
[[macro]]
name = "tmu_engine"
lef = "build/flow/tmu_engine/abstract/tmu_engine.lef"
gds = "build/flow/tmu_engine/results/asap7/tmu_engine/eco/6_final.gds"
lib = { slow = "build/flow/tmu_engine/abstract/tmu_engine_slow.lib", typical = "build/flow/tmu_engine/abstract/tmu_engine_typical.lib", fast = "build/flow/tmu_engine/abstract/tmu_engine_fast.lib" }

[[macro]]
name = "fakeram_32x46"
model = ["macros/fakeram_32x46.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# The stagger's delay lines are kit buffers, which have no delay in the kit's
# models. In gate-level runs each of their cells gets its delay at FF, so
# that the stagger steps are the shortest ones.
[sim]
delay_ps = {"u_stagger.g_line*" = 17}

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis; the ports of the top's own chains stand in the RTL with their outputs tied low, and the engines' chains reach their ports through head and tail flops in the RTL"

[[allow]]
what = "unread_input"
names = ["in_data[96]", "in_data[97]", "in_data[98]", "in_data[99]", "in_data[100]", "in_data[101]", "in_data[102]", "in_data[103]", "in_data[104]", "in_data[105]", "in_data[106]", "in_data[107]", "in_data[108]", "in_data[109]", "in_data[110]", "in_data[111]", "in_data[112]", "in_data[113]", "in_data[114]", "in_data[115]", "in_data[116]", "in_data[117]", "in_data[118]", "in_data[119]", "in_data[120]", "in_data[121]", "in_data[122]", "in_data[123]", "in_data[124]", "in_data[125]", "in_data[126]", "in_data[127]"]
reason = "bits 127:96 of the operation word are reserved and ignored (Andradite-TMU interface, Operation word)"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "no writable register field reaches above bit 23, so the top byte of a write and its strobe are ignored (Andradite-TMU interface, Registers)"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the block answers only OKAY (0) or SLVERR (2), so bit 0 of a response is always 0 (Andradite-TMU interface, Ports)"

# resets and the test access port's synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func", "mbist"]
reason = "outside pins, synchronized in assertion and release in their own domains. trst_n is not one of them: it reaches the TAP's flops directly and is timed against tck at the port (Andradite-TMU specification, Resets)"

# scan ports in functional mode
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_scan_head*.scan_head"]
modes = ["func"]
reason = "the head flops of the engines' chains pass scan_in only to the engines' first chain flops, and scan_en is held low outside shift (Andradite-TMU specification, Modes), so every engine flop takes D and never SI. The test controller drives scan_in only in shift (Andradite-TMU specification, Scan chains)."

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "each scan_out bit is driven only by the last flop of its chain (Andradite-TMU specification, Scan chains). The test controller reads scan_out only in shift, and scan_clk is held low in functional mode (Integration notes, Clocks), so the value is never sampled. The scan ports are timed against the shift clock in every mode (Andradite-TMU specification, Timing budgets)."

# BIST start and status
[[crossing]]
scheme = "synchroniser"
from = ["u_engine*.mbist_done", "u_engine*.mbist_fail", "u_mbist.done", "u_mbist.fail"]
to = ["u_status_sync.stage"]
modes = ["func"]
reason = "each engine, and the top's own controller after combining its two groups, drives its done and fail bits straight from a flop, and they hold until the next start. Each bit has its own two-flop synchronizer on tck into MBIST_STATUS (Andradite-TMU specification, Memory BIST and TAP)."

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_start"]
to = ["u_start_sync.stage"]
modes = ["func"]
reason = "the MBIST_CTRL bits are TAP register levels (Andradite-TMU interface, Test access port). Each bit has its own two-flop synchronizer on the core clock and starts only its own controller, so the five bits need not arrive on one edge (Andradite-TMU specification, Memory BIST and TAP)."

# migration counts
[[crossing]]
scheme = "static"
from = ["u_engine*.mig_posted_count[5]", "u_engine*.mig_unexpected_count[5]", "u_engine*.mig_posted_free[5]", "u_engine*.mig_unexpected_free[5]"]
to = ["u_migrate.*"]
modes = ["func"]
reason = "bit 5 of each count is a tie-low cell in the engine's netlist, because a list holds 20 entries and no count reaches 32 (Andradite-TMU specification, Operation and ordering). The engine's timing views give a tied output no arc, so the top sees the pin without a clock. Bits 4:0 are timed on clk."

# test modes
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_scan_head*.scan_head"]
modes = ["mbist"]
reason = "BIST runs with test_mode and scan_en low (Andradite-TMU specification, Modes). The head flops of the engines' chains pass scan_in only to the engines' first chain flops, which then take D and never SI."

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["mbist"]
reason = "each scan_out bit is driven only by the last flop of its chain (Andradite-TMU specification, Scan chains). BIST runs in the functional configuration, with scan_clk held low (Integration notes, Clocks), and the test controller reads scan_out only in shift, so the value is never sampled."

[[crossing]]
scheme = "synchroniser"
from = ["u_engine*.mbist_done", "u_engine*.mbist_fail", "u_mbist.done", "u_mbist.fail"]
to = ["u_status_sync.stage"]
modes = ["mbist", "capture"]
reason = "each engine, and the top's own controller after combining its two groups, drives its done and fail bits straight from a flop, and they hold until the next start. Each bit has its own two-flop synchronizer on tck into MBIST_STATUS (Andradite-TMU specification, Memory BIST and TAP). In capture the engine side runs on scan_clk."

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_start"]
to = ["u_start_sync.stage"]
modes = ["mbist", "capture"]
reason = "the MBIST_CTRL bits are TAP register levels (Andradite-TMU interface, Test access port). Each bit has its own two-flop synchronizer on the top's clock (clk in BIST, scan_clk in capture) and starts only its own controller (Andradite-TMU specification, Memory BIST and TAP)."

[[crossing]]
scheme = "static"
from = ["u_engine*.mig_posted_count[5]", "u_engine*.mig_unexpected_count[5]", "u_engine*.mig_posted_free[5]", "u_engine*.mig_unexpected_free[5]"]
to = ["u_migrate.*"]
modes = ["mbist", "capture"]
reason = "bit 5 of each count is a tie-low cell in the engine's netlist, because a list holds 20 entries and no count reaches 32 (Andradite-TMU specification, Operation and ordering). The engine's timing views give a tied output no arc, so the top sees the pin without a clock."

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_scan_head*.scan_head"]
modes = ["capture"]
reason = "a head flop of an engine chain takes scan_in at the capture pulse behind the later groups' hold delay cells, so its setup is not checked in capture. That bit leaves the chain as the last bit of the next unload, which the test controller masks, and no flop holds it once the next load is done (Andradite-TMU integration notes, Shift and capture). The shift simulation drives scan_in to random values from the capture edge until the next load and checks every chain flop after it."

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["capture"]
reason = "in capture the reset synchronizers still sample their pins, on scan_clk, but test_mode forces their outputs inactive (Andradite-TMU specification, Resets), so no reset reaches the logic during a scan test. test_mode also holds trst_n off the TAP."

# The head flops take the falling edge of the stagger group ahead of their
# engine and the tail flops the top's rising edge, so the registers on the
# scan ports are clocked apart by design.
[[timing.offset]]
name = ["g_scan_head*", "scan_tail*"]
reason = "engine chain heads take the falling edge of the group ahead, tails the top's rising edge, to take up the stagger"
