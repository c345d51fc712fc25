// Reference model of the block's sequential behaviour
package tmu_model_pkg;

  import tmu_pkg::*;

  typedef struct {
    logic [IN_W-1:0] word;
    int unsigned sequence_number;
    logic [EPOCH_W-1:0] epoch;
    longint cycle;
  } operation_t;

  typedef struct {
    logic [CTX_W-1:0] ctx;
    logic [SRC_W-1:0] src;
    logic [TAG_W-1:0] tag;
    logic [REC_W-1:0] record;
    bit any_src;
    bit any_tag;
    bit any_ctx;
    int bid;
    longint order;
    logic [1:0] quarter;
    bit stale;
    longint cycle;
  } entry_t;

  typedef struct {
    logic [1:0] status;
    logic kind;
    logic broadcast;
    logic [1:0] engine;
    logic [1:0] cause;
    logic [CTX_W-1:0] ctx;
    logic [SRC_W-1:0] src;
    logic [TAG_W-1:0] tag;
    logic [REC_W-1:0] msg_rec;
    logic [REC_W-1:0] recv_rec;
    logic [31:0] sequence_number;
  } completion_t;

  typedef struct {
    logic [IN_W-1:0] word;
    longint cycle;
  } acceptance_t;

  typedef struct {
    logic [CPL_W-1:0] data;
    longint cycle;
    longint first_cycle;
  } taken_t;

  typedef struct {
    entry_t entry;
    bit posted;
    longint cycle;
  } removal_t;

  function automatic completion_t unpack_completion(logic [CPL_W-1:0] data);
    completion_t c;
    c.status = data[CPL_STATUS_LO +: 2];
    c.kind = data[CPL_KIND];
    c.broadcast = data[CPL_BROADCAST];
    c.engine = data[CPL_ENGINE_LO +: 2];
    c.cause = data[CPL_CAUSE_LO +: 2];
    c.ctx = data[CPL_CTX_LO +: CTX_W];
    c.src = data[CPL_SRC_LO +: SRC_W];
    c.tag = data[CPL_TAG_LO +: TAG_W];
    c.msg_rec = data[CPL_MSG_REC_LO +: REC_W];
    c.recv_rec = data[CPL_RECV_REC_LO +: REC_W];
    c.sequence_number = data[CPL_SEQUENCE_LO +: 32];
    return c;
  endfunction

  function automatic logic [IN_W-1:0] make_word(bit post, logic [CTX_W-1:0] ctx, logic [SRC_W-1:0] src,
                                                logic [TAG_W-1:0] tag, logic [REC_W-1:0] record,
                                                bit any_src = 0, bit any_tag = 0, bit any_ctx = 0);
    // Called from hundreds of places in the bench; inlining it bloats the bench's build.
    /* verilator no_inline_task */
    logic [IN_W-1:0] word;
    word = '0;
    word[IN_KIND] = post;
    word[IN_ANY_SOURCE] = any_src;
    word[IN_ANY_TAG] = any_tag;
    word[IN_ANY_CONTEXT] = any_ctx;
    word[IN_CTX_LO +: CTX_W] = ctx;
    word[IN_SRC_LO +: SRC_W] = src;
    word[IN_TAG_LO +: TAG_W] = tag;
    word[IN_REC_LO +: REC_W] = record;
    return word;
  endfunction

  function automatic string describe(completion_t c);
    return $sformatf("status %0d kind %0d bcast %0d engine %0d cause %0d ctx %03h src %05h tag %08h msg %07h recv %07h seq %0d",
                     c.status, c.kind, c.broadcast, c.engine, c.cause, c.ctx, c.src, c.tag,
                     c.msg_rec, c.recv_rec, c.sequence_number);
  endfunction

  // Field-by-field comparison; empty when equal
  function automatic string compare(completion_t expected, completion_t actual);
    string text;
    text = "";
    if (expected.status !== actual.status) text = {text, $sformatf(" status %0d/%0d", expected.status, actual.status)};
    if (expected.kind !== actual.kind) text = {text, $sformatf(" kind %0d/%0d", expected.kind, actual.kind)};
    if (expected.broadcast !== actual.broadcast) text = {text, $sformatf(" broadcast %0d/%0d", expected.broadcast, actual.broadcast)};
    if (expected.engine !== actual.engine) text = {text, $sformatf(" engine %0d/%0d", expected.engine, actual.engine)};
    if (expected.cause !== actual.cause) text = {text, $sformatf(" cause %0d/%0d", expected.cause, actual.cause)};
    if (expected.ctx !== actual.ctx) text = {text, $sformatf(" ctx %03h/%03h", expected.ctx, actual.ctx)};
    if (expected.src !== actual.src) text = {text, $sformatf(" src %05h/%05h", expected.src, actual.src)};
    if (expected.tag !== actual.tag) text = {text, $sformatf(" tag %08h/%08h", expected.tag, actual.tag)};
    if (expected.msg_rec !== actual.msg_rec) text = {text, $sformatf(" msg_rec %07h/%07h", expected.msg_rec, actual.msg_rec)};
    if (expected.recv_rec !== actual.recv_rec) text = {text, $sformatf(" recv_rec %07h/%07h", expected.recv_rec, actual.recv_rec)};
    if (expected.sequence_number !== actual.sequence_number) text = {text, $sformatf(" sequence_number %0d/%0d", expected.sequence_number, actual.sequence_number)};
    return text;
  endfunction

  class tmu_model;

    entry_t posted[$];
    entry_t unexpected[$];
    logic [1:0] table_engine[1 << CTX_W];
    bit table_software[1 << CTX_W];
    bit block_software;
    bit context_software;
    bit bid_live[LIST_ENTRIES];
    longint bid_freed_cycle[LIST_ENTRIES];
    longint order_count;
    logic [1:0] quarter;
    bit quarter_known;
    removal_t removals[$];
    int coverage[string];

    function new();
      reset();
    endfunction

    function tmu_model copy();
      tmu_model twin = new this;
      return twin;
    endfunction

    function void reset();
      posted.delete();
      unexpected.delete();
      removals.delete();
      for (int c = 0; c < (1 << CTX_W); c++) begin
        table_engine[c] = home_engine(CTX_W'(c));
        table_software[c] = 0;
      end
      for (int b = 0; b < LIST_ENTRIES; b++) begin
        bid_live[b] = 0;
        bid_freed_cycle[b] = -1000;
      end
      block_software = 0;
      context_software = 0;
      order_count = 0;
      quarter_known = 0;
    endfunction

    function void hit(string name);
      if (coverage.exists(name)) coverage[name]++;
      else coverage[name] = 1;
    endfunction

    // occupancy

    function int posted_count(int engine);
      int count = 0;
      foreach (posted[i]) if (posted[i].any_ctx || table_engine[posted[i].ctx] == engine) count++;
      return count;
    endfunction

    function int unexpected_count(int engine);
      int count = 0;
      foreach (unexpected[i]) if (table_engine[unexpected[i].ctx] == engine) count++;
      return count;
    endfunction

    function int context_posted(logic [CTX_W-1:0] ctx);
      int count = 0;
      foreach (posted[i]) if (!posted[i].any_ctx && posted[i].ctx == ctx) count++;
      return count;
    endfunction

    function int context_unexpected(logic [CTX_W-1:0] ctx);
      int count = 0;
      foreach (unexpected[i]) if (unexpected[i].ctx == ctx) count++;
      return count;
    endfunction

    function int live_broadcasts();
      int count = 0;
      foreach (bid_live[b]) if (bid_live[b]) count++;
      return count;
    endfunction

    function int broadcast_index(int bid);
      foreach (posted[i]) if (posted[i].any_ctx && posted[i].bid == bid) return i;
      return -1;
    endfunction

    // contexts by engine, for the bench's generators

    function logic [CTX_W-1:0] context_in(int engine, int rank);
      int seen = 0;
      for (int c = 0; c < (1 << CTX_W); c++) begin
        if (table_engine[c] == engine && !table_software[c]) begin
          if (seen == rank) return CTX_W'(c);
          seen++;
        end
      end
      return '0;
    endfunction

    function logic [CTX_W-1:0] random_context_in(int engine);
      logic [CTX_W-1:0] ctx;
      do ctx = CTX_W'($urandom); while (table_engine[ctx] != engine || table_software[ctx]);
      return ctx;
    endfunction

    // matching rules

    static function bit receive_matches(entry_t receive, logic [CTX_W-1:0] ctx, logic [SRC_W-1:0] src,
                                        logic [TAG_W-1:0] tag);
      return (receive.any_ctx || receive.ctx == ctx) && (receive.any_src || receive.src == src) &&
             (receive.any_tag || receive.tag == tag);
    endfunction

    static function bit message_matches(entry_t message, entry_t post);
      return (post.any_ctx || post.ctx == message.ctx) && (post.any_src || post.src == message.src) &&
             (post.any_tag || post.tag == message.tag);
    endfunction

    function int oldest_receive(logic [CTX_W-1:0] ctx, logic [SRC_W-1:0] src, logic [TAG_W-1:0] tag);
      foreach (posted[i]) if (receive_matches(posted[i], ctx, src, tag)) return i;
      return -1;
    endfunction

    function int oldest_message(entry_t post, int engine);
      foreach (unexpected[i])
        if ((engine < 0 || table_engine[unexpected[i].ctx] == engine) && message_matches(unexpected[i], post))
          return i;
      return -1;
    endfunction

    // Entries become stale when the counter has entered the second quarter after their own.
    function void advance_quarter(logic [1:0] next);
      if (!quarter_known) begin
        quarter = next;
        quarter_known = 1;
        return;
      end
      while (quarter != next) begin
        quarter = quarter + 2'd1;
        foreach (posted[i]) if (posted[i].quarter == quarter - 2'd2) posted[i].stale = 1;
        foreach (unexpected[i]) if (unexpected[i].quarter == quarter - 2'd2) unexpected[i].stale = 1;
        hit("epoch_quarter_crossed");
      end
    endfunction

    function void remember_removal(entry_t entry, bit is_posted, longint cycle);
      removals.push_back('{entry, is_posted, cycle});
      while (removals.size() > 8) void'(removals.pop_front());
    endfunction

    function void free_bid(int bid, longint cycle);
      bid_live[bid] = 0;
      bid_freed_cycle[bid] = cycle;
    endfunction

    // Cases that back-to-back forwarding must get right
    function void note_recent(operation_t op, entry_t self);
      foreach (removals[i]) begin
        longint distance = op.cycle - removals[i].cycle;
        bit would_match;
        if (distance < 1 || distance > 3) continue;
        if (self.any_ctx) continue;
        if (removals[i].posted) would_match = !op.word[IN_KIND] && receive_matches(removals[i].entry, self.ctx, self.src, self.tag);
        else would_match = op.word[IN_KIND] && message_matches(removals[i].entry, self);
        if (would_match) begin
          hit($sformatf("forward_masked_d%0d", distance));
          if (removals[i].entry.any_ctx) hit("copy_taken_recently");
        end
      end
    endfunction

    function void note_match(operation_t op, entry_t taken, bit header);
      longint distance = op.cycle - taken.cycle;
      if (distance >= 1 && distance <= 3 && !taken.any_ctx)
        hit($sformatf("forward_%s_d%0d", header ? "post_header" : "header_post", distance));
    endfunction

    // One operation in acceptance order. With have_actual, free choices follow the completion seen.
    function string execute(operation_t op, bit have_actual, completion_t actual, output completion_t expected);
      entry_t self;
      bit is_post;
      int engine;
      int index;
      string difference;

      is_post = op.word[IN_KIND];
      self.ctx = op.word[IN_CTX_LO +: CTX_W];
      self.src = op.word[IN_SRC_LO +: SRC_W];
      self.tag = op.word[IN_TAG_LO +: TAG_W];
      self.record = op.word[IN_REC_LO +: REC_W];
      self.any_src = is_post && op.word[IN_ANY_SOURCE];
      self.any_tag = is_post && op.word[IN_ANY_TAG];
      self.any_ctx = is_post && op.word[IN_ANY_CONTEXT];
      self.bid = -1;
      self.order = order_count++;
      self.quarter = op.epoch[EPOCH_W-1 -: 2];
      self.stale = 0;
      self.cycle = op.cycle;
      advance_quarter(self.quarter);
      note_recent(op, self);
      engine = self.any_ctx ? 0 : table_engine[self.ctx];

      // defaults: the operation's own key and record
      expected.status = STATUS_QUEUED;
      expected.kind = is_post;
      expected.broadcast = self.any_ctx;
      expected.engine = 2'(engine);
      expected.cause = CAUSE_NONE;
      expected.ctx = self.ctx;
      expected.src = self.src;
      expected.tag = self.tag;
      expected.msg_rec = is_post ? '0 : self.record;
      expected.recv_rec = is_post ? self.record : '0;
      expected.sequence_number = op.sequence_number;

      // software modes
      if (block_software) begin
        expected.status = STATUS_OVERFLOW;
        expected.cause = CAUSE_BLOCK_SOFTWARE;
        hit("overflow_block_software");
      end else if (self.any_ctx && context_software) begin
        // a marked context's messages may already be with software
        expected.status = STATUS_OVERFLOW;
        expected.cause = CAUSE_BLOCK_SOFTWARE;
        block_software = 1;
        hit("broadcast_overflow_context_software");
      end else if (!is_post) begin

        // header
        index = oldest_receive(self.ctx, self.src, self.tag);
        if (index >= 0) begin
          entry_t receive = posted[index];
          posted.delete(index);
          expected.status = STATUS_MATCHED;
          expected.broadcast = receive.any_ctx;
          expected.recv_rec = receive.record;
          remember_removal(receive, 1, op.cycle);
          note_match(op, receive, 1);
          if (receive.any_ctx) begin
            free_bid(receive.bid, op.cycle);
            hit("header_took_broadcast");
          end else begin
            hit("header_matched");
          end
        end else if (table_software[self.ctx]) begin
          // software mode of a context turns only its inserts into overflows
          expected.status = STATUS_OVERFLOW;
          expected.cause = CAUSE_CONTEXT_SOFTWARE;
          hit("overflow_context_software");
        end else if (unexpected_count(engine) >= LIST_ENTRIES) begin
          expected.status = STATUS_OVERFLOW;
          expected.cause = CAUSE_LIST_FULL;
          table_software[self.ctx] = 1;
          context_software = 1;
          hit("overflow_unexpected_full");
        end else begin
          unexpected.push_back(self);
          hit("header_queued");
        end

      end else if (!self.any_ctx) begin

        // post of one context
        index = oldest_message(self, engine);
        if (index >= 0) begin
          entry_t message = unexpected[index];
          unexpected.delete(index);
          expected.status = STATUS_MATCHED;
          expected.src = message.src;
          expected.tag = message.tag;
          expected.msg_rec = message.record;
          remember_removal(message, 0, op.cycle);
          note_match(op, message, 0);
          hit(self.any_src || self.any_tag ? "post_matched_wildcard" : "post_matched");
        end else if (table_software[self.ctx]) begin
          expected.status = STATUS_OVERFLOW;
          expected.cause = CAUSE_CONTEXT_SOFTWARE;
          hit("overflow_context_software");
        end else if (posted_count(engine) >= LIST_ENTRIES) begin
          expected.status = STATUS_OVERFLOW;
          expected.cause = CAUSE_LIST_FULL;
          table_software[self.ctx] = 1;
          context_software = 1;
          hit("overflow_posted_full");
          if (live_broadcasts() > 0) hit("overflow_posted_full_with_copies");
        end else begin
          posted.push_back(self);
          hit("post_queued");
        end

      end else begin

        // broadcast post: the oldest match of each engine competes
        int candidates[$];
        int allowed[$];
        int oldest;
        for (int e = 0; e < ENGINES; e++) begin
          index = oldest_message(self, e);
          if (index >= 0) candidates.push_back(index);
        end
        if (candidates.size() > 0) begin
          foreach (candidates[i]) if (unexpected[candidates[i]].stale) allowed.push_back(candidates[i]);
          oldest = candidates[0];
          foreach (candidates[i]) if (unexpected[candidates[i]].order < unexpected[oldest].order) oldest = candidates[i];
          if (allowed.size() == 0) allowed.push_back(oldest);
          else if (allowed.size() < candidates.size()) hit("broadcast_stale_before_fresh");
          if (allowed.size() > 1) hit("broadcast_stale_free_order");
          index = allowed[0];
          foreach (allowed[i]) if (unexpected[allowed[i]].order < unexpected[index].order) index = allowed[i];
          if (have_actual) begin
            foreach (allowed[i]) begin
              entry_t message = unexpected[allowed[i]];
              if (actual.engine == table_engine[message.ctx] && actual.ctx == message.ctx &&
                  actual.src == message.src && actual.tag == message.tag && actual.msg_rec == message.record)
                index = allowed[i];
            end
          end
          begin
            entry_t message = unexpected[index];
            unexpected.delete(index);
            expected.status = STATUS_MATCHED;
            expected.engine = table_engine[message.ctx];
            expected.ctx = message.ctx;
            expected.src = message.src;
            expected.tag = message.tag;
            expected.msg_rec = message.record;
            remember_removal(message, 0, op.cycle);
            hit("broadcast_matched");
            if (candidates.size() > 1) hit("broadcast_matched_among_engines");
          end
        end else begin
          bit room = 1;
          int free_bid_count = LIST_ENTRIES - live_broadcasts();
          for (int e = 0; e < ENGINES; e++) if (posted_count(e) >= LIST_ENTRIES) room = 0;
          if (room && free_bid_count > 0) begin
            int bid = -1;
            for (int b = 0; b < LIST_ENTRIES; b++) if (!bid_live[b] && bid < 0) bid = b;
            if (have_actual && int'(actual.ctx) < LIST_ENTRIES && !bid_live[int'(actual.ctx)]) bid = int'(actual.ctx);
            if (op.cycle - bid_freed_cycle[bid] <= 8) hit("broadcast_reused_returning_id");
            self.bid = bid;
            bid_live[bid] = 1;
            posted.push_back(self);
            expected.ctx = CTX_W'(bid);
            hit("broadcast_stored");
          end else begin
            expected.status = STATUS_OVERFLOW;
            expected.cause = CAUSE_BLOCK_SOFTWARE;
            block_software = 1;
            if (!room) hit("broadcast_overflow_engine_full");
            if (free_bid_count == 0) hit("broadcast_overflow_no_id");
          end
        end
      end

      if (expected.status == STATUS_OVERFLOW) expected.broadcast = self.any_ctx;
      if (!have_actual) return "";
      difference = compare(expected, actual);
      return difference;
    endfunction

    // register writes

    function int claim(int bid, longint cycle);
      int index;
      if (bid >= LIST_ENTRIES || !bid_live[bid]) begin
        hit("claim_lost");
        return 2;
      end
      index = broadcast_index(bid);
      remember_removal(posted[index], 1, cycle);
      posted.delete(index);
      free_bid(bid, cycle);
      hit("claim_claimed");
      return 1;
    endfunction

    function int migrate(logic [CTX_W-1:0] ctx, int destination);
      int source = table_engine[ctx];
      if (table_software[ctx] || block_software || destination == source) begin
        hit("migrate_rejected");
        if (block_software) hit("migrate_rejected_block_software");
        return 3;
      end
      if (LIST_ENTRIES - posted_count(destination) < context_posted(ctx) ||
          LIST_ENTRIES - unexpected_count(destination) < context_unexpected(ctx)) begin
        hit("migrate_no_room");
        return 2;
      end
      table_engine[ctx] = 2'(destination);
      hit("migrate_done");
      if (context_posted(ctx) + context_unexpected(ctx) > 0) hit("migrate_with_entries");
      if (live_broadcasts() > 0 && context_posted(ctx) > 0) hit("migrate_past_copies");
      return 1;
    endfunction

    function void write_status(logic [31:0] data, logic [3:0] strobe);
      if (strobe[0] && data[0]) block_software = 0;
      if (strobe[0] && data[1]) context_software = 0;
    endfunction

    function void write_context(logic [CTX_W-1:0] ctx, logic [31:0] data, logic [3:0] strobe);
      if (!strobe[0]) return;
      if (table_software[ctx] && !data[TABLE_SOFTWARE]) hit("context_mark_cleared");
      table_engine[ctx] = data[TABLE_ENGINE_LO +: 2];
      table_software[ctx] = data[TABLE_SOFTWARE];
    endfunction

  endclass

endpackage
