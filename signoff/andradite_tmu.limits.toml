# Andradite-TMU top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 36000                  # ceiling: twice the top's own 18,000-cell estimate

[limits]
ir_drop_pct = 1.8              # top share: 0.6 + 1.8 = 2.4% at peak, 3% at 1.25 times peak

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Peak functional power: the peak phase of the workload run
[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
# Each SRAM counts at its view's own Liberty power, which at full clock
# activity is above the requirements' estimates (1.8 mW per 2048x39 SRAM and
# 1.0 mW per 128x64 register file), so no macro_mw is added.

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 1.12

# AXI clock, the core clock divided by two
[[timing.clock]]
name = ["axi_clk"]
modes = ["func", "mbist"]
period_ns = 2.24

# Shift clock and its stagger groups
[[timing.clock]]
name = ["scan_clk*"]
modes = ["shift", "capture"]
period_ns = 5.0

# Test access port
[[timing.clock]]
name = ["tck"]
period_ns = 5.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.035]

# Headers and posts in
[[timing.port]]
name = ["in_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Completions out
[[timing.port]]
name = ["cpl_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Payload bus pass-through
[[timing.port]]
name = ["bus_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.615]
output_ns = [0.0, 0.615]

# AXI4-Lite, against the divided clock, and its phase, against the core clock
[[timing.port]]
name = ["s_axi_*", "axi_phase"]
modes = ["func", "mbist"]
input_pct = [0, 40]
output_pct = [0, 40]

# Test access ports, in every mode
[[timing.port]]
name = ["tms", "tdi", "tdo"]
input_pct = [0, 40]
output_pct = [0, 40]

# Scan ports in the functional and BIST modes
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["func", "mbist"]
input_pct = [0, 40]
output_pct = [0, 40]

# Scan ports in shift and capture, against scan_clk at the port, because the
# chip test controller launches and strobes every chain on its own edge
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]
against = "pin"

# Every port in the test modes, against the shift clock
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput and latency, from the testbench
[[goal]]
figure = "bench_stream_stall_cycles"
max = 0

[[goal]]
figure = "bench_ops_per_kcycle"
min = 667

[[goal]]
figure = "bench_latency_cycles"
max = 14

# Claim round trip, from an engine's request to the grant applied in that
# engine, without contention
[[goal]]
figure = "bench_claim_round_trip_cycles"
max = 3

# Outline: the engine column of four 54% partitions with 12 um channels at
# most, and the west, east and south strips, frozen with the RTL
[[goal]]
figure = "die_area_um2"
max = 80100
