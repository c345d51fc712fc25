// Stagger netlist with six delay cells per line, too short a step
module tmu_engine(clk, scan_en, d, q);
  input clk;
  input scan_en;
  input d;
  output q;
  wire clk_buffered, entry_clk;
  wire [1:0] n;

  BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y(clk_buffered));
  DFFHQNx1_ASAP7_75t_R \s1_valid$_DFF_P_  (.CLK(clk_buffered), .D(d), .QN(n[0]));

  // gated entry, open through shift
  ICGx1_ASAP7_75t_R \u_posted.g_entry[0].u_gate.u_icg  (.CLK(clk_buffered), .ENA(n[0]), .SE(scan_en), .GCLK(entry_clk));
  DFFHQNx1_ASAP7_75t_R \u_posted.g_entry[0].entry_valid$_DFF_P_  (.CLK(entry_clk), .D(n[0]), .QN(n[1]));
  DFFHQNx1_ASAP7_75t_R \u_posted.g_entry[0].entry_tag[0]$_DFF_P_  (.CLK(entry_clk), .D(n[1]), .QN(q));
endmodule

module andradite_tmu(clk, scan_clk, test_mode, scan_en, d, q);
  input clk;
  input scan_clk;
  input test_mode;
  input scan_en;
  input d;
  output q;
  wire test_mode_n, capture_en, top_clk, top_clk_buffered, epoch_clk, head_q;
  wire [24:0] line;
  wire [3:0] direct_clk;
  wire [3:0] shift_clk;
  wire [3:0] test_clk;
  wire [3:0] engine_clk;
  wire [6:0] n;

  // clock multiplexers, clock gates and delay lines
  INVx1_ASAP7_75t_R \u_stagger.u_invert  (.A(test_mode), .Y(test_mode_n));
  INVx1_ASAP7_75t_R \u_stagger.u_capture  (.A(scan_en), .Y(capture_en));
  TIELOx1_ASAP7_75t_R tie (.L(n[5]));
  AO22x1_ASAP7_75t_R \u_stagger.u_top_mux.u_mux  (.A1(scan_clk), .A2(test_mode), .B1(clk), .B2(test_mode_n), .Y(top_clk));
  BUFx2_ASAP7_75t_R \u_stagger.u_line_in  (.A(scan_clk), .Y(line[0]));
  BUFx4_ASAP7_75t_R \u_stagger.g_line[0].u_line.g_cell[0].u_delay  (.A(line[0]), .Y(line[1]));
  BUFx4_ASAP7_75t_R \u_stagger.g_line[0].u_line.g_cell[1].u_delay  (.A(line[1]), .Y(line[2]));
  BUFx4_ASAP7_75t_R \u_stagger.g_line[0].u_line.g_cell[2].u_delay  (.A(line[2]), .Y(line[3]));
  BUFx4_ASAP7_75t_R \u_stagger.g_line[0].u_line.g_cell[3].u_delay  (.A(line[3]), .Y(line[4]));
  BUFx4_ASAP7_75t_R \u_stagger.g_line[0].u_line.g_cell[4].u_delay  (.A(line[4]), .Y(line[5]));
  BUFx4_ASAP7_75t_R \u_stagger.g_line[0].u_line.g_cell[5].u_delay  (.A(line[5]), .Y(line[6]));
  BUFx4_ASAP7_75t_R \u_stagger.g_line[1].u_line.g_cell[0].u_delay  (.A(line[6]), .Y(line[7]));
  BUFx4_ASAP7_75t_R \u_stagger.g_line[1].u_line.g_cell[1].u_delay  (.A(line[7]), .Y(line[8]));
  BUFx4_ASAP7_75t_R \u_stagger.g_line[1].u_line.g_cell[2].u_delay  (.A(line[8]), .Y(line[9]));
  BUFx4_ASAP7_75t_R \u_stagger.g_line[1].u_line.g_cell[3].u_delay  (.A(line[9]), .Y(line[10]));
  BUFx4_ASAP7_75t_R \u_stagger.g_line[1].u_line.g_cell[4].u_delay  (.A(line[10]), .Y(line[11]));
  BUFx4_ASAP7_75t_R \u_stagger.g_line[1].u_line.g_cell[5].u_delay  (.A(line[11]), .Y(line[12]));
  BUFx4_ASAP7_75t_R \u_stagger.g_line[2].u_line.g_cell[0].u_delay  (.A(line[12]), .Y(line[13]));
  BUFx4_ASAP7_75t_R \u_stagger.g_line[2].u_line.g_cell[1].u_delay  (.A(line[13]), .Y(line[14]));
  BUFx4_ASAP7_75t_R \u_stagger.g_line[2].u_line.g_cell[2].u_delay  (.A(line[14]), .Y(line[15]));
  BUFx4_ASAP7_75t_R \u_stagger.g_line[2].u_line.g_cell[3].u_delay  (.A(line[15]), .Y(line[16]));
  BUFx4_ASAP7_75t_R \u_stagger.g_line[2].u_line.g_cell[4].u_delay  (.A(line[16]), .Y(line[17]));
  BUFx4_ASAP7_75t_R \u_stagger.g_line[2].u_line.g_cell[5].u_delay  (.A(line[17]), .Y(line[18]));
  BUFx4_ASAP7_75t_R \u_stagger.g_line[3].u_line.g_cell[0].u_delay  (.A(line[18]), .Y(line[19]));
  BUFx4_ASAP7_75t_R \u_stagger.g_line[3].u_line.g_cell[1].u_delay  (.A(line[19]), .Y(line[20]));
  BUFx4_ASAP7_75t_R \u_stagger.g_line[3].u_line.g_cell[2].u_delay  (.A(line[20]), .Y(line[21]));
  BUFx4_ASAP7_75t_R \u_stagger.g_line[3].u_line.g_cell[3].u_delay  (.A(line[21]), .Y(line[22]));
  BUFx4_ASAP7_75t_R \u_stagger.g_line[3].u_line.g_cell[4].u_delay  (.A(line[22]), .Y(line[23]));
  BUFx4_ASAP7_75t_R \u_stagger.g_line[3].u_line.g_cell[5].u_delay  (.A(line[23]), .Y(line[24]));
  ICGx1_ASAP7_75t_R \u_stagger.g_engine[0].u_direct_gate.u_icg  (.CLK(scan_clk), .ENA(capture_en), .SE(n[5]), .GCLK(direct_clk[0]));
  ICGx1_ASAP7_75t_R \u_stagger.g_engine[0].u_delayed_gate.u_icg  (.CLK(line[6]), .ENA(scan_en), .SE(n[5]), .GCLK(shift_clk[0]));
  OR2x2_ASAP7_75t_R \u_stagger.g_engine[0].u_clock_or  (.A(direct_clk[0]), .B(shift_clk[0]), .Y(test_clk[0]));
  AO22x1_ASAP7_75t_R \u_stagger.g_engine[0].u_mode_mux.u_mux  (.A1(test_clk[0]), .A2(test_mode), .B1(clk), .B2(test_mode_n), .Y(engine_clk[0]));
  ICGx1_ASAP7_75t_R \u_stagger.g_engine[1].u_direct_gate.u_icg  (.CLK(scan_clk), .ENA(capture_en), .SE(n[5]), .GCLK(direct_clk[1]));
  ICGx1_ASAP7_75t_R \u_stagger.g_engine[1].u_delayed_gate.u_icg  (.CLK(line[12]), .ENA(scan_en), .SE(n[5]), .GCLK(shift_clk[1]));
  OR2x2_ASAP7_75t_R \u_stagger.g_engine[1].u_clock_or  (.A(direct_clk[1]), .B(shift_clk[1]), .Y(test_clk[1]));
  AO22x1_ASAP7_75t_R \u_stagger.g_engine[1].u_mode_mux.u_mux  (.A1(test_clk[1]), .A2(test_mode), .B1(clk), .B2(test_mode_n), .Y(engine_clk[1]));
  ICGx1_ASAP7_75t_R \u_stagger.g_engine[2].u_direct_gate.u_icg  (.CLK(scan_clk), .ENA(capture_en), .SE(n[5]), .GCLK(direct_clk[2]));
  ICGx1_ASAP7_75t_R \u_stagger.g_engine[2].u_delayed_gate.u_icg  (.CLK(line[18]), .ENA(scan_en), .SE(n[5]), .GCLK(shift_clk[2]));
  OR2x2_ASAP7_75t_R \u_stagger.g_engine[2].u_clock_or  (.A(direct_clk[2]), .B(shift_clk[2]), .Y(test_clk[2]));
  AO22x1_ASAP7_75t_R \u_stagger.g_engine[2].u_mode_mux.u_mux  (.A1(test_clk[2]), .A2(test_mode), .B1(clk), .B2(test_mode_n), .Y(engine_clk[2]));
  ICGx1_ASAP7_75t_R \u_stagger.g_engine[3].u_direct_gate.u_icg  (.CLK(scan_clk), .ENA(capture_en), .SE(n[5]), .GCLK(direct_clk[3]));
  ICGx1_ASAP7_75t_R \u_stagger.g_engine[3].u_delayed_gate.u_icg  (.CLK(line[24]), .ENA(scan_en), .SE(n[5]), .GCLK(shift_clk[3]));
  OR2x2_ASAP7_75t_R \u_stagger.g_engine[3].u_clock_or  (.A(direct_clk[3]), .B(shift_clk[3]), .Y(test_clk[3]));
  AO22x1_ASAP7_75t_R \u_stagger.g_engine[3].u_mode_mux.u_mux  (.A1(test_clk[3]), .A2(test_mode), .B1(clk), .B2(test_mode_n), .Y(engine_clk[3]));

  // top registers, an engine chain head on engine 2's falling edge and a tail
  BUFx4_ASAP7_75t_R clkbuf_0_top_clk (.A(top_clk), .Y(top_clk_buffered));
  DFFHQNx1_ASAP7_75t_R \u_input.ready_q$_DFF_P_  (.CLK(top_clk_buffered), .D(d), .QN(n[0]));
  DFFHQNx1_ASAP7_75t_R \u_control.active$_DFF_P_  (.CLK(top_clk), .D(n[0]), .QN(n[6]));
  ICGx1_ASAP7_75t_R \u_arbiter.g_post_epoch[0].u_gate.u_icg  (.CLK(top_clk_buffered), .ENA(n[6]), .SE(scan_en), .GCLK(epoch_clk));
  DFFHQNx1_ASAP7_75t_R \u_arbiter.g_post_epoch[0].entry[0]$_DFF_P_  (.CLK(epoch_clk), .D(n[6]), .QN(n[1]));
  DFFLQx4_ASAP7_75t_L \g_scan_head[3].scan_head[0]$_DFF_N_  (.CLK(engine_clk[2]), .D(d), .Q(head_q));
  DFFHQNx1_ASAP7_75t_L \scan_tail[60]$_DFF_P_  (.CLK(top_clk), .D(head_q), .QN());

  // engines
  tmu_engine u_engine0 (.clk(engine_clk[0]), .scan_en(scan_en), .d(n[1]), .q(n[2]));
  tmu_engine u_engine1 (.clk(engine_clk[1]), .scan_en(scan_en), .d(n[2]), .q(n[3]));
  tmu_engine u_engine2 (.clk(engine_clk[2]), .scan_en(scan_en), .d(n[3]), .q(n[4]));
  tmu_engine u_engine3 (.clk(engine_clk[3]), .scan_en(scan_en), .d(n[4]), .q(q));
endmodule
