// Match engine: a posted-receive list and an unexpected-message list with
// their keys in flops and records in SRAM. An operation leaves the input
// buffer into compare (cycle 5), picks the oldest match by age matrix in
// select (cycle 6), updates the lists and the record SRAMs (cycle 7) and
// forms its result (cycle 8). Operations whose outcome depends on the other
// engines (claims of broadcast copies, broadcast reports, a post that finds
// its list full of copies) wait in cycle 8 and hold younger operations in the
// input buffer until the top answers.
module tmu_engine
  import tmu_pkg::*;
#(
  parameter int ENTRIES = LIST_ENTRIES
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // operations
  input  logic                      op_valid,
  input  logic [2:0]                op_code,
  input  logic [3:0]                op_flags,
  input  logic [KEY_W-1:0]          op_key,
  input  logic [REC_W-1:0]          op_record,
  input  logic [SEQ_W-1:0]          op_seq,
  input  logic [EPOCH_W-1:0]        op_epoch,
  input  logic [1:0]                op_quarter,
  output logic                      op_credit,

  // software-mode marks
  output logic                      ovf_valid,
  output logic [CTX_W-1:0]          ovf_context,
  input  logic                      ovf_ack,

  // results
  output logic                      res_valid,
  output logic [SEQ_W-1:0]          res_seq,
  output logic [CPL_STORED_W-1:0]   res_data,
  input  logic                      res_ready,

  // claims and broadcast reports
  output logic                      clm_valid,
  output logic                      clm_report,
  output logic                      clm_hit,
  output logic                      clm_room,
  output logic [BID_W-1:0]          clm_bid,
  output logic [EPOCH_W-1:0]        clm_post_epoch,
  output logic [EPOCH_W-1:0]        clm_epoch,
  output logic                      clm_stale,

  // answers and kills
  input  logic                      gnt_valid,
  input  logic [2:0]                gnt_answer,
  input  logic [BID_W-1:0]          gnt_bid,
  input  logic                      gnt_software,
  input  logic                      gnt_kill,
  input  logic [BID_W-1:0]          gnt_kill_bid,

  // progress
  output logic                      prog_valid,
  output logic [EPOCH_W-1:0]        prog_epoch,
  input  logic                      prog_oldest,

  // migration
  output logic                      mig_count_valid,
  output logic [COUNT_W-1:0]        mig_posted_count,
  output logic [COUNT_W-1:0]        mig_unexpected_count,
  output logic [COUNT_W-1:0]        mig_posted_free,
  output logic [COUNT_W-1:0]        mig_unexpected_free,
  output logic                      mig_out_valid,
  output logic [MIG_W-1:0]          mig_out_data,
  input  logic                      mig_in_valid,
  input  logic [MIG_W-1:0]          mig_in_data,

  // memory BIST
  input  logic                      mbist_start,
  output logic                      mbist_done,
  output logic                      mbist_fail,

  // test (test_mode and scan_in have no function before the flow inserts scan)
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic [ENGINE_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [ENGINE_CHAINS-1:0]  scan_out
);

  localparam int OP_W = 3 + 4 + KEY_W + REC_W + SEQ_W + EPOCH_W;
  localparam int SLOT_W = 5;
  localparam int SET_SIZE = 4;

  // An entry moved in from another engine travels the pipeline as an
  // operation of its own.
  localparam logic [2:0] OP_MIGRATE_IN = 3'd6;

  localparam logic [2:0] ACT_NONE = 3'd0;
  localparam logic [2:0] ACT_MATCH = 3'd1;
  localparam logic [2:0] ACT_INSERT = 3'd2;
  localparam logic [2:0] ACT_OVERFLOW = 3'd3;
  localparam logic [2:0] ACT_CLAIM = 3'd4;
  localparam logic [2:0] ACT_REPORT = 3'd5;
  localparam logic [2:0] ACT_HOLD = 3'd6;
  localparam logic [2:0] ACT_BEAT = 3'd7;

  localparam logic [1:0] STATE_NORMAL = 2'd0;
  localparam logic [1:0] STATE_WAIT = 2'd1;
  localparam logic [1:0] STATE_RESOLVE = 2'd2;
  localparam logic [1:0] STATE_RESEARCH = 2'd3;

  localparam logic LIST_POSTED = 1'b0;
  localparam logic LIST_UNEXPECTED = 1'b1;

  typedef struct packed {
    logic [2:0]         code;
    logic               post;
    logic               any_source;
    logic               any_tag;
    logic               any_context;
    logic [1:0]         insert_cause;
    logic               blocked;
    logic               final_check;
    logic               list;
    logic               stale;
    logic [1:0]         cause;
    logic [KEY_W-1:0]   key;
    logic [REC_W-1:0]   record;
    logic [SEQ_W-1:0]   seq;
    logic [EPOCH_W-1:0] epoch;
  } op_t;

  typedef struct packed {
    logic [2:0]              action;
    logic                    list;
    logic                    slot_valid;
    logic [ENTRIES-1:0]      slot;
    logic [SLOT_W-1:0]       index;
    logic [LIST_ENTRIES-1:0] vector;
    logic                    copy;
    logic                    waits;
  } work_t;

  // input buffer (cycle 4)

  logic                          buffer_pop;
  logic                          head_valid;
  logic [OP_W-1:0]               head_data;
  logic [1:0]                    head_flags_marked;
  logic [ENGINE_CREDITS-1:0]     slot_valid;
  logic [ENGINE_CREDITS*CTX_W-1:0] slot_context;
  logic [ENGINE_CREDITS*2-1:0]   slot_marked;
  logic                          block_software;

  tmu_engine_buffer #(
    .WIDTH    (OP_W),
    .DEPTH    (ENGINE_CREDITS),
    .FIELD_LO (7),
    .FIELD_W  (CTX_W),
    .FLAGS    (2)
  ) u_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .write         (op_valid),
    .write_data    ({op_epoch, op_seq, op_record, op_key, op_flags, op_code}),
    .write_flag    ({block_software, 1'b0}),
    .pop           (buffer_pop),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_flag     (head_flags_marked),
    .slot_valid    (slot_valid),
    .slot_field    (slot_context),
    .slot_flag_set (slot_marked)
  );

  op_t head_op;
  logic [2:0] head_code;
  logic [3:0] head_flags;

  assign head_code = head_data[2:0];
  assign head_flags = head_data[6:3];

  always_comb begin
    head_op = '0;
    head_op.code = head_code;
    head_op.post = head_code == OP_POST || head_code == OP_BROADCAST;
    head_op.any_source = head_op.post && head_flags[FLAG_ANY_SOURCE];
    head_op.any_tag = head_op.post && head_flags[FLAG_ANY_TAG];
    head_op.any_context = head_code == OP_BROADCAST;
    head_op.blocked = head_flags_marked[1];
    head_op.cause = head_flags[FLAG_CAUSE_LO +: 2];

    // A header or post of a context in software mode searches as usual, and
    // only an insert overflows, with the cause from the top or cause 2 from
    // the engine's own overflow set.
    if (head_code == OP_HEADER || head_code == OP_POST) begin
      if (head_op.cause != CAUSE_NONE) begin
        head_op.insert_cause = head_op.cause;
      end else if (head_flags_marked[0]) begin
        head_op.insert_cause = CAUSE_CONTEXT_SOFTWARE;
      end
    end
    head_op.key = head_data[7 +: KEY_W];
    head_op.record = head_data[7 + KEY_W +: REC_W];
    head_op.seq = head_data[7 + KEY_W + REC_W +: SEQ_W];
    head_op.epoch = head_data[7 + KEY_W + REC_W + SEQ_W +: EPOCH_W];

    // An overflow passed through by the top brings the kind of its
    // operation in flag 0 and the broadcast bit in flag 1.
    if (head_code == OP_OVERFLOW) begin
      head_op.post = head_flags[FLAG_KIND];
      head_op.any_context = head_flags[FLAG_BROADCAST];
    end
  end

  // migration beats in

  logic             mig_in_pending;
  logic [MIG_W-1:0] mig_in_beat;
  op_t              mig_op;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mig_in_pending <= 1'b0;
    end else begin
      mig_in_pending <= mig_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mig_in_valid) begin
      mig_in_beat <= mig_in_data;
    end
  end

  always_comb begin
    mig_op = '0;
    mig_op.code = OP_MIGRATE_IN;
    mig_op.list = mig_in_beat[MIG_LIST];
    mig_op.any_source = mig_in_beat[MIG_ANY_SOURCE];
    mig_op.any_tag = mig_in_beat[MIG_ANY_TAG];
    mig_op.stale = mig_in_beat[MIG_STALE];
    mig_op.epoch = mig_in_beat[MIG_EPOCH_LO +: EPOCH_W];
    mig_op.key = mig_in_beat[MIG_STORED_LO +: KEY_W];
    mig_op.record = mig_in_beat[MIG_STORED_LO + KEY_W +: REC_W];
  end

  // pipeline state

  logic                    s5_valid;
  op_t                     s5_op;
  logic [LIST_ENTRIES-1:0] s5_older_ids;
  logic                    s5_search_posted;
  logic                    s5_search_unexpected;
  logic                    s5_posted_any;
  logic                    s5_unexpected_any_context;
  logic                    s5_unexpected_any_source;
  logic                    s5_unexpected_any_tag;

  (* keep *) logic [KEY_W-1:0] posted_key_low;
  (* keep *) logic [KEY_W-1:0] posted_key_high;
  (* keep *) logic [KEY_W-1:0] unexpected_key_low;
  (* keep *) logic [KEY_W-1:0] unexpected_key_high;

  logic                    s6_valid;
  op_t                     s6_op;
  logic [ENTRIES-1:0]      s6_posted_match;
  logic [ENTRIES-1:0]      s6_unexpected_match;
  logic                    s6_forward_next;
  logic                    s6_forward_far;
  logic                    s6_may_wait;
  logic [ENTRIES-1:0]      s6_arrival_older;

  logic                    s7_valid;
  op_t                     s7_op;
  work_t                   s7_work;
  logic                    s7_room;

  logic                    s8_valid;
  logic [1:0]              s8_state;
  op_t                     s8_op;
  // The index, the waits bit and slot_valid have done their work in cycle 7.
  /* verilator lint_off UNUSEDSIGNAL */
  work_t                   s8_work;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                    s8_store;
  logic                    s8_win;
  logic                    s7_write_posted;
  logic                    s7_resolve_store;
  logic                    s7_resolve_win;

  // hold and compare load

  logic               research_load;
  logic               migrate_load;
  logic               hold;
  logic               may_wait5;
  logic               s5_load;
  op_t                s5_next;
  logic [$clog2(SET_SIZE):0] set_used;
  logic [2:0]         set_claims;
  logic               set_full;

  assign research_load = s8_valid && s8_state == STATE_RESEARCH;
  assign migrate_load = mig_in_pending;

  // Every operation in compare, select or waiting may still need a place in
  // the overflow set, so one is kept for each.
  assign set_claims = 3'(s5_valid) + 3'(s6_valid) + 3'(s7_valid && s7_work.waits) + 3'(s8_valid && s8_state != STATE_NORMAL);
  assign set_full = 4'(set_used) + 4'(set_claims) >= 4'(SET_SIZE);

  assign hold = may_wait5
             || (s6_valid && s6_may_wait)
             || (s7_valid && s7_work.waits)
             || (s8_valid && (s8_state == STATE_WAIT || s8_state == STATE_RESEARCH))
             || set_full;

  assign buffer_pop = head_valid && res_ready && !hold && !research_load && !migrate_load;
  assign s5_load = research_load || migrate_load || buffer_pop;

  always_comb begin
    if (research_load) begin
      s5_next = s8_op;
      s5_next.final_check = s8_work.action == ACT_HOLD;
    end else if (migrate_load) begin
      s5_next = mig_op;
    end else begin
      s5_next = head_op;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_credit <= 1'b0;
      s5_valid <= 1'b0;
    end else begin
      op_credit <= buffer_pop;
      s5_valid <= s5_load;
    end
  end

  // compare register (cycle 5), with the search key copied once per half list
  logic s5_clk;

  tmu_clock_gate u_s5_gate (
    .clk     (clk),
    .enable  (s5_load),
    .scan_en (scan_en),
    .gclk    (s5_clk)
  );

  always_ff @(posedge s5_clk) begin
    s5_op <= s5_next;
    s5_older_ids <= mig_in_beat[MIG_OLDER_LO +: LIST_ENTRIES];
    posted_key_low <= s5_next.key;
    posted_key_high <= s5_next.key;
    unexpected_key_low <= s5_next.key;
    unexpected_key_high <= s5_next.key;
    s5_search_posted <= s5_next.code == OP_HEADER || s5_next.code == OP_MIGRATE_COUNT || s5_next.code == OP_MIGRATE_OUT;
    s5_search_unexpected <= s5_next.code == OP_POST || s5_next.code == OP_BROADCAST || s5_next.code == OP_MIGRATE_COUNT
                         || s5_next.code == OP_MIGRATE_OUT || s5_next.code == OP_MIGRATE_IN;
    s5_posted_any <= s5_next.code == OP_MIGRATE_COUNT || s5_next.code == OP_MIGRATE_OUT;
    s5_unexpected_any_context <= s5_next.code == OP_BROADCAST;
    s5_unexpected_any_source <= s5_next.any_source || s5_next.code == OP_MIGRATE_COUNT || s5_next.code == OP_MIGRATE_OUT
                             || s5_next.code == OP_MIGRATE_IN;
    s5_unexpected_any_tag <= s5_next.any_tag || s5_next.code == OP_MIGRATE_COUNT || s5_next.code == OP_MIGRATE_OUT
                          || s5_next.code == OP_MIGRATE_IN;
  end

  // lists

  logic                    kill_valid;
  logic [BID_W-1:0]        kill_bid;

  logic [ENTRIES-1:0]      posted_match;
  logic                    posted_copy_match;
  logic [ENTRIES-1:0]      posted_candidates;
  logic [ENTRIES-1:0]      posted_oldest;
  logic [EPOCH_W-1:0]      posted_oldest_epoch;
  logic                    posted_oldest_stale;
  logic                    posted_oldest_any_source;
  logic                    posted_oldest_any_tag;
  logic                    posted_oldest_copy;
  logic [BID_W-1:0]        posted_oldest_bid;
  logic [ENTRIES-1:0]      posted_arrival_older;
  logic [ENTRIES-1:0]      posted_write;
  logic [ENTRIES-1:0]      posted_activate;
  logic [ENTRIES-1:0]      posted_remove;
  logic [ENTRIES-1:0]      posted_valid;
  logic [ENTRIES-1:0]      posted_copy;

  logic [ENTRIES-1:0]      unexpected_match;
  logic [ENTRIES-1:0]      unexpected_candidates;
  logic [ENTRIES-1:0]      unexpected_oldest;
  logic [EPOCH_W-1:0]      unexpected_oldest_epoch;
  logic                    unexpected_oldest_stale;
  logic [ENTRIES-1:0]      unexpected_arrival_older;
  logic [ENTRIES-1:0]      unexpected_write;
  logic [ENTRIES-1:0]      unexpected_activate;
  logic [ENTRIES-1:0]      unexpected_remove;
  logic [ENTRIES-1:0]      unexpected_valid;

  logic [ENTRIES-1:0]      activate_older;
  logic                    write_stale;
  logic                    stale_mark;
  logic [1:0]              quarter;
  logic [1:0]              quarter_seen;
  logic [BID_W-1:0]        store_bid;

  tmu_engine_list #(
    .ENTRIES (ENTRIES),
    .POSTED  (1'b1)
  ) u_posted (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .search_enable      (s5_valid && s5_search_posted),
    .search_key_low     (posted_key_low),
    .search_key_high    (posted_key_high),
    .search_any_context (1'b0),
    .search_any_source  (s5_posted_any),
    .search_any_tag     (s5_posted_any),
    .match              (posted_match),
    .copy_match         (posted_copy_match),
    .kill_valid         (kill_valid),
    .kill_bid           (kill_bid),
    .candidates         (posted_candidates),
    .oldest             (posted_oldest),
    .oldest_epoch       (posted_oldest_epoch),
    .oldest_stale       (posted_oldest_stale),
    .oldest_any_source  (posted_oldest_any_source),
    .oldest_any_tag     (posted_oldest_any_tag),
    .oldest_copy        (posted_oldest_copy),
    .oldest_bid         (posted_oldest_bid),
    .arrival_older_ids  (s5_older_ids),
    .arrival_epoch      (s5_op.epoch),
    .arrival_stale      (s5_op.stale),
    .arrival_older      (posted_arrival_older),
    .write              (posted_write),
    .write_key          (s7_op.key),
    .write_any_source   (s7_op.any_source),
    .write_any_tag      (s7_op.any_tag),
    .write_copy         (s7_work.action == ACT_REPORT),
    .write_epoch        (s7_op.epoch),
    .write_stale        (write_stale),
    .activate           (posted_activate),
    .activate_older     (activate_older),
    .activate_bid       (store_bid),
    .remove             (posted_remove),
    .stale_mark         (stale_mark),
    .stale_quarter      (quarter - 2'd2),
    .valid              (posted_valid),
    .copy               (posted_copy)
  );

  // The unexpected list has no copies, ids or wildcard flags.
  /* verilator lint_off PINCONNECTEMPTY */
  tmu_engine_list #(
    .ENTRIES (ENTRIES),
    .POSTED  (1'b0)
  ) u_unexpected (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .search_enable      (s5_valid && s5_search_unexpected),
    .search_key_low     (unexpected_key_low),
    .search_key_high    (unexpected_key_high),
    .search_any_context (s5_unexpected_any_context),
    .search_any_source  (s5_unexpected_any_source),
    .search_any_tag     (s5_unexpected_any_tag),
    .match              (unexpected_match),
    .copy_match         (),
    .kill_valid         (1'b0),
    .kill_bid           ('0),
    .candidates         (unexpected_candidates),
    .oldest             (unexpected_oldest),
    .oldest_epoch       (unexpected_oldest_epoch),
    .oldest_stale       (unexpected_oldest_stale),
    .oldest_any_source  (),
    .oldest_any_tag     (),
    .oldest_copy        (),
    .oldest_bid         (),
    .arrival_older_ids  ('0),
    .arrival_epoch      (s5_op.epoch),
    .arrival_stale      (s5_op.stale),
    .arrival_older      (unexpected_arrival_older),
    .write              (unexpected_write),
    .write_key          (s7_op.key),
    .write_any_source   (1'b0),
    .write_any_tag      (1'b0),
    .write_copy         (1'b0),
    .write_epoch        (s7_op.epoch),
    .write_stale        (write_stale),
    .activate           (unexpected_activate),
    .activate_older     (activate_older),
    .activate_bid       ('0),
    .remove             (unexpected_remove),
    .stale_mark         (stale_mark),
    .stale_quarter      (quarter - 2'd2),
    .valid              (unexpected_valid),
    .copy               ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // compare (cycle 5)

  // A pending insert of a younger list entry, seen from the searching side.
  // Only the keys and wildcard flags of the two operations are compared.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic forward_hit(op_t searcher, op_t stored);
    logic context_hit;
    logic source_hit;
    logic tag_hit;
    context_hit = searcher.any_context || stored.key[0 +: CTX_W] == searcher.key[0 +: CTX_W];
    source_hit = searcher.any_source || stored.any_source || stored.key[CTX_W +: SRC_W] == searcher.key[CTX_W +: SRC_W];
    tag_hit = searcher.any_tag || stored.any_tag || stored.key[CTX_W + SRC_W +: TAG_W] == searcher.key[CTX_W + SRC_W +: TAG_W];
    return context_hit && source_hit && tag_hit;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic       posted_tight;
  logic       posted_copies;
  logic [ENTRIES-1:0] arrival_older;

  assign may_wait5 = s5_valid && (s5_op.code == OP_BROADCAST
                               || s5_op.code == OP_MIGRATE_OUT
                               || (s5_op.code == OP_HEADER && posted_copy_match)
                               || (s5_op.code == OP_POST && !s5_op.final_check && posted_tight && posted_copies));

  assign arrival_older = s5_op.list == LIST_UNEXPECTED ? unexpected_arrival_older | unexpected_match : posted_arrival_older;

  logic       migrate_continue;
  logic [ENTRIES-1:0] posted_remaining;
  logic [ENTRIES-1:0] unexpected_remaining;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid || migrate_continue;
    end
  end

  always_ff @(posedge clk) begin
    if (migrate_continue) begin
      s6_posted_match <= posted_remaining;
      s6_unexpected_match <= unexpected_remaining;
    end else begin
      s6_op <= s5_op;
      s6_posted_match <= posted_match;
      s6_unexpected_match <= unexpected_match;
      s6_forward_next <= forward_hit(s5_op, s6_op);
      s6_forward_far <= forward_hit(s5_op, s7_op);
      s6_may_wait <= may_wait5;
      s6_arrival_older <= arrival_older;
    end
  end

  // select (cycle 6)

  logic [ENTRIES-1:0] posted_removing;
  logic [ENTRIES-1:0] unexpected_removing;
  logic [ENTRIES-1:0] posted_inserting;
  logic [ENTRIES-1:0] unexpected_inserting;
  logic [ENTRIES-1:0] posted_removed;
  logic [ENTRIES-1:0] unexpected_removed;

  // Entries that the operations in cycles 7 and 8 remove, and the inserts of
  // the operation in cycle 7 that are not in the flops yet.
  assign posted_removing = s7_valid && s7_work.list == LIST_POSTED && (s7_work.action == ACT_MATCH || s7_work.action == ACT_BEAT) ? s7_work.slot : '0;
  assign unexpected_removing = s7_valid && s7_work.list == LIST_UNEXPECTED && (s7_work.action == ACT_MATCH || s7_work.action == ACT_BEAT) ? s7_work.slot : '0;
  assign posted_removed = s8_valid && s8_work.list == LIST_POSTED && (s8_work.action == ACT_MATCH || s8_work.action == ACT_BEAT) ? s8_work.slot : '0;
  assign unexpected_removed = s8_valid && s8_work.list == LIST_UNEXPECTED && (s8_work.action == ACT_MATCH || s8_work.action == ACT_BEAT) ? s8_work.slot : '0;
  assign posted_inserting = s7_valid && s7_work.list == LIST_POSTED && s7_work.action == ACT_INSERT ? s7_work.slot : '0;
  assign unexpected_inserting = s7_valid && s7_work.list == LIST_UNEXPECTED && s7_work.action == ACT_INSERT ? s7_work.slot : '0;

  assign posted_candidates = s6_posted_match & ~posted_removing & ~posted_removed;
  assign unexpected_candidates = s6_unexpected_match & ~unexpected_removing & ~unexpected_removed;

  // free entries, lowest first
  logic [ENTRIES-1:0] posted_free;
  logic [ENTRIES-1:0] unexpected_free;
  logic [ENTRIES-1:0] posted_first_free;
  logic [ENTRIES-1:0] unexpected_first_free;

  assign posted_free = (~posted_valid & ~posted_inserting) | posted_removing;
  assign unexpected_free = (~unexpected_valid & ~unexpected_inserting) | unexpected_removing;

  always_comb begin
    logic posted_seen;
    logic unexpected_seen;
    posted_seen = 1'b0;
    unexpected_seen = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      posted_first_free[i] = posted_free[i] && !posted_seen;
      unexpected_first_free[i] = unexpected_free[i] && !unexpected_seen;
      posted_seen = posted_seen || posted_free[i];
      unexpected_seen = unexpected_seen || unexpected_free[i];
    end
  end

  // oldest match, with the forwarded inserts as the youngest entries
  logic               search_list;
  logic               real_hit;
  logic               far_hit;
  logic               next_hit;
  logic               any_hit;
  logic [ENTRIES-1:0] hit_slot;
  logic               copy_hit;
  logic [EPOCH_W-1:0] hit_epoch;
  logic               hit_stale;
  logic               posted_room;
  logic               unexpected_room;
  logic [1:0]         insert_cause;

  assign search_list = s6_op.code == OP_HEADER ? LIST_POSTED : LIST_UNEXPECTED;
  assign real_hit = search_list == LIST_POSTED ? |posted_candidates : |unexpected_candidates;
  // The operation in cycle 7 may already have taken the entry that the one
  // in cycle 8 inserted.
  assign far_hit = s6_forward_far && s8_valid && s8_state == STATE_NORMAL && s8_work.action == ACT_INSERT && s8_work.list == search_list
                && !(|(s8_work.slot & (search_list == LIST_POSTED ? posted_removing : unexpected_removing)));
  assign next_hit = s6_forward_next && s7_valid && s7_work.action == ACT_INSERT && s7_work.list == search_list;
  assign any_hit = real_hit || far_hit || next_hit;

  always_comb begin
    if (real_hit) begin
      hit_slot = search_list == LIST_POSTED ? posted_oldest : unexpected_oldest;
      hit_epoch = unexpected_oldest_epoch;
      hit_stale = unexpected_oldest_stale;
    end else if (far_hit) begin
      hit_slot = s8_work.slot;
      hit_epoch = s8_op.epoch;
      hit_stale = 1'b0;
    end else begin
      hit_slot = s7_work.slot;
      hit_epoch = s7_op.epoch;
      hit_stale = 1'b0;
    end
  end

  assign copy_hit = real_hit && search_list == LIST_POSTED && posted_oldest_copy;
  assign posted_room = |posted_free;
  assign unexpected_room = |unexpected_free;

  // migration out: copies are passed over, noting which ids are older
  logic [LIST_ENTRIES-1:0] passed_ids;
  logic                    posted_left;
  logic                    unexpected_left;

  assign posted_left = |posted_candidates;
  assign unexpected_left = |unexpected_candidates;
  assign migrate_continue = s6_valid && s6_op.code == OP_MIGRATE_OUT && (posted_left || unexpected_left);
  assign posted_remaining = posted_left ? posted_candidates & ~posted_oldest : posted_candidates;
  assign unexpected_remaining = posted_left ? unexpected_candidates : unexpected_candidates & ~unexpected_oldest;

  always_ff @(posedge clk) begin
    if (!migrate_continue) begin
      passed_ids <= '0;
    end else if (posted_left && posted_oldest_copy) begin
      passed_ids[posted_oldest_bid] <= 1'b1;
    end
  end

  // decision
  work_t      work6;
  logic [1:0] cause6;
  logic       overflow_add;

  always_comb begin
    work6 = '0;
    cause6 = CAUSE_NONE;
    work6.vector = '1;
    case (s6_op.code)
      OP_HEADER: begin
        if (s6_op.blocked) begin
          work6.action = ACT_OVERFLOW;
          cause6 = CAUSE_BLOCK_SOFTWARE;
        end else if (any_hit) begin
          work6.action = copy_hit ? ACT_CLAIM : ACT_MATCH;
          work6.list = LIST_POSTED;
          work6.slot = hit_slot;
          work6.copy = copy_hit;
          work6.waits = copy_hit;
        end else if (insert_cause != CAUSE_NONE) begin
          work6.action = ACT_OVERFLOW;
          cause6 = insert_cause;
        end else if (unexpected_room) begin
          work6.action = ACT_INSERT;
          work6.list = LIST_UNEXPECTED;
          work6.slot = unexpected_first_free;
        end else begin
          work6.action = ACT_OVERFLOW;
          cause6 = CAUSE_LIST_FULL;
        end
      end
      OP_POST: begin
        if (s6_op.blocked) begin
          work6.action = ACT_OVERFLOW;
          cause6 = CAUSE_BLOCK_SOFTWARE;
        end else if (any_hit) begin
          work6.action = ACT_MATCH;
          work6.list = LIST_UNEXPECTED;
          work6.slot = hit_slot;
        end else if (insert_cause != CAUSE_NONE) begin
          work6.action = ACT_OVERFLOW;
          cause6 = insert_cause;
        end else if (posted_room) begin
          work6.action = ACT_INSERT;
          work6.list = LIST_POSTED;
          work6.slot = posted_first_free;
        end else if (|(posted_valid & posted_copy) && !s6_op.final_check) begin
          // A kill for an older header may still free an entry, so the post
          // waits until it is the oldest operation of the block.
          work6.action = ACT_HOLD;
          work6.waits = 1'b1;
        end else begin
          work6.action = ACT_OVERFLOW;
          cause6 = CAUSE_LIST_FULL;
        end
      end
      OP_BROADCAST: begin
        work6.waits = 1'b1;
        if (!any_hit && !posted_room && |(posted_valid & posted_copy) && !s6_op.final_check) begin
          // Room for the copy may still come from an older header's kill,
          // so the report waits like a post that finds its list full.
          work6.action = ACT_HOLD;
        end else begin
          work6.action = ACT_REPORT;
          work6.list = any_hit ? LIST_UNEXPECTED : LIST_POSTED;
          work6.slot = any_hit ? hit_slot : posted_first_free;
        end
      end
      OP_OVERFLOW: begin
        work6.action = ACT_OVERFLOW;
        cause6 = s6_op.blocked ? CAUSE_BLOCK_SOFTWARE : s6_op.cause;
      end
      OP_MIGRATE_OUT: begin
        if (posted_left && !posted_oldest_copy) begin
          work6.action = ACT_BEAT;
          work6.list = LIST_POSTED;
          work6.slot = posted_oldest;
          work6.vector = ~passed_ids;
        end else if (!posted_left && unexpected_left) begin
          work6.action = ACT_BEAT;
          work6.list = LIST_UNEXPECTED;
          work6.slot = unexpected_oldest;
          work6.vector = '0;
        end
      end
      OP_MIGRATE_IN: begin
        work6.action = ACT_INSERT;
        work6.list = s6_op.list;
        work6.slot = s6_op.list == LIST_UNEXPECTED ? unexpected_first_free : posted_first_free;
        work6.vector = s6_arrival_older;
      end
      default: begin
        work6.action = ACT_NONE;
      end
    endcase
    work6.slot_valid = |work6.slot;
    for (int i = 0; i < ENTRIES; i++) begin
      if (work6.slot[i]) begin
        work6.index = work6.index | SLOT_W'(i);
      end
    end
    if (!s6_valid) begin
      work6.action = ACT_NONE;
      work6.waits = 1'b0;
    end
  end

  assign overflow_add = s6_valid && work6.action == ACT_OVERFLOW && cause6 == CAUSE_LIST_FULL;

  // claim and report boundary register
  logic retry;

  assign retry = s8_valid && s8_state == STATE_WAIT && s8_work.action == ACT_CLAIM && gnt_valid && gnt_answer == ANSWER_RETRY;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clm_valid <= 1'b0;
    end else begin
      clm_valid <= work6.action == ACT_CLAIM || work6.action == ACT_REPORT || retry;
    end
  end

  always_ff @(posedge clk) begin
    if (work6.action == ACT_CLAIM || work6.action == ACT_REPORT) begin
      clm_report <= work6.action == ACT_REPORT;
      clm_hit <= any_hit;
      clm_room <= posted_room;
      clm_bid <= posted_oldest_bid;
      clm_post_epoch <= posted_oldest_epoch;
      clm_epoch <= work6.action == ACT_REPORT ? hit_epoch : s6_op.epoch;
      clm_stale <= hit_stale;
    end
  end

  // migration counts
  function automatic logic [COUNT_W-1:0] count_ones(logic [ENTRIES-1:0] bits);
    logic [COUNT_W-1:0] total;
    total = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      total = total + COUNT_W'(bits[i]);
    end
    return total;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mig_count_valid <= 1'b0;
    end else begin
      mig_count_valid <= s6_valid && s6_op.code == OP_MIGRATE_COUNT;
    end
  end

  always_ff @(posedge clk) begin
    if (s6_valid && s6_op.code == OP_MIGRATE_COUNT) begin
      mig_posted_count <= count_ones(posted_candidates & ~posted_copy);
      mig_unexpected_count <= count_ones(unexpected_candidates);
    end
  end

  always_ff @(posedge clk) begin
    mig_posted_free <= count_ones(~posted_valid);
    mig_unexpected_free <= count_ones(~unexpected_valid);
    posted_tight <= count_ones(~posted_valid) <= COUNT_W'(3);
    posted_copies <= |(posted_valid & posted_copy) || s7_resolve_store;
  end

  // update (cycle 7)

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s7_valid <= 1'b0;
    end else begin
      s7_valid <= s6_valid && work6.action != ACT_NONE;
    end
  end

  always_ff @(posedge clk) begin
    s7_op <= s6_op;
    s7_op.cause <= cause6;
    s7_op.insert_cause <= insert_cause;
    s7_work <= work6;
    s7_room <= posted_room;
    if (s6_op.code == OP_MIGRATE_OUT) begin
      s7_op.any_source <= posted_left && posted_oldest_any_source;
      s7_op.any_tag <= posted_left && posted_oldest_any_tag;
      s7_op.stale <= posted_left ? posted_oldest_stale : unexpected_oldest_stale;
      s7_op.epoch <= posted_left ? posted_oldest_epoch : unexpected_oldest_epoch;
    end
  end

  assign s7_write_posted = s7_valid && s7_work.list == LIST_POSTED && s7_work.slot_valid
                        && (s7_work.action == ACT_INSERT || (s7_work.action == ACT_REPORT && s7_room));
  assign s7_resolve_store = s8_valid && s8_state == STATE_RESOLVE && s8_store;
  assign s7_resolve_win = s8_valid && s8_state == STATE_RESOLVE && s8_win;

  assign posted_write = s7_write_posted ? s7_work.slot : '0;
  assign unexpected_write = s7_valid && s7_work.list == LIST_UNEXPECTED && s7_work.action == ACT_INSERT ? s7_work.slot : '0;
  assign posted_activate = (s7_valid && s7_work.list == LIST_POSTED && s7_work.action == ACT_INSERT ? s7_work.slot : '0)
                         | (s7_resolve_store ? s8_work.slot : '0);
  assign unexpected_activate = unexpected_write;
  assign posted_remove = posted_removing;
  assign unexpected_remove = unexpected_removing | (s7_resolve_win ? s8_work.slot : '0);
  assign activate_older = s7_resolve_store ? '1 : s7_work.vector[ENTRIES-1:0];
  assign write_stale = s7_op.stale || s7_op.epoch[EPOCH_W-1 -: 2] == quarter - 2'd2;

  // record memories
  logic                posted_ce;
  logic                posted_we;
  logic                unexpected_ce;
  logic                unexpected_we;
  logic [STORED_W-1:0] posted_rdata;
  logic [STORED_W-1:0] unexpected_rdata;

  assign posted_ce = s7_valid && s7_work.list == LIST_POSTED && s7_work.slot_valid
                  && (s7_work.action == ACT_MATCH || s7_work.action == ACT_CLAIM || s7_work.action == ACT_BEAT || s7_write_posted);
  assign posted_we = s7_write_posted;
  assign unexpected_ce = s7_valid && s7_work.list == LIST_UNEXPECTED && s7_work.slot_valid
                      && (s7_work.action == ACT_MATCH || s7_work.action == ACT_REPORT || s7_work.action == ACT_BEAT
                       || s7_work.action == ACT_INSERT);
  assign unexpected_we = s7_work.action == ACT_INSERT;

  tmu_engine_records u_records (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .posted_ce        (posted_ce),
    .posted_we        (posted_we),
    .posted_addr      (s7_work.index),
    .posted_rdata     (posted_rdata),
    .unexpected_ce    (unexpected_ce),
    .unexpected_we    (unexpected_we),
    .unexpected_addr  (s7_work.index),
    .unexpected_rdata (unexpected_rdata),
    .wdata            ({s7_op.record, s7_op.key}),
    .mbist_start      (mbist_start),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail)
  );

  // result (cycle 8) and waiting operations

  logic answer_grant;
  logic answer_lost;
  logic answer_win;
  logic answer_lose;
  logic answer_store;
  logic answer_store_write;
  logic answer_overflow_write;
  logic waiting_claim;
  logic waiting_report;
  logic waiting_hold;
  logic s8_load;
  logic prog_oldest_seen;
  logic prog_waiter;
  logic prog_waiter_last;

  assign waiting_claim = s8_valid && s8_state == STATE_WAIT && s8_work.action == ACT_CLAIM;
  assign waiting_report = s8_valid && s8_state == STATE_WAIT && s8_work.action == ACT_REPORT;
  assign waiting_hold = s8_valid && s8_state == STATE_WAIT && s8_work.action == ACT_HOLD;

  assign answer_grant = waiting_claim && gnt_valid && gnt_answer == ANSWER_GRANT;
  assign answer_lost = waiting_claim && gnt_valid && gnt_answer == ANSWER_LOST;
  assign answer_win = waiting_report && gnt_valid && gnt_answer == ANSWER_WIN;
  assign answer_lose = waiting_report && gnt_valid && gnt_answer == ANSWER_LOSE;
  assign answer_store = waiting_report && gnt_valid && gnt_answer == ANSWER_STORE;
  assign answer_store_write = waiting_report && gnt_valid && gnt_answer == ANSWER_STORE_WRITE;
  assign answer_overflow_write = waiting_report && gnt_valid && gnt_answer == ANSWER_OVERFLOW_WRITE;

  // The operations that are already in the input buffer when the block
  // enters software mode complete as overflow here; the top converts the
  // rest.
  assign block_software = waiting_report && gnt_valid && gnt_software;

  assign s8_load = !s8_valid || s8_state == STATE_NORMAL || s8_state == STATE_RESOLVE || s8_state == STATE_RESEARCH
                || answer_grant || answer_lose || answer_overflow_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s8_valid <= 1'b0;
      s8_state <= STATE_NORMAL;
      s8_store <= 1'b0;
      s8_win <= 1'b0;
    end else if (s8_load) begin
      s8_valid <= s7_valid;
      s8_state <= s7_work.waits ? STATE_WAIT : STATE_NORMAL;
      s8_store <= 1'b0;
      s8_win <= 1'b0;
    end else if (answer_lost || (waiting_hold && prog_oldest_seen)) begin
      s8_state <= STATE_RESEARCH;
    end else if (answer_win || answer_store || answer_store_write) begin
      s8_state <= STATE_RESOLVE;
      s8_store <= answer_store || answer_store_write;
      s8_win <= answer_win;
    end
  end

  logic s8_clk;

  tmu_clock_gate u_s8_gate (
    .clk     (clk),
    .enable  (s8_load),
    .scan_en (scan_en),
    .gclk    (s8_clk)
  );

  always_ff @(posedge s8_clk) begin
    s8_op <= s7_op;
    s8_work <= s7_work;
  end

  // answers that act a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kill_valid <= 1'b0;
      prog_waiter_last <= 1'b0;
      prog_oldest_seen <= 1'b0;
      quarter <= 2'd0;
      quarter_seen <= 2'd0;
    end else begin
      kill_valid <= gnt_kill;
      prog_waiter_last <= prog_waiter;
      prog_oldest_seen <= prog_oldest && prog_waiter_last;
      quarter <= op_quarter;
      quarter_seen <= quarter;
    end
  end

  always_ff @(posedge clk) begin
    kill_bid <= gnt_kill_bid;
    if (answer_store || answer_store_write) begin
      store_bid <= gnt_bid;
    end
  end

  // Entries two quarters back become stale when the counter enters a quarter.
  assign stale_mark = quarter != quarter_seen;

  // result
  logic                 normal_result;
  logic                 result_now;
  logic [1:0]           status;
  logic [1:0]           cause;
  logic                 broadcast;
  logic                 message_from_memory;
  logic                 receive_from_memory;
  logic [STORED_W-1:0]  memory_data;
  logic [CTX_W-1:0]     message_context;
  logic [STORED_W-1:0]  message;
  logic [REC_W-1:0]     receive;

  assign normal_result = s8_valid && s8_state == STATE_NORMAL && s8_op.code != OP_MIGRATE_IN
                      && (s8_work.action == ACT_MATCH || s8_work.action == ACT_INSERT || s8_work.action == ACT_OVERFLOW);
  assign result_now = normal_result || answer_grant || answer_win || answer_store_write || answer_overflow_write;

  always_comb begin
    if (answer_win || answer_grant || (normal_result && s8_work.action == ACT_MATCH)) begin
      status = STATUS_MATCHED;
    end else if (answer_store_write || (normal_result && s8_work.action == ACT_INSERT)) begin
      status = STATUS_QUEUED;
    end else begin
      status = STATUS_OVERFLOW;
    end
  end

  assign cause = answer_overflow_write ? CAUSE_BLOCK_SOFTWARE : s8_op.cause;
  assign broadcast = s8_op.any_context || s8_work.copy;
  assign message_from_memory = s8_op.post && (answer_win || (normal_result && s8_work.action == ACT_MATCH));
  assign receive_from_memory = !s8_op.post && (answer_grant || (normal_result && s8_work.action == ACT_MATCH));
  assign memory_data = s8_work.list == LIST_UNEXPECTED ? unexpected_rdata : posted_rdata;
  assign message_context = answer_store_write ? CTX_W'(gnt_bid) : s8_op.key[0 +: CTX_W];
  assign message = message_from_memory ? memory_data
                 : {s8_op.post ? REC_W'(0) : s8_op.record, s8_op.key[KEY_W-1:CTX_W], message_context};
  assign receive = receive_from_memory ? memory_data[KEY_W +: REC_W] : s8_op.post ? s8_op.record : REC_W'(0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= result_now;
    end
  end

  always_ff @(posedge clk) begin
    if (result_now) begin
      res_seq <= s8_op.seq;
      res_data <= {receive, message, cause, 2'b00, broadcast, s8_op.post, status};
    end
  end

  // migration beat out
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mig_out_valid <= 1'b0;
    end else begin
      mig_out_valid <= s8_valid && s8_state == STATE_NORMAL && s8_work.action == ACT_BEAT;
    end
  end

  always_ff @(posedge clk) begin
    if (s8_valid && s8_work.action == ACT_BEAT) begin
      mig_out_data <= {s8_work.vector, memory_data, s8_op.epoch, s8_op.stale, s8_op.any_tag, s8_op.any_source, s8_work.list};
    end
  end

  // Progress report. An engine keeps its operations in arrival order, so the
  // oldest unresolved one is the one furthest down the pipeline and no
  // epoch compare is needed.

  function automatic logic ordered(logic [2:0] code);
    return code == OP_HEADER || code == OP_POST || code == OP_BROADCAST || code == OP_OVERFLOW;
  endfunction

  // prog_oldest refers to the report of the cycle before, so a waiting post
  // trusts it only when that report was its own.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prog_waiter <= 1'b0;
    end else begin
      prog_waiter <= (s8_valid && (s8_state == STATE_WAIT || s8_state == STATE_RESEARCH)) || (s7_valid && s7_work.waits);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prog_valid <= 1'b0;
    end else begin
      prog_valid <= (s8_valid && (s8_state == STATE_WAIT || s8_state == STATE_RESEARCH))
                 || (s7_valid && s7_work.waits)
                 || (s6_valid && ordered(s6_op.code))
                 || (s5_valid && ordered(s5_op.code))
                 || (head_valid && ordered(head_code))
                 || (op_valid && ordered(op_code));
    end
  end

  always_ff @(posedge clk) begin
    if (s8_valid && (s8_state == STATE_WAIT || s8_state == STATE_RESEARCH)) begin
      prog_epoch <= s8_op.epoch;
    end else if (s7_valid && s7_work.waits) begin
      prog_epoch <= s7_op.epoch;
    end else if (s6_valid && ordered(s6_op.code)) begin
      prog_epoch <= s6_op.epoch;
    end else if (s5_valid && ordered(s5_op.code)) begin
      prog_epoch <= s5_op.epoch;
    end else if (head_valid && ordered(head_code)) begin
      prog_epoch <= head_op.epoch;
    end else begin
      prog_epoch <= op_epoch;
    end
  end

  // overflow set

  logic [5*CTX_W-1:0] check_context;
  logic [4:0]         check_hit;

  for (genvar k = 0; k < ENGINE_CREDITS; k++) begin : g_check
    assign check_context[k*CTX_W +: CTX_W] = slot_context[k*CTX_W +: CTX_W];
    assign slot_marked[k*2] = check_hit[k] && slot_valid[k];
    assign slot_marked[k*2+1] = block_software && slot_valid[k];
  end

  assign check_context[4*CTX_W +: CTX_W] = s6_op.key[0 +: CTX_W];
  // The cause is kept with the operation, so a claimant that loses and
  // searches again still overflows on insert after its context has left
  // the set.
  always_comb begin
    insert_cause = s6_op.insert_cause;
    if (insert_cause == CAUSE_NONE && check_hit[4] && (s6_op.code == OP_HEADER || s6_op.code == OP_POST)) begin
      insert_cause = CAUSE_CONTEXT_SOFTWARE;
    end
  end

  tmu_engine_overflow #(
    .SIZE   (SET_SIZE),
    .CHECKS (5)
  ) u_overflow (
    .clk           (clk),
    .rst_n         (rst_n),
    .add           (overflow_add),
    .add_context   (s6_op.key[0 +: CTX_W]),
    .ovf_valid     (ovf_valid),
    .ovf_context   (ovf_context),
    .ovf_ack       (ovf_ack),
    .check_context (check_context),
    .check_hit     (check_hit),
    .used          (set_used)
  );

  // test

  // The flow stitches the scan chains, so the RTL ties scan_out low.
  assign scan_out = '0;

  // The reset synchronizer at the top has no reset of its own, so rst_n can
  // be high for two edges after power-up while every flop here holds its
  // power-up value. Checks start after the first edge in reset, and a check
  // that looks back one cycle needs that cycle to be after it as well.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // A waiting operation in cycle 8 never has a younger one behind it.
  operation_kept: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(s7_valid && !s8_load));

  // Every claim is answered in the next cycle.
  claim_answered: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !$past(reset_seen && clm_valid && !clm_report) || gnt_valid);

endmodule
