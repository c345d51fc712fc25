// Software-mode marks from the engines' overflows. Each engine's contexts
// wait in a short queue, and one mark at a time reads its table entry and
// writes it back with the software bit set, so that the engine field stays
// as it is. A written mark is acknowledged once the operation sent in the
// write cycle has left dispatch. A register command can ask for a drain
// point, which is passed once every mark queued at that moment has been
// acknowledged.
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

  // table read and write-back
  output logic                     request,
  output logic                     request_write,
  output logic [CTX_W-1:0]         request_context,
  output logic [2:0]               request_data,
  input  logic                     grant,
  input  logic [1:0]               table_engine,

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
  logic [ENGINES-1:0]       head_written;
  logic [ENGINES*CTX_W-1:0] head_context;
  logic [ENGINES-1:0]       drained;

  // sequencer state
  logic                     reading;
  logic                     writing;
  logic [ENGINES-1:0]       current;
  logic [CTX_W-1:0]         current_context;

  for (genvar k = 0; k < ENGINES; k++) begin : g_engine
    logic [CTX_W-1:0] contexts [DEPTH];
    logic [PTR_W-1:0] read_pointer;
    logic [PTR_W-1:0] write_pointer;
    logic [PTR_W:0]   count;
    logic [PTR_W:0]   count_next;
    logic [PTR_W:0]   ahead;
    logic             pop;

    assign pop = head_written[k] && !fence_pending[k];
    assign count_next = count + (PTR_W+1)'(ovf_valid[k]) - (PTR_W+1)'(pop);
    assign ready[k] = count != 0 && !head_written[k] && !((reading || writing) && current[k]);
    assign head_context[k*CTX_W +: CTX_W] = contexts[read_pointer];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer <= '0;
        write_pointer <= '0;
        count <= '0;
        ahead <= '0;
        head_written[k] <= 1'b0;
        ovf_ack[k] <= 1'b0;
      end else begin
        count <= count_next;
        if (ovf_valid[k]) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (pop) begin
          read_pointer <= read_pointer + 1'b1;
        end
        if (fence_set[k]) begin
          head_written[k] <= 1'b1;
        end else if (pop) begin
          head_written[k] <= 1'b0;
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

  // Read, then write back in the next cycle. The write-back has the first
  // claim on the table port, so it is always granted and nothing can write
  // the entry between the two.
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
      reading <= 1'b0;
      writing <= 1'b0;
    end else begin
      reading <= reading ? !grant : |ready;
      writing <= reading && grant;
    end
  end

  always_ff @(posedge clk) begin
    if (!reading) begin
      current <= first;
      for (int k = 0; k < ENGINES; k++) begin
        if (first[k]) begin
          current_context <= head_context[k*CTX_W +: CTX_W];
        end
      end
    end
  end

  assign request = reading || writing;
  assign request_write = writing;
  assign request_context = current_context;
  assign request_data = {1'b1, table_engine};
  assign written = writing;
  assign fence_set = writing ? current : '0;

  assign drain_done = &drained;
  assign marking = |busy || |ovf_valid;

endmodule
