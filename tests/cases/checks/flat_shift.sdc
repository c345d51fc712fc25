# Shift mode for the small flat timing netlists (ps)
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
create_generated_clock -name scan_clk_g0 -source [get_ports scan_clk] -divide_by 1 [get_pins u_top_clock/Y]
create_generated_clock -name scan_clk_g1 -source [get_ports scan_clk] -divide_by 1 [get_pins u_group_clock/Y]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 1 [get_ports scan_en]

set_input_delay -clock scan_clk_g0 -max 2000 [get_ports {in_valid scan_in}]
set_input_delay -clock scan_clk_g0 -min 200 [get_ports {in_valid scan_in}]
set_output_delay -clock scan_clk_g0 -max 2000 [get_ports out_valid]
set_output_delay -clock scan_clk_g0 -min 0 [get_ports out_valid]

# Crossings between the groups, written as the top's shift constraints write them
set_max_delay 3000 -ignore_clock_latency -through [get_pins u_engine0/res_valid]
set_false_path -hold -through [get_pins u_engine0/res_valid]
set_max_delay 3000 -ignore_clock_latency -to [get_pins u_engine0/op_valid]
set_false_path -hold -to [get_pins u_engine0/op_valid]
