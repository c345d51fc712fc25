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

# Stagger multiplexers
# Through shift the select flop holds 1, so each engine mux passes its delay
# line. The undelayed input only reaches the mux output once scan_en has
# fallen, which is capture mode.
set_disable_timing -from B1 -to Y [get_cells u_stagger.g_engine*.u_shift_mux.u_mux]
# The select may change only while every group's clock is low.
set_clock_gating_check -setup 50 -hold 50 [get_cells u_stagger.g_engine*.u_shift_mux.u_mux]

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

# Every port at 40% of the shift period, the test access port on tck
# An engine's chains shift one to four delay lines after the top's, and the
# test controller strobes their scan_in and scan_out bits by the group's
# offset (Andradite-TMU integration notes, Scan chains), so those bits are
# timed against their own group's clock. Timed against the top's group,
# scan_in raced engine 0's first flops by 4.7 ns at SS.
set ::engine_bits {{26 45} {46 65} {66 85} {86 105}}
proc engine_group {name} {
  if {![regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction bit]} { return -1 }
  for {set k 0} {$k < 4} {incr k} {
    lassign [lindex $::engine_bits $k] low high
    if {$bit >= $low && $bit <= $high} { return $k }
  }
  return -1
}
set tap_ports [get_ports {tck tms tdi tdo trst_n}]
set shift_inputs {}
set group_inputs [dict create]
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {$name in {tms tdi trst_n}} continue
  set k [engine_group $name]
  if {$k < 0} { lappend shift_inputs $port } else { dict lappend group_inputs $k $port }
}
set shift_outputs {}
set group_outputs [dict create]
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {$name eq "tdo"} continue
  set k [engine_group $name]
  if {$k < 0} { lappend shift_outputs $port } else { dict lappend group_outputs $k $port }
}
set top_group [at_mean_arrival scan_clk_g0]
set_input_delay {*}$top_group -max 2000 $shift_inputs
set_input_delay {*}$top_group -min 0 $shift_inputs
set_output_delay {*}$top_group -max 2000 $shift_outputs
set_output_delay {*}$top_group -min 0 $shift_outputs
for {set k 0} {$k < 4} {incr k} {
  if {![dict exists $group_inputs $k] || ![dict exists $group_outputs $k]} {
    error "shift.sdc: no scan ports of engine group [expr {$k + 1}]"
  }
  set group [at_mean_arrival scan_clk_g[expr {$k + 1}]]
  set_input_delay {*}$group -max 2000 [dict get $group_inputs $k]
  set_input_delay {*}$group -min 0 [dict get $group_inputs $k]
  set_output_delay {*}$group -max 2000 [dict get $group_outputs $k]
  set_output_delay {*}$group -min 0 [dict get $group_outputs $k]
}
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
  if {[string match scan_* $port] || $port in {clk test_mode}} continue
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
# check. The bound leaves a capture edge that follows the last shift edge by
# one period, less the full stagger span (1.6 ns at SS), for the data to settle.
set_max_delay 3000 -ignore_clock_latency -through $crossing_inputs
set_false_path -hold -through $crossing_inputs
set_max_delay 3000 -ignore_clock_latency -to $crossing_outputs
set_false_path -hold -to $crossing_outputs

# Resets
# The resets are asynchronous to their synchronizers. We bound each to one
# shift period and drop its hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {rst_n axi_rst_n trst_n}]
set_false_path -hold -from [get_ports {rst_n axi_rst_n trst_n}]

# BIST start and status between tck and the shift clocks
# Both pass through level synchronizers, the only paths between these clocks.
# The exceptions name the clocks, not the synchronizer pins, so that they
# stay bound after the flow swaps in the scan flops. We bound each crossing to one period
# of the clock it enters and drop its hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks scan_clk_g*]
set_false_path -hold -from [get_clocks tck] -to [get_clocks scan_clk_g*]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks scan_clk_g*] -to [get_clocks tck]
set_false_path -hold -from [get_clocks scan_clk_g*] -to [get_clocks tck]
