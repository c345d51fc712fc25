// Stagger delay-line cell for the shift simulation, its delay set at run time
`timescale 1ns/1fs
module shift_delay_cell (
  input      A,
  output reg Y
);

  realtime delay;

  // The lines start at rest: the bench holds scan_clk low at time zero.
  initial begin
    if (!$value$plusargs("cell_delay=%f", delay)) $fatal(1, "shift_delay_cell: no +cell_delay given");
    Y = 1'b0;
  end

  // Transport delay, so that every edge comes out however close the next one is
  always @(A) Y <= #(delay) A;

endmodule
