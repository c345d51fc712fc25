// Small engine for the flat timing check, its result flop clocked from a tie cell
module tmu_engine(clk, op_valid, res_valid);
  input clk;
  input op_valid;
  output res_valid;
  wire [1:0] clk_tree;
  wire n, tied_clk;

  assign clk_tree[0] = clk;
  BUFx2_ASAP7_75t_R clkbuf_0 (.A(clk_tree[0]), .Y(clk_tree[1]));
  TIELOx1_ASAP7_75t_R u_tie (.L(tied_clk));
  DFFHQNx1_ASAP7_75t_R \s1_valid$_DFF_P_  (.CLK(clk_tree[1]), .D(op_valid), .QN(n));
  DFFHQNx1_ASAP7_75t_R \res_valid$_DFF_P_  (.CLK(tied_clk), .D(n), .QN(res_valid));
endmodule
