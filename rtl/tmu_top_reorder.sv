// Completion side: per-engine result queues, a round-robin arbiter into the
// 128-slot reorder buffer (cycles 9 and 10), the in-order head read (cycle 11)
// and the completion register (cycle 12). The 32-bit sequence number is the
// count of completions read out, so only its low 7 bits travel with the
// operation. The completion counters count at the port.
module tmu_top_reorder
  import tmu_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,

  // acceptance, for the broadcast flag and the drain count
  input  logic                            accepted,
  input  logic [SEQ_W-1:0]                accepted_slot,
  input  logic                            accepted_broadcast,
  output logic                            results_pending,

  // engines
  input  logic [ENGINES-1:0]              res_valid,
  input  logic [ENGINES*SEQ_W-1:0]        res_seq,
  input  logic [ENGINES*CPL_STORED_W-1:0] res_data,
  output logic [ENGINES-1:0]              res_ready,

  // completion port
  output logic                            cpl_valid,
  input  logic                            cpl_ready,
  output logic [CPL_W-1:0]                cpl_data,
  output logic                            completion_fire,

  // counters
  output logic [31:0]                     count_operations,
  output logic [31:0]                     count_matched,
  output logic [31:0]                     count_queued,
  output logic [31:0]                     count_overflowed,

  // memory BIST side, shared by both register files
  input  logic                            bist_sel,
  input  logic                            bist_ren,
  input  logic [6:0]                      bist_raddr,
  input  logic                            bist_wen,
  input  logic [6:0]                      bist_waddr,
  input  logic [63:0]                     bist_wdata,
  output logic [127:0]                    bist_rdata
);

  // result queues
  logic [ENGINES-1:0]      head_valid_next;
  logic [SEQ_W-1:0]        head_seq [ENGINES];
  logic [CPL_STORED_W-1:0] head_data [ENGINES];
  logic [ENGINES-1:0]      pop;

  for (genvar k = 0; k < ENGINES; k++) begin : g_queue
    tmu_top_result_queue u_queue (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .res_valid       (res_valid[k]),
      .res_seq         (res_seq[k*SEQ_W +: SEQ_W]),
      .res_data        (res_data[k*CPL_STORED_W +: CPL_STORED_W]),
      .res_ready       (res_ready[k]),
      .head_valid_next (head_valid_next[k]),
      .head_seq        (head_seq[k]),
      .head_data       (head_data[k]),
      .pop             (pop[k])
    );
  end

  // Round-robin write arbiter. The choice for the next cycle is made from
  // the queues' next state and kept one-hot in flops, so that the wide head
  // multiplexer in front of the reorder buffer starts at a register.
  logic [1:0]              last;
  logic [1:0]              last_next;
  logic [ENGINES-1:0]      grant;
  logic [ENGINES-1:0]      grant_next;
  logic                    write;
  logic [1:0]              chosen;
  logic [SEQ_W-1:0]        write_slot;
  logic [CPL_STORED_W-1:0] write_data;

  assign write = |grant;
  assign chosen = {grant[3] || grant[2], grant[3] || grant[1]};
  assign pop = grant;
  assign last_next = write ? chosen : last;

  always_comb begin
    grant_next = '0;
    for (int step = 4; step >= 1; step--) begin
      if (head_valid_next[2'(last_next + 2'(step))]) begin
        grant_next = '0;
        grant_next[2'(last_next + 2'(step))] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 2'd3;
      grant <= '0;
    end else begin
      last <= last_next;
      grant <= grant_next;
    end
  end

  always_comb begin
    write_slot = '0;
    write_data = '0;
    for (int k = 0; k < ENGINES; k++) begin
      write_slot = write_slot | (grant[k] ? head_seq[k] : '0);
      write_data = write_data | (grant[k] ? head_data[k] : '0);
    end
    write_data[CPL_ENGINE_LO +: 2] = chosen;
  end

  // slot state
  logic [ROB_DEPTH-1:0] slot_valid;
  logic [ROB_DEPTH-1:0] slot_broadcast;
  logic [31:0]          read_count;
  logic [SEQ_W-1:0]     head_slot;
  logic                 read;
  logic                 read_stage;
  logic [31:0]          read_sequence;
  logic                 read_broadcast;
  logic                 completion_load;

  assign head_slot = read_count[SEQ_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      for (int s = 0; s < ROB_DEPTH; s++) begin
        if (write && write_slot == SEQ_W'(s)) begin
          slot_valid[s] <= 1'b1;
        end else if (read && head_slot == SEQ_W'(s)) begin
          slot_valid[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < ROB_DEPTH; s++) begin
      if (accepted && accepted_slot == SEQ_W'(s)) begin
        slot_broadcast[s] <= accepted_broadcast;
      end
    end
  end

  // reorder buffer
  logic [127:0] rob_rdata;

  for (genvar h = 0; h < 2; h++) begin : g_rob
    tmu_regfile_128x64 u_regfile (
      .clk        (clk),
      .scan_en    (scan_en),
      .ren        (read),
      .raddr      (head_slot),
      .rdata      (rob_rdata[h*64 +: 64]),
      .wen        (write),
      .waddr      (write_slot),
      .wdata      (write_data[h*64 +: 64]),
      .bist_sel   (bist_sel),
      .bist_ren   (bist_ren),
      .bist_raddr (bist_raddr),
      .bist_wen   (bist_wen),
      .bist_waddr (bist_waddr),
      .bist_wdata (bist_wdata)
    );
  end

  assign bist_rdata = rob_rdata;

  // head read and completion register
  logic cpl_valid_q;

  assign completion_fire = cpl_valid && cpl_ready;
  assign completion_load = read_stage && (!cpl_valid_q || cpl_ready);
  assign read = slot_valid[head_slot] && (!read_stage || completion_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count <= '0;
      read_stage <= 1'b0;
      cpl_valid_q <= 1'b0;
    end else begin
      if (read) begin
        read_count <= read_count + 1'b1;
      end
      if (read) begin
        read_stage <= 1'b1;
      end else if (completion_load) begin
        read_stage <= 1'b0;
      end
      if (completion_load) begin
        cpl_valid_q <= 1'b1;
      end else if (cpl_ready) begin
        cpl_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_sequence <= read_count;
      read_broadcast <= slot_broadcast[head_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (completion_load) begin
      cpl_data <= {read_sequence, rob_rdata[127:4], rob_rdata[3] || read_broadcast, rob_rdata[2:0]};
    end
  end

  assign cpl_valid = cpl_valid_q && rst_n;

  // counters
  // A completion is counted in the cycle after it is taken, so that
  // cpl_ready, which arrives late in the cycle, does not reach the adders.
  logic       counted;
  logic [1:0] status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted <= 1'b0;
    end else begin
      counted <= completion_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (completion_fire) begin
      status <= cpl_data[CPL_STATUS_LO +: 2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_operations <= '0;
      count_matched <= '0;
      count_queued <= '0;
      count_overflowed <= '0;
    end else if (counted) begin
      count_operations <= count_operations + 1'b1;
      if (status == STATUS_MATCHED) begin
        count_matched <= count_matched + 1'b1;
      end
      if (status == STATUS_QUEUED) begin
        count_queued <= count_queued + 1'b1;
      end
      if (status == STATUS_OVERFLOW) begin
        count_overflowed <= count_overflowed + 1'b1;
      end
    end
  end

  // operations accepted and not yet in the reorder buffer
  logic [7:0] outstanding;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + 8'(accepted) - 8'(write);
    end
  end

  assign results_pending = outstanding != '0;

endmodule
