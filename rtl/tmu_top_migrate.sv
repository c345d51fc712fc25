// Migration of one context to another engine. Input is held off and the
// block drained, the table entry is checked, the source counts the context's
// entries, and if the destination has room the source sends them one a cycle
// through a single register into the destination. The table entry is then
// rewritten and input resumes.
module tmu_top_migrate
  import tmu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // command
  input  logic                       start,
  input  logic [CTX_W-1:0]           command_context_in,
  input  logic [1:0]                 command_destination,
  output logic                       busy,
  output logic                       finish,
  output logic [1:0]                 result,
  output logic [31:0]                stall_cycles,

  // drain and block software mode
  input  logic                       drained,
  input  logic                       block_software,

  // table access
  output logic                       table_request,
  output logic                       table_write,
  output logic [CTX_W-1:0]           table_context,
  output logic [2:0]                 table_data,
  input  logic                       table_grant,
  input  logic [2:0]                 table_rdata,

  // commands to the source engine
  output logic                       command_write,
  output logic [1:0]                 command_engine,
  output logic [2:0]                 command_code,
  output logic [CTX_W-1:0]           command_context,
  input  logic                       command_accept,

  // engines
  input  logic [ENGINES-1:0]         mig_count_valid,
  input  logic [ENGINES*COUNT_W-1:0] mig_posted_count,
  input  logic [ENGINES*COUNT_W-1:0] mig_unexpected_count,
  input  logic [ENGINES*COUNT_W-1:0] mig_posted_free,
  input  logic [ENGINES*COUNT_W-1:0] mig_unexpected_free,
  input  logic [ENGINES-1:0]         mig_out_valid,
  input  logic [ENGINES*MIG_W-1:0]   mig_out_data,
  output logic [ENGINES-1:0]         mig_in_valid,
  output logic [MIG_W-1:0]           mig_in_data
);

  typedef enum logic [3:0] {
    IDLE,
    DRAIN,
    READ,
    CHECK,
    COUNT,
    WAIT_COUNT,
    MOVE_OUT,
    MOVE,
    REWRITE,
    DONE
  } state_t;

  localparam logic [1:0] RESULT_DONE = 2'd1;
  localparam logic [1:0] RESULT_NO_ROOM = 2'd2;
  localparam logic [1:0] RESULT_REJECTED = 2'd3;

  state_t           state;
  logic [CTX_W-1:0] moved_context;
  logic [1:0]       destination;
  logic [1:0]       source;
  logic [COUNT_W:0] remaining;
  logic             beat_valid;

  logic [COUNT_W-1:0] posted_count;
  logic [COUNT_W-1:0] unexpected_count;
  logic [COUNT_W-1:0] posted_free;
  logic [COUNT_W-1:0] unexpected_free;
  logic               room;
  logic               source_beat;

  assign posted_count = mig_posted_count[source*COUNT_W +: COUNT_W];
  assign unexpected_count = mig_unexpected_count[source*COUNT_W +: COUNT_W];
  assign posted_free = mig_posted_free[destination*COUNT_W +: COUNT_W];
  assign unexpected_free = mig_unexpected_free[destination*COUNT_W +: COUNT_W];
  assign room = posted_count <= posted_free && unexpected_count <= unexpected_free;
  assign source_beat = mig_out_valid[source];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      finish <= 1'b0;
      result <= 2'd0;
      stall_cycles <= '0;
    end else begin
      finish <= 1'b0;
      if (state != IDLE) begin
        stall_cycles <= stall_cycles + 1'b1;
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
            stall_cycles <= '0;
          end
        end
        DRAIN: begin
          if (drained) begin
            state <= READ;
          end
        end
        READ: begin
          if (table_grant) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          if (block_software || table_rdata[TABLE_SOFTWARE] || table_rdata[TABLE_ENGINE_LO +: 2] == destination) begin
            result <= RESULT_REJECTED;
            state <= DONE;
          end else begin
            state <= COUNT;
          end
        end
        COUNT: begin
          if (command_accept) begin
            state <= WAIT_COUNT;
          end
        end
        WAIT_COUNT: begin
          if (mig_count_valid[source]) begin
            if (!room) begin
              result <= RESULT_NO_ROOM;
              state <= DONE;
            end else if (posted_count == '0 && unexpected_count == '0) begin
              state <= REWRITE;
            end else begin
              state <= MOVE_OUT;
            end
          end
        end
        MOVE_OUT: begin
          if (command_accept) begin
            state <= MOVE;
          end
        end
        MOVE: begin
          if (remaining == '0 && !beat_valid) begin
            state <= REWRITE;
          end
        end
        REWRITE: begin
          if (table_grant) begin
            result <= RESULT_DONE;
            state <= DONE;
          end
        end
        default: begin
          finish <= 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start && state == IDLE) begin
      moved_context <= command_context_in;
      destination <= command_destination;
    end
    if (state == CHECK) begin
      source <= table_rdata[TABLE_ENGINE_LO +: 2];
    end
    if (state == WAIT_COUNT) begin
      remaining <= (COUNT_W+1)'(posted_count) + (COUNT_W+1)'(unexpected_count);
    end else if (source_beat && remaining != '0) begin
      remaining <= remaining - 1'b1;
    end
  end

  assign busy = state != IDLE;

  // table
  assign table_request = state == READ || state == REWRITE;
  assign table_write = state == REWRITE;
  assign table_context = moved_context;
  assign table_data = {1'b0, destination};

  // commands
  assign command_write = state == COUNT || state == MOVE_OUT;
  assign command_engine = source;
  assign command_code = state == COUNT ? OP_MIGRATE_COUNT : OP_MIGRATE_OUT;
  assign command_context = moved_context;

  // beat register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mig_in_valid <= '0;
    end else begin
      for (int k = 0; k < ENGINES; k++) begin
        mig_in_valid[k] <= state == MOVE && source_beat && destination == 2'(k);
      end
    end
  end

  // Beat multiplexer
  // The source is decoded into a one-hot select that is copied for each slice
  // of the beat, so no select drives all 144 bits through a buffer tree. The
  // copies load in CHECK, like source, and hold until after the last beat.
  // The keep attribute stops synthesis from merging the equal copies.
  localparam int SLICES = 8;
  localparam int SLICE_W = (MIG_W + SLICES - 1) / SLICES;

  logic [SLICES-1:0][ENGINES-1:0] slice_select;
  logic [MIG_W-1:0]               beat_data;

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    (* keep *)
    always_ff @(posedge clk) begin
      if (state == CHECK) begin
        for (int k = 0; k < ENGINES; k++) begin
          slice_select[s][k] <= table_rdata[TABLE_ENGINE_LO +: 2] == 2'(k);
        end
      end
    end

    // Every beat takes the source engine's slice.
    assert property (@(posedge clk) disable iff (!rst_n) (state == MOVE_OUT || state == MOVE) |-> slice_select[s] == ENGINES'(1) << source);
  end

  always_comb begin
    beat_data = '0;
    for (int b = 0; b < MIG_W; b++) begin
      for (int k = 0; k < ENGINES; k++) begin
        beat_data[b] = beat_data[b] | (slice_select[b / SLICE_W][k] & mig_out_data[k*MIG_W + b]);
      end
    end
  end

  always_ff @(posedge clk) begin
    mig_in_data <= beat_data;
  end

  assign beat_valid = |mig_in_valid;

endmodule
