// Software-mode marks from the engines' overflows. Each engine's contexts
// wait in a short queue, are written into the table one at a time, and are
// acknowledged once the operation sent in the write cycle has left dispatch.
module tmu_top_marks
  import tmu_pkg::*;
#(
  parameter int PTR_W = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // engines
  input  logic [ENGINES-1:0]       ovf_valid,
  input  logic [ENGINES*CTX_W-1:0] ovf_context,
  output logic [ENGINES-1:0]       ovf_ack,

  // table writes
  output logic [ENGINES-1:0]       request,
  output logic [ENGINES*CTX_W-1:0] request_context,
  input  logic [ENGINES-1:0]       grant,

  // drain of earlier readers
  output logic [ENGINES-1:0]       fence_set,
  input  logic [ENGINES-1:0]       fence_pending,

  output logic                     marking
);

  localparam int DEPTH = 1 << PTR_W;

  // The core reset synchronizer has no reset of its own, so rst_n can
  // be high for two edges after power-up while every flop here holds its
  // power-up value. Checks start after the first edge in reset.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  logic [ENGINES-1:0] busy;

  for (genvar k = 0; k < ENGINES; k++) begin : g_engine
    logic [CTX_W-1:0] contexts [DEPTH];
    logic [PTR_W-1:0] read_pointer;
    logic [PTR_W-1:0] write_pointer;
    logic [PTR_W:0]   count;
    logic             waiting;
    logic             pop;

    assign pop = waiting && !fence_pending[k];
    assign request[k] = count != 0 && !waiting;
    assign request_context[k*CTX_W +: CTX_W] = contexts[read_pointer];
    assign fence_set[k] = grant[k];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer <= '0;
        write_pointer <= '0;
        count <= '0;
        waiting <= 1'b0;
        ovf_ack[k] <= 1'b0;
      end else begin
        count <= count + (PTR_W+1)'(ovf_valid[k]) - (PTR_W+1)'(pop);
        if (ovf_valid[k]) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (pop) begin
          read_pointer <= read_pointer + 1'b1;
        end
        if (grant[k]) begin
          waiting <= 1'b1;
        end else if (pop) begin
          waiting <= 1'b0;
        end
        ovf_ack[k] <= pop;
      end
    end

    always_ff @(posedge clk) begin
      if (ovf_valid[k]) begin
        contexts[write_pointer] <= ovf_context[k*CTX_W +: CTX_W];
      end
    end

    assign busy[k] = count != 0;

    // The engine keeps at most four contexts in its overflow set.
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(ovf_valid[k] && count == (PTR_W+1)'(DEPTH) && !pop));
  end

  assign marking = |busy || |ovf_valid;

endmodule
