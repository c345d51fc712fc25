// Small engine for the flat shift check, both flops on scan_en
module tmu_engine(clk, scan_en, op_valid, res_valid);
  input clk;
  input scan_en;
  input op_valid;
  output res_valid;
  wire clk_buffered, n, scan_tie;

  BUFx2_ASAP7_75t_R clkbuf_0 (.A(clk), .Y(clk_buffered));
  TIELOx1_ASAP7_75t_R u_tie (.L(scan_tie));
  SDFHx1_ASAP7_75t_R \s1_valid$_DFF_P_  (.CLK(clk_buffered), .D(op_valid), .SE(scan_en), .SI(scan_tie), .QN(n));
  SDFHx1_ASAP7_75t_R \res_valid$_DFF_P_  (.CLK(clk_buffered), .D(n), .SE(scan_en), .SI(n), .QN(res_valid));
endmodule
