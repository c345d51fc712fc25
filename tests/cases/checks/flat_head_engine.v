// Small engine for the head flop proof, one scan chain of two flops
module tmu_engine(clk, scan_en, scan_in, op_valid, res_valid);
  input clk;
  input scan_en;
  input scan_in;
  input op_valid;
  output res_valid;
  wire [1:0] clk_tree;
  wire scan_enable, n;

  assign clk_tree[0] = clk;
  BUFx2_ASAP7_75t_R clkbuf_0 (.A(clk_tree[0]), .Y(clk_tree[1]));
  BUFx2_ASAP7_75t_R u_scan_en (.A(scan_en), .Y(scan_enable));
  SDFHx1_ASAP7_75t_R \s1_valid$_DFF_P_  (.CLK(clk_tree[1]), .D(op_valid), .SE(scan_enable), .SI(scan_in), .QN(n));
  SDFHx1_ASAP7_75t_R \res_valid$_DFF_P_  (.CLK(clk_tree[1]), .D(n), .SE(scan_enable), .SI(n), .QN(res_valid));
endmodule
