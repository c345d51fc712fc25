// Small top netlist for the scan checks: three chains of its own, four engines behind heads and tails
module andradite_tmu(clk, scan_clk, test_mode, scan_en, tck, scan_in, scan_out);
  input clk;
  input scan_clk;
  input test_mode;
  input scan_en;
  input tck;
  input [6:0] scan_in;
  output [6:0] scan_out;
  wire test_mode_n, capture_en, low, top_clk, top_clk_buffered, gated_clk;
  wire [4:1] delayed;
  wire [3:0] middle, direct_clk, shift_clk, test_clk, engine_clk;
  wire [3:0] head, engine_out, tail_n;
  wire [15:0] q;

  // stagger
  INVx1_ASAP7_75t_R \u_stagger.u_mode_invert  (.A(test_mode), .Y(test_mode_n));
  INVx1_ASAP7_75t_R \u_stagger.u_capture_invert  (.A(scan_en), .Y(capture_en));
  TIELOx1_ASAP7_75t_R \u_stagger.u_tie  (.L(low));
  AO22x1_ASAP7_75t_R \u_stagger.u_top_mux.u_mux  (.A1(scan_clk), .A2(test_mode), .B1(clk), .B2(test_mode_n), .Y(top_clk));
  BUFx4_ASAP7_75t_R \u_stagger.g_line[0].u_line.g_cell[0].u_delay  (.A(scan_clk), .Y(middle[0]));
  BUFx4_ASAP7_75t_R \u_stagger.g_line[0].u_line.g_cell[1].u_delay  (.A(middle[0]), .Y(delayed[1]));
  BUFx4_ASAP7_75t_R \u_stagger.g_line[1].u_line.g_cell[0].u_delay  (.A(delayed[1]), .Y(middle[1]));
  BUFx4_ASAP7_75t_R \u_stagger.g_line[1].u_line.g_cell[1].u_delay  (.A(middle[1]), .Y(delayed[2]));
  BUFx4_ASAP7_75t_R \u_stagger.g_line[2].u_line.g_cell[0].u_delay  (.A(delayed[2]), .Y(middle[2]));
  BUFx4_ASAP7_75t_R \u_stagger.g_line[2].u_line.g_cell[1].u_delay  (.A(middle[2]), .Y(delayed[3]));
  BUFx4_ASAP7_75t_R \u_stagger.g_line[3].u_line.g_cell[0].u_delay  (.A(delayed[3]), .Y(middle[3]));
  BUFx4_ASAP7_75t_R \u_stagger.g_line[3].u_line.g_cell[1].u_delay  (.A(middle[3]), .Y(delayed[4]));
  ICGx1_ASAP7_75t_R \u_stagger.g_engine[0].u_direct_gate.u_icg  (.CLK(scan_clk), .ENA(capture_en), .SE(low), .GCLK(direct_clk[0]));
  ICGx1_ASAP7_75t_R \u_stagger.g_engine[0].u_delayed_gate.u_icg  (.CLK(delayed[1]), .ENA(scan_en), .SE(low), .GCLK(shift_clk[0]));
  OR2x2_ASAP7_75t_R \u_stagger.g_engine[0].u_clock_or  (.A(direct_clk[0]), .B(shift_clk[0]), .Y(test_clk[0]));
  AO22x1_ASAP7_75t_R \u_stagger.g_engine[0].u_mode_mux.u_mux  (.A1(test_clk[0]), .A2(test_mode), .B1(clk), .B2(test_mode_n), .Y(engine_clk[0]));
  ICGx1_ASAP7_75t_R \u_stagger.g_engine[1].u_direct_gate.u_icg  (.CLK(scan_clk), .ENA(capture_en), .SE(low), .GCLK(direct_clk[1]));
  ICGx1_ASAP7_75t_R \u_stagger.g_engine[1].u_delayed_gate.u_icg  (.CLK(delayed[2]), .ENA(scan_en), .SE(low), .GCLK(shift_clk[1]));
  OR2x2_ASAP7_75t_R \u_stagger.g_engine[1].u_clock_or  (.A(direct_clk[1]), .B(shift_clk[1]), .Y(test_clk[1]));
  AO22x1_ASAP7_75t_R \u_stagger.g_engine[1].u_mode_mux.u_mux  (.A1(test_clk[1]), .A2(test_mode), .B1(clk), .B2(test_mode_n), .Y(engine_clk[1]));
  ICGx1_ASAP7_75t_R \u_stagger.g_engine[2].u_direct_gate.u_icg  (.CLK(scan_clk), .ENA(capture_en), .SE(low), .GCLK(direct_clk[2]));
  ICGx1_ASAP7_75t_R \u_stagger.g_engine[2].u_delayed_gate.u_icg  (.CLK(delayed[3]), .ENA(scan_en), .SE(low), .GCLK(shift_clk[2]));
  OR2x2_ASAP7_75t_R \u_stagger.g_engine[2].u_clock_or  (.A(direct_clk[2]), .B(shift_clk[2]), .Y(test_clk[2]));
  AO22x1_ASAP7_75t_R \u_stagger.g_engine[2].u_mode_mux.u_mux  (.A1(test_clk[2]), .A2(test_mode), .B1(clk), .B2(test_mode_n), .Y(engine_clk[2]));
  ICGx1_ASAP7_75t_R \u_stagger.g_engine[3].u_direct_gate.u_icg  (.CLK(scan_clk), .ENA(capture_en), .SE(low), .GCLK(direct_clk[3]));
  ICGx1_ASAP7_75t_R \u_stagger.g_engine[3].u_delayed_gate.u_icg  (.CLK(delayed[4]), .ENA(scan_en), .SE(low), .GCLK(shift_clk[3]));
  OR2x2_ASAP7_75t_R \u_stagger.g_engine[3].u_clock_or  (.A(direct_clk[3]), .B(shift_clk[3]), .Y(test_clk[3]));
  AO22x1_ASAP7_75t_R \u_stagger.g_engine[3].u_mode_mux.u_mux  (.A1(test_clk[3]), .A2(test_mode), .B1(clk), .B2(test_mode_n), .Y(engine_clk[3]));
  BUFx4_ASAP7_75t_R clkbuf_0_top_clk (.A(top_clk), .Y(top_clk_buffered));
  ICGx1_ASAP7_75t_R \u_table.u_gate.u_icg  (.CLK(top_clk_buffered), .ENA(q[0]), .SE(scan_en), .GCLK(gated_clk));

  // group 0
  SDFHx1_ASAP7_75t_R \u_start_sync.stage[0]$_DFF_P_  (.CLK(top_clk_buffered), .D(q[9]), .SE(scan_en), .SI(scan_in[0]), .QN(q[1]));
  SDFHx1_ASAP7_75t_R \u_start_sync.stage[5]$_DFF_P_  (.CLK(top_clk_buffered), .D(q[1]), .SE(scan_en), .SI(q[1]), .QN(q[2]));
  SDFHx1_ASAP7_75t_R \u_input.ready_q$_DFF_P_  (.CLK(top_clk_buffered), .D(q[2]), .SE(scan_en), .SI(q[2]), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R \u_table.sweep[0]$_DFF_P_  (.CLK(gated_clk), .D(q[1]), .SE(scan_en), .SI(scan_in[1]), .QN(q[3]));
  SDFHx1_ASAP7_75t_R \u_table.sweep[1]$_DFF_P_  (.CLK(gated_clk), .D(q[3]), .SE(scan_en), .SI(q[3]), .QN(q[4]));
  SDFHx1_ASAP7_75t_R \u_control.active$_DFF_P_  (.CLK(top_clk_buffered), .D(q[4]), .SE(scan_en), .SI(q[4]), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_R \u_dispatch.credit[0]$_DFF_P_  (.CLK(top_clk_buffered), .D(q[0]), .SE(scan_en), .SI(scan_in[2]), .QN(q[5]));
  SDFHx1_ASAP7_75t_R \u_dispatch.credit[1]$_DFF_P_  (.CLK(top_clk_buffered), .D(q[5]), .SE(scan_en), .SI(q[5]), .QN(q[6]));
  SDFHx1_ASAP7_75t_R \u_dispatch.credit[2]$_DFF_P_  (.CLK(top_clk_buffered), .D(q[6]), .SE(scan_en), .SI(q[6]), .QN(q[0]));
  BUFx2_ASAP7_75t_R scan_out_buffer2 (.A(q[0]), .Y(scan_out[2]));

  // engine chain heads and tails
  DFFLQx4_ASAP7_75t_R \g_scan_head[0].scan_head[0]$_DFF_N_  (.CLK(top_clk_buffered), .D(scan_in[3]), .Q(head[0]));
  DFFLQx4_ASAP7_75t_R \g_scan_head[1].scan_head[0]$_DFF_N_  (.CLK(engine_clk[0]), .D(scan_in[4]), .Q(head[1]));
  DFFLQx4_ASAP7_75t_R \g_scan_head[2].scan_head[0]$_DFF_N_  (.CLK(engine_clk[1]), .D(scan_in[5]), .Q(head[2]));
  DFFLQx4_ASAP7_75t_R \g_scan_head[3].scan_head[0]$_DFF_N_  (.CLK(engine_clk[2]), .D(scan_in[6]), .Q(head[3]));
  DFFHQNx1_ASAP7_75t_R \scan_tail[0]$_DFF_P_  (.CLK(top_clk_buffered), .D(engine_out[0]), .QN(tail_n[0]));
  INVx1_ASAP7_75t_R tail_invert0 (.A(tail_n[0]), .Y(scan_out[3]));
  DFFHQNx1_ASAP7_75t_R \scan_tail[1]$_DFF_P_  (.CLK(top_clk_buffered), .D(engine_out[1]), .QN(tail_n[1]));
  INVx1_ASAP7_75t_R tail_invert1 (.A(tail_n[1]), .Y(scan_out[4]));
  DFFHQNx1_ASAP7_75t_R \scan_tail[2]$_DFF_P_  (.CLK(top_clk_buffered), .D(engine_out[2]), .QN(tail_n[2]));
  INVx1_ASAP7_75t_R tail_invert2 (.A(tail_n[2]), .Y(scan_out[5]));
  DFFHQNx1_ASAP7_75t_R \scan_tail[3]$_DFF_P_  (.CLK(top_clk_buffered), .D(engine_out[3]), .QN(tail_n[3]));
  INVx1_ASAP7_75t_R tail_invert3 (.A(tail_n[3]), .Y(scan_out[6]));

  // kept out of the chains
  DFFHQNx1_ASAP7_75t_R \u_tap.state[0]$_DFF_P_  (.CLK(tck), .D(q[7]), .QN(q[7]));
  DFFLQNx1_ASAP7_75t_R \u_tap.tdo$_DFF_N_  (.CLK(tck), .D(q[7]), .QN(q[8]));
  DFFHQNx1_ASAP7_75t_R \u_status_sync.stage[0]$_DFF_P_  (.CLK(tck), .D(q[4]), .QN(q[9]));
  DFFHQNx1_ASAP7_75t_R \u_core_reset.stage[0]$_DFF_P_  (.CLK(top_clk), .D(q[10]), .QN(q[10]));
  // u_axi_port_reset merged into u_axi_logic_reset, as synthesis leaves it
  DFFHQNx1_ASAP7_75t_R \u_axi_logic_reset.stage[0]$_DFF_P_  (.CLK(top_clk), .D(q[12]), .QN(q[11]));
  DFFHQNx1_ASAP7_75t_R \u_axi_logic_reset.stage[1]$_DFF_P_  (.CLK(top_clk), .D(q[11]), .QN(q[12]));

  // engines
  tmu_engine u_engine0 (.clk(engine_clk[0]), .scan_en(scan_en), .scan_in(head[0]), .scan_out(engine_out[0]));
  tmu_engine u_engine1 (.clk(engine_clk[1]), .scan_en(scan_en), .scan_in(head[1]), .scan_out(engine_out[1]));
  tmu_engine u_engine2 (.clk(engine_clk[2]), .scan_en(scan_en), .scan_in(head[2]), .scan_out(engine_out[2]));
  tmu_engine u_engine3 (.clk(engine_clk[3]), .scan_en(scan_en), .scan_in(head[3]), .scan_out(engine_out[3]));
endmodule
