# andradite_tmu, functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1120 [get_ports clk]

# AXI clock
# The divider is a clock gate whose enable toggles every clk cycle, so axi_clk
# keeps every second clk pulse.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins u_clock_div.u_gate.u_icg/GCLK]

# Shift clock
# Outside the test modes it clocks no register, but the scan ports are timed
# against it in every mode.
create_clock -name scan_clk -period 5000 [get_ports scan_clk]

# Test access port clock
create_clock -name tck -period 5000 [get_ports tck]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode pins
# Functional mode: scan off.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: shift off.
set_case_analysis 0 [get_ports scan_en]

# Boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The context table and reorder buffer have a typical view only, so they
# carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeregfile_128x64}]

# Headers and posts in, completions out, payload bus through
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 500 [get_ports {in_valid in_data*}]
set_input_delay {*}$core -min 0 [get_ports {in_valid in_data*}]
set_output_delay {*}$core -max 500 [get_ports in_ready]
set_output_delay {*}$core -min 0 [get_ports in_ready]
set_input_delay {*}$core -max 450 [get_ports cpl_ready]
set_input_delay {*}$core -min 0 [get_ports cpl_ready]
set_output_delay {*}$core -max 450 [get_ports {cpl_valid cpl_data*}]
set_output_delay {*}$core -min 0 [get_ports {cpl_valid cpl_data*}]
set_input_delay {*}$core -max 615 [get_ports bus_in*]
set_input_delay {*}$core -min 0 [get_ports bus_in*]
set_output_delay {*}$core -max 615 [get_ports bus_out*]
set_output_delay {*}$core -min 0 [get_ports bus_out*]

# AXI4-Lite at 40% of the AXI period, its phase at 40% of the core period
set axi_inputs {}
foreach port [all_inputs] {
  if {[string match s_axi_* [get_full_name $port]]} { lappend axi_inputs $port }
}
set axi_outputs {}
foreach port [all_outputs] {
  if {[string match s_axi_* [get_full_name $port]]} { lappend axi_outputs $port }
}
set axi [at_mean_arrival axi_clk]
set_input_delay {*}$axi -max 896 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 896 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs
set_output_delay {*}$core -max 448 [get_ports axi_phase]
set_output_delay {*}$core -min 0 [get_ports axi_phase]

# Scan and test access ports at 40% of 5 ns
# In this mode scan_clk reaches no register, so there is no register arrival
# to count the scan ports from, and they count from the clock port.
set scan [list -clock scan_clk]
set_input_delay {*}$scan -max 2000 [get_ports {scan_in* scan_en test_mode}]
set_input_delay {*}$scan -min 0 [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$scan -max 2000 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]
set tap [at_mean_arrival tck]
set_input_delay {*}$tap -max 2000 [get_ports {tms tdi trst_n}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi trst_n}]
set_output_delay {*}$tap -max 2000 [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]

# Resets
# The core and AXI resets enter a synchronizer of their own clock, so the
# ports carry no budget of their own. trst_n reaches the TAP's flops
# directly and is timed with tms above, for recovery and removal.
set_input_delay {*}$core -max 0 [get_ports {rst_n axi_rst_n}]
set_input_delay {*}$core -min 0 [get_ports {rst_n axi_rst_n}]
# These resets are asynchronous to their synchronizers. We bound each to one
# period of the clock it enters and drop its hold check.
set_max_delay 1120 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# Scan ports against the core clock
# In this mode the engine chains' head and tail flops run on clk, and scan_en
# holds every SI that they feed deselected, so the scan ports cross into and
# out of the core domain unused. We bound them to one shift period and drop
# their hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_in*]
set_false_path -hold -from [get_ports scan_in*]
set_max_delay 5000 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*]

# Engine chain heads into the engines
# A head flop takes its scan_in bit on the falling edge of the group ahead of
# its engine, which is clk in this mode, and drives only the SI pin of the
# first flop of one engine chain. scan_en holds that pin deselected, so this
# half-cycle path is never used, and we drop its setup check. The flat timing
# check shows that every endpoint behind a head flop is such an SI pin.
set_false_path -setup -from [get_cells g_scan_head*]

# BIST start and status between tck and the core clock
# Both pass through level synchronizers, the only paths between these clocks.
# The exceptions name the clocks, not the synchronizer pins, so that they
# stay bound after the flow swaps in the scan flops. We bound each crossing to one period
# of the clock it enters, so the bits of one word arrive within a cycle, and
# drop their hold check.
set_max_delay 1120 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
