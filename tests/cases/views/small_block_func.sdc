# small_block, functional mode (ps, fF)
set_units -time ps -capacitance fF
create_clock -name clk -period 1120 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_propagated_clock [get_clocks clk]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {scan_en scan_in in_valid}]
set_load 5 [get_ports {out_valid scan_out}]
set_input_delay 500 -clock [get_clocks clk] -max [get_ports {scan_en scan_in in_valid}]
set_input_delay 0 -clock [get_clocks clk] -min [get_ports {scan_en scan_in in_valid}]
set_output_delay 450 -clock [get_clocks clk] -max [get_ports {out_valid scan_out}]
set_output_delay 0 -clock [get_clocks clk] -min [get_ports {out_valid scan_out}]
