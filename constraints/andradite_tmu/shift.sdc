# andradite_tmu, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Shift clock and its stagger groups
# The top shifts on the undelayed clock (group 0) and engine k one delay line
# further per step (group k + 1), so each group gets a clock of its own.
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
create_generated_clock -name scan_clk_g0 -source [get_ports scan_clk] -divide_by 1 \
  [get_pins u_stagger.u_top_mux.u_mux/Y]
for {set k 0} {$k < 4} {incr k} {
  create_generated_clock -name scan_clk_g[expr {$k + 1}] -source [get_ports scan_clk] -divide_by 1 \
    [get_pins u_stagger.g_engine\[$k\].u_mode_mux.u_mux/Y]
}

# Test access port clock
create_clock -name tck -period 5000 [get_ports tck]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode pins
# Shift mode: scan on.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes SI.
set_case_analysis 1 [get_ports scan_en]

# Stagger clock gates
# scan_en holds each engine group's direct gate closed through shift, so only
# the delayed clock reaches the group. The direct gate's clock arc is removed
# as well, so that no engine group's clock rests on how a timer treats a gate
# with a constant enable. An undelayed edge there would undo the stagger.
set_disable_timing -from CLK -to GCLK [get_cells u_stagger.g_engine*.u_direct_gate.u_icg]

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

# Scan ports at 40% of the shift period, against scan_clk at the port
# The test controller launches and strobes every chain on its own scan_clk
# edge, and its timing does not follow the die's corner. The engine chains'
# head and tail flops take up the stagger inside the block. scan_clk itself
# clocks no register in this mode, since every group has a generated clock,
# so the mean arrival is the edge at the port.
set tester [at_mean_arrival scan_clk]
set_input_delay {*}$tester -max 2000 [get_ports scan_in*]
set_input_delay {*}$tester -min 0 [get_ports scan_in*]
set_output_delay {*}$tester -max 2000 [get_ports scan_out*]
set_output_delay {*}$tester -min 0 [get_ports scan_out*]

# Other ports at 40% of the shift period, the test access port on tck
set shift_inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {$name ni {tms tdi trst_n} && ![string match scan_in* $name]} { lappend shift_inputs $port }
}
set shift_outputs {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {$name ne "tdo" && ![string match scan_out* $name]} { lappend shift_outputs $port }
}
set top_group [at_mean_arrival scan_clk_g0]
set_input_delay {*}$top_group -max 2000 $shift_inputs
set_input_delay {*}$top_group -min 0 $shift_inputs
set_output_delay {*}$top_group -max 2000 $shift_outputs
set_output_delay {*}$top_group -min 0 $shift_outputs
set tap [at_mean_arrival tck]
set_input_delay {*}$tap -max 2000 [get_ports {tms tdi trst_n}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi trst_n}]
set_output_delay {*}$tap -max 2000 [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]

# Crossings between the top's group and the engines' groups
set crossing_inputs {}
set crossing_outputs {}
foreach pin [get_pins u_engine*/*] {
  set port [get_property $pin lib_pin_name]
  if {[string match scan_* $port] || $port in {clk test_mode VDD VSS}} continue
  # BIST status goes to the TAP's synchronizers on tck, bounded further down.
  if {$port in {mbist_done mbist_fail}} continue
  if {[get_property $pin direction] eq "output"} {
    lappend crossing_inputs $pin
  } else {
    lappend crossing_outputs $pin
  }
}
# Every functional path between the top and an engine joins two groups whose
# shift edges are one or more stagger steps apart, and ends on a pin that
# scan_en deselects (design review R11). We bound them and drop their hold
# check. Such a path matters only at the capture edge, which comes at least
# 20 ns after the last shift edge, because scan_clk stays low for 10 ns on
# each side of the scan_en change. The scan pins of the engines are left out,
# so the heads and tails of their chains are timed in full.
set_max_delay 3000 -ignore_clock_latency -through $crossing_inputs
set_false_path -hold -through $crossing_inputs
set_max_delay 3000 -ignore_clock_latency -to $crossing_outputs
set_false_path -hold -to $crossing_outputs

# Resets
# The core and AXI resets are asynchronous to their synchronizers. We bound
# each to one shift period and drop its hold check. trst_n is timed with tms,
# and test_mode holds it off the TAP in this mode.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# BIST start and status between tck and the shift clocks
# Both pass through level synchronizers, the only paths between these clocks.
# The exceptions name the clocks, not the synchronizer pins, so that they
# stay bound after the flow swaps in the scan flops. We bound each crossing to one period
# of the clock it enters and drop its hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks scan_clk_g*]
set_false_path -hold -from [get_clocks tck] -to [get_clocks scan_clk_g*]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks scan_clk_g*] -to [get_clocks tck]
set_false_path -hold -from [get_clocks scan_clk_g*] -to [get_clocks tck]
