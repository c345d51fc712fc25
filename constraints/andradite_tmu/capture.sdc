# andradite_tmu, capture mode (ps, fF)
source /opt/signoff/sdc.tcl

# Capture clock
# The stagger lines are bypassed, so every group sees the undelayed clock.
create_clock -name scan_clk -period 5000 [get_ports scan_clk]

# Test access port clock
create_clock -name tck -period 5000 [get_ports tck]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode pins
# Capture mode: scan on.
set_case_analysis 1 [get_ports test_mode]
# Capture mode: every scan flop takes D.
set_case_analysis 0 [get_ports scan_en]

# Stagger clock gates
# scan_en low holds each engine group's delayed gate closed, so every group
# takes the undelayed clock through its direct gate. The delayed gate's clock
# arc is removed as well, so that no engine group's clock rests on how a timer
# treats a gate with a constant enable. A delayed edge there would stagger the
# capture pulse.
set_disable_timing -from CLK -to GCLK [get_cells u_stagger.g_engine*.u_delayed_gate.u_icg]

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

# Scan ports at 40% of the capture period, against scan_clk at the port
# The test controller drives and strobes them on its own scan_clk edge, as in
# shift, so they count from the edge at the port and not from the registers.
set_input_delay -clock scan_clk -max 2000 [get_ports scan_in*]
set_input_delay -clock scan_clk -min 0 [get_ports scan_in*]
set_output_delay -clock scan_clk -max 2000 [get_ports scan_out*]
set_output_delay -clock scan_clk -min 0 [get_ports scan_out*]

# Engine chain heads
# A head flop also takes scan_in on the falling edge of the capture pulse,
# behind the hold delay cells of the later groups. That bit leaves as the last
# bit of the next unload, a pad bit that is never captured and that no flop
# holds once the next load is done, so we drop the setup check into the heads'
# D pins and keep their hold check. The shift testbench drives scan_in unknown
# through the capture pulse and checks every chain flop after the next load.
set_false_path -setup -from [get_ports scan_in*] -to [get_pins g_scan_head*/D]

# Other ports at 40% of the capture period, the test access port on tck
set capture_inputs {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {$name ni {tms tdi trst_n} && ![string match scan_in* $name]} { lappend capture_inputs $port }
}
set capture_outputs {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {$name ne "tdo" && ![string match scan_out* $name]} { lappend capture_outputs $port }
}
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 2000 $capture_inputs
set_input_delay {*}$outside -min 0 $capture_inputs
set_output_delay {*}$outside -max 2000 $capture_outputs
set_output_delay {*}$outside -min 0 $capture_outputs
set tap [at_mean_arrival tck]
set_input_delay {*}$tap -max 2000 [get_ports {tms tdi trst_n}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi trst_n}]
set_output_delay {*}$tap -max 2000 [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]

# Resets
# The core and AXI resets are asynchronous to their synchronizers. We bound
# each to one capture period and drop its hold check. trst_n is timed with tms,
# and test_mode holds it off the TAP in this mode.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# BIST start and status between tck and the capture clock
# Both pass through level synchronizers, the only paths between these clocks.
# The exceptions name the clocks, not the synchronizer pins, so that they
# stay bound after the flow swaps in the scan flops. We bound each crossing to one period
# of the clock it enters and drop its hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks scan_clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks scan_clk]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks tck]
