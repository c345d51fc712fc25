// Small hardened level for the views load test: two scan flops between ports
module small_block(clk, scan_en, scan_in, in_valid, out_valid, scan_out);
  input clk;
  input scan_en;
  input scan_in;
  input in_valid;
  output out_valid;
  output scan_out;
  wire clk_buffered, first_n, first_q, second_n;

  BUFx2_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y(clk_buffered));
  SDFHx1_ASAP7_75t_R first_reg (.CLK(clk_buffered), .D(in_valid), .SE(scan_en), .SI(scan_in), .QN(first_n));
  INVx1_ASAP7_75t_R u_first (.A(first_n), .Y(first_q));
  SDFHx1_ASAP7_75t_R second_reg (.CLK(clk_buffered), .D(first_q), .SE(scan_en), .SI(first_q), .QN(second_n));
  INVx1_ASAP7_75t_R u_out (.A(second_n), .Y(out_valid));
  INVx1_ASAP7_75t_R u_scan (.A(second_n), .Y(scan_out));
endmodule
