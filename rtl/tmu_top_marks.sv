// Software-mode marks from the engines' overflows. Each engine's contexts
// wait in a short queue, and the marks of all queues take turns to be
// written into the table, one a cycle. Written marks are acknowledged in
// order once the operation sent in the latest write cycle has left
// dispatch. A register command can ask for a drain point, which is passed
// once every mark queued at that moment has been acknowledged.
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
  output logic                     request,
  output logic [CTX_W-1:0]         request_context,
  output logic [1:0]               request_engine,
  input  logic                     grant,

  // written marks, to dispatch
  output logic                     written,
  output logic [ENGINES-1:0]       fence_set,
  input  logic [ENGINES-1:0]       fence_pending,

  // drain point for register commands
  input  logic                     drain_start,
  output logic                     drain_done,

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

  logic [ENGINES-1:0]       busy;
  logic [ENGINES-1:0]       ready;
  logic [ENGINES*CTX_W-1:0] next_context;
  logic [ENGINES-1:0]       drained;

  // mark on the table port
  logic                     writing;
  logic [ENGINES-1:0]       current;
  logic [CTX_W-1:0]         current_context;

  for (genvar k = 0; k < ENGINES; k++) begin : g_engine
    logic [CTX_W-1:0] contexts [DEPTH];
    logic [PTR_W-1:0] read_pointer;
    logic [PTR_W-1:0] mark_pointer;
    logic [PTR_W-1:0] write_pointer;
    logic [PTR_W:0]   count;
    logic [PTR_W:0]   count_next;
    logic [PTR_W:0]   marked;
    logic [PTR_W:0]   ahead;
    logic             advance;
    logic             pop;

    // The entry written in this cycle is no longer a candidate, so the next
    // one of the same queue can follow it directly.
    assign advance = written && current[k];
    assign pop = marked != 0 && !fence_pending[k];
    assign count_next = count + (PTR_W+1)'(ovf_valid[k]) - (PTR_W+1)'(pop);
    assign ready[k] = count - marked != (PTR_W+1)'(advance);
    assign next_context[k*CTX_W +: CTX_W] = contexts[mark_pointer + PTR_W'(advance)];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer <= '0;
        mark_pointer <= '0;
        write_pointer <= '0;
        count <= '0;
        marked <= '0;
        ahead <= '0;
        ovf_ack[k] <= 1'b0;
      end else begin
        count <= count_next;
        marked <= marked + (PTR_W+1)'(advance) - (PTR_W+1)'(pop);
        if (ovf_valid[k]) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (advance) begin
          mark_pointer <= mark_pointer + 1'b1;
        end
        if (pop) begin
          read_pointer <= read_pointer + 1'b1;
        end
        ovf_ack[k] <= pop;

        // Marks leave in order, so the drain point is passed after as many
        // acknowledgements as there were marks when it was set.
        if (drain_start) begin
          ahead <= count_next;
        end else if (pop && ahead != 0) begin
          ahead <= ahead - 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (ovf_valid[k]) begin
        contexts[write_pointer] <= ovf_context[k*CTX_W +: CTX_W];
      end
    end

    assign busy[k] = count != 0;
    assign drained[k] = ahead == 0;

    // The engine keeps at most four contexts in its overflow set.
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(ovf_valid[k] && count == (PTR_W+1)'(DEPTH) && !pop));
  end

  // The next mark is chosen a cycle ahead, so that the table port sees
  // flops only. A CTX_DATA access can take the port first, and the mark
  // then stays for the next cycle.
  logic [ENGINES-1:0] first;

  always_comb begin
    first = '0;
    for (int k = ENGINES - 1; k >= 0; k--) begin
      if (ready[k]) begin
        first = 4'b0001 << k;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writing <= 1'b0;
    end else if (!writing || grant) begin
      writing <= |ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!writing || grant) begin
      current <= first;
      for (int k = 0; k < ENGINES; k++) begin
        if (first[k]) begin
          current_context <= next_context[k*CTX_W +: CTX_W];
        end
      end
    end
  end

  assign request = writing;
  assign request_context = current_context;
  assign request_engine = {current[3] || current[2], current[3] || current[1]};
  assign written = writing && grant;
  assign fence_set = written ? current : '0;

  assign drain_done = &drained;
  assign marking = |busy || |ovf_valid;

endmodule
