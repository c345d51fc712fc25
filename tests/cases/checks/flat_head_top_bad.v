// Small top for the head flop proof, its head flop also feeding the dispatch flop's D
module andradite_tmu(clk, scan_en, scan_in, in_valid, out_valid);
  input clk;
  input scan_en;
  input scan_in;
  input in_valid;
  output out_valid;
  wire clk_buffered, head, dispatch, op_valid, res_valid, n;

  BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y(clk_buffered));
  DFFLQx4_ASAP7_75t_R \g_scan_head[0].scan_head[0]$_DFF_N_  (.CLK(clk_buffered), .D(scan_in), .Q(head));
  OR2x2_ASAP7_75t_R u_or (.A(in_valid), .B(head), .Y(dispatch));
  DFFHQNx1_ASAP7_75t_R \u_dispatch.op_valid$_DFF_P_  (.CLK(clk_buffered), .D(dispatch), .QN(op_valid));
  tmu_engine u_engine0 (.clk(clk), .scan_en(scan_en), .scan_in(head), .op_valid(op_valid), .res_valid(res_valid));
  INVx1_ASAP7_75t_R u_invert (.A(res_valid), .Y(n));
  DFFHQNx1_ASAP7_75t_R \u_merge.res_valid$_DFF_P_  (.CLK(clk_buffered), .D(n), .QN(out_valid));
endmodule
