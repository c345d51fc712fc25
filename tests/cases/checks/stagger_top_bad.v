// Stagger netlist with two delay cells per line, too short a step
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
  wire test_mode_n, select, select_n, top_clk, top_clk_buffered, epoch_clk;
  wire [8:0] line;
  wire [3:0] test_clk;
  wire [3:0] engine_clk;
  wire [6:0] n;

  // clock multiplexers and delay lines
  INVx1_ASAP7_75t_R \u_stagger.u_invert  (.A(test_mode), .Y(test_mode_n));
  AO22x1_ASAP7_75t_R \u_stagger.u_top_mux.u_mux  (.A1(scan_clk), .A2(test_mode), .B1(clk), .B2(test_mode_n), .Y(top_clk));
  BUFx2_ASAP7_75t_R \u_stagger.u_line_in  (.A(scan_clk), .Y(line[0]));
  HB4xp67_ASAP7_75t_R \u_stagger.g_line[0].u_line.g_cell[0].u_delay  (.A(line[0]), .Y(line[1]));
  HB4xp67_ASAP7_75t_R \u_stagger.g_line[0].u_line.g_cell[1].u_delay  (.A(line[1]), .Y(line[2]));
  HB4xp67_ASAP7_75t_R \u_stagger.g_line[1].u_line.g_cell[0].u_delay  (.A(line[2]), .Y(line[3]));
  HB4xp67_ASAP7_75t_R \u_stagger.g_line[1].u_line.g_cell[1].u_delay  (.A(line[3]), .Y(line[4]));
  HB4xp67_ASAP7_75t_R \u_stagger.g_line[2].u_line.g_cell[0].u_delay  (.A(line[4]), .Y(line[5]));
  HB4xp67_ASAP7_75t_R \u_stagger.g_line[2].u_line.g_cell[1].u_delay  (.A(line[5]), .Y(line[6]));
  HB4xp67_ASAP7_75t_R \u_stagger.g_line[3].u_line.g_cell[0].u_delay  (.A(line[6]), .Y(line[7]));
  HB4xp67_ASAP7_75t_R \u_stagger.g_line[3].u_line.g_cell[1].u_delay  (.A(line[7]), .Y(line[8]));
  DFFASRHQNx1_ASAP7_75t_R \u_stagger.shift_select$_DFF_NN0_  (.CLK(line[8]), .D(test_mode), .RESETN(scan_en), .SETN(n[5]), .QN(select_n));
  INVx1_ASAP7_75t_R \u_stagger.u_select  (.A(select_n), .Y(select));
  TIEHIx1_ASAP7_75t_R tie (.H(n[5]));
  AO22x1_ASAP7_75t_R \u_stagger.g_engine[0].u_shift_mux.u_mux  (.A1(line[2]), .A2(select), .B1(scan_clk), .B2(select_n), .Y(test_clk[0]));
  AO22x1_ASAP7_75t_R \u_stagger.g_engine[0].u_mode_mux.u_mux  (.A1(test_clk[0]), .A2(test_mode), .B1(clk), .B2(test_mode_n), .Y(engine_clk[0]));
  AO22x1_ASAP7_75t_R \u_stagger.g_engine[1].u_shift_mux.u_mux  (.A1(line[4]), .A2(select), .B1(scan_clk), .B2(select_n), .Y(test_clk[1]));
  AO22x1_ASAP7_75t_R \u_stagger.g_engine[1].u_mode_mux.u_mux  (.A1(test_clk[1]), .A2(test_mode), .B1(clk), .B2(test_mode_n), .Y(engine_clk[1]));
  AO22x1_ASAP7_75t_R \u_stagger.g_engine[2].u_shift_mux.u_mux  (.A1(line[6]), .A2(select), .B1(scan_clk), .B2(select_n), .Y(test_clk[2]));
  AO22x1_ASAP7_75t_R \u_stagger.g_engine[2].u_mode_mux.u_mux  (.A1(test_clk[2]), .A2(test_mode), .B1(clk), .B2(test_mode_n), .Y(engine_clk[2]));
  AO22x1_ASAP7_75t_R \u_stagger.g_engine[3].u_shift_mux.u_mux  (.A1(line[8]), .A2(select), .B1(scan_clk), .B2(select_n), .Y(test_clk[3]));
  AO22x1_ASAP7_75t_R \u_stagger.g_engine[3].u_mode_mux.u_mux  (.A1(test_clk[3]), .A2(test_mode), .B1(clk), .B2(test_mode_n), .Y(engine_clk[3]));

  // top registers
  BUFx4_ASAP7_75t_R clkbuf_0_top_clk (.A(top_clk), .Y(top_clk_buffered));
  DFFHQNx1_ASAP7_75t_R \u_input.ready_q$_DFF_P_  (.CLK(top_clk_buffered), .D(d), .QN(n[0]));
  DFFHQNx1_ASAP7_75t_R \u_control.active$_DFF_P_  (.CLK(top_clk), .D(n[0]), .QN(n[6]));
  ICGx1_ASAP7_75t_R \u_arbiter.g_post_epoch[0].u_gate.u_icg  (.CLK(top_clk_buffered), .ENA(n[6]), .SE(scan_en), .GCLK(epoch_clk));
  DFFHQNx1_ASAP7_75t_R \u_arbiter.g_post_epoch[0].entry[0]$_DFF_P_  (.CLK(epoch_clk), .D(n[6]), .QN(n[1]));

  // engines
  tmu_engine u_engine0 (.clk(engine_clk[0]), .scan_en(scan_en), .d(n[1]), .q(n[2]));
  tmu_engine u_engine1 (.clk(engine_clk[1]), .scan_en(scan_en), .d(n[2]), .q(n[3]));
  tmu_engine u_engine2 (.clk(engine_clk[2]), .scan_en(scan_en), .d(n[3]), .q(n[4]));
  tmu_engine u_engine3 (.clk(engine_clk[3]), .scan_en(scan_en), .d(n[4]), .q(q));
endmodule
