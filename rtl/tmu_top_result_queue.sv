// Result queue of one engine, in front of the reorder buffer write port
module tmu_top_result_queue
  import tmu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // engine side
  input  logic                    res_valid,
  input  logic [SEQ_W-1:0]        res_seq,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [CPL_STORED_W-1:0] res_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic                    res_ready,

  // reorder buffer side
  output logic                    head_valid_next,
  output logic [SEQ_W-1:0]        head_seq,
  output logic [CPL_STORED_W-1:0] head_data,
  input  logic                    pop
);

  localparam int PTR_W = 3;
  localparam int DEPTH = RESULT_QUEUE_DEPTH;

  // The engine field (bits 5:4) arrives as zero and is not stored.
  localparam int ENTRY_W = SEQ_W + CPL_STORED_W - 2;

  logic [ENTRY_W-1:0] store [DEPTH];
  logic [DEPTH-1:0]   read_select;
  logic [PTR_W-1:0]   write_pointer;
  logic [PTR_W:0]     count;
  logic [PTR_W:0]     count_next;
  logic [ENTRY_W-1:0] head;

  assign count_next = count + (PTR_W+1)'(res_valid) - (PTR_W+1)'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      read_select <= DEPTH'(1);
      write_pointer <= '0;
      res_ready <= 1'b0;
    end else begin
      count <= count_next;
      res_ready <= count_next <= (PTR_W+1)'(DEPTH - RESULT_READY_FREE);
      if (res_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
    end
  end

  // entries, one clock gate each
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    tmu_clock_gate u_gate (
      .clk     (clk),
      .enable  (res_valid && write_pointer == PTR_W'(i)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [ENTRY_W-1:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= {res_seq, res_data[CPL_STORED_W-1:6], res_data[3:0]};
    end

    assign store[i] = entry;
  end

  // The read side keeps its position one-hot, so the head multiplexer in
  // front of the reorder buffer starts at a flop without a decoder.
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (read_select[i] ? store[i] : '0);
    end
  end
  assign head_valid_next = count_next != '0;
  assign head_seq = head[ENTRY_W-1 -: SEQ_W];
  assign head_data = {head[CPL_STORED_W-3:4], 2'b00, head[3:0]};

endmodule
