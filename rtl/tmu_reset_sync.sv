// Reset synchronizer, assertion and release both on the clock
module tmu_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [STAGES-1:0] stage;

  // Plain flops without reset, kept out of the scan chains. Every flop
  // behind this block then leaves reset on one and the same edge.
  always_ff @(posedge clk) begin
    stage <= {stage[STAGES-2:0], rst_n_in};
  end

  // reset held inactive under test
  assign rst_n_out = stage[STAGES-1] || test_mode;

endmodule
