// Stage 2 and dispatch (cycle 3). The table entry picks the engine, and the
// operation goes into its engine's op_* register (a broadcast post into all
// four at once) while the engine holds a credit. Block software mode turns
// an operation into an overflow here, while a context's mark only travels
// in op_flags, because the engine must still search for it. After a
// broadcast post nothing more is sent until it is decided, because an
// overflow of it turns every later operation into an overflow.
module tmu_top_dispatch
  import tmu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // from stage 1
  input  logic                       advance,
  input  logic [95:0]                stage1_word,
  input  logic [SEQ_W-1:0]           stage1_slot,
  input  logic [EPOCH_W-1:0]         stage1_epoch,
  input  logic                       stage1_software,
  input  logic [2:0]                 table_entry,
  output logic                       stage2_free,
  output logic                       stage2_valid,
  output logic [EPOCH_W-1:0]         stage2_epoch,

  // software marks
  input  logic                       block_software_set,
  input  logic                       mark_written,
  input  logic [CTX_W-1:0]           mark_context,
  input  logic [ENGINES-1:0]         fence_set,
  output logic [ENGINES-1:0]         fence_pending,

  // broadcast hold
  input  logic                       release_hold,
  output logic                       broadcast_sent,
  output logic [EPOCH_W-1:0]         broadcast_epoch,

  // migration commands
  input  logic                       migrate_write,
  input  logic [1:0]                 migrate_engine,
  input  logic [2:0]                 migrate_code,
  input  logic [CTX_W-1:0]           migrate_context,
  output logic                       migrate_accept,

  output logic                       idle,

  // engines
  input  logic [ENGINES-1:0]         op_credit,
  output logic [ENGINES-1:0]         op_valid,
  output logic [2:0]                 op_code,
  output logic [3:0]                 op_flags,
  output logic [KEY_W-1:0]           op_key,
  output logic [REC_W-1:0]           op_record,
  output logic [SEQ_W-1:0]           op_seq,
  output logic [EPOCH_W-1:0]         op_epoch
);

  logic [95:0]        word;
  logic [SEQ_W-1:0]   slot;
  logic               software;
  logic               marked;
  logic               hold;

  logic               is_post;
  logic               is_broadcast;
  logic [1:0]         engine;
  logic               context_software;
  logic [2:0]         code;
  logic [1:0]         cause;
  logic [ENGINES-1:0] target;
  logic [ENGINES-1:0] has_credit;
  logic               stage2_move;
  logic [ENGINES-1:0] send;
  logic [ENGINES-1:0] out_fence;

  // stage 2 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else if (stage2_free) begin
      stage2_valid <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && stage2_free) begin
      word <= stage1_word;
      slot <= stage1_slot;
      stage2_epoch <= stage1_epoch;
      software <= stage1_software || block_software_set;
      marked <= 1'b0;
    end else begin
      if (block_software_set) begin
        software <= 1'b1;
      end
      // The entry was read before the mark was written, so the mark is added
      // here. A mark then never waits for stage 2, which may itself wait on
      // the engine that needs the acknowledgement.
      if (mark_written && mark_context == word[IN_CTX_LO +: CTX_W]) begin
        marked <= 1'b1;
      end
    end
  end

  // engine select and software mode check
  assign is_post = word[IN_KIND];
  assign is_broadcast = is_post && word[IN_ANY_CONTEXT];
  assign engine = table_entry[TABLE_ENGINE_LO +: 2];
  assign context_software = table_entry[TABLE_SOFTWARE] || marked;

  always_comb begin
    if (software) begin
      code = OP_OVERFLOW;
      cause = CAUSE_BLOCK_SOFTWARE;
      target = is_broadcast ? 4'b0001 : 4'b0001 << engine;
    end else if (is_broadcast) begin
      code = OP_BROADCAST;
      cause = CAUSE_NONE;
      target = 4'b1111;
    end else if (context_software) begin
      code = is_post ? OP_POST : OP_HEADER;
      cause = CAUSE_CONTEXT_SOFTWARE;
      target = 4'b0001 << engine;
    end else begin
      code = is_post ? OP_POST : OP_HEADER;
      cause = CAUSE_NONE;
      target = 4'b0001 << engine;
    end
  end

  assign stage2_move = stage2_valid && !hold && (target & ~has_credit) == '0;
  assign stage2_free = !stage2_valid || stage2_move;
  assign migrate_accept = migrate_write && !stage2_valid && has_credit[migrate_engine];

  for (genvar k = 0; k < ENGINES; k++) begin : g_engine
    logic [2:0] credits;

    assign has_credit[k] = credits != 3'd0;
    assign send[k] = (stage2_move && target[k]) || (migrate_accept && migrate_engine == 2'(k));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits <= 3'(ENGINE_CREDITS);
        op_valid[k] <= 1'b0;
        out_fence[k] <= 1'b0;
      end else begin
        credits <= credits - 3'(send[k]) + 3'(op_credit[k]);
        op_valid[k] <= send[k];
        out_fence[k] <= send[k] && stage2_valid && fence_set[k];
      end
    end

    // The operation sent in the write cycle took its entry without the
    // mark, so the engine must still see it arrive while the context is in
    // its overflow set.
    assign fence_pending[k] = out_fence[k];
  end

  // One operation is sent a cycle, or one broadcast post to all four, so
  // the engines share the op_* data register. A header's wildcard flags are
  // cleared because bits 3:1 of a header mean nothing. An overflow carries
  // the kind and the broadcast bit in place of the wildcards, for its
  // completion, and a header or post the cause that an insert takes.
  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      op_code <= code;
      if (code == OP_OVERFLOW) begin
        op_flags <= {cause, is_broadcast, is_post};
      end else begin
        op_flags <= {cause, word[IN_ANY_TAG] && is_post, word[IN_ANY_SOURCE] && is_post};
      end
      op_key <= word[IN_CTX_LO +: KEY_W];
      op_record <= word[IN_REC_LO +: REC_W];
      op_seq <= slot;
      op_epoch <= stage2_epoch;
    end else begin
      op_code <= migrate_code;
      op_flags <= '0;
      op_key <= {{(KEY_W - CTX_W){1'b0}}, migrate_context};
      op_record <= '0;
      op_seq <= '0;
      op_epoch <= '0;
    end
  end

  // broadcast hold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else if (stage2_move && code == OP_BROADCAST) begin
      hold <= 1'b1;
    end else if (release_hold) begin
      hold <= 1'b0;
    end
  end

  assign broadcast_sent = op_valid[0] && op_code == OP_BROADCAST;
  assign broadcast_epoch = op_epoch;
  assign idle = !stage2_valid && op_valid == '0;

endmodule
