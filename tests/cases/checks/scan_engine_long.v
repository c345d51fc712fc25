// Small engine netlist for the scan checks: one chain of three flops, five shifts at the top's ports against the top's three
module tmu_engine(clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  wire clk_buffered;
  wire [1:0] q;

  BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y(clk_buffered));
  SDFHx1_ASAP7_75t_R \u_list.valid[0]$_DFF_P_  (.CLK(clk_buffered), .D(q[1]), .SE(scan_en), .SI(scan_in[0]), .QN(q[0]));
  SDFHx1_ASAP7_75t_R \u_list.valid[1]$_DFF_P_  (.CLK(clk_buffered), .D(q[0]), .SE(scan_en), .SI(q[0]), .QN(q[1]));
  SDFHx1_ASAP7_75t_R \s1_valid$_DFF_P_  (.CLK(clk_buffered), .D(q[1]), .SE(scan_en), .SI(q[1]), .QN(scan_out[0]));
endmodule
