// Claim arbiter and broadcast id pool. A claim is granted only when its
// header carries the oldest unresolved epoch of the block (every engine's
// prog_epoch, the operation on op_*, the input stages and a waiting software
// claim). That minimum is found in a stage of its own and registered, and
// claims and the pending broadcast post are compared against it for equality
// in the next cycle. The grant kills the copy in every engine in the same
// cycle and the id goes back to the pool two cycles later. A broadcast post
// is decided once all four engines have reported its search, it holds the
// oldest epoch and no kill is in flight.
module tmu_top_arbiter
  import tmu_pkg::*;
#(
  // Unresolved operations and a waiting software claim lie within 256
  // epochs of one another (128 slots either side), so 9 bits order them.
  parameter int NEAR_W = 9
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // claims and reports
  input  logic [ENGINES-1:0]         clm_valid,
  input  logic [ENGINES-1:0]         clm_report,
  input  logic [ENGINES-1:0]         clm_hit,
  input  logic [ENGINES-1:0]         clm_room,
  input  logic [ENGINES*BID_W-1:0]   clm_bid,
  input  logic [ENGINES*EPOCH_W-1:0] clm_post_epoch,
  input  logic [ENGINES*EPOCH_W-1:0] clm_epoch,
  input  logic [ENGINES-1:0]         clm_stale,

  // answers and kills
  output logic [ENGINES-1:0]         gnt_valid,
  output logic [ENGINES*3-1:0]       gnt_answer,
  output logic [ENGINES*BID_W-1:0]   gnt_bid,
  output logic                       gnt_software,
  output logic                       gnt_kill,
  output logic [BID_W-1:0]           gnt_kill_bid,

  // unresolved operations
  input  logic [ENGINES-1:0]         prog_valid,
  input  logic [ENGINES*EPOCH_W-1:0] prog_epoch,
  output logic [ENGINES-1:0]         prog_oldest,
  input  logic                       sent_valid,
  input  logic [NEAR_W-1:0]          sent_epoch,
  input  logic [2:0]                 front_valid,
  input  logic [3*EPOCH_W-1:0]       front_epoch,

  // broadcast posts
  input  logic                       broadcast_sent,
  input  logic [EPOCH_W-1:0]         broadcast_epoch,
  input  logic                       block_software,
  input  logic                       context_marked,
  output logic                       broadcast_decided,
  output logic                       block_software_set,
  output logic                       idle,

  // oldest unresolved epoch, for the order of register commands
  output logic                       unresolved_valid,
  output logic [NEAR_W-1:0]          unresolved_epoch,

  // software claim
  input  logic                       claim_start,
  input  logic [BID_W-1:0]           claim_bid,
  input  logic                       claim_slot,
  input  logic [NEAR_W-1:0]          claim_epoch,
  output logic                       claim_busy,
  output logic                       claim_done,
  output logic                       claim_claimed
);

  localparam int IDS = LIST_ENTRIES;

  // Unsigned a < b as a prefix tree over 32 padded bits, so that the
  // compare stays at five levels instead of a borrow chain.
  function automatic logic less(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] below;
    logic [31:0] same;
    below = ~a & b;
    same = ~(a ^ b);
    for (int width = 1; width < 32; width *= 2) begin
      for (int i = 0; i + width < 32; i += 2 * width) begin
        below[i] = below[i + width] | (same[i + width] & below[i]);
        same[i] = same[i + width] & same[i];
      end
    end
    return below[0];
  endfunction

  // a before b modulo 2^24, the sign of a - b
  function automatic logic older(input logic [EPOCH_W-1:0] a, input logic [EPOCH_W-1:0] b);
    return a[EPOCH_W-1] ^ b[EPOCH_W-1] ^ less(32'(a[EPOCH_W-2:0]), 32'(b[EPOCH_W-2:0]));
  endfunction

  function automatic logic older_near(input logic [NEAR_W-1:0] a, input logic [NEAR_W-1:0] b);
    return a[NEAR_W-1] ^ b[NEAR_W-1] ^ less(32'(a[NEAR_W-2:0]), 32'(b[NEAR_W-2:0]));
  endfunction

  // id pool
  logic [IDS-1:0]     live;
  logic [IDS-1:0]     killing;
  logic [IDS-1:0]     alive;
  logic [IDS-1:0]     returning_second;
  logic [EPOCH_W-1:0] post_epoch [IDS];
  logic [IDS-1:0]     free;
  logic [BID_W-1:0]   free_bid;
  logic               any_free;
  logic               any_returning;

  // The pool applies a kill from the gnt_kill register, one cycle after the
  // grant, to keep the grant decision out of the pool update. Lookups in
  // that cycle see the id through the alive mask, so a claim on it is lost.
  always_comb begin
    for (int i = 0; i < IDS; i++) begin
      killing[i] = gnt_kill && gnt_kill_bid == BID_W'(i);
    end
  end

  assign alive = live & ~killing;
  assign free = ~live & ~killing & ~returning_second;
  assign any_free = |free;
  assign any_returning = gnt_kill || |returning_second;

  always_comb begin
    free_bid = '0;
    for (int i = IDS - 1; i >= 0; i--) begin
      if (free[i]) begin
        free_bid = BID_W'(i);
      end
    end
  end

  // software claim
  logic               software_pending;
  logic [BID_W-1:0]   software_bid;
  logic [NEAR_W-1:0]  software_epoch;
  logic               software_turn;
  logic               software_grant;

  // oldest unresolved epoch
  localparam int SOURCES = ENGINES + 5;

  logic [SOURCES-1:0] source_valid;
  logic [NEAR_W-1:0]  source_epoch [SOURCES];
  logic [SOURCES-1:0] source_oldest;
  logic [NEAR_W-1:0]  least_epoch;
  logic               oldest_valid;
  logic [NEAR_W-1:0]  oldest_epoch;

  always_comb begin
    for (int j = 0; j < ENGINES; j++) begin
      source_valid[j] = prog_valid[j];
      source_epoch[j] = prog_epoch[j*EPOCH_W +: NEAR_W];
    end
    source_valid[ENGINES] = sent_valid;
    source_epoch[ENGINES] = sent_epoch;
    for (int j = 0; j < 3; j++) begin
      source_valid[ENGINES+1+j] = front_valid[j];
      source_epoch[ENGINES+1+j] = front_epoch[j*EPOCH_W +: NEAR_W];
    end
    source_valid[ENGINES+4] = software_pending;
    source_epoch[ENGINES+4] = software_epoch;
  end

  // Every pair is compared at once, and equal epochs (a broadcast post in
  // all four engines) are all marked oldest.
  always_comb begin
    least_epoch = '0;
    for (int i = 0; i < SOURCES; i++) begin
      source_oldest[i] = source_valid[i];
      for (int j = 0; j < SOURCES; j++) begin
        if (j != i && source_valid[j] && older_near(source_epoch[j], source_epoch[i])) begin
          source_oldest[i] = 1'b0;
        end
      end
      least_epoch = least_epoch | (source_oldest[i] ? source_epoch[i] : '0);
    end
  end

  // The oldest unresolved epoch never moves back, because every new
  // operation is younger than all unresolved ones. The registered minimum
  // is therefore never younger than the true one, and an operation that
  // holds it is still the oldest, since it has not been resolved. An
  // operation that became oldest in this cycle waits one more cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_valid <= 1'b0;
    end else begin
      oldest_valid <= |source_valid;
    end
  end

  always_ff @(posedge clk) begin
    oldest_epoch <= least_epoch;
  end

  assign unresolved_valid = oldest_valid;
  assign unresolved_epoch = oldest_epoch;

  assign software_turn = software_pending && oldest_valid && software_epoch == oldest_epoch;

  // Once the block is in software mode, software holds every broadcast
  // receive, so a later claim finds nothing live.
  assign software_grant = software_turn && alive[software_bid] && !block_software;

  // hardware claims
  logic [ENGINES-1:0] claim;
  logic [ENGINES-1:0] claim_live;
  logic [ENGINES-1:0] claim_oldest;
  logic [ENGINES-1:0] claim_same_post;
  logic [ENGINES-1:0] claim_grant;
  logic [ENGINES-1:0] claim_lost;

  // The claim's post epoch is compared with every stored one while its id
  // is decoded, and the id then picks one result bit. A lookup followed by
  // one compare was the longest path of the block after placement.
  for (genvar k = 0; k < ENGINES; k++) begin : g_claim
    logic [BID_W-1:0]   bid;
    logic [IDS-1:0]     select;
    logic [IDS-1:0]     same;

    assign bid = clm_bid[k*BID_W +: BID_W];

    always_comb begin
      for (int i = 0; i < IDS; i++) begin
        select[i] = bid == BID_W'(i);
        same[i] = post_epoch[i] == clm_post_epoch[k*EPOCH_W +: EPOCH_W];
      end
    end

    assign claim[k] = clm_valid[k] && !clm_report[k];
    assign claim_live[k] = |(select & alive);
    assign claim_oldest[k] = oldest_valid && clm_epoch[k*EPOCH_W +: NEAR_W] == oldest_epoch;
    assign claim_same_post[k] = |(select & same);
    assign claim_grant[k] = claim[k] && claim_oldest[k] && claim_live[k] && claim_same_post[k];
    assign claim_lost[k] = claim[k] && (!claim_live[k] || (claim_oldest[k] && !claim_same_post[k]));
  end

  logic             kill;
  logic [BID_W-1:0] kill_bid;

  // The id is taken from the claim at the oldest epoch whether or not it is
  // granted, because gnt_kill_bid counts only with gnt_kill. This keeps the
  // post epoch compare out of the id path.
  always_comb begin
    kill = software_grant;
    kill_bid = software_turn ? software_bid : '0;
    for (int k = 0; k < ENGINES; k++) begin
      kill = kill | claim_grant[k];
      kill_bid = kill_bid | (claim[k] && claim_oldest[k] ? clm_bid[k*BID_W +: BID_W] : '0);
    end
  end

  // broadcast reports
  logic                       broadcast_pending;
  logic [EPOCH_W-1:0]         pending_epoch;
  logic [ENGINES-1:0]         reported;
  logic [ENGINES-1:0]         report_hit;
  logic [ENGINES-1:0]         report_room;
  logic [ENGINES-1:0]         report_stale;
  logic [EPOCH_W-1:0]         report_epoch [ENGINES];
  logic [ENGINES-1:0]         now_reported;
  logic [ENGINES-1:0]         now_hit;
  logic [ENGINES-1:0]         now_room;
  logic [ENGINES-1:0]         now_stale;
  logic [EPOCH_W-1:0]         now_epoch [ENGINES];
  logic [ENGINES-1:0]         incoming;

  for (genvar k = 0; k < ENGINES; k++) begin : g_report
    assign incoming[k] = clm_valid[k] && clm_report[k];
    assign now_reported[k] = reported[k] || incoming[k];
    assign now_hit[k] = incoming[k] ? clm_hit[k] : report_hit[k];
    assign now_room[k] = incoming[k] ? clm_room[k] : report_room[k];
    assign now_stale[k] = incoming[k] ? clm_stale[k] : report_stale[k];
    assign now_epoch[k] = incoming[k] ? clm_epoch[k*EPOCH_W +: EPOCH_W] : report_epoch[k];

    always_ff @(posedge clk) begin
      if (incoming[k]) begin
        report_hit[k] <= clm_hit[k];
        report_room[k] <= clm_room[k];
        report_stale[k] <= clm_stale[k];
        report_epoch[k] <= clm_epoch[k*EPOCH_W +: EPOCH_W];
      end
    end
  end

  // oldest hit: stale before fresh, then epoch, then the lower engine
  // Two stale hits go to the lower engine without an epoch compare. Stale
  // epochs can lie more than half the range apart, where the compare is not
  // transitive, and three hits could then each lose to another.
  logic [ENGINES-1:0] winner;
  logic [ENGINES-1:0] beats [ENGINES];

  always_comb begin
    for (int i = 0; i < ENGINES; i++) begin
      beats[i] = '0;
    end
    for (int i = 0; i < ENGINES; i++) begin
      for (int j = 0; j < ENGINES; j++) begin
        if (j > i) begin
          if (now_stale[i] != now_stale[j]) begin
            beats[i][j] = now_stale[i];
          end else if (now_stale[i]) begin
            beats[i][j] = 1'b1;
          end else begin
            beats[i][j] = !older(now_epoch[j], now_epoch[i]);
          end
          beats[j][i] = !beats[i][j];
        end
      end
    end
    for (int i = 0; i < ENGINES; i++) begin
      winner[i] = now_hit[i];
      for (int j = 0; j < ENGINES; j++) begin
        if (j != i && now_hit[j] && !beats[i][j]) begin
          winner[i] = 1'b0;
        end
      end
    end
  end

  // The post's own report is in prog_epoch too, and everything on op_* or in
  // front of dispatch is younger, because dispatch stops behind a broadcast
  // post. A hardware grant in this cycle needs a claim at the oldest epoch,
  // which is not the post's, so only kills of earlier cycles can be in flight.
  logic broadcast_oldest;

  assign broadcast_oldest = oldest_valid && pending_epoch[NEAR_W-1:0] == oldest_epoch;

  logic all_reported;
  logic any_hit;
  logic take_hit;
  logic all_room;
  logic store_allowed;
  logic store;
  logic decide;

  assign all_reported = broadcast_pending && &now_reported;
  assign any_hit = |now_hit;

  // While a context is marked, its messages may already be in software's
  // hands, so a broadcast post takes no hit and overflows instead.
  assign take_hit = any_hit && !context_marked;
  assign all_room = &now_room;
  assign store_allowed = all_room && !block_software && !context_marked;
  assign store = !take_hit && store_allowed && any_free;

  // Waiting for the kills also covers a post that finds no free id only
  // because ids are on their way back.
  assign decide = all_reported && broadcast_oldest && !any_returning;

  assign broadcast_decided = decide;
  assign block_software_set = decide && !take_hit && !store;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broadcast_pending <= 1'b0;
      reported <= '0;
    end else if (decide) begin
      broadcast_pending <= 1'b0;
      reported <= '0;
    end else begin
      if (broadcast_sent) begin
        broadcast_pending <= 1'b1;
      end
      reported <= now_reported;
    end
  end

  always_ff @(posedge clk) begin
    if (broadcast_sent) begin
      pending_epoch <= broadcast_epoch;
    end
  end

  // pool update
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
      returning_second <= '0;
    end else begin
      returning_second <= killing;
      live <= alive;
      if (decide && store) begin
        live[free_bid] <= 1'b1;
      end
    end
  end

  // post epochs, one clock gate per id
  for (genvar i = 0; i < IDS; i++) begin : g_post_epoch
    logic entry_clk;

    tmu_clock_gate u_gate (
      .clk     (clk),
      .enable  (decide && store && free_bid == BID_W'(i)),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [EPOCH_W-1:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= pending_epoch;
    end

    assign post_epoch[i] = entry;
  end

  // Each engine learns in the next cycle whether its report was the oldest
  // of the block, which a post waiting for room needs.
  logic [ENGINES-1:0] report_oldest;

  assign report_oldest = source_oldest[ENGINES-1:0];

  // answers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gnt_valid <= '0;
      gnt_software <= 1'b0;
      gnt_kill <= 1'b0;
      prog_oldest <= '0;
    end else begin
      gnt_valid <= claim | {ENGINES{decide}};
      gnt_software <= block_software_set;
      gnt_kill <= kill;
      prog_oldest <= report_oldest;
    end
  end

  always_ff @(posedge clk) begin
    gnt_kill_bid <= kill_bid;
    for (int k = 0; k < ENGINES; k++) begin
      gnt_bid[k*BID_W +: BID_W] <= free_bid;
      if (decide) begin
        if (take_hit) begin
          gnt_answer[k*3 +: 3] <= winner[k] ? ANSWER_WIN : ANSWER_LOSE;
        end else if (store) begin
          gnt_answer[k*3 +: 3] <= k == 0 ? ANSWER_STORE_WRITE : ANSWER_STORE;
        end else begin
          gnt_answer[k*3 +: 3] <= k == 0 ? ANSWER_OVERFLOW_WRITE : ANSWER_LOSE;
        end
      end else if (claim_lost[k]) begin
        gnt_answer[k*3 +: 3] <= ANSWER_LOST;
      end else if (claim_grant[k]) begin
        gnt_answer[k*3 +: 3] <= ANSWER_GRANT;
      end else begin
        gnt_answer[k*3 +: 3] <= ANSWER_RETRY;
      end
    end
  end

  // software claim state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      software_pending <= 1'b0;
      claim_done <= 1'b0;
      claim_claimed <= 1'b0;
    end else begin
      claim_done <= software_turn;
      claim_claimed <= software_grant;
      if (claim_slot) begin
        software_pending <= 1'b1;
      end else if (software_turn) begin
        software_pending <= 1'b0;
      end
    end
  end

  // The id is taken with the command, because the claim may wait for its
  // slot while the next register command replaces the write data.
  always_ff @(posedge clk) begin
    if (claim_start) begin
      software_bid <= claim_bid;
    end
    if (claim_slot) begin
      software_epoch <= claim_epoch;
    end
  end

  assign claim_busy = software_pending;
  assign idle = !broadcast_pending && !software_pending && !any_returning;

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

  // at most one grant a cycle
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) $onehot0({claim_grant, software_grant}));

  // registered minimum never younger than a live report
  for (genvar i = 0; i < SOURCES; i++) begin : g_oldest_check
    assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      oldest_valid && source_valid[i] |-> !older_near(source_epoch[i], oldest_epoch));
  end

endmodule
