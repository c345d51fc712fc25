# tmu_engine, scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Shift clock
# In shift the top delays this engine's clock by its stagger step, so the
# engine is a group of its own.
create_clock -name scan_clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode pins
# Shift mode: scan on.
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop takes SI.
set_case_analysis 1 [get_ports scan_en]

# Boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM records have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_32x46]

# Ports at 40% of the shift period
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 2000 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Crossings to and from the top's stagger group
set crossing_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match scan_* [get_full_name $port]] && [get_full_name $port] ne "test_mode"} {
    lappend crossing_inputs $port
  }
}
set crossing_outputs {}
foreach port [all_outputs] {
  if {![string match scan_* [get_full_name $port]]} {
    lappend crossing_outputs $port
  }
}

# Every functional port talks to the top, whose shift edges are a stagger step
# away from ours, and scan_en deselects every pin these paths end on (design
# review R11). We bound them and drop their hold check. Such a path matters
# only at the capture edge, which comes at least 20 ns after the last shift
# edge, because scan_clk stays low for 10 ns on each side of the scan_en
# change, so 3 ns leaves ample room.
set_max_delay 3000 -ignore_clock_latency -from $crossing_inputs
set_false_path -hold -from $crossing_inputs
set_max_delay 3000 -ignore_clock_latency -to $crossing_outputs
set_false_path -hold -to $crossing_outputs
