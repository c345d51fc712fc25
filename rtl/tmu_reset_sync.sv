// Reset synchronizer, release on the clock and assertion on the clock or, with ASYNC, at once
module tmu_reset_sync #(
  parameter int STAGES = 2,
  parameter bit ASYNC = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [STAGES-1:0] stage;

  // Flops kept out of the scan chains. Every flop behind this block then
  // leaves reset on one and the same edge.
  if (ASYNC) begin : g_async
    // The stages clear as soon as the pin falls, whether the clock runs or
    // not, so they are the kit's asynchronous-reset flops.
    always_ff @(posedge clk or negedge rst_n_in) begin
      if (!rst_n_in) begin
        stage <= '0;
      end else begin
        stage <= {stage[STAGES-2:0], 1'b1};
      end
    end
  end else begin : g_sync
    always_ff @(posedge clk) begin
      stage <= {stage[STAGES-2:0], rst_n_in};
    end
  end

  // reset held inactive under test
  assign rst_n_out = stage[STAGES-1] || test_mode;

endmodule
