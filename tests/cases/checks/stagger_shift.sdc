# Shift mode for the small stagger netlists (ps)
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
create_generated_clock -name scan_clk_g0 -source [get_ports scan_clk] -divide_by 1 \
  [get_pins u_stagger.u_top_mux.u_mux/Y]
for {set k 0} {$k < 4} {incr k} {
  create_generated_clock -name scan_clk_g[expr {$k + 1}] -source [get_ports scan_clk] -divide_by 1 \
    [get_pins u_stagger.g_engine\[$k\].u_mode_mux.u_mux/Y]
}
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_disable_timing -from CLK -to GCLK [get_cells u_stagger.g_engine*.u_direct_gate.u_icg]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
