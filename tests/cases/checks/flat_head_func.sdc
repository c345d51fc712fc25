# Functional mode for the small head flop netlists (ps)
create_clock -name clk -period 1120 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_input_delay 500 -clock clk [get_ports in_valid]
set_output_delay 450 -clock clk [get_ports out_valid]

# Engine chain heads into the engines
set_false_path -setup -from [get_cells g_scan_head*]
