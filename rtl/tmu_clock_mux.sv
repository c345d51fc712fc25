// Clock multiplexer, glitch-free only when select changes with both clocks low
module tmu_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  assign select_n = !select;

  // One AO22 rather than a NAND pair, so the flow finds the mux as a single
  // cell.
  AO22x1_ASAP7_75t_R u_mux (
    .A1 (clk1),
    .A2 (select),
    .B1 (clk0),
    .B2 (select_n),
    .Y  (clk_out)
  );

endmodule
