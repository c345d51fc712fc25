// Stagger netlist with eight delay cells per line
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
  wire [32:0] line;
  wire [3:0] test_clk;
  wire [3:0] engine_clk;
  wire [6:0] n;

  // clock multiplexers and delay lines
  INVx1_ASAP7_75t_R \u_stagger.u_invert  (.A(test_mode), .Y(test_mode_n));
  AO22x1_ASAP7_75t_R \u_stagger.u_top_mux.u_mux  (.A1(scan_clk), .A2(test_mode), .B1(clk), .B2(test_mode_n), .Y(top_clk));
  BUFx2_ASAP7_75t_R \u_stagger.u_line_in  (.A(scan_clk), .Y(line[0]));
  HB4xp67_ASAP7_75t_R \u_stagger.g_line[0].u_line.g_cell[0].u_delay  (.A(line[0]), .Y(line[1]));
  HB4xp67_ASAP7_75t_R \u_stagger.g_line[0].u_line.g_cell[1].u_delay  (.A(line[1]), .Y(line[2]));
  HB4xp67_ASAP7_75t_R \u_stagger.g_line[0].u_line.g_cell[2].u_delay  (.A(line[2]), .Y(line[3]));
  HB4xp67_ASAP7_75t_R \u_stagger.g_line[0].u_line.g_cell[3].u_delay  (.A(line[3]), .Y(line[4]));
  HB4xp67_ASAP7_75t_R \u_stagger.g_line[0].u_line.g_cell[4].u_delay  (.A(line[4]), .Y(line[5]));
  HB4xp67_ASAP7_75t_R \u_stagger.g_line[0].u_line.g_cell[5].u_delay  (.A(line[5]), .Y(line[6]));
  HB4xp67_ASAP7_75t_R \u_stagger.g_line[0].u_line.g_cell[6].u_delay  (.A(line[6]), .Y(line[7]));
  HB4xp67_ASAP7_75t_R \u_stagger.g_line[0].u_line.g_cell[7].u_delay  (.A(line[7]), .Y(line[8]));
  HB4xp67_ASAP7_75t_R \u_stagger.g_line[1].u_line.g_cell[0].u_delay  (.A(line[8]), .Y(line[9]));
  HB4xp67_ASAP7_75t_R \u_stagger.g_line[1].u_line.g_cell[1].u_delay  (.A(line[9]), .Y(line[10]));
  HB4xp67_ASAP7_75t_R \u_stagger.g_line[1].u_line.g_cell[2].u_delay  (.A(line[10]), .Y(line[11]));
  HB4xp67_ASAP7_75t_R \u_stagger.g_line[1].u_line.g_cell[3].u_delay  (.A(line[11]), .Y(line[12]));
  HB4xp67_ASAP7_75t_R \u_stagger.g_line[1].u_line.g_cell[4].u_delay  (.A(line[12]), .Y(line[13]));
  HB4xp67_ASAP7_75t_R \u_stagger.g_line[1].u_line.g_cell[5].u_delay  (.A(line[13]), .Y(line[14]));
  HB4xp67_ASAP7_75t_R \u_stagger.g_line[1].u_line.g_cell[6].u_delay  (.A(line[14]), .Y(line[15]));
  HB4xp67_ASAP7_75t_R \u_stagger.g_line[1].u_line.g_cell[7].u_delay  (.A(line[15]), .Y(line[16]));
  HB4xp67_ASAP7_75t_R \u_stagger.g_line[2].u_line.g_cell[0].u_delay  (.A(line[16]), .Y(line[17]));
  HB4xp67_ASAP7_75t_R \u_stagger.g_line[2].u_line.g_cell[1].u_delay  (.A(line[17]), .Y(line[18]));
  HB4xp67_ASAP7_75t_R \u_stagger.g_line[2].u_line.g_cell[2].u_delay  (.A(line[18]), .Y(line[19]));
  HB4xp67_ASAP7_75t_R \u_stagger.g_line[2].u_line.g_cell[3].u_delay  (.A(line[19]), .Y(line[20]));
  HB4xp67_ASAP7_75t_R \u_stagger.g_line[2].u_line.g_cell[4].u_delay  (.A(line[20]), .Y(line[21]));
  HB4xp67_ASAP7_75t_R \u_stagger.g_line[2].u_line.g_cell[5].u_delay  (.A(line[21]), .Y(line[22]));
  HB4xp67_ASAP7_75t_R \u_stagger.g_line[2].u_line.g_cell[6].u_delay  (.A(line[22]), .Y(line[23]));
  HB4xp67_ASAP7_75t_R \u_stagger.g_line[2].u_line.g_cell[7].u_delay  (.A(line[23]), .Y(line[24]));
  HB4xp67_ASAP7_75t_R \u_stagger.g_line[3].u_line.g_cell[0].u_delay  (.A(line[24]), .Y(line[25]));
  HB4xp67_ASAP7_75t_R \u_stagger.g_line[3].u_line.g_cell[1].u_delay  (.A(line[25]), .Y(line[26]));
  HB4xp67_ASAP7_75t_R \u_stagger.g_line[3].u_line.g_cell[2].u_delay  (.A(line[26]), .Y(line[27]));
  HB4xp67_ASAP7_75t_R \u_stagger.g_line[3].u_line.g_cell[3].u_delay  (.A(line[27]), .Y(line[28]));
  HB4xp67_ASAP7_75t_R \u_stagger.g_line[3].u_line.g_cell[4].u_delay  (.A(line[28]), .Y(line[29]));
  HB4xp67_ASAP7_75t_R \u_stagger.g_line[3].u_line.g_cell[5].u_delay  (.A(line[29]), .Y(line[30]));
  HB4xp67_ASAP7_75t_R \u_stagger.g_line[3].u_line.g_cell[6].u_delay  (.A(line[30]), .Y(line[31]));
  HB4xp67_ASAP7_75t_R \u_stagger.g_line[3].u_line.g_cell[7].u_delay  (.A(line[31]), .Y(line[32]));
  DFFASRHQNx1_ASAP7_75t_R \u_stagger.shift_select$_DFF_NN0_  (.CLK(line[32]), .D(test_mode), .RESETN(scan_en), .SETN(n[5]), .QN(select_n));
  INVx1_ASAP7_75t_R \u_stagger.u_select  (.A(select_n), .Y(select));
  TIEHIx1_ASAP7_75t_R tie (.H(n[5]));
  AO22x1_ASAP7_75t_R \u_stagger.g_engine[0].u_shift_mux.u_mux  (.A1(line[8]), .A2(select), .B1(scan_clk), .B2(select_n), .Y(test_clk[0]));
  AO22x1_ASAP7_75t_R \u_stagger.g_engine[0].u_mode_mux.u_mux  (.A1(test_clk[0]), .A2(test_mode), .B1(clk), .B2(test_mode_n), .Y(engine_clk[0]));
  AO22x1_ASAP7_75t_R \u_stagger.g_engine[1].u_shift_mux.u_mux  (.A1(line[16]), .A2(select), .B1(scan_clk), .B2(select_n), .Y(test_clk[1]));
  AO22x1_ASAP7_75t_R \u_stagger.g_engine[1].u_mode_mux.u_mux  (.A1(test_clk[1]), .A2(test_mode), .B1(clk), .B2(test_mode_n), .Y(engine_clk[1]));
  AO22x1_ASAP7_75t_R \u_stagger.g_engine[2].u_shift_mux.u_mux  (.A1(line[24]), .A2(select), .B1(scan_clk), .B2(select_n), .Y(test_clk[2]));
  AO22x1_ASAP7_75t_R \u_stagger.g_engine[2].u_mode_mux.u_mux  (.A1(test_clk[2]), .A2(test_mode), .B1(clk), .B2(test_mode_n), .Y(engine_clk[2]));
  AO22x1_ASAP7_75t_R \u_stagger.g_engine[3].u_shift_mux.u_mux  (.A1(line[32]), .A2(select), .B1(scan_clk), .B2(select_n), .Y(test_clk[3]));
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
