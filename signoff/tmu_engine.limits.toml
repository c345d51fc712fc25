# Match-engine partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 54000                  # ceiling: twice the 27,000-cell estimate

[limits]
ir_drop_pct = 0.6              # engine share: 0.6 + 1.8 = 2.4% at peak, 3% at 1.25 times peak

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Peak functional power: the peak phase of the workload run
[power]
workload = "test=workload"
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"
# Each SRAM counts at its view's own Liberty power, which at full clock
# activity is above the requirements' estimate of 0.5 mW per 32x46 SRAM, so
# no macro_mw is added.

# Core clock in functional and memory-BIST modes
[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 1.12

# Shift clock in shift and capture modes
[[timing.clock]]
name = ["scan_clk*"]
modes = ["shift", "capture"]
period_ns = 5.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.035]

# Outline: the synthesized area at 54% starting utilization, frozen with the RTL
[[goal]]
figure = "die_area_um2"
max = 7850
