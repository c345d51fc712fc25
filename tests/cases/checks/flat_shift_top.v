// Small top for the flat shift check: a dispatch flop into an engine one stagger step later, a result flop out
module andradite_tmu(scan_clk, scan_en, scan_in, in_valid, out_valid);
  input scan_clk;
  input scan_en;
  input scan_in;
  input in_valid;
  output out_valid;
  wire [6:0] delay;
  wire top_clk, engine_clk, op_valid, res_valid, n;

  BUFx4_ASAP7_75t_R u_top_clock (.A(scan_clk), .Y(top_clk));
  assign delay[0] = scan_clk;
  HB4xp67_ASAP7_75t_R u_delay_0 (.A(delay[0]), .Y(delay[1]));
  HB4xp67_ASAP7_75t_R u_delay_1 (.A(delay[1]), .Y(delay[2]));
  HB4xp67_ASAP7_75t_R u_delay_2 (.A(delay[2]), .Y(delay[3]));
  HB4xp67_ASAP7_75t_R u_delay_3 (.A(delay[3]), .Y(delay[4]));
  HB4xp67_ASAP7_75t_R u_delay_4 (.A(delay[4]), .Y(delay[5]));
  HB4xp67_ASAP7_75t_R u_delay_5 (.A(delay[5]), .Y(delay[6]));
  BUFx4_ASAP7_75t_R u_group_clock (.A(delay[6]), .Y(engine_clk));

  SDFHx1_ASAP7_75t_R \u_dispatch.op_valid$_DFF_P_  (.CLK(top_clk), .D(in_valid), .SE(scan_en), .SI(scan_in), .QN(op_valid));
  tmu_engine u_engine0 (.clk(engine_clk), .scan_en(scan_en), .op_valid(op_valid), .res_valid(res_valid));
  INVx1_ASAP7_75t_R u_invert (.A(res_valid), .Y(n));
  SDFHx1_ASAP7_75t_R \u_merge.res_valid$_DFF_P_  (.CLK(top_clk), .D(n), .SE(scan_en), .SI(op_valid), .QN(out_valid));
endmodule
