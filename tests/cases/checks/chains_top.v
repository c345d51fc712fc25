// Small top netlist for the chain check: three chains of its own, four engines
module andradite_tmu(clk, scan_clk, test_mode, scan_en, tck, scan_in, scan_out);
  input clk;
  input scan_clk;
  input test_mode;
  input scan_en;
  input tck;
  input [6:0] scan_in;
  output [6:0] scan_out;
  wire top_clk, top_clk_buffered, gated_clk, engine_clk, test_mode_n, delayed;
  wire [15:0] q;

  // clocks
  INVx1_ASAP7_75t_R \u_stagger.u_invert  (.A(test_mode), .Y(test_mode_n));
  AO22x1_ASAP7_75t_R \u_stagger.u_top_mux.u_mux  (.A1(scan_clk), .A2(test_mode), .B1(clk), .B2(test_mode_n), .Y(top_clk));
  HB4xp67_ASAP7_75t_R \u_stagger.g_line[0].u_line.g_cell[0].u_delay  (.A(scan_clk), .Y(delayed));
  AO22x1_ASAP7_75t_R \u_stagger.g_engine[0].u_mode_mux.u_mux  (.A1(delayed), .A2(test_mode), .B1(clk), .B2(test_mode_n), .Y(engine_clk));
  BUFx4_ASAP7_75t_R clkbuf_0_top_clk (.A(top_clk), .Y(top_clk_buffered));
  ICGx1_ASAP7_75t_R \u_table.u_gate.u_icg  (.CLK(top_clk_buffered), .ENA(q[0]), .SE(scan_en), .GCLK(gated_clk));

  // group 0
  SDFHx1_ASAP7_75t_R \u_start_sync.stage[0]$_DFF_P_  (.CLK(top_clk_buffered), .D(q[9]), .SE(scan_en), .SI(scan_in[0]), .QN(q[1]));
  SDFHx1_ASAP7_75t_R \u_start_sync.stage[5]$_DFF_P_  (.CLK(top_clk_buffered), .D(q[1]), .SE(scan_en), .SI(q[1]), .QN(q[2]));
  SDFHx1_ASAP7_75t_R \u_input.ready_q$_DFF_P_  (.CLK(top_clk_buffered), .D(q[2]), .SE(scan_en), .SI(q[2]), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R \u_table.sweep[0]$_DFF_P_  (.CLK(gated_clk), .D(q[1]), .SE(scan_en), .SI(scan_in[1]), .QN(q[3]));
  SDFHx1_ASAP7_75t_R \u_table.sweep[1]$_DFF_P_  (.CLK(gated_clk), .D(q[3]), .SE(scan_en), .SI(q[3]), .QN(q[4]));
  SDFHx1_ASAP7_75t_R \u_control.active$_DFF_P_  (.CLK(top_clk_buffered), .D(q[4]), .SE(scan_en), .SI(q[4]), .QN(scan_out[1]));

  // top flops on engine 0's clock
  SDFHx1_ASAP7_75t_R \u_dispatch.credit[0]$_DFF_P_  (.CLK(engine_clk), .D(q[0]), .SE(scan_en), .SI(scan_in[2]), .QN(q[5]));
  SDFHx1_ASAP7_75t_R \u_dispatch.credit[1]$_DFF_P_  (.CLK(engine_clk), .D(q[5]), .SE(scan_en), .SI(q[5]), .QN(q[6]));
  SDFHx1_ASAP7_75t_R \u_dispatch.credit[2]$_DFF_P_  (.CLK(engine_clk), .D(q[6]), .SE(scan_en), .SI(q[6]), .QN(scan_out[2]));

  // kept out of the chains
  DFFHQNx1_ASAP7_75t_R \u_tap.state[0]$_DFF_P_  (.CLK(tck), .D(q[7]), .QN(q[7]));
  DFFLQNx1_ASAP7_75t_R \u_tap.tdo$_DFF_N_  (.CLK(tck), .D(q[7]), .QN(q[8]));
  DFFHQNx1_ASAP7_75t_R \u_status_sync.stage[0]$_DFF_P_  (.CLK(tck), .D(q[4]), .QN(q[9]));
  DFFHQNx1_ASAP7_75t_R \u_core_reset.stage[0]$_DFF_P_  (.CLK(top_clk), .D(q[10]), .QN(q[10]));
  // u_axi_port_reset merged into u_axi_logic_reset, as synthesis leaves it
  DFFHQNx1_ASAP7_75t_R \u_axi_logic_reset.stage[0]$_DFF_P_  (.CLK(top_clk), .D(q[12]), .QN(q[11]));
  DFFHQNx1_ASAP7_75t_R \u_axi_logic_reset.stage[1]$_DFF_P_  (.CLK(top_clk), .D(q[11]), .QN(q[12]));
  DFFHQNx1_ASAP7_75t_R \u_tap_reset.stage[0]$_DFF_P_  (.CLK(tck), .D(q[13]), .QN(q[13]));
  DFFASRHQNx1_ASAP7_75t_R \u_stagger.shift_select$_DFF_NN0_  (.CLK(delayed), .D(test_mode), .RESETN(scan_en), .SETN(q[15]), .QN(q[14]));
  TIEHIx1_ASAP7_75t_R tie (.H(q[15]));

  // engines
  tmu_engine u_engine0 (.clk(engine_clk), .scan_en(scan_en), .scan_in(scan_in[3]), .scan_out(scan_out[3]));
  tmu_engine u_engine1 (.clk(engine_clk), .scan_en(scan_en), .scan_in(scan_in[4]), .scan_out(scan_out[4]));
  tmu_engine u_engine2 (.clk(engine_clk), .scan_en(scan_en), .scan_in(scan_in[5]), .scan_out(scan_out[5]));
  tmu_engine u_engine3 (.clk(engine_clk), .scan_en(scan_en), .scan_in(scan_in[6]), .scan_out(scan_out[6]));
endmodule
