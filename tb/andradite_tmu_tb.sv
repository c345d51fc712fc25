`timescale 1ns/1ps
// Self-checking top-level bench; the run is chosen by +test=NAME
module andradite_tmu_tb;

  import tmu_pkg::*;
  import tmu_model_pkg::*;
  import tmu_stimulus_pkg::*;

  localparam int SWEEP_CYCLES = 2048;
  localparam int RESET_CYCLES = 8;
  localparam int LATENCY_LIMIT = 14;
  localparam int CLAIM_ROUND_TRIP_LIMIT = 3;
  localparam int SELECT_TO_RESULT_CYCLES = 3;
  localparam int OUTSTANDING_LIMIT = 128;

  // clocks

  realtime period = 1.12;
  logic clk = 0;
  logic scan_clk = 0;
  bit scan_clock_running = 0;
  longint cycle = 0;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) period = text.atoreal();
    forever #(period / 2.0) clk = ~clk;
  end

  always begin
    #2.5;
    if (scan_clock_running || scan_clk) scan_clk = ~scan_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // design

  logic rst_n = 0;
  logic axi_rst_n = 0;
  wire axi_phase;
  wire in_valid;
  wire in_ready;
  wire [IN_W-1:0] in_data;
  wire cpl_valid;
  wire cpl_ready;
  wire [CPL_W-1:0] cpl_data;
  wire [BUS_W-1:0] bus_in;
  wire [BUS_W-1:0] bus_out;
  wire s_axi_awvalid;
  wire s_axi_awready;
  wire [15:0] s_axi_awaddr;
  wire s_axi_wvalid;
  wire s_axi_wready;
  wire [31:0] s_axi_wdata;
  wire [3:0] s_axi_wstrb;
  wire s_axi_bvalid;
  wire s_axi_bready;
  wire [1:0] s_axi_bresp;
  wire s_axi_arvalid;
  wire s_axi_arready;
  wire [15:0] s_axi_araddr;
  wire s_axi_rvalid;
  wire s_axi_rready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire [SCAN_CHAINS-1:0] scan_out;
  wire tck;
  wire tms;
  wire tdi;
  wire tdo;
  wire trst_n;

  andradite_tmu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .axi_phase     (axi_phase),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data),
    .bus_in        (bus_in),
    .bus_out       (bus_out),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n)
  );

  // drivers and monitors

  tmu_in_driver u_in (
    .clk      (clk),
    .cycle    (cycle),
    .in_valid (in_valid),
    .in_data  (in_data),
    .in_ready (in_ready)
  );

  tmu_cpl_monitor u_cpl (
    .clk        (clk),
    .cycle      (cycle),
    .core_reset (!rst_n),
    .cpl_valid  (cpl_valid),
    .cpl_data   (cpl_data),
    .cpl_ready  (cpl_ready)
  );

  tmu_bus_checker u_bus (
    .clk     (clk),
    .cycle   (cycle),
    .bus_in  (bus_in),
    .bus_out (bus_out)
  );

  tmu_axi_master u_axi (
    .clk           (clk),
    .cycle         (cycle),
    .axi_phase     (axi_phase),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  tmu_tap_driver u_tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .trst_n (trst_n),
    .tdo    (tdo)
  );

  // failures and coverage

  int failures = 0;
  bit verbose = $test$plusargs("verbose");
  int bench_coverage[string];
  string required[$];

  int failures_shown = 40;

  function automatic void fail(string text);
    failures++;
    if (failures <= failures_shown) $display("FAIL %s (cycle %0d)", text, cycle);
  endfunction

  function automatic void note_case(string name);
    if (bench_coverage.exists(name)) bench_coverage[name]++;
    else bench_coverage[name] = 1;
  endfunction

  function automatic void expect_equal(string what, longint expected, longint actual);
    if (expected != actual) fail($sformatf("%s: expected %0h, got %0h", what, expected, actual));
  endfunction

  // Scoreboard
  // Register writes that change outcomes are kept as actions with the window in which
  // their order against operations is free.

  typedef enum int {ACTION_STATUS, ACTION_CONTEXT, ACTION_CLAIM, ACTION_MIGRATE} action_kind_t;

  typedef struct {
    int id;
    action_kind_t kind;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [CTX_W-1:0] ctx;
    int request;
    longint end_cycle;
    bit responded;
  } action_t;

  tmu_model model = new();
  operation_t inflight[$];
  action_t actions[$];
  int action_result[int];
  int action_count = 0;
  int unsigned next_sequence = 0;
  logic [EPOCH_W-1:0] next_epoch = 0;
  logic [CTX_W-1:0] ctx_index = 0;
  int bid_of_record[int];

  // Completions by the operation's own record, for directed cases
  typedef struct {
    completion_t completion;
    longint accepted;
  } outcome_t;

  outcome_t outcomes[int];

  int core_reset_edges = 0;
  longint since_release = 0;
  longint accepted_total = 0;
  longint taken_total = 0;
  longint taken_matched = 0;
  longint taken_queued = 0;
  longint taken_overflowed = 0;
  int latency_max = 0;
  int latency_last = 0;
  bit latency_watch = 0;

  // Claim round trip
  // The bench sees only the block's ports, so the round trip is derived from
  // a header that takes a broadcast copy while no other operation and no
  // register command is in the block. Its claim is registered at the engine
  // boundary in cycle 6, where a plain header selects its match, and the grant
  // is applied in the cycle in which the engine registers the header's result,
  // cycle 8 for a plain header. A round trip of three cycles therefore costs
  // nothing against a plain header, and each cycle more delays the completion
  // by one. Contended claims are not judged here.
  longint alone_from[int unsigned];
  int plain_latency = -1;
  int claim_trip_max = 0;
  int alone_claims[ENGINES];
  bit streaming = 0;
  bit core_flushed = 0;

  function automatic int apply_action(tmu_model target, action_t action);
    case (action.kind)
      ACTION_STATUS: target.write_status(action.data, action.strobe);
      ACTION_CONTEXT: target.write_context(action.ctx, action.data, action.strobe);
      ACTION_CLAIM: return target.claim(int'(action.data[BID_W-1:0]), action.end_cycle);
      ACTION_MIGRATE: return target.migrate(action.data[CTX_W-1:0], int'(action.data[17:16]));
      default: ;
    endcase
    return 0;
  endfunction

  function automatic void commit_actions(int count);
    repeat (count) begin
      action_t action = actions.pop_front();
      action_result[action.id] = apply_action(model, action);
    end
  endfunction

  function automatic void score(logic [CPL_W-1:0] data, longint first_cycle);
    completion_t actual;
    completion_t expected;
    operation_t op;
    int must;
    int may;
    string difference;
    string first_difference;
    tmu_model chosen;

    actual = unpack_completion(data);
    taken_total++;
    case (actual.status)
      STATUS_MATCHED: taken_matched++;
      STATUS_QUEUED: taken_queued++;
      STATUS_OVERFLOW: taken_overflowed++;
      default: ;
    endcase
    if (inflight.size() == 0) begin
      fail($sformatf("completion with no operation outstanding: %s", describe(actual)));
      return;
    end
    op = inflight.pop_front();
    latency_last = int'(first_cycle - op.cycle);
    if (latency_watch && latency_last > LATENCY_LIMIT)
      fail($sformatf("operation %0d took %0d cycles, over the limit of %0d", op.sequence_number, latency_last,
                     LATENCY_LIMIT));

    // how many pending actions must, and may, take their turn before this operation
    must = 0;
    may = 0;
    foreach (actions[i]) begin
      if (u_axi.started(actions[i].request) && u_axi.begin_cycles[actions[i].request] < op.cycle) may = i + 1;
      else break;
    end
    foreach (actions[i]) begin
      if (actions[i].responded && actions[i].end_cycle < op.cycle) must = i + 1;
      else break;
    end

    if (must == may) begin
      commit_actions(must);
      difference = model.execute(op, 1, actual, expected);
    end else begin
      first_difference = "";
      chosen = null;
      for (int count = must; count <= may && chosen == null; count++) begin
        tmu_model trial = model.copy();
        for (int i = 0; i < count; i++) void'(apply_action(trial, actions[i]));
        difference = trial.execute(op, 1, actual, expected);
        if (difference == "") begin
          chosen = trial;
          commit_actions(count);
          if (count > must) note_case("write_ordered_inside_window");
        end else if (count == must) begin
          first_difference = difference;
        end
      end
      if (chosen != null) begin
        model = chosen;
        difference = "";
      end else begin
        commit_actions(must);
        difference = model.execute(op, 1, actual, expected);
      end
    end

    if (difference != "")
      fail($sformatf("completion %0d (expected/actual):%s | got %s", op.sequence_number, difference, describe(actual)));
    if (verbose) $display("cycle %0d: op %h -> %s", cycle, op.word[95:0], describe(actual));
    outcomes[int'(op.word[IN_REC_LO +: REC_W])] = '{actual, op.cycle};

    // claim round trip
    if (alone_from.exists(op.sequence_number)) begin
      bit alone = alone_from[op.sequence_number] == action_count && inflight.size() == 0;
      bit header_result = actual.kind == 0 && actual.status != STATUS_OVERFLOW;
      alone_from.delete(op.sequence_number);
      if (alone && header_result && !actual.broadcast && (plain_latency < 0 || latency_last < plain_latency))
        plain_latency = latency_last;
      if (alone && header_result && actual.broadcast && actual.status == STATUS_MATCHED) begin
        if (plain_latency < 0) begin
          note_case("claim_alone_before_plain_header");
        end else begin
          int trip = SELECT_TO_RESULT_CYCLES + latency_last - plain_latency;
          claim_trip_max = trip > claim_trip_max ? trip : claim_trip_max;
          alone_claims[actual.engine]++;
          note_case("claim_alone");
          if (trip > CLAIM_ROUND_TRIP_LIMIT)
            fail($sformatf("completion %0d: claim round trip %0d cycles, over the limit of %0d", op.sequence_number,
                           trip, CLAIM_ROUND_TRIP_LIMIT));
        end
      end
    end
    if (actual.status == STATUS_QUEUED && actual.kind && actual.broadcast)
      bid_of_record[int'(actual.recv_rec)] = int'(actual.ctx);
  endfunction

  // The scoreboard runs on the falling edge, after both monitors have sampled.
  always @(negedge clk) begin
    while (u_in.accepted.size() > 0) begin
      acceptance_t record;
      operation_t op;
      record = u_in.accepted.pop_front();
      op.word = record.word;
      op.sequence_number = next_sequence++;
      op.epoch = next_epoch++;
      op.cycle = record.cycle;
      if (inflight.size() == 0 && actions.size() == 0) alone_from[op.sequence_number] = action_count;
      inflight.push_back(op);
      accepted_total++;
    end
    if (inflight.size() > OUTSTANDING_LIMIT)
      fail($sformatf("%0d operations accepted and not completed", inflight.size()));
    while (u_cpl.taken.size() > 0) begin
      taken_t taken;
      taken = u_cpl.taken.pop_front();
      score(taken.data, taken.first_cycle);
    end
    if (core_reset_edges >= 3 && !core_flushed) begin
      inflight.delete();
      alone_from.delete();
      actions.delete();
      model.reset();
      next_sequence = 0;
      next_epoch = 0;
      taken_total = 0;
      taken_matched = 0;
      taken_queued = 0;
      taken_overflowed = 0;
      core_flushed = 1;
    end
    if (rst_n) core_flushed = 0;
  end

  // Reset rules at the ports

  always @(posedge clk) begin
    if (!rst_n) begin
      if (core_reset_edges < 3) core_reset_edges++;
      since_release = 0;
    end else begin
      core_reset_edges = 0;
      since_release++;
    end
    if (core_reset_edges >= 3 && (in_ready || cpl_valid)) begin
      if (in_valid && in_ready) fail("operation accepted while the core is in reset");
      else if (cpl_valid && cpl_ready) fail("completion taken while the core is in reset");
      else fail("in_ready or cpl_valid high while the core is in reset");
    end
    if (rst_n && since_release <= SWEEP_CYCLES && in_ready) fail("in_ready high before the table sweep can have ended");
  end

  // axi_phase alternates once both resets have been released for a while

  longint quiet_edges = 0;
  logic phase_before;

  always @(posedge clk) begin
    if (rst_n && axi_rst_n) quiet_edges++;
    else quiet_edges = 0;
    if (quiet_edges > 16 && axi_phase === phase_before) fail("axi_phase did not alternate");
    phase_before = axi_phase;
  end

  // operation words

  tmu_stimulus stimulus = new();

  // Words leave the generator for the driver once per cycle
  always @(negedge clk) begin
    while (stimulus.outgoing.size() > 0) begin
      item_t item;
      item = stimulus.outgoing.pop_front();
      u_in.push(item.word, item.gap);
    end
  end

  function automatic int backlog();
    return stimulus.outgoing.size() + u_in.backlog();
  endfunction

  function automatic logic [IN_W-1:0] header(logic [CTX_W-1:0] ctx, logic [SRC_W-1:0] src, logic [TAG_W-1:0] tag);
    return stimulus.header(ctx, src, tag);
  endfunction

  function automatic logic [IN_W-1:0] post(logic [CTX_W-1:0] ctx, logic [SRC_W-1:0] src, logic [TAG_W-1:0] tag,
                                           bit any_src = 0, bit any_tag = 0);
    return stimulus.post(ctx, src, tag, any_src, any_tag);
  endfunction

  function automatic logic [IN_W-1:0] broadcast(logic [SRC_W-1:0] src, logic [TAG_W-1:0] tag, bit any_src = 1,
                                                bit any_tag = 0);
    return stimulus.broadcast(src, tag, any_src, any_tag);
  endfunction

  function automatic void send(logic [IN_W-1:0] word, int gap = 0);
    stimulus.send(word, gap);
  endfunction

  function automatic logic [CTX_W-1:0] context_in(int engine, int rank);
    return stimulus.plan.context_in(engine, rank);
  endfunction

  function automatic logic [CTX_W-1:0] random_context_in(int engine);
    return stimulus.plan.random_context_in(engine);
  endfunction

  function automatic int engine_of(logic [CTX_W-1:0] ctx);
    return int'(stimulus.plan.table_engine[ctx]);
  endfunction

  function automatic logic [TAG_W-1:0] new_tag();
    return stimulus.new_tag();
  endfunction

  // waiting

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Settling waits until every queued operation has completed, then applies the writes still pending.
  int settle_asked = 0;
  int settle_given = 0;
  int settle_waited = 0;
  int quiet_count = 0;

  always @(negedge clk) begin
    if (settle_given < settle_asked) begin
      if (backlog() == 0 && u_in.accepted.size() == 0 && inflight.size() == 0 && u_cpl.taken.size() == 0) begin
        quiet_count++;
      end else begin
        quiet_count = 0;
        settle_waited++;
      end
      if (settle_waited > 6000) begin
        fail($sformatf("%0d operations still waiting for completion, %0d not yet accepted", inflight.size(),
                       backlog()));
        u_in.withdraw();
        inflight.delete();
        settle_waited = 0;
      end
      if (quiet_count >= 2) begin
        foreach (actions[i]) if (!actions[i].responded) fail("a register write is still pending at settle");
        commit_actions(actions.size());
        stimulus.plan = model.copy();
        stimulus.plan_epoch = next_epoch;
        settle_given = settle_asked;
        settle_waited = 0;
        quiet_count = 0;
      end
    end
  end

  task automatic settle();
    int ticket = ++settle_asked;
    wait (settle_given >= ticket);
  endtask

  // register access

  task automatic read_register(logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    u_axi.read(address, data, response);
  endtask

  task automatic check_read(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = '1,
                            logic [1:0] expected_response = 2'd0);
    logic [31:0] data;
    logic [1:0] response;
    string difference;
    u_axi.read(address, data, response);
    difference = read_difference(address, data, response, expected, mask, expected_response);
    if (difference != "") fail(difference);
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                                logic [1:0] expected_response = 2'd0);
    logic [1:0] response;
    u_axi.write(address, data, strobe, response);
    if (response !== expected_response) fail(write_difference(address, response, expected_response));
    if (response == 2'd0) begin
      if (address == REG_CTX_INDEX) begin
        for (int b = 0; b < 2; b++) if (strobe[b]) ctx_index[b*8 +: 8] = data[b*8 +: 8];
      end
      if (address == REG_EPOCH) begin
        for (int b = 0; b < 3; b++) if (strobe[b]) next_epoch[b*8 +: 8] = data[b*8 +: 8];
        stimulus.plan_epoch = next_epoch;
      end
    end
  endtask

  // A write that changes outcomes; returns the action id for its result
  task automatic write_action(action_kind_t kind, logic [15:0] address, logic [31:0] data, output int id,
                              output logic [1:0] response, input logic [3:0] strobe = 4'hF, input bit follow = 0);
    action_t action;
    bit aborted;
    id = action_count++;
    action.id = id;
    action.kind = kind;
    action.data = data;
    action.strobe = strobe;
    action.ctx = ctx_index;
    action.responded = 0;
    action.end_cycle = 0;
    action.request = u_axi.post(1, address, data, strobe, 1, follow);
    actions.push_back(action);
    u_axi.wait_done(action.request);
    response = u_axi.responses[action.request];
    aborted = u_axi.aborts[action.request];
    foreach (actions[i]) begin
      if (actions[i].id == id) begin
        if (aborted || response != 2'd0) actions.delete(i);
        else begin
          actions[i].end_cycle = u_axi.end_cycles[action.request];
          actions[i].responded = 1;
        end
        break;
      end
    end
    // keep the planning model in step for generators that run alongside
    if (!aborted && response == 2'd0) void'(apply_action(stimulus.plan, action));
  endtask

  task automatic write_status(logic [31:0] data);
    int id;
    logic [1:0] response;
    write_action(ACTION_STATUS, REG_STATUS, data, id, response);
    if (response !== 2'd0) fail($sformatf("write of STATUS: response %0d", response));
  endtask

  task automatic write_context(logic [CTX_W-1:0] ctx, logic [31:0] data);
    int id;
    logic [1:0] response;
    if (ctx != ctx_index) write_register(REG_CTX_INDEX, 32'(ctx));
    write_action(ACTION_CONTEXT, REG_CTX_DATA, data, id, response);
    if (response !== 2'd0) fail($sformatf("write of CTX_DATA: response %0d", response));
  endtask

  // Poll a command register until busy clears
  task automatic wait_command(logic [15:0] address, output logic [31:0] value);
    logic [1:0] response;
    for (int i = 0; i < 400; i++) begin
      read_register(address, value, response);
      if (response != 2'd0) fail($sformatf("read of %s: response %0d", register_name(address), response));
      if (!value[31]) return;
    end
    fail($sformatf("%s stayed busy", register_name(address)));
  endtask

  // Software claim; the result is checked against the model once settled
  task automatic software_claim(int bid, output int result);
    int id;
    logic [1:0] response;
    logic [31:0] value;
    write_action(ACTION_CLAIM, REG_CLAIM, 32'(bid), id, response);
    if (response !== 2'd0) fail($sformatf("write of CLAIM: response %0d", response));
    wait_command(REG_CLAIM, value);
    result = int'(value[29:28]);
    if (value[4:0] != 5'(bid)) fail($sformatf("CLAIM reads id %0d after a claim of %0d", value[4:0], bid));
    settle();
    if (!action_result.exists(id)) fail("claim never took its turn in the model");
    else if (action_result[id] != result)
      fail($sformatf("CLAIM of id %0d: result %0d, expected %0d", bid, result, action_result[id]));
  endtask

  task automatic check_status();
    settle();
    check_read(REG_STATUS, {29'd0, 1'b1, model.context_software, model.block_software}, 32'h7);
  endtask

  task automatic check_counters();
    settle();
    check_read(REG_OPERATIONS, 32'(taken_total));
    check_read(REG_MATCHED, 32'(taken_matched));
    check_read(REG_QUEUED, 32'(taken_queued));
    check_read(REG_OVERFLOWED, 32'(taken_overflowed));
  endtask

  task automatic check_context(logic [CTX_W-1:0] ctx);
    settle();
    if (ctx != ctx_index) write_register(REG_CTX_INDEX, 32'(ctx));
    check_read(REG_CTX_DATA, {29'd0, model.table_software[ctx], model.table_engine[ctx]});
  endtask

  // reset and start

  task automatic wait_table_ready();
    int waited = 0;
    while (!in_ready) begin
      @(posedge clk);
      waited++;
      if (waited > SWEEP_CYCLES + 400) begin
        fail("in_ready did not rise after the table sweep");
        return;
      end
    end
  endtask

  task automatic core_reset(int length = RESET_CYCLES, realtime offset = 0.3);
    @(posedge clk);
    #(offset * period);
    rst_n = 0;
    repeat (length) @(posedge clk);
    #(offset * period);
    rst_n = 1;
  endtask

  task automatic start();
    u_cpl.ready_percent = 0;
    rst_n = 0;
    axi_rst_n = 0;
    cycles(RESET_CYCLES + 4);
    #(0.3 * period);
    rst_n = 1;
    axi_rst_n = 1;
    u_cpl.ready_percent = 100;
    wait_table_ready();
    check_status();
    stimulus.plan.reset();
    stimulus.plan_epoch = 0;
  endtask

  task automatic finish_run();
    settle();
    foreach (required[i]) begin
      int count = 0;
      if (model.coverage.exists(required[i])) count += model.coverage[required[i]];
      if (bench_coverage.exists(required[i])) count += bench_coverage[required[i]];
      if (count == 0) fail($sformatf("required case %s was never reached", required[i]));
    end
    foreach (model.coverage[name]) $display("COVER %s %0d", name, model.coverage[name]);
    foreach (bench_coverage[name]) $display("COVER %s %0d", name, bench_coverage[name]);
    $display("FIGURE cycles %0d", cycle);
    failures += u_cpl.errors + u_bus.errors + u_axi.errors;
    if (u_bus.checked == 0) fail("the payload bus was never checked");
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d failures)", failures);
    $finish;
  endtask

  // watchdog

  initial begin
    #(400_000.0);
    $display("FAIL watchdog: the run did not finish in 400 us of simulated time");
    $display("BENCH FAIL");
    $finish;
  end

  // generators

  task automatic close_all_keys();
    while (stimulus.open_keys.size() > 0) stimulus.close_key(0);
    settle();
  endtask

  task automatic drain_receives(logic [CTX_W-1:0] ctx);
    while (stimulus.plan.context_posted(ctx) > 0) send(stimulus.header_for_receive(ctx));
    settle();
  endtask

  task automatic wait_sent(int limit = 20000);
    int waited = 0;
    while (backlog() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail("operations were not accepted");
        u_in.withdraw();
        return;
      end
    end
  endtask

  function automatic void store_broadcast(logic [TAG_W-1:0] tag, int gap = 0, bit any_src = 1, bit any_tag = 0);
    stimulus.store_broadcast(tag, gap, any_src, any_tag);
  endfunction

  function automatic void stream_step(int gap = 0);
    stimulus.stream_step(gap);
  endfunction

  function automatic int last_bid();
    int record = int'(stimulus.last_record);
    if (bid_of_record.exists(record)) return bid_of_record[record];
    return -1;
  endfunction

  // 1. sustained workload

  task automatic run_workload();
    longint start_cycle;
    longint start_taken;
    longint stalls;
    logic [TAG_W-1:0] live_tags[$];
    required = '{"header_matched", "post_matched", "header_queued", "post_queued", "broadcast_stored",
                 "header_took_broadcast", "broadcast_matched"};
    start();

    // stream phase
    start_cycle = cycle;
    start_taken = u_in.taken;
    stalls = u_in.stall_cycles;
    for (int i = 0; i < 1500; i++) stream_step();
    wait_sent();
    stalls = u_in.stall_cycles - stalls;
    $display("FIGURE stream_stall_cycles %0d", stalls);
    if (stalls != 0) fail($sformatf("in_ready fell for %0d cycles in the stream phase", stalls));

    // peak phase: minimum-size messages, broadcast posts, random bus data
    $display("FIGURE peak_start_ns %0d", longint'($realtime));
    for (int i = 0; i < 1500; i++) begin
      int choice = $urandom_range(99);
      if (choice < 8 && stimulus.plan.live_broadcasts() < 8 && stimulus.room_everywhere(4)) begin
        logic [TAG_W-1:0] tag = new_tag();
        store_broadcast(tag);
        live_tags.push_back(tag);
      end else if (choice < 18 && live_tags.size() > 0) begin
        send(header(CTX_W'($urandom), SRC_W'($urandom), live_tags.pop_front()));
      end else if (choice < 22 && stimulus.open_keys.size() > 0 && !stimulus.open_keys[0].posted) begin
        open_key_t key = stimulus.open_keys.pop_front();
        send(broadcast(key.src, key.tag, 0, 0));
      end else begin
        stream_step();
      end
    end
    wait_sent();
    $display("FIGURE peak_end_ns %0d", longint'($realtime));
    $display("FIGURE ops_per_kcycle %0d", (u_in.taken - start_taken) * 1000 / (cycle - start_cycle));
    if ((u_in.taken - start_taken) * 1000 / (cycle - start_cycle) < 667) fail("throughput below 667 operations per 1,000 cycles");

    // drain what is left
    settle();
    foreach (live_tags[i]) send(header(CTX_W'($urandom), 0, live_tags[i]));
    close_all_keys();
    check_counters();
    check_status();
  endtask

  // 2. latency on an idle block

  task automatic run_latency();
    logic [TAG_W-1:0] tag;
    logic [CTX_W-1:0] ctx;
    required = '{"header_queued", "header_matched", "header_took_broadcast", "mbist_all_done"};
    start();
    for (int engine = 0; engine < ENGINES; engine++) begin
      ctx = context_in(engine, 3);

      // queued
      tag = new_tag();
      send(header(ctx, 1, tag));
      settle();
      latency_max = latency_last > latency_max ? latency_last : latency_max;
      send(post(ctx, 1, tag));
      settle();

      // matched
      tag = new_tag();
      send(post(ctx, 2, tag));
      settle();
      send(header(ctx, 2, tag));
      settle();
      latency_max = latency_last > latency_max ? latency_last : latency_max;

      // broadcast receive with a granted claim
      tag = new_tag();
      store_broadcast(tag);
      settle();
      send(header(ctx, 3, tag));
      settle();
      latency_max = latency_last > latency_max ? latency_last : latency_max;
    end
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_max > LATENCY_LIMIT) fail($sformatf("latency %0d cycles is over the limit of %0d", latency_max, LATENCY_LIMIT));

    // one uncontended claim in each engine
    foreach (alone_claims[e])
      if (alone_claims[e] != 1) fail($sformatf("engine %0d: %0d uncontended claims, expected 1", e, alone_claims[e]));
    if (alone_claims.sum() == ENGINES) $display("FIGURE claim_round_trip_cycles %0d", claim_trip_max);

    // A burst of headers into an engine whose posted list is nearly full and
    // holds a broadcast receive. None of them matches a receive, so each one
    // must still complete within the limit.
    store_broadcast(new_tag());
    ctx = context_in(2, 3);
    while (stimulus.plan.posted_count(2) < LIST_ENTRIES - 2) send(post(ctx, 4, new_tag()));
    settle();
    latency_watch = 1;
    for (int i = 0; i < 8; i++) send(header(context_in(2, i), 5, new_tag()));
    settle();
    latency_watch = 0;

    // No operation is taken while the top's memory BIST runs. The BIST
    // overwrites the table and the reorder buffer, so nothing follows it.
    u_tap.reset_by_pin(5);
    memory_bist("all", 5'b11111, 60_000, 0, 1);
  endtask

  // 3 and 12. random traffic with wildcards and back-pressure

  task automatic run_traffic(int operations);
    logic [CTX_W-1:0] contexts[6];
    required = '{"header_matched", "post_matched", "post_matched_wildcard", "header_queued", "post_queued",
                 "broadcast_stored", "header_took_broadcast", "broadcast_matched"};
    start();
    contexts[0] = context_in(0, 0);
    contexts[1] = context_in(0, 1);
    contexts[2] = context_in(1, 0);
    contexts[3] = context_in(2, 0);
    contexts[4] = context_in(2, 1);
    contexts[5] = context_in(3, 0);
    u_cpl.ready_percent = 70;
    for (int i = 0; i < operations; i++) begin
      logic [CTX_W-1:0] ctx = contexts[$urandom_range(5)];
      int engine = engine_of(ctx);
      logic [SRC_W-1:0] src = SRC_W'($urandom_range(3));
      logic [TAG_W-1:0] tag = TAG_W'($urandom_range(3));
      int gap = $urandom_range(99) < 70 ? 0 : $urandom_range(3, 1);
      int choice = $urandom_range(99);
      if (choice < 5 && stimulus.plan.live_broadcasts() < 3 && stimulus.room_everywhere(5)) begin
        send(broadcast(src, tag, $urandom_range(1), $urandom_range(1)), gap);
      end else if (choice < 52) begin
        if (stimulus.plan.oldest_receive(ctx, src, tag) < 0 && stimulus.plan.unexpected_count(engine) >= 20) begin
          if (stimulus.plan.context_unexpected(ctx) > 0) send(post(ctx, src, tag, 1, 1), gap);
        end else begin
          send(header(ctx, src, tag), gap);
        end
      end else begin
        if (stimulus.plan.posted_count(engine) >= 20) begin
          if (stimulus.plan.context_posted(ctx) > 0) send(stimulus.header_for_receive(ctx), gap);
        end else begin
          send(post(ctx, src, tag, $urandom_range(3) == 0, $urandom_range(3) == 0), gap);
        end
      end

      // long back-pressure once, to reach the outstanding limit
      if (i == operations / 2) begin
        wait_sent();
        u_cpl.ready_percent = 0;
        cycles(300);
        if (inflight.size() > 0) note_case("completions_held_back");
        u_cpl.ready_percent = 70;
      end
      if (backlog() > 64) wait_sent();
    end
    settle();
    u_cpl.ready_percent = 100;
    check_counters();
    check_status();
  endtask

  // 4. back-to-back operations in one context, and operations held behind a claim

  task automatic run_forward();
    logic [CTX_W-1:0] ctx;
    logic [CTX_W-1:0] other;
    logic [TAG_W-1:0] tag;
    required = '{"forward_post_header_d1", "forward_post_header_d2", "forward_post_header_d3",
                 "forward_header_post_d1", "forward_header_post_d2", "forward_header_post_d3",
                 "forward_masked_d1", "forward_masked_d2", "forward_masked_d3", "header_took_broadcast",
                 "copy_taken_recently"};
    start();

    // Both lists of each engine filled with keys that use every bit, then with
    // their complements. A post one bit away from a stored message comes
    // before the exact ones and must not take it.
    for (int engine = 0; engine < ENGINES; engine++) begin
      logic [CTX_W-1:0] key_ctx[LIST_ENTRIES];
      logic [SRC_W-1:0] key_src[LIST_ENTRIES];
      logic [TAG_W-1:0] key_tag[LIST_ENTRIES];
      logic [SRC_W-1:0] near_src[LIST_ENTRIES];
      logic [TAG_W-1:0] near_tag[LIST_ENTRIES];
      int order[LIST_ENTRIES];
      for (int i = 0; i < LIST_ENTRIES; i++) begin
        key_ctx[i] = random_context_in(engine);
        key_src[i] = SRC_W'($urandom);
        key_tag[i] = $urandom;
        order[i] = i;
      end
      for (int round = 0; round < 2; round++) begin
        if (round == 1) begin
          for (int i = 0; i < LIST_ENTRIES; i++) begin
            if (engine_of(~key_ctx[i]) == engine) key_ctx[i] = ~key_ctx[i];
            key_src[i] = ~key_src[i];
            key_tag[i] = ~key_tag[i];
          end
        end
        for (int i = 0; i < LIST_ENTRIES; i++) begin
          logic [SRC_W+TAG_W-1:0] flip = (SRC_W+TAG_W)'(1) << $urandom_range(SRC_W + TAG_W - 1);
          near_src[i] = key_src[i] ^ flip[SRC_W-1:0];
          near_tag[i] = key_tag[i] ^ flip[SRC_W +: TAG_W];
        end

        // unexpected list
        for (int i = 0; i < LIST_ENTRIES; i++) send(header(key_ctx[i], key_src[i], key_tag[i]));
        for (int i = 0; i < LIST_ENTRIES; i++) send(post(key_ctx[i], near_src[i], near_tag[i]));
        order.shuffle();
        foreach (order[i]) send(post(key_ctx[order[i]], key_src[order[i]], key_tag[order[i]]));
        foreach (order[i]) send(header(key_ctx[order[i]], near_src[order[i]], near_tag[order[i]]));
        settle();

        // posted list
        for (int i = 0; i < LIST_ENTRIES; i++) send(post(key_ctx[i], key_src[i], key_tag[i]));
        order.shuffle();
        foreach (order[i]) send(header(key_ctx[order[i]], key_src[order[i]], key_tag[order[i]]));
        settle();
      end
    end

    for (int engine = 0; engine < ENGINES; engine++) begin
      ctx = context_in(engine, 0);
      other = context_in(engine, 1);
      for (int distance = 1; distance <= 3; distance++) begin

        // post then header
        tag = new_tag();
        send(post(ctx, 1, tag));
        send(header(ctx, 1, tag), distance - 1);
        settle();

        // header then post
        tag = new_tag();
        send(header(ctx, 1, tag));
        send(post(ctx, 1, tag), distance - 1);
        settle();

        // one receive, two headers: the second is queued
        tag = new_tag();
        send(post(ctx, 1, tag));
        settle();
        send(header(ctx, 1, tag));
        send(header(ctx, 1, tag), distance - 1);
        send(post(ctx, 1, tag), distance - 1);
        settle();

        // one message, two posts: the second is queued
        tag = new_tag();
        send(header(ctx, 2, tag));
        settle();
        send(post(ctx, 2, tag));
        send(post(ctx, 2, tag), distance - 1);
        send(header(ctx, 2, tag), distance - 1);
        settle();

        // wildcard receive taken by the first of two headers
        tag = new_tag();
        send(post(ctx, 3, 0, 0, 1));
        send(header(ctx, 3, tag), distance - 1);
        send(header(ctx, 3, tag + 1), distance - 1);
        send(post(ctx, 3, tag + 1), distance - 1);
        settle();

        // held operations after a granted claim
        tag = new_tag();
        store_broadcast(tag);
        send(post(ctx, 4, tag));
        settle();
        send(header(ctx, 5, tag));
        send(header(other, 6, tag), distance - 1);
        send(header(ctx, 4, tag), distance - 1);
        send(post(other, 6, tag), distance - 1);
        settle();

        // held operations after a lost claim
        tag = new_tag();
        store_broadcast(tag);
        settle();
        send(header(context_in((engine + 1) % ENGINES, 2), 7, tag));
        send(header(ctx, 7, tag), distance - 1);
        send(post(ctx, 7, tag), distance - 1);
        settle();
      end
    end

    // a longer burst in one context
    tag = new_tag();
    ctx = context_in(2, 4);
    for (int i = 0; i < 40; i++) begin
      if (i % 3 == 2) send(post(ctx, 9, tag + TAG_W'(i / 3)));
      else send(header(ctx, 9, tag + TAG_W'(i / 3)));
    end
    settle();
    for (int i = 0; i < 14; i++) send(post(ctx, 9, tag + TAG_W'(i)));
    settle();
  endtask

  // 5. broadcast posts and claims

  task automatic run_broadcast();
    logic [TAG_W-1:0] tag;
    logic [TAG_W-1:0] second;
    logic [TAG_W-1:0] tags[$];
    logic [CTX_W-1:0] ctx[4];
    int result;
    int bid;
    required = '{"broadcast_stored", "header_took_broadcast", "copy_taken_recently", "broadcast_reused_returning_id",
                 "claim_claimed", "claim_lost", "broadcast_matched_among_engines", "write_ordered_inside_window"};
    start();

    // four headers on one copy, then a new broadcast at once
    for (int round = 0; round < 4; round++) begin
      tag = new_tag();
      second = new_tag();
      store_broadcast(tag);
      settle();
      for (int k = 0; k < ENGINES; k++) begin
        ctx[k] = context_in((round + k) % ENGINES, k + 1);
        send(header(ctx[k], 20'(10 + k), tag));
      end
      store_broadcast(second);
      settle();
      send(header(context_in(round, 6), 3, second));
      for (int k = 1; k < ENGINES; k++) send(post(ctx[k], 20'(10 + k), tag));
      settle();
    end

    // a claim behind a backlog, and two claims close together
    for (int round = 0; round < 8; round++) begin
      logic [CTX_W-1:0] busy_ctx = context_in(3, 0);
      logic [CTX_W-1:0] side_ctx = context_in(3, 1);
      tag = new_tag();
      second = new_tag();
      store_broadcast(tag);
      store_broadcast(second);
      settle();
      send(header(busy_ctx, 1, tag));
      for (int k = 0; k < 3; k++) send(post(side_ctx, 20'(k), second + 1));
      send(header(context_in(0, 2), 1, second), round % 2);
      send(header(context_in(1, 2), 1, second), round / 4);
      settle();
      send(post(context_in(1, 2), 1, second));
      for (int k = 0; k < 3; k++) send(header(side_ctx, 20'(k), second + 1));
      settle();
    end

    // a header that loses, followed by a matching post in its engine
    for (int distance = 1; distance <= 3; distance++) begin
      tag = new_tag();
      store_broadcast(tag);
      settle();
      send(header(context_in(1, 3), 1, tag));
      send(header(context_in(0, 3), 5, tag), distance - 1);
      send(post(context_in(0, 3), 5, tag));
      settle();
    end

    // oldest message among several engines
    tag = new_tag();
    send(header(context_in(2, 2), 1, tag));
    send(header(context_in(0, 2), 2, tag));
    send(header(context_in(3, 2), 3, tag));
    settle();
    for (int k = 0; k < 3; k++) send(broadcast(0, tag, 1, 0));
    settle();

    // fill the id pool, then claims and broadcasts back to back
    tags.delete();
    for (int i = 0; i < LIST_ENTRIES; i++) begin
      tags.push_back(new_tag());
      store_broadcast(tags[i]);
    end
    settle();
    for (int burst = 0; burst < 3; burst++) begin
      for (int k = 0; k < 4; k++) send(header(context_in(k, 3), 1, tags.pop_front()));
      for (int k = 0; k < 4; k++) begin
        tags.push_back(new_tag());
        store_broadcast(tags[tags.size() - 1]);
      end
      settle();
    end
    foreach (tags[i]) send(header(context_in(i % ENGINES, 4), 2, tags[i]));
    settle();

    // software claims: idle, repeated, and racing hardware headers
    tag = new_tag();
    store_broadcast(tag);
    settle();
    bid = last_bid();
    software_claim(bid, result);
    software_claim(bid, result);
    for (int offset = 0; offset < 12; offset++) begin
      tag = new_tag();
      store_broadcast(tag);
      settle();
      bid = last_bid();
      for (int i = 0; i < 24; i++) begin
        if (i == 10) send(header(context_in(i % ENGINES, 5), 1, tag));
        else stream_step();
      end
      cycles(offset);
      software_claim(bid, result);
      close_all_keys();
    end

    // Posts into a posted list that is full and holds copies, mixed with
    // headers in every engine that take those copies
    for (int round = 0; round < 40; round++) begin
      logic [CTX_W-1:0] full = context_in(1, 6);
      tags.delete();
      for (int k = 0; k < 3; k++) begin
        tags.push_back(new_tag());
        store_broadcast(tags[k]);
      end
      settle();
      while (stimulus.plan.posted_count(1) < LIST_ENTRIES) send(post(full, 1, new_tag()));
      settle();
      for (int i = 0; i < 10; i++) begin
        int choice = $urandom_range(99);
        logic [CTX_W-1:0] taker = context_in($urandom_range(ENGINES - 1), 7);
        tag = tags[$urandom_range(2)];
        if (choice < 35 && stimulus.plan.oldest_receive(taker, 2, tag) >= 0) send(header(taker, 2, tag));
        else if (choice < 65) send(post(full, 1, new_tag()));
        else if (choice < 80 && stimulus.plan.context_posted(full) > 0) send(stimulus.header_for_receive(full));
        else stream_step();
      end
      settle();
      if (model.table_software[full]) write_context(full, {29'd0, 1'b0, model.table_engine[full]});
      if (model.block_software || model.context_software) write_status(32'h3);
      drain_receives(full);
      foreach (tags[k])
        if (stimulus.plan.oldest_receive(context_in(0, 8), 2, tags[k]) >= 0) send(header(context_in(0, 8), 2, tags[k]));
      close_all_keys();
    end
  endtask

  // 6. overflow and software mode

  task automatic run_overflow();
    logic [CTX_W-1:0] ctx;
    logic [CTX_W-1:0] other;
    logic [TAG_W-1:0] base;
    logic [TAG_W-1:0] tag;
    logic [TAG_W-1:0] second;
    logic [CTX_W-1:0] full_ctx[3];
    logic [CTX_W-1:0] busy_ctx[10];
    int result;
    required = '{"overflow_posted_full", "overflow_unexpected_full", "overflow_context_software",
                 "overflow_block_software", "broadcast_overflow_engine_full", "broadcast_overflow_no_id",
                 "broadcast_overflow_context_software", "context_mark_cleared", "claim_claimed",
                 "overflow_posted_full_with_copies"};
    start();
    ctx = context_in(1, 0);
    other = context_in(1, 1);

    // posted list full; then a post, a header and a post of that context back to back
    base = new_tag();
    for (int i = 0; i < LIST_ENTRIES; i++) send(post(ctx, 1, base + TAG_W'(i)));
    stimulus.tag_count += LIST_ENTRIES;
    settle();
    send(post(ctx, 1, new_tag()));
    send(header(ctx, 1, base));
    send(post(ctx, 1, new_tag()));

    // later operations at gaps 1 to 8, mixed with the other table bank
    for (int gap = 1; gap <= 8; gap++) begin
      send(header(ctx, 2, new_tag()), gap);
      stimulus.open_operation(stimulus.context_in_bank(2, !ctx[0]), 0);
      stimulus.open_operation(stimulus.context_in_bank(3, ctx[0]), 1);
    end
    settle();
    check_status();
    check_context(ctx);

    // software clears the marks; stored entries are used again
    write_status(32'h3);
    write_context(ctx, {29'd0, 1'b0, 2'd1});
    check_status();
    check_context(ctx);
    send(header(ctx, 1, base));
    settle();

    // a full list that holds a copy, then a header takes the copy just before a post
    tag = new_tag();
    store_broadcast(tag);
    send(post(other, 9, new_tag()));
    settle();
    write_context(other, {29'd0, 1'b0, 2'd1});
    write_status(32'h2);
    second = new_tag();
    send(header(context_in(1, 2), 9, tag));
    send(post(other, 9, second));
    settle();
    for (int i = 1; i < LIST_ENTRIES; i++) send(header(ctx, 1, base + TAG_W'(i)));
    send(header(other, 9, second));
    settle();

    // unexpected list full while operations are held behind a claim
    base = new_tag();
    for (int i = 0; i < LIST_ENTRIES; i++) send(header(ctx, 1, base + TAG_W'(i)));
    stimulus.tag_count += LIST_ENTRIES;
    tag = new_tag();
    store_broadcast(tag);
    settle();
    send(header(other, 3, tag));
    send(header(ctx, 1, new_tag()));
    send(post(ctx, 1, new_tag()));
    send(header(ctx, 1, new_tag()));
    settle();
    check_status();

    // a broadcast post while a context is marked
    store_broadcast(new_tag());
    settle();
    check_status();
    write_context(ctx, {29'd0, 1'b0, 2'd1});
    write_status(32'h3);
    check_status();
    for (int i = 0; i < LIST_ENTRIES; i++) send(post(ctx, 0, 0, 1, 1));
    close_all_keys();

    // broadcast post with one engine full
    base = new_tag();
    for (int i = 0; i < 3; i++) full_ctx[i] = context_in(2, i);
    for (int i = 0; i < LIST_ENTRIES; i++) send(post(full_ctx[i % 3], 1, base + TAG_W'(i)));
    stimulus.tag_count += LIST_ENTRIES;
    settle();
    store_broadcast(new_tag());
    for (int i = 0; i < 3; i++) begin
      send(header(CTX_W'($urandom), 1, new_tag()));
      send(post(CTX_W'($urandom), 1, new_tag()));
    end
    settle();
    check_status();
    write_status(32'h1);
    check_status();
    for (int i = 0; i < LIST_ENTRIES; i++) send(header(full_ctx[i % 3], 1, base + TAG_W'(i)));
    close_all_keys();

    // three contexts of one engine marked in turn
    base = new_tag();
    for (int i = 0; i < LIST_ENTRIES; i++) send(post(full_ctx[i % 3], 1, base + TAG_W'(i)));
    stimulus.tag_count += LIST_ENTRIES;
    settle();
    for (int i = 0; i < 3; i++) begin
      send(post(full_ctx[i], 2, new_tag()));
      settle();
    end
    check_status();
    for (int i = 0; i < 3; i++) check_context(full_ctx[i]);
    for (int i = 0; i < 3; i++) write_context(full_ctx[i], {29'd0, 1'b0, model.table_engine[full_ctx[i]]});
    write_status(32'h2);
    check_status();
    for (int i = 0; i < 3; i++) check_context(full_ctx[i]);
    for (int i = 0; i < LIST_ENTRIES; i++) send(header(full_ctx[i % 3], 1, base + TAG_W'(i)));
    close_all_keys();

    // id pool empty
    base = new_tag();
    for (int i = 0; i < LIST_ENTRIES; i++) store_broadcast(base + TAG_W'(i));
    stimulus.tag_count += LIST_ENTRIES;
    store_broadcast(new_tag());
    settle();
    check_status();
    write_status(32'h1);
    for (int bid = 0; bid < LIST_ENTRIES; bid++) software_claim(bid, result);
    check_status();
    check_counters();

    // ten contexts of one engine overflow back to back
    for (int i = 0; i < 10; i++) busy_ctx[i] = context_in(3, i);
    base = new_tag();
    for (int i = 0; i < LIST_ENTRIES; i++) send(post(busy_ctx[i % 10], 1, base + TAG_W'(i)));
    stimulus.tag_count += LIST_ENTRIES;
    settle();
    for (int i = 0; i < 10; i++) send(post(busy_ctx[i], 2, new_tag()));
    settle();
    check_status();
    for (int i = 0; i < 10; i++) check_context(busy_ctx[i]);
    for (int i = 0; i < 10; i++) write_context(busy_ctx[i], {29'd0, 1'b0, model.table_engine[busy_ctx[i]]});
    write_status(32'h2);
    for (int i = 0; i < LIST_ENTRIES; i++) send(header(busy_ctx[i % 10], 1, base + TAG_W'(i)));
    close_all_keys();

    // A post that waits on a full list holding a copy must keep the header
    // of its own key behind it.
    ctx = context_in(1, 4);
    store_broadcast(new_tag());
    settle();
    while (stimulus.plan.posted_count(1) < LIST_ENTRIES) send(post(ctx, 1, new_tag()));
    settle();
    tag = new_tag();
    send(post(ctx, 2, tag));
    send(header(ctx, 2, tag));
    settle();
    check_status();
    check_context(ctx);
    write_context(ctx, {29'd0, 1'b0, model.table_engine[ctx]});
    write_status(32'h3);
    close_all_keys();
    check_status();
    check_counters();

    // The same, with one to four posts sent back to back ahead of that post
    // to fill the list, so that it finds the list full only through them.
    drain_receives(ctx);
    other = context_in(1, 5);
    for (int ahead = 1; ahead <= 4; ahead++) begin
      while (stimulus.plan.posted_count(1) < LIST_ENTRIES - ahead) send(post(other, 1, new_tag()));
      settle();
      for (int i = 0; i < ahead; i++) send(post(other, 1, new_tag()));
      tag = new_tag();
      send(post(other, 2, tag));
      send(header(other, 2, tag));
      settle();
      write_context(other, {29'd0, 1'b0, model.table_engine[other]});
      write_status(32'h3);
      drain_receives(other);
    end
    check_status();

    // A context marked and cleared while its engine takes an operation in
    // every cycle. The stream uses the other table bank, so the mark write
    // never stalls it, and an insert accepted after the clear must be stored.
    ctx = context_in(3, 2);
    base = stimulus.tag_count;
    while (stimulus.plan.unexpected_count(3) < LIST_ENTRIES) send(header(ctx, 1, new_tag()));
    settle();
    streaming = 1;
    fork
      while (streaming) begin
        logic [CTX_W-1:0] stream_ctx = stimulus.context_in_bank(3, !ctx[0]);
        tag = new_tag();
        send(post(stream_ctx, 3, tag));
        @(posedge clk);
        send(header(stream_ctx, 3, tag));
        @(posedge clk);
      end
      begin
        cycles(8);
        send(header(ctx, 2, new_tag()));
        while (!model.table_software[ctx]) @(posedge clk);
        send(post(ctx, 1, base));
        write_context(ctx, {29'd0, 1'b0, model.table_engine[ctx]});
        send(header(ctx, 4, new_tag()));
        cycles(24);
        streaming = 0;
      end
    join
    settle();
    write_status(32'h2);
    while (stimulus.plan.context_unexpected(ctx) > 0) send(stimulus.post_for_message(ctx));
    check_status();
    check_counters();
  endtask

  // 7. migration

  task automatic migrate(logic [CTX_W-1:0] ctx, int destination, output int result);
    int id;
    logic [1:0] response;
    logic [31:0] value;
    longint low_cycles = 0;
    longint drained_cycle = -1;
    longint accepted_before;
    bit watching = 1;
    fork
      begin
        while (watching) begin
          @(posedge clk);
          if (!in_ready) low_cycles++;
          if (drained_cycle < 0 && taken_total >= accepted_before) drained_cycle = cycle;
        end
      end
    join_none
    accepted_before = accepted_total + longint'(u_in.accepted.size());
    write_action(ACTION_MIGRATE, REG_MIGRATE, {14'd0, 2'(destination), 4'd0, ctx}, id, response);
    if (response !== 2'd0) fail($sformatf("write of MIGRATE: response %0d", response));
    wait_command(REG_MIGRATE, value);
    watching = 0;
    result = int'(value[29:28]);
    if (value[CTX_W-1:0] != ctx || value[17:16] != 2'(destination)) fail($sformatf("MIGRATE reads %08h", value));
    settle();
    if (!action_result.exists(id)) fail("migration never took its turn in the model");
    else if (action_result[id] != result)
      fail($sformatf("MIGRATE of context %03h to engine %0d: result %0d, expected %0d", ctx, destination, result,
                     action_result[id]));
    if (result != 3) begin
      logic [31:0] stall;
      logic [1:0] stall_response;
      read_register(REG_MIGRATE_STALL, stall, stall_response);
      if (stall > 200 + (drained_cycle - cycle + low_cycles) && drained_cycle >= 0 && stall > low_cycles + 8)
        fail($sformatf("MIGRATE_STALL %0d against %0d low cycles seen", stall, low_cycles));
      if (low_cycles > 0 && stall == 0) fail("MIGRATE_STALL is zero after a migration that held in_ready low");
    end
  endtask

  task automatic run_migrate();
    logic [CTX_W-1:0] ctx;
    logic [CTX_W-1:0] full_ctx;
    logic [TAG_W-1:0] base;
    logic [TAG_W-1:0] tag;
    int result;
    required = '{"migrate_done", "migrate_no_room", "migrate_rejected", "migrate_with_entries", "migrate_past_copies"};
    start();
    ctx = context_in(0, 0);

    // mid-traffic
    base = new_tag();
    stimulus.tag_count += 8;
    for (int i = 0; i < 3; i++) send(post(ctx, 1, base + TAG_W'(i)));
    for (int i = 3; i < 5; i++) send(header(ctx, 1, base + TAG_W'(i)));
    settle();
    fork
      for (int i = 0; i < 80; i++) stream_step($urandom_range(1));
      begin
        cycles(12);
        migrate(ctx, 2, result);
      end
    join
    close_all_keys();
    send(header(ctx, 1, base));
    send(post(ctx, 1, base + 3));
    settle();
    check_context(ctx);

    // no room at the destination
    full_ctx = context_in(3, 0);
    for (int i = 0; i < LIST_ENTRIES; i++) send(header(full_ctx, 2, new_tag()));
    settle();
    migrate(ctx, 3, result);
    send(post(ctx, 1, base + 4));
    for (int i = 0; i < LIST_ENTRIES; i++) send(post(full_ctx, 2, 0, 0, 1));
    settle();

    // rejected: same engine, and a context in software mode
    migrate(ctx, 2, result);
    write_context(ctx, {29'd0, 1'b1, 2'd2});
    migrate(ctx, 1, result);
    write_context(ctx, {29'd0, 1'b0, 2'd2});
    write_status(32'h2);

    // receives interleaved with live copies, and claims in flight elsewhere
    tag = new_tag();
    send(post(ctx, 5, tag));
    store_broadcast(tag);
    send(post(ctx, 5, tag));
    store_broadcast(tag);
    send(post(ctx, 5, tag));
    for (int i = 0; i < 3; i++) store_broadcast(base + 6);
    settle();
    fork
      for (int i = 0; i < 30; i++) begin
        if (i % 5 == 0) send(header(context_in(i % 3 + 1, 1), 1, base + 6));
        else stream_step();
      end
      begin
        cycles(4);
        migrate(ctx, 1, result);
      end
    join
    close_all_keys();
    for (int i = 0; i < 5; i++) send(header(ctx, 5, tag));
    settle();
    check_context(ctx);

    // migration while other engines have operations queued behind claims
    for (int round = 0; round < 3; round++) begin
      tag = new_tag();
      send(post(ctx, 6, tag));
      for (int i = 0; i < 3; i++) store_broadcast(tag + 1);
      settle();
      u_cpl.ready_percent = 0;
      for (int i = 0; i < 3; i++) send(header(context_in(i, 2), 1, tag + 1));
      for (int i = 0; i < 24; i++) send(post(context_in(round, 3), 7, new_tag()));
      cycles(20);
      fork
        migrate(ctx, round == 0 ? 2 : round == 1 ? 3 : 0, result);
        begin
          cycles(30);
          u_cpl.ready_percent = 100;
        end
      join
      send(header(ctx, 6, tag));
      settle();
      for (int i = 0; i < 24; i++) send(header(context_in(round, 3), 7, 0));
      settle();
    end
  endtask

  // 8. epoch window

  task automatic preset_epoch(logic [EPOCH_W-1:0] value);
    settle();
    write_register(REG_EPOCH, 32'(value));
    check_read(REG_EPOCH, 32'(value), 32'h00FF_FFFF);
  endtask

  task automatic filler(int pairs);
    for (int i = 0; i < pairs; i++) begin
      logic [CTX_W-1:0] ctx = CTX_W'($urandom);
      logic [TAG_W-1:0] tag = new_tag();
      send(header(ctx, 0, tag));
      send(post(ctx, 0, tag));
    end
  endtask

  task automatic run_epoch();
    logic [CTX_W-1:0] ctx[4];
    logic [TAG_W-1:0] t1;
    logic [TAG_W-1:0] t2;
    logic [TAG_W-1:0] t3;
    logic [TAG_W-1:0] t4;
    logic [TAG_W-1:0] t5;
    logic [TAG_W-1:0] t6;
    required = '{"epoch_quarter_crossed", "broadcast_stale_before_fresh", "broadcast_stale_free_order"};
    start();
    for (int e = 0; e < ENGINES; e++) ctx[e] = context_in(e, 0);
    t1 = new_tag();
    t2 = new_tag();
    t3 = new_tag();
    t4 = new_tag();

    // quarter 0
    send(header(ctx[0], 1, t1));
    send(header(ctx[0], 1, t4));
    send(header(ctx[3], 2, t2));
    send(header(ctx[0], 1, t2));
    send(header(ctx[1], 1, t4));

    // quarter 1
    preset_epoch(24'h3F_FFF8);
    filler(8);
    send(header(ctx[1], 1, t1));
    send(header(ctx[1], 1, t3));

    // quarter 2: quarter 0 entries are stale
    preset_epoch(24'h7F_FFF8);
    filler(8);
    send(header(ctx[2], 1, t1));
    filler(4);
    send(broadcast(0, t2, 1, 0));
    send(broadcast(0, t2, 1, 0));
    send(broadcast(0, t1, 1, 0));
    settle();

    // quarter 3: quarter 1 entries are stale too
    preset_epoch(24'hBF_FFF8);
    filler(8);
    send(header(ctx[3], 1, t1));
    send(header(ctx[3], 1, t4));
    filler(4);
    send(broadcast(0, t4, 1, 0));
    send(broadcast(0, t4, 1, 0));
    send(broadcast(0, t1, 1, 0));
    settle();

    // wrap to quarter 0: quarter 2 entries are stale
    preset_epoch(24'hFF_FFF8);
    filler(8);
    send(header(ctx[1], 1, t1));
    filler(4);
    send(broadcast(0, t1, 1, 0));
    send(broadcast(0, t1, 1, 0));
    send(broadcast(0, t1, 1, 0));
    send(broadcast(0, t4, 1, 0));
    send(post(ctx[1], 1, t3));
    settle();
    check_read(REG_EPOCH, 32'(next_epoch), 32'h00FF_FFFF);

    // quarter 0 again: a message in a high slot of engine 3
    t5 = new_tag();
    for (int i = 0; i < 12; i++) send(header(ctx[3], 3, new_tag()));
    send(header(ctx[3], 1, t5));
    preset_epoch(24'h3F_FFF8);
    filler(8);

    // quarter 2, far enough on that the stale flag alone orders the two messages
    preset_epoch(24'h7F_FFF8);
    filler(8);
    preset_epoch(24'hA0_0000);
    t6 = new_tag();
    send(header(ctx[3], 2, t6));
    send(post(ctx[3], 2, t6));
    send(header(ctx[2], 1, t5));
    filler(4);
    send(broadcast(0, t5, 1, 0));
    settle();
    close_all_keys();
    check_read(REG_EPOCH, 32'(next_epoch), 32'h00FF_FFFF);
  endtask

  // 9. registers

  task automatic release_core_on(int parity);
    @(posedge clk);
    #(0.3 * period);
    rst_n = 0;
    cycles(RESET_CYCLES);
    while (cycle % 2 != longint'(parity)) @(posedge clk);
    #(0.4 * period);
    note_case($sformatf("core_release_axi_phase_%0d", axi_phase));
    rst_n = 1;
    wait_table_ready();
    u_axi.sync();
    note_case($sformatf("axi_edge_on_parity_%0d", cycle % 2));
  endtask

  task automatic check_core_registers(logic [1:0] response);
    logic [31:0] data;
    logic [1:0] got;
    logic [15:0] core_registers[8] = '{REG_EPOCH, REG_CTX_DATA, REG_MIGRATE, REG_CLAIM, REG_OPERATIONS, REG_MATCHED,
                                       REG_QUEUED, REG_OVERFLOWED};
    foreach (core_registers[i]) begin
      read_register(core_registers[i], data, got);
      if (got !== response)
        fail($sformatf("read of %s: response %0d, expected %0d", register_name(core_registers[i]), got, response));
    end
    if (response == 2'd2) begin
      u_axi.write(REG_EPOCH, 32'h55, 4'hF, got);
      if (got !== 2'd2) fail($sformatf("write of EPOCH in core reset: response %0d", got));
      u_axi.write(REG_CTX_DATA, 32'h7, 4'hF, got);
      if (got !== 2'd2) fail($sformatf("write of CTX_DATA in core reset: response %0d", got));
      u_axi.write(REG_CLAIM, 32'h1, 4'hF, got);
      if (got !== 2'd2) fail($sformatf("write of CLAIM in core reset: response %0d", got));
      u_axi.write(REG_MIGRATE, 32'h0001_0001, 4'hF, got);
      if (got !== 2'd2) fail($sformatf("write of MIGRATE in core reset: response %0d", got));
      note_case("slverr_checked");
    end
  endtask

  task automatic run_axi();
    logic [1:0] response;
    logic [31:0] data;
    logic [CTX_W-1:0] ctx;
    logic [15:0] unlisted[8] = '{16'h000C, 16'h0018, 16'h0028, 16'h0034, 16'h0050, 16'h0100, 16'h8000, 16'hFFFC};
    int result;
    required = '{"slverr_checked", "core_release_cycle_0", "core_release_cycle_1", "migrate_rejected", "claim_lost",
                 "overflow_unexpected_full"};
    start();

    // values after reset
    check_read(REG_ID, ID_VALUE);
    check_status();
    check_read(REG_EPOCH, 0, 32'h00FF_FFFF);
    check_read(REG_CTX_INDEX, 0, 32'h0000_0FFF);
    check_read(REG_CTX_DATA, {30'd0, home_engine(0)});
    check_read(REG_MIGRATE, 0, 32'h8000_0000);
    check_read(REG_CLAIM, 0, 32'h8000_0000);
    check_counters();

    // unlisted addresses and read-only registers
    foreach (unlisted[i]) check_read(unlisted[i], 0);
    foreach (unlisted[i]) u_axi.write(unlisted[i], 32'hFFFF_FFFF, 4'hF, response);
    foreach (unlisted[i]) check_read(unlisted[i], 0);
    u_axi.write(REG_ID, 32'h0, 4'hF, response);
    check_read(REG_ID, ID_VALUE);
    u_axi.write(REG_OPERATIONS, 32'h1234, 4'hF, response);
    u_axi.write(REG_MIGRATE_STALL, 32'h1234, 4'hF, response);

    // CTX_INDEX and byte strobes
    write_register(REG_CTX_INDEX, 32'hFFFF_FFFF);
    check_read(REG_CTX_INDEX, 32'h0000_0FFF, 32'h0000_0FFF);
    write_register(REG_CTX_INDEX, 32'h0000_00A5, 4'b0001);
    check_read(REG_CTX_INDEX, 32'h0000_0FA5, 32'h0000_0FFF);
    write_register(REG_CTX_INDEX, 32'h0000_0300, 4'b0010);
    check_read(REG_CTX_INDEX, 32'h0000_03A5, 32'h0000_0FFF);

    // CTX_DATA
    foreach (unlisted[i]) check_context(CTX_W'(unlisted[i] * 37));
    ctx = 12'h123;
    write_context(ctx, {30'd0, 2'(home_engine(ctx) + 1)});
    check_context(ctx);
    u_axi.write(REG_CTX_DATA, 32'h0000_0007, 4'b1110, response);
    check_context(ctx);
    send(header(ctx, 1, 1));
    send(post(ctx, 1, 1));
    settle();
    write_context(ctx, {30'd0, home_engine(ctx)});
    check_context(ctx);

    // EPOCH
    write_register(REG_EPOCH, 32'h00AB_CDEF);
    check_read(REG_EPOCH, 32'h00AB_CDEF, 32'h00FF_FFFF);
    write_register(REG_EPOCH, 32'h1122_3344, 4'b0010);
    check_read(REG_EPOCH, 32'h00AB_33EF, 32'h00FF_FFFF);
    for (int i = 0; i < 3; i++) stream_step();
    close_all_keys();
    check_read(REG_EPOCH, 32'(next_epoch), 32'h00FF_FFFF);

    // STATUS: write one to clear, table_ready read-only
    write_status(32'hFFFF_FFFF);
    check_status();
    ctx = context_in(2, 5);
    for (int i = 0; i <= LIST_ENTRIES; i++) send(header(ctx, 1, new_tag()));
    settle();
    check_status();
    write_status(32'h1);
    check_status();
    write_status(32'h2);
    check_status();
    write_context(ctx, {30'd0, 2'd2});
    for (int i = 0; i < LIST_ENTRIES; i++) send(post(ctx, 0, 0, 1, 1));
    settle();
    check_counters();

    // commands
    migrate(context_in(1, 0), 1, result);
    software_claim(7, result);

    // core registers in core reset and in the sweep
    @(posedge clk);
    #(0.3 * period);
    rst_n = 0;
    cycles(RESET_CYCLES);
    check_read(REG_ID, ID_VALUE);
    check_read(REG_STATUS, 0, 32'h4);
    check_core_registers(2'd2);
    write_register(REG_CTX_INDEX, 32'h0000_0042);
    check_read(REG_CTX_INDEX, 32'h0000_0042, 32'h0000_0FFF);
    #(0.3 * period);
    rst_n = 1;
    cycles(20);
    check_read(REG_STATUS, 0, 32'h4);
    check_core_registers(2'd2);
    wait_table_ready();
    check_status();
    check_core_registers(2'd0);
    check_read(REG_EPOCH, 0, 32'h00FF_FFFF);
    check_read(REG_CTX_INDEX, 32'h0000_0042, 32'h0000_0FFF);
    check_counters();

    // core reset released on both phases of the AXI clock
    for (int parity = 0; parity < 2; parity++) begin
      release_core_on(parity);
      note_case($sformatf("core_release_cycle_%0d", parity));
      check_read(REG_ID, ID_VALUE);
      write_register(REG_CTX_INDEX, 32'(12'h5A0 + parity));
      check_read(REG_CTX_INDEX, 32'(12'h5A0 + parity), 32'h0000_0FFF);
      write_register(REG_EPOCH, 32'h0000_0100);
      check_read(REG_EPOCH, 32'h0000_0100, 32'h00FF_FFFF);
      for (int i = 0; i < 4; i++) stream_step();
      close_all_keys();
      check_counters();
    end
  endtask

  // 10. resets

  task automatic reset_traffic(int count);
    for (int i = 0; i < count; i++) stream_step($urandom_range(99) < 80 ? 0 : 1);
  endtask

  // After a core reset the bench forgets what it queued before.
  task automatic after_core_reset();
    stimulus.open_keys.delete();
    wait_table_ready();
    settle();
  endtask

  task automatic random_state(output logic [CTX_W-1:0] changed);
    logic [TAG_W-1:0] tag;
    for (int i = 0; i < 30; i++) begin
      logic [CTX_W-1:0] ctx = CTX_W'($urandom);
      if ($urandom_range(1)) send(header(ctx, 1, new_tag()));
      else send(post(ctx, 1, new_tag()));
    end
    tag = new_tag();
    store_broadcast(tag);
    settle();
    changed = 12'hABC;
    write_context(changed, {30'd0, 2'(home_engine(changed) + 2)});
    preset_epoch(EPOCH_W'($urandom));
    write_register(REG_CTX_INDEX, 32'($urandom));
    reset_traffic(40);
    cycles($urandom_range(20, 5));
  endtask

  task automatic check_after_core_reset(logic [CTX_W-1:0] changed);
    logic [CTX_W-1:0] index = ctx_index;
    check_read(REG_STATUS, 32'h4, 32'h7);
    check_read(REG_EPOCH, 32'(next_epoch), 32'h00FF_FFFF);
    check_counters();
    check_context(changed);
    write_register(REG_CTX_INDEX, 32'(index));
    reset_traffic(20);
    close_all_keys();
  endtask

  // The read is offered while the AXI slave is in reset and must be served once it leaves.
  task automatic held_read_through_axi_reset(realtime offset, int delay);
    logic [31:0] data;
    logic [1:0] response;
    longint end_cycle;
    longint released_cycle;
    bit aborted;
    int id;
    write_register(REG_CTX_INDEX, 32'h0000_0777);
    @(posedge clk);
    #(offset);
    axi_rst_n = 0;
    fork
      begin
        cycles(2 + delay);
        id = u_axi.post(0, REG_CTX_INDEX, 0, 4'hF, 0);
        u_axi.wait_done(id);
        data = u_axi.read_data[id];
        response = u_axi.responses[id];
        end_cycle = u_axi.end_cycles[id];
        aborted = u_axi.aborts[id];
      end
      begin
        #(RESET_CYCLES * period);
        axi_rst_n = 1;
        released_cycle = cycle;
      end
    join
    ctx_index = 0;
    if (aborted || response !== 2'd0) fail($sformatf("read held through an AXI reset: response %0d", response));
    else if (data[11:0] !== 12'h000) fail($sformatf("CTX_INDEX read after the AXI reset: %03h", data[11:0]));
    else note_case("read_served_after_axi_reset");
    if (end_cycle - released_cycle > 16)
      fail($sformatf("read held through an AXI reset served %0d cycles after release", end_cycle - released_cycle));
  endtask

  task automatic run_resets();
    int request;
    logic [CTX_W-1:0] changed;
    logic [31:0] data;
    logic [1:0] response;
    logic [63:0] idcode;
    longint asserted_cycle;
    required = '{"core_reset_phase_0", "core_reset_phase_7", "axi_reset_phase_0", "axi_reset_phase_7",
                 "tap_reset_phase_0", "tap_reset_phase_3", "read_served_after_axi_reset",
                 "core_reset_in_transfer_0", "core_reset_in_transfer_7", "axi_reset_in_transfer_7",
                 "both_resets_in_transfer_3", "slverr_after_core_reset", "mbist_all_done"};
    start();
    u_tap.reset_by_pin(5);

    // core reset alone in mid-traffic, at eight phases of the cycle
    for (int phase = 0; phase < 8; phase++) begin
      reset_traffic(200);
      cycles(30 + 3 * phase);
      @(posedge clk);
      #((phase + 0.5) / 8.0 * period);
      rst_n = 0;
      note_case($sformatf("core_reset_phase_%0d", phase));
      u_in.cancel();
      #(RESET_CYCLES * period);
      rst_n = 1;
      after_core_reset();
      reset_traffic(16);
      close_all_keys();
      check_counters();
    end

    // AXI reset alone, with a read held through it, while operations flow
    for (int phase = 0; phase < 8; phase++) begin
      reset_traffic(60);
      held_read_through_axi_reset((phase + 0.5) / 8.0 * period, phase % 3);
      note_case($sformatf("axi_reset_phase_%0d", phase));
      check_read(REG_CTX_INDEX, 0, 32'h0000_0FFF);
      close_all_keys();
      check_counters();
    end

    // TAP reset alone, in the middle of a shift
    for (int phase = 0; phase < 4; phase++) begin
      reset_traffic(40);
      u_tap.reset_in_shift(8 + phase, phase * 1.25);
      note_case($sformatf("tap_reset_phase_%0d", phase));
      u_tap.shift_dr(64'd0, 32, idcode);
      if (idcode[31:0] !== 32'h1A7D_0001) fail($sformatf("IDCODE %08h after a TAP reset", idcode[31:0]));
      close_all_keys();
    end

    // each reset at its minimum length from a random start state, alone and together
    random_state(changed);
    core_reset(RESET_CYCLES, 0.55);
    u_in.cancel();
    after_core_reset();
    check_after_core_reset(changed);

    random_state(changed);
    @(posedge clk);
    #(0.7 * period);
    axi_rst_n = 0;
    #(RESET_CYCLES * period);
    axi_rst_n = 1;
    ctx_index = 0;
    check_read(REG_CTX_INDEX, 0, 32'h0000_0FFF);
    close_all_keys();
    check_context(changed);
    check_read(REG_EPOCH, 32'(next_epoch), 32'h00FF_FFFF);
    check_counters();
    write_context(changed, {30'd0, home_engine(changed)});

    random_state(changed);
    fork
      u_tap.reset_by_pin(4);
      begin
        @(posedge clk);
        #(0.2 * period);
        rst_n = 0;
        axi_rst_n = 0;
        #(RESET_CYCLES * period);
        rst_n = 1;
        axi_rst_n = 1;
      end
    join
    u_in.cancel();
    ctx_index = 0;
    after_core_reset();
    check_after_core_reset(changed);
    u_tap.shift_dr(64'd0, 32, idcode);
    if (idcode[31:0] !== 32'h1A7D_0001) fail($sformatf("IDCODE %08h after all resets", idcode[31:0]));

    // a reset in each cycle of an AXI transfer that the core serves
    for (int delay = 0; delay < 8; delay++) begin
      logic [CTX_W-1:0] ctx = 12'h0F0 + CTX_W'(delay);
      reset_traffic(30);

      // core reset from two cycles before a read of a counter to five cycles into it
      fork
        begin
          cycles(2);
          request = u_axi.post(0, REG_OPERATIONS);
          u_axi.wait_done(request);
          response = u_axi.responses[request];
        end
        begin
          cycles(delay);
          #(0.45 * period);
          rst_n = 0;
          asserted_cycle = cycle;
          #(RESET_CYCLES * period);
          rst_n = 1;
        end
      join
      u_in.cancel();
      // a response raised from the third edge after assertion on must be SLVERR
      if (u_axi.seen_cycles[request] >= asserted_cycle + 4) begin
        if (response !== 2'd2)
          fail($sformatf("counter read with its response raised %0d cycles after rst_n fell: response %0d",
                         u_axi.seen_cycles[request] - 2 - asserted_cycle + 1, response));
        note_case("slverr_after_core_reset");
      end
      note_case($sformatf("core_reset_in_transfer_%0d", delay));
      after_core_reset();
      check_counters();

      // AXI reset during a table write: the write is taken or not
      write_register(REG_CTX_INDEX, 32'(ctx));
      fork
        u_axi.write(REG_CTX_DATA, {30'd0, 2'(home_engine(ctx) + 1)}, 4'hF, response);
        begin
          cycles(delay);
          #(0.65 * period);
          axi_rst_n = 0;
          #(RESET_CYCLES * period);
          axi_rst_n = 1;
        end
      join
      note_case($sformatf("axi_reset_in_transfer_%0d", delay));
      ctx_index = 0;
      write_register(REG_CTX_INDEX, 32'(ctx));
      read_register(REG_CTX_DATA, data, response);
      if (data[1:0] != home_engine(ctx) && data[1:0] != 2'(home_engine(ctx) + 1))
        fail($sformatf("CTX_DATA %08h after an AXI reset in its write", data));
      model.table_engine[ctx] = data[1:0];
      stimulus.plan.table_engine[ctx] = data[1:0];
      write_context(ctx, {30'd0, home_engine(ctx)});

      // both resets during a read of CTX_DATA
      if (delay % 3 == 0) begin
        fork
          u_axi.read(REG_CTX_DATA, data, response);
          begin
            cycles(delay);
            #(0.15 * period);
            rst_n = 0;
            axi_rst_n = 0;
            #(RESET_CYCLES * period);
            rst_n = 1;
            axi_rst_n = 1;
          end
        join
        u_in.cancel();
        ctx_index = 0;
        note_case($sformatf("both_resets_in_transfer_%0d", delay));
        after_core_reset();
        check_read(REG_CTX_INDEX, 0, 32'h0000_0FFF);
        check_counters();
      end
    end

    // both resets in each cycle of an EPOCH write
    for (int delay = 0; delay < 8; delay++) begin
      reset_traffic(20);
      fork
        u_axi.write(REG_EPOCH, 32'h00A5_0000 | 32'(delay), 4'hF, response);
        begin
          cycles(delay);
          #(0.15 * period);
          rst_n = 0;
          axi_rst_n = 0;
          #(RESET_CYCLES * period);
          rst_n = 1;
          #(4 * period);
          axi_rst_n = 1;
        end
      join
      u_in.cancel();
      ctx_index = 0;
      after_core_reset();

      // An EPOCH write cut by the AXI reset must not reach the core after its own reset.
      check_read(REG_EPOCH, 32'(next_epoch), 32'h00FF_FFFF);
      check_counters();
    end

    // A TAP reset while every memory BIST runs. The BIST overwrites the
    // table and the reorder buffer, so nothing follows it.
    memory_bist("all", 5'b11111, 60_000, 1, 0);
  endtask

  // 11. test access port and memory BIST

  // A coupling fault planted in an SRAM model must be reported by the
  // controllers that test such a macro, and by no other.
  function automatic logic [4:0] planted_faults();
    logic [4:0] planted = '0;
    if ($test$plusargs("fakeram_32x46_coupling=")) planted[3:0] = 4'b1111;
    if ($test$plusargs("fakeram7_2048x39_coupling=") || $test$plusargs("fakeregfile_128x64_coupling="))
      planted[4] = 1'b1;
    return planted;
  endfunction

  bit bist_watch = 0;
  longint ready_in_bist = -1;

  always @(posedge clk) if (bist_watch && in_ready && ready_in_bist < 0) ready_in_bist = cycle;

  // Start the BIST controllers in select through MBIST_CTRL and read
  // MBIST_STATUS until all of them are done. With reset_tap, trst_n is pulsed
  // while they run. With watch_ready, in_ready must stay low up to the last
  // read that still found them running.
  task automatic memory_bist(string what, logic [4:0] select, int limit, bit reset_tap, bit watch_ready);
    logic [63:0] out;
    logic [3:0] captured;
    logic [4:0] failed;
    logic [4:0] expected;
    longint started;
    longint read_start;
    longint running_seen;
    bit done;
    u_tap.shift_ir(4'h8, captured);
    u_tap.shift_dr(64'(select), 5, out);
    started = cycle;
    if (reset_tap) u_tap.reset_by_pin(4);
    u_tap.shift_ir(4'h9, captured);
    bist_watch = watch_ready;
    ready_in_bist = -1;
    running_seen = cycle;
    done = 0;
    while (!done && cycle - started < limit) begin
      read_start = cycle;
      u_tap.shift_dr(64'd0, 10, out);
      if ((out[4:0] & select) == select) done = 1;
      else running_seen = read_start;
    end
    bist_watch = 0;
    failed = out[9:5] & select;
    expected = planted_faults() & select;
    if (!done) begin
      $display("note: memory BIST of %s not done after %0d cycles", what, cycle - started);
      fail($sformatf("memory BIST of %s did not finish", what));
    end else if (failed != expected) begin
      fail($sformatf("memory BIST of %s: fail bits %05b, expected %05b", what, failed, expected));
    end else if (failed != 0) begin
      note_case("mbist_fault_reported");
    end
    if (watch_ready && ready_in_bist >= 0 && ready_in_bist < running_seen)
      fail($sformatf("in_ready high at cycle %0d while the memory BIST of %s ran", ready_in_bist, what));
    if (!reset_tap) begin
      u_tap.shift_ir(4'h8, captured);
      u_tap.shift_dr(64'd0, 5, out);
    end
    if (done) begin
      $display("FIGURE mbist_%s_cycles %0d", what, cycle - started);
      note_case($sformatf("mbist_%s_done", what));
    end
  endtask

  task automatic run_tap();
    logic [63:0] out;
    logic [3:0] captured;
    logic [63:0] pattern;
    required = '{"idcode_after_trst", "idcode_after_tms_reset", "bypass", "mbist_engines_done", "mbist_top_done"};
    start();

    // The scan clock runs only for the instruction checks, which keeps the run short.
    scan_clock_running = 1;
    u_tap.reset_by_pin(5);

    // IDCODE is selected after reset
    u_tap.shift_dr(64'd0, 32, out);
    if (out[31:0] !== 32'h1A7D_0001) fail($sformatf("IDCODE %08h after trst_n", out[31:0]));
    else note_case("idcode_after_trst");

    // instruction capture and BYPASS
    u_tap.shift_ir(4'hF, captured);
    if (captured[1:0] !== 2'b01) fail($sformatf("instruction register captured %b", captured));
    foreach (pattern[i]) pattern[i] = $urandom_range(1);
    u_tap.shift_dr(pattern, 24, out);
    if (out[0] !== 1'b0 || out[23:1] !== pattern[22:0]) fail($sformatf("BYPASS returned %06h for %06h", out[23:0], pattern[23:0]));
    else note_case("bypass");
    u_tap.shift_ir(4'h5, captured);
    u_tap.shift_dr(pattern, 24, out);
    if (out[0] !== 1'b0 || out[23:1] !== pattern[22:0]) fail("an unused instruction does not act as BYPASS");
    u_tap.shift_ir(4'h1, captured);
    u_tap.shift_dr(64'd0, 32, out);
    if (out[31:0] !== 32'h1A7D_0001) fail($sformatf("IDCODE %08h by instruction", out[31:0]));
    u_tap.shift_ir(4'hF, captured);
    u_tap.reset_by_tms();
    u_tap.shift_dr(64'd0, 32, out);
    if (out[31:0] !== 32'h1A7D_0001) fail($sformatf("IDCODE %08h after a TMS reset", out[31:0]));
    else note_case("idcode_after_tms_reset");
    scan_clock_running = 0;

    // memory BIST of the four engines, then of the top
    memory_bist("engines", 5'b01111, 20_000, 0, 0);
    memory_bist("top", 5'b10000, 60_000, 0, 0);
  endtask

  // 13. directed cases at the ports

  localparam int CASE_CYCLES = 80_000;

  longint case_deadline = 0;
  string case_label = "";

  function automatic int failure_count();
    return failures + u_cpl.errors + u_bus.errors + u_axi.errors;
  endfunction

  // A case that never reaches its verdict ends the run.
  always @(posedge clk) begin
    if (case_deadline > 0 && cycle > case_deadline) begin
      fail($sformatf("case %s: no verdict within %0d cycles", case_label, CASE_CYCLES));
      $display("case %s: FAIL", case_label);
      $display("BENCH FAIL (%0d failures)", failure_count());
      $finish;
    end
  end

  // AXI handshakes, for resets placed against a write
  longint aw_taken_cycle = -1;
  longint w_taken_cycle = -1;

  always @(posedge clk) begin
    if (axi_phase && s_axi_awvalid && s_axi_awready) aw_taken_cycle = cycle;
    if (axi_phase && s_axi_wvalid && s_axi_wready) w_taken_cycle = cycle;
  end

  function automatic int record_of(logic [IN_W-1:0] word);
    return int'(word[IN_REC_LO +: REC_W]);
  endfunction

  function automatic bit outcome_of(logic [IN_W-1:0] word, output completion_t completion);
    if (!outcomes.exists(record_of(word))) return 0;
    completion = outcomes[record_of(word)].completion;
    return 1;
  endfunction

  function automatic longint accepted_at(logic [IN_W-1:0] word);
    if (outcomes.exists(record_of(word))) return outcomes[record_of(word)].accepted;
    foreach (inflight[i]) if (record_of(inflight[i].word) == record_of(word)) return inflight[i].cycle;
    return -1;
  endfunction

  task automatic restart();
    stimulus.outgoing.delete();
    stimulus.open_keys.delete();
    u_in.withdraw();
    start();
    ctx_index = 0;
  endtask

  // Wait until a number of clk edges after the edge that accepted the operation
  task automatic after_acceptance(logic [IN_W-1:0] word, int distance);
    longint accepted = -1;
    for (int waited = 0; waited < 4000 && accepted < 0; waited++) begin
      @(negedge clk);
      accepted = accepted_at(word);
    end
    if (accepted < 0) begin
      fail("an operation was never accepted");
      return;
    end
    while (cycle < accepted + distance) @(posedge clk);
  endtask

  // Take every stored entry back with its exact partner, after leaving both software modes
  task automatic clear_entries();
    entry_t receives[$];
    entry_t messages[$];
    settle();
    if (model.block_software || model.context_software) write_status(32'h3);
    for (int c = 0; c < (1 << CTX_W); c++)
      if (model.table_software[c]) write_context(CTX_W'(c), {29'd0, 1'b0, model.table_engine[c]});
    settle();
    receives = stimulus.plan.posted;
    messages = stimulus.plan.unexpected;
    foreach (receives[i]) begin
      logic [CTX_W-1:0] ctx = receives[i].any_ctx ? context_in(0, 0) : receives[i].ctx;
      send(header(ctx, receives[i].any_src ? SRC_W'(0) : receives[i].src,
                  receives[i].any_tag ? TAG_W'(0) : receives[i].tag));
    end
    foreach (messages[i]) send(post(messages[i].ctx, messages[i].src, messages[i].tag));
    stimulus.open_keys.delete();
    settle();
    if (model.posted.size() != 0 || model.unexpected.size() != 0)
      fail($sformatf("%0d receives and %0d messages left after clearing", model.posted.size(),
                     model.unexpected.size()));
  endtask

  // 1. a software claim and a header on one broadcast receive

  task automatic repair_claim_and_header();
    logic [IN_W-1:0] stored[2];
    logic [IN_W-1:0] first;
    logic [IN_W-1:0] second;
    completion_t stored_result[2];
    completion_t first_result;
    completion_t second_result;
    logic [31:0] value;
    logic [1:0] response;
    int bid;
    int id;
    int request;
    int result;
    restart();

    // The headers move one cycle later in each round, across the whole write.
    for (int delay = 0; delay <= 14; delay++) begin
      int failures_before = failure_count();
      bit claim_first;
      bit header_first;
      foreach (stored[k]) begin
        stored[k] = broadcast(1, 2, 0, 0);
        send(stored[k]);
      end
      settle();
      if (!outcome_of(stored[0], stored_result[0]) || !outcome_of(stored[1], stored_result[1]) ||
          stored_result[0].status != STATUS_QUEUED || stored_result[1].status != STATUS_QUEUED) begin
        fail("the two broadcast posts were not stored");
        break;
      end
      bid = int'(stored_result[0].ctx);
      for (int i = 0; i < 5; i++) stream_step();

      first = header(12'h00c, 1, 2);
      second = header(12'h014, 1, 2);
      request = u_axi.issued;
      fork
        write_action(ACTION_CLAIM, REG_CLAIM, 32'(bid), id, response);
        begin
          while (!u_axi.started(request)) @(posedge clk);
          cycles(delay);
          send(first);
          send(second);
        end
      join
      if (response !== 2'd0) fail($sformatf("write of CLAIM: response %0d", response));
      wait_command(REG_CLAIM, value);
      result = int'(value[29:28]);
      settle();
      if (!action_result.exists(id)) fail("claim never took its turn in the model");
      else if (action_result[id] != result)
        fail($sformatf("CLAIM of id %0d: result %0d, expected %0d", bid, result, action_result[id]));

      // Either the claim goes first and the first header takes the other
      // receive, or the first header takes the claimed one and the claim is
      // lost. A header accepted before the write began, or after its
      // response, leaves only one of them.
      if (!outcome_of(first, first_result) || !outcome_of(second, second_result)) begin
        fail("a header racing a claim never completed");
      end else begin
        claim_first = result == 1 && first_result.status == STATUS_MATCHED &&
                      first_result.recv_rec == stored_result[1].recv_rec && second_result.status == STATUS_QUEUED &&
                      accepted_at(first) > u_axi.begin_cycles[request];
        header_first = result == 2 && first_result.status == STATUS_MATCHED &&
                       first_result.recv_rec == stored_result[0].recv_rec &&
                       second_result.status == STATUS_MATCHED && second_result.recv_rec == stored_result[1].recv_rec &&
                       accepted_at(first) <= u_axi.end_cycles[request];
        if (!claim_first && !header_first)
          fail($sformatf("claim of id %0d, headers accepted %0d and %0d cycles after the write began and %0d before its response: claim result %0d, first header %s, second header %s",
                         bid, accepted_at(first) - u_axi.begin_cycles[request],
                         accepted_at(second) - u_axi.begin_cycles[request],
                         u_axi.end_cycles[request] - accepted_at(first), result, describe(first_result),
                         describe(second_result)));
      end
      if (verbose)
        $display("note: claim round %0d, first header at %0d, response at %0d, claim result %0d", delay,
                 accepted_at(first) - u_axi.begin_cycles[request], u_axi.end_cycles[request] - u_axi.begin_cycles[request],
                 result);
      clear_entries();
      if (failure_count() != failures_before) break;
    end
  endtask

  // 2. a broadcast post over stale messages whose epochs form a cycle

  // One message of key 5/5 in each engine in turn, at the epochs given, then the
  // presets that make all of them stale, a broadcast post of that key and one header
  task automatic broadcast_over_stale(logic [EPOCH_W-1:0] made[$], logic [EPOCH_W-1:0] later[$]);
    logic [IN_W-1:0] messages[$];
    logic [IN_W-1:0] taker;
    logic [IN_W-1:0] last;
    completion_t result;
    bit found = 0;
    restart();
    foreach (made[e]) begin
      preset_epoch(made[e]);
      messages.push_back(header(context_in(e, 0), 5, 5));
      send(messages[e]);
      settle();
    end
    foreach (later[i]) preset_epoch(later[i]);
    taker = broadcast(5, 5, 0, 0);
    last = header(context_in(3, 1), 6, new_tag());
    send(taker);
    send(last);
    settle();
    if (!outcome_of(taker, result)) begin
      fail($sformatf("broadcast post over %0d stale messages never completed", made.size()));
    end else begin
      foreach (messages[e]) if (result.status == STATUS_MATCHED && result.msg_rec == messages[e][IN_REC_LO +: REC_W]) found = 1;
      if (!found) fail($sformatf("broadcast post over %0d stale messages: %s", made.size(), describe(result)));
    end
    if (!outcome_of(last, result)) fail("header after a broadcast post over stale messages never completed");
  endtask

  task automatic repair_stale_cycle();
    logic [EPOCH_W-1:0] base = 24'h01_2345;
    broadcast_over_stale('{base, base + 24'h55_5555, base + 24'hAA_AAAA},
                         '{base + 24'hAA_AAAA + 24'h40_0000, base + 24'hAA_AAAA + 24'h80_1000});
    broadcast_over_stale('{base, base + 24'h40_0000, base + 24'h80_0000, base + 24'hC0_0000},
                         '{base, base + 24'h40_1000});
  endtask

  // 3. four overflows in one engine, then a broadcast post and one more operation

  task automatic overflow_burst(bit posts);
    logic [CTX_W-1:0] full;
    logic [IN_W-1:0] burst[$];
    completion_t result;
    string list = posts ? "posted" : "unexpected";
    restart();
    full = context_in(1, 0);
    for (int i = 0; i < LIST_ENTRIES; i++) send(posts ? post(full, 1, new_tag()) : header(full, 1, new_tag()));
    settle();
    for (int k = 1; k <= 4; k++)
      burst.push_back(posts ? post(context_in(1, k), 1, new_tag()) : header(context_in(1, k), 1, new_tag()));
    burst.push_back(broadcast(0, new_tag(), 1, 0));
    burst.push_back(header(context_in(2, 0), 1, new_tag()));
    foreach (burst[i]) send(burst[i]);
    settle();
    foreach (burst[i]) begin
      logic [1:0] cause = i < 4 ? CAUSE_LIST_FULL : CAUSE_BLOCK_SOFTWARE;
      if (!outcome_of(burst[i], result))
        fail($sformatf("operation %0d after four overflows of engine 1's %s list never completed", i, list));
      else if (result.status != STATUS_OVERFLOW || result.cause != cause)
        fail($sformatf("operation %0d after four overflows: %s, expected overflow with cause %0d", i,
                       describe(result), cause));
    end
    check_status();
  endtask

  task automatic repair_overflow_burst();
    overflow_burst(0);
    overflow_burst(1);
  endtask

  // 4. software-mode state against later register writes

  // With engine 0's unexpected list full and cpl_ready low, eight headers of
  // other contexts and then header H of 0x00a overflow, and the writes that
  // clear H's mark begin near H's acceptance. The writes are started from the
  // acceptance of the operation that many places ahead of H (early), because
  // the AXI master needs a few cycles to begin them.
  task automatic late_context_mark(int engine, int early);
    logic [CTX_W-1:0] crowded = 12'h005;
    logic [CTX_W-1:0] late_ctx = 12'h00a;
    logic [IN_W-1:0] ahead[$];
    logic [IN_W-1:0] late;
    logic [IN_W-1:0] fresh;
    completion_t result;
    int request;
    restart();
    write_register(REG_CTX_INDEX, 32'(late_ctx));
    for (int i = 0; i < LIST_ENTRIES; i++) send(header(crowded, 1, new_tag()));
    settle();
    u_cpl.ready_percent = 0;
    for (int i = 0; i < 8; i++) ahead.push_back(header(context_in(0, 3 + i), 1, new_tag()));
    late = header(late_ctx, 1, new_tag());
    foreach (ahead[i]) send(ahead[i]);
    send(late);
    after_acceptance(early == 0 ? late : ahead[ahead.size() - early], 0);
    request = u_axi.issued;
    write_context(late_ctx, {29'd0, 1'b0, 2'(engine)});
    write_status(32'h2);
    if (verbose)
      $display("note: late mark, H accepted %0d, CTX_DATA write %0d to %0d", accepted_at(late),
               u_axi.begin_cycles[request], u_axi.end_cycles[request]);
    u_cpl.ready_percent = 100;
    settle();
    send(stimulus.post_for_message(crowded));
    settle();
    fresh = header(late_ctx, 1, new_tag());
    send(fresh);
    settle();

    // With H inside the write, the write may also go first, and the scoreboard alone judges.
    if (accepted_at(late) > u_axi.begin_cycles[request]) note_case("late_mark_inside_write");
    else if (!outcome_of(late, result) || result.status != STATUS_OVERFLOW || result.cause != CAUSE_LIST_FULL)
      fail("header H of 0x00a did not overflow with cause 1");
    if (!outcome_of(fresh, result))
      fail("header of 0x00a after its mark was cleared never completed");
    else if (accepted_at(late) <= u_axi.begin_cycles[request] &&
             (result.status != STATUS_QUEUED || result.engine != 2'(engine)))
      fail($sformatf("header of 0x00a after CTX_DATA was written with engine %0d, mark 0 (write began %0d cycles after H was accepted): %s",
                     engine, u_axi.begin_cycles[request] - accepted_at(late), describe(result)));
    check_context(late_ctx);
  endtask

  // A broadcast post overflows behind twelve operations with cpl_ready low,
  // and the STATUS write that clears both modes begins near its acceptance.
  // The write is started from the acceptance of an operation ahead of the
  // post, because the AXI master needs a few cycles to begin it.
  task automatic late_block_mode(int early);
    logic [CTX_W-1:0] marked;
    logic [IN_W-1:0] ahead[$];
    logic [IN_W-1:0] wide;
    logic [IN_W-1:0] later;
    completion_t result;
    int request;
    restart();
    marked = context_in(2, 0);
    for (int i = 0; i <= LIST_ENTRIES; i++) send(post(marked, 1, new_tag()));
    settle();
    u_cpl.ready_percent = 0;
    for (int i = 0; i < 6; i++) begin
      logic [CTX_W-1:0] ctx = context_in(3, i);
      logic [TAG_W-1:0] tag = new_tag();
      ahead.push_back(header(ctx, 1, tag));
      ahead.push_back(post(ctx, 1, tag));
    end
    wide = broadcast(0, new_tag(), 1, 0);
    foreach (ahead[i]) send(ahead[i]);
    send(wide);
    after_acceptance(early == 0 ? wide : ahead[ahead.size() - early], 0);
    request = u_axi.issued;
    write_status(32'h3);
    if (verbose)
      $display("note: late block mode, broadcast accepted %0d, STATUS write %0d to %0d", accepted_at(wide),
               u_axi.begin_cycles[request], u_axi.end_cycles[request]);
    u_cpl.ready_percent = 100;
    settle();
    later = header(context_in(1, 0), 1, new_tag());
    send(later);
    settle();

    // With the post inside the write, the write may go first and the post is then stored.
    if (!outcome_of(wide, result))
      fail("broadcast post with a context marked never completed");
    else if (!(result.status == STATUS_OVERFLOW && result.cause == CAUSE_BLOCK_SOFTWARE) &&
             !(result.status == STATUS_QUEUED && accepted_at(wide) > u_axi.begin_cycles[request]))
      fail($sformatf("broadcast post with a context marked, STATUS write of 3 beginning %0d cycles after it was accepted: %s, expected overflow with cause 3",
                     u_axi.begin_cycles[request] - accepted_at(wide), describe(result)));
    if (!outcome_of(later, result))
      fail("header after STATUS was cleared never completed");
    else if (result.status != STATUS_QUEUED)
      fail($sformatf("header after a STATUS write of 3 that began %0d cycles after a broadcast post overflowed: %s",
                     u_axi.begin_cycles[request] - accepted_at(wide), describe(result)));
    check_status();
  endtask

  // Each variant stops at its first failing round. With H inside the writes,
  // the first variant allows both a mark and none, while the scoreboard
  // fixes the order at H's own completion, so its writes begin only after H.
  task automatic repair_late_mark();
    int failures_before = failure_count();
    for (int early = 0; early <= 2 && failure_count() == failures_before; early++) late_context_mark(0, early);
    failures_before = failure_count();
    for (int early = 0; early <= 4 && failure_count() == failures_before; early++) late_context_mark(1, early);
    failures_before = failure_count();
    for (int early = 0; early <= 5 && failure_count() == failures_before; early++) late_block_mode(early);
  endtask

  // 5. a post against the start of a migration's drain

  task automatic repair_migrate_drain();
    logic [CTX_W-1:0] crowded;
    logic [CTX_W-1:0] moved;
    logic [IN_W-1:0] late;
    completion_t result;
    int outcome;
    int request;
    restart();
    crowded = context_in(1, 0);
    moved = context_in(0, 0);

    // The post is offered one cycle later in each round. Accepted before the
    // drain, it takes the last entry and the migration finds no room; held
    // until the migration ends, it overflows behind the moved receive.
    for (int delay = 0; delay <= 24; delay++) begin
      int failures_before = failure_count();
      for (int i = 0; i < LIST_ENTRIES - 1; i++) send(post(crowded, 1, new_tag()));
      send(post(moved, 1, new_tag()));
      settle();
      late = post(crowded, 1, new_tag());
      request = u_axi.issued;
      fork
        migrate(moved, 1, outcome);
        begin
          while (!u_axi.started(request)) @(posedge clk);
          cycles(delay);
          send(late);
        end
      join
      settle();
      if (!outcome_of(late, result))
        fail("post offered against a migration never completed");
      else if (!(outcome == 2 && result.status == STATUS_QUEUED) &&
               !(outcome == 1 && result.status == STATUS_OVERFLOW && result.cause == CAUSE_LIST_FULL))
        fail($sformatf("MIGRATE into a list with one free entry, post accepted %0d cycles after the write began: result %0d, post %s",
                       accepted_at(late) - u_axi.begin_cycles[request], outcome, describe(result)));
      if (verbose)
        $display("note: migration round %0d, post at %0d, result %0d", delay,
                 accepted_at(late) - u_axi.begin_cycles[request], outcome);
      check_context(moved);
      clear_entries();
      if (model.table_engine[moved] != 2'd0) write_context(moved, {29'd0, 1'b0, 2'd0});
      if (failure_count() != failures_before) break;
    end
  endtask

  // 6. writes answered SLVERR in a core reset

  // rst_n falls a number of clk edges after the write's address and data are taken.
  task automatic write_into_core_reset(logic [15:0] address, logic [31:0] data, int distance,
                                       output logic [1:0] response);
    longint mark = cycle;
    fork
      u_axi.write(address, data, 4'hF, response);
      begin
        longint taken;
        while (aw_taken_cycle <= mark || w_taken_cycle <= mark) @(posedge clk);
        taken = aw_taken_cycle > w_taken_cycle ? aw_taken_cycle : w_taken_cycle;
        while (cycle < taken + distance) @(posedge clk);
        #(0.3 * period);
        rst_n = 0;
        cycles(RESET_CYCLES);
        #(0.3 * period);
        rst_n = 1;
      end
    join
    u_in.withdraw();
    after_core_reset();
  endtask

  // A field read after each reset must hold the last value that a write answered OKAY gave it.
  task automatic sweep_command_writes(logic [15:0] address, logic [31:0] data, logic [31:0] initial_value,
                                      logic [31:0] fields);
    logic [31:0] expected = initial_value;
    logic [31:0] mask = fields | 32'hB000_0000;
    logic [31:0] value;
    logic [1:0] response;
    logic [1:0] read_response;
    for (int distance = 0; distance <= 4; distance++) begin
      write_into_core_reset(address, data, distance, response);
      read_register(address, value, read_response);
      if (read_response !== 2'd0) begin
        fail($sformatf("read of %s after a core reset: response %0d", register_name(address), read_response));
      end else if (response === 2'd2) begin
        if ((value & mask) !== (expected & mask))
          fail($sformatf("%s reads %08h after a write of %08h answered SLVERR (reset %0d edges after the handshake), expected %08h (mask %08h)",
                         register_name(address), value, data, distance, expected, mask));
      end else if (response === 2'd0) begin
        // an OKAY write has its effect, and its result is not known across the reset
        note_case("command_write_okay_before_reset");
        expected = (expected & ~fields) | (data & fields);
        mask = fields;
      end else begin
        fail($sformatf("write of %s into a core reset: response %0d", register_name(address), response));
      end
    end
  endtask

  task automatic repair_slverr_fields();
    logic [IN_W-1:0] stored;
    completion_t result;
    int outcome;
    int bid;
    restart();
    migrate(12'h00e, 2, outcome);
    if (outcome != 1) fail($sformatf("MIGRATE of 0x00e to engine 2: result %0d, expected 1", outcome));
    sweep_command_writes(REG_MIGRATE, {14'd0, 2'd1, 4'd0, 12'h123}, {2'b00, 2'd1, 10'd0, 2'd2, 4'd0, 12'h00e},
                         32'h0003_0FFF);

    stored = broadcast(0, new_tag(), 1, 0);
    send(stored);
    settle();
    if (!outcome_of(stored, result) || result.status != STATUS_QUEUED) begin
      fail("broadcast post for the claim was not stored");
      return;
    end
    bid = int'(result.ctx);
    software_claim(bid, outcome);
    if (outcome != 1) fail($sformatf("CLAIM of id %0d: result %0d, expected 1", bid, outcome));
    sweep_command_writes(REG_CLAIM, 32'((bid + 7) % LIST_ENTRIES), {2'b00, 2'd1, 23'd0, 5'(bid)}, 32'h0000_001F);
  endtask

  // 7. TAP reset with tck stopped

  // trst_n low for 45 ns with tck stopped low, then tck runs TMS 0, 1, 0, 0
  // from Test-Logic-Reset to Shift-DR and shifts 32 bits.
  task automatic tap_reset_stopped(string where);
    logic [63:0] out;
    u_tap.tms = 0;
    #(10.0);
    u_tap.trst_n = 0;
    #(45.0);
    u_tap.trst_n = 1;
    #(10.0);
    u_tap.running = 1;
    u_tap.shift_dr(64'd0, 32, out);
    if (out[31:0] !== 32'h1A7D_0001)
      fail($sformatf("TAP reset with tck stopped %s: scan reads %08h, expected IDCODE 1a7d0001", where, out[31:0]));
  endtask

  task automatic repair_tap_reset_stopped();
    logic [3:0] captured;

    // Power-up without a TAP reset needs the case to start at time zero. The
    // force hides the driver's own power-up reset. The driver is set high
    // before the release, because Verilator updates a released net only when
    // its driver changes.
    if ($realtime == 0) begin
      // Completions are refused until a core reset has acted, as in start(),
      // because the core's state is unknown at power-up.
      u_cpl.ready_percent = 0;
      force trst_n = 1'b1;
      u_tap.running = 0;
      #(1.0);
      u_tap.trst_n = 1;
      release trst_n;
      #(20.0);
      tap_reset_stopped("after power-up");
    end else begin
      $display("note: the TAP case started after power-up, so only its second part runs");
    end

    u_tap.running = 1;
    u_tap.reset_by_pin(5);
    u_tap.shift_ir(4'hF, captured);
    @(negedge tck);
    u_tap.running = 0;
    #(20.0);
    tap_reset_stopped("in Run-Test/Idle with BYPASS");
    u_tap.reset_by_pin(5);
  endtask

  // 8. migration in block software mode

  task automatic repair_migrate_block_software();
    logic [CTX_W-1:0] crowded;
    logic [CTX_W-1:0] moved;
    logic [TAG_W-1:0] tag;
    logic [IN_W-1:0] wide;
    logic [IN_W-1:0] taker;
    completion_t result;
    int outcome;
    restart();
    crowded = context_in(2, 0);
    moved = context_in(1, 0);
    tag = new_tag();

    // engine 2 full, so a broadcast post overflows and the block enters software mode
    for (int i = 0; i < LIST_ENTRIES; i++) send(post(crowded, 1, new_tag()));
    send(post(moved, 3, tag));
    settle();
    wide = broadcast(0, new_tag(), 1, 0);
    send(wide);
    settle();
    if (!outcome_of(wide, result) || result.status != STATUS_OVERFLOW || result.cause != CAUSE_BLOCK_SOFTWARE)
      fail("broadcast post with engine 2 full did not overflow with cause 3");
    check_status();

    migrate(moved, 3, outcome);
    if (outcome != 3) fail($sformatf("MIGRATE in block software mode: result %0d, expected 3 (rejected)", outcome));

    // out of software mode, the receive is still in engine 1
    write_status(32'h1);
    check_context(moved);
    taker = header(moved, 3, tag);
    send(taker);
    settle();
    if (!outcome_of(taker, result))
      fail("header for the receive of a rejected migration never completed");
    else if (result.status != STATUS_MATCHED || result.engine != 2'd1)
      fail($sformatf("header for the receive of a rejected migration: %s, expected matched in engine 1",
                     describe(result)));
  endtask

  // 9. a STATUS clear against a broadcast post's verdict

  // Engine 1's unexpected list is full and context 0x004 has overflowed, so
  // context_software is set. A STATUS write of 3 begins as the sixth of eight
  // headers of engines 0, 2 and 3 is accepted, and a broadcast post that
  // matches nothing follows them after a delay, so that its verdict and the
  // write's effect can fall on one clk edge. In either order the block is out
  // of software mode after the response, so a header of 0x00d accepted then
  // is queued in engine 2.
  task automatic status_clear_broadcast(int delay);
    logic [CTX_W-1:0] crowded = 12'h001;
    logic [CTX_W-1:0] marked = 12'h004;
    logic [CTX_W-1:0] later_ctx = 12'h00d;
    int engines[3] = '{0, 2, 3};
    logic [IN_W-1:0] overflowed;
    logic [IN_W-1:0] ahead[$];
    logic [IN_W-1:0] wide;
    logic [IN_W-1:0] later;
    completion_t result;
    logic [31:0] value;
    logic [1:0] response;
    longint began;
    longint responded;
    longint wide_at;
    string timing;
    int request;
    restart();

    // context_software set by an overflow in engine 1
    for (int i = 0; i < LIST_ENTRIES; i++) send(header(crowded, 1, new_tag()));
    overflowed = header(marked, 1, new_tag());
    send(overflowed);
    settle();
    if (!outcome_of(overflowed, result) || result.status != STATUS_OVERFLOW || result.cause != CAUSE_LIST_FULL) begin
      fail("header of 0x004 with engine 1's unexpected list full did not overflow with cause 1");
      return;
    end

    // eight headers, the write, the broadcast post
    for (int i = 0; i < 8; i++) ahead.push_back(header(context_in(engines[i % 3], i / 3), 1, new_tag()));
    wide = broadcast(20'h00777, 32'd7, 0, 0);
    later = header(later_ctx, 1, new_tag());

    // Counted from AXI clock edge E, headers sent at E+1 are accepted from
    // E+3 on, and a write queued half a cycle after E+5 begins at E+8, the
    // edge that accepts the sixth header.
    u_axi.sync();
    @(posedge clk);
    foreach (ahead[i]) send(ahead[i]);
    send(wide, delay);
    cycles(4);
    @(negedge clk);
    request = u_axi.issued;
    write_status(32'h3);
    send(later);
    settle();

    began = u_axi.begin_cycles[request];
    responded = u_axi.end_cycles[request];
    wide_at = accepted_at(wide);
    timing = $sformatf("broadcast post accepted %0d cycles after a STATUS write of 3 began and %0d before its response",
                       wide_at - began, responded - wide_at);
    if (verbose) $display("note: STATUS clear round %0d, %s, sixth header at %0d", delay, timing, accepted_at(ahead[5]) - began);

    // Accepted before the write began the post overflows, and after the
    // response it is stored, since the clear leaves no context marked.
    if (!outcome_of(wide, result))
      fail("broadcast post against a STATUS write never completed");
    else if (!(result.status == STATUS_OVERFLOW && result.cause == CAUSE_BLOCK_SOFTWARE && wide_at <= responded) &&
             !(result.status == STATUS_QUEUED && wide_at > began))
      fail($sformatf("%s: %s, expected overflow with cause 3 or, inside the write, queued", timing,
                     describe(result)));
    if (!outcome_of(later, result))
      fail("header of 0x00d after the STATUS write never completed");
    else if (result.status != STATUS_QUEUED || result.engine != 2'd2)
      fail($sformatf("header of 0x00d accepted %0d cycles after the response, %s: %s, expected queued in engine 2",
                     accepted_at(later) - responded, timing, describe(result)));
    read_register(REG_STATUS, value, response);
    if (response !== 2'd0 || value[2:0] !== 3'b100)
      fail($sformatf("STATUS reads %08h (response %0d) after the header of 0x00d, %s; expected table_ready 1, block_software 0 and context_software 0",
                     value, response, timing));
  endtask

  // The post's offer moves one cycle later in each round, across the cycle
  // in which the core takes the write.
  task automatic repair_status_clear_broadcast();
    for (int delay = 0; delay <= 6; delay++) begin
      int failures_before = failure_count();
      status_clear_broadcast(delay);
      if (failure_count() != failures_before) break;
    end
  endtask

  // 10. a CTX_DATA write against a migration of the same context

  // Context 0x01a holds no entry and reads engine 1 without a mark. MIGRATE
  // to engine 3 begins as the third of six headers of other contexts is
  // accepted, and a CTX_DATA write of 7 (engine 3, mark) begins a number of
  // cycles after MIGRATE's response, or is queued ahead of MIGRATE when
  // start is negative. If the write goes first the migration is rejected,
  // and if the migration goes first the write's value stays, so the entry
  // must read 7 once MIGRATE is no longer busy.
  task automatic migrate_table_write(int start);
    logic [CTX_W-1:0] moved = 12'h01a;
    int engines[3] = '{0, 2, 3};
    logic [31:0] moved_value = {14'd0, 2'd3, 4'd0, moved};
    logic [IN_W-1:0] ahead[$];
    logic [31:0] value;
    logic [1:0] response;
    logic [1:0] migrate_response;
    logic [1:0] table_response;
    int migrate_id;
    int table_id;
    int first;
    int migrate_request;
    int table_request;
    int outcome;
    string timing;
    restart();
    write_register(REG_CTX_INDEX, 32'(moved));
    check_read(REG_CTX_DATA, 32'h1);

    for (int i = 0; i < 6; i++) ahead.push_back(header(context_in(engines[i % 3], i / 3), 1, new_tag()));

    // Counted from AXI clock edge E, headers sent at E are accepted from E+2
    // on, and a write queued half a cycle after E+1 begins at E+4, the edge
    // that accepts the third header.
    u_axi.sync();
    foreach (ahead[i]) send(ahead[i]);
    @(posedge clk);
    @(negedge clk);

    // The second write is posted once the first is queued, so that the AXI
    // order is the one that start asks for, and it follows the first without
    // a gap unless start asks for one.
    first = u_axi.issued;
    migrate_request = start < 0 ? first + 1 : first;
    table_request = start < 0 ? first : first + 1;
    fork
      if (start < 0) write_action(ACTION_CONTEXT, REG_CTX_DATA, 32'h7, table_id, table_response);
      else write_action(ACTION_MIGRATE, REG_MIGRATE, moved_value, migrate_id, migrate_response);
      begin
        wait (u_axi.issued > first);
        if (start < 0) begin
          write_action(ACTION_MIGRATE, REG_MIGRATE, moved_value, migrate_id, migrate_response, 4'hF, 1);
        end else if (start == 0) begin
          write_action(ACTION_CONTEXT, REG_CTX_DATA, 32'h7, table_id, table_response, 4'hF, 1);
        end else begin
          u_axi.wait_done(first);
          cycles(start - 2);
          write_action(ACTION_CONTEXT, REG_CTX_DATA, 32'h7, table_id, table_response);
        end
      end
    join
    wait_command(REG_MIGRATE, value);
    outcome = int'(value[29:28]);
    settle();

    if (start < 0)
      timing = $sformatf("MIGRATE of 0x01a to engine 3 began %0d cycles after the response of a CTX_DATA write of 7",
                         u_axi.begin_cycles[migrate_request] - u_axi.end_cycles[table_request]);
    else
      timing = $sformatf("CTX_DATA write of 7 began %0d cycles after the response of MIGRATE of 0x01a to engine 3 and was answered %0d cycles after it began",
                         u_axi.begin_cycles[table_request] - u_axi.end_cycles[migrate_request],
                         u_axi.end_cycles[table_request] - u_axi.begin_cycles[table_request]);
    if (verbose)
      $display("note: table write round %0d, %s, MIGRATE result %0d, first write began %0d cycles after the third header",
               start, timing, outcome, u_axi.begin_cycles[first] - accepted_at(ahead[2]));
    if (migrate_response !== 2'd0) fail($sformatf("%s: MIGRATE response %0d, expected OKAY", timing, migrate_response));
    if (table_response !== 2'd0) fail($sformatf("%s: CTX_DATA response %0d, expected OKAY", timing, table_response));
    if (start < 0 && outcome != 3)
      fail($sformatf("%s: MIGRATE result %0d, expected 3 (rejected) behind the mark", timing, outcome));
    else if (outcome != 1 && outcome != 3)
      fail($sformatf("%s: MIGRATE result %0d, expected 1 (done) or 3 (rejected)", timing, outcome));
    read_register(REG_CTX_DATA, value, response);
    if (response !== 2'd0 || value !== 32'h7)
      fail($sformatf("%s: CTX_DATA reads %08h (response %0d) after MIGRATE result %0d, expected 00000007 (engine 3 with the mark)",
                     timing, value, response, outcome));
  endtask

  // The CTX_DATA write starts ahead of MIGRATE, then at each AXI clock edge
  // from MIGRATE's response until past the migration's end.
  task automatic repair_migrate_table_write();
    for (int start = -1; start <= 16; start += start < 0 ? 1 : 2) begin
      int failures_before = failure_count();
      migrate_table_write(start);
      if (failure_count() != failures_before) break;
    end
  endtask

  // 11. read and write responses held by the master

  // On every AXI clock edge in the case, a read or write response that was
  // offered and not taken at the edge before must still be offered with the
  // same RRESP and RDATA, or BRESP.
  bit response_watch = 0;
  string response_step = "";
  bit read_waiting = 0;
  bit write_waiting = 0;
  logic [31:0] read_data_held;
  logic [1:0] read_response_held;
  logic [1:0] write_response_held;

  always @(posedge clk) begin
    if (axi_phase && response_watch) begin
      if (read_waiting && !s_axi_rvalid)
        fail($sformatf("%s: RVALID fell with RREADY low, expected it high until the read data is taken", response_step));
      else if (read_waiting && (s_axi_rresp !== read_response_held || s_axi_rdata !== read_data_held))
        fail($sformatf("%s: RRESP %0d and RDATA %08h while RVALID waits with RREADY low, expected RRESP %0d and RDATA %08h until the read data is taken",
                       response_step, s_axi_rresp, s_axi_rdata, read_response_held, read_data_held));
      if (write_waiting && !s_axi_bvalid)
        fail($sformatf("%s: BVALID fell with BREADY low, expected it high until the response is taken", response_step));
      else if (write_waiting && s_axi_bresp !== write_response_held)
        fail($sformatf("%s: BRESP %0d while BVALID waits with BREADY low, expected BRESP %0d until the response is taken",
                       response_step, s_axi_bresp, write_response_held));
      read_waiting = s_axi_rvalid && !s_axi_rready;
      write_waiting = s_axi_bvalid && !s_axi_bready;
      read_data_held = s_axi_rdata;
      read_response_held = s_axi_rresp;
      write_response_held = s_axi_bresp;
    end
  end

  // The read's data waits eight AXI clock edges while the write runs.
  task automatic held_read_against_write(string step, logic [15:0] read_address, logic [1:0] read_response,
                                         logic [31:0] read_expected, logic [15:0] write_address,
                                         logic [31:0] write_data, logic [1:0] write_response);
    logic [31:0] data;
    logic [1:0] response;
    response_step = step;
    u_axi.hold_read(read_address);
    fork
      write_register(write_address, write_data, 4'hF, write_response);
      begin
        cycles(16);
        u_axi.take_read(data, response);
      end
    join
    if (response !== read_response)
      fail($sformatf("%s: read of %s taken with response %0d, expected %0d", step, register_name(read_address),
                     response, read_response));
    else if (read_response == 2'd0 && data !== read_expected)
      fail($sformatf("%s: read of %s taken as %08h, expected %08h", step, register_name(read_address), data,
                     read_expected));
  endtask

  task automatic held_write_against_read(string step, logic [15:0] write_address, logic [31:0] write_data,
                                         logic [1:0] write_response, logic [15:0] read_address,
                                         logic [31:0] read_expected, logic [1:0] read_response);
    logic [1:0] response;
    response_step = step;
    u_axi.hold_write(write_address, write_data, 4'hF);
    fork
      check_read(read_address, read_expected, '1, read_response);
      begin
        cycles(16);
        u_axi.take_write(response);
      end
    join
    if (response !== write_response)
      fail($sformatf("%s: write of %s taken with response %0d, expected %0d", step, register_name(write_address),
                     response, write_response));
    if (write_address == REG_CTX_INDEX && response === 2'd0) ctx_index = write_data[CTX_W-1:0];
  endtask

  task automatic repair_held_responses();
    logic [CTX_W-1:0] ctx = 12'h01a;
    restart();
    response_watch = 1;

    // in the table sweep after a core reset
    core_reset();
    cycles(8);
    check_read(REG_STATUS, 0, 32'h4);
    held_read_against_write("EPOCH read answered SLVERR in the table sweep, then a CTX_INDEX write", REG_EPOCH, 2'd2,
                            0, REG_CTX_INDEX, 32'(ctx), 2'd0);
    held_read_against_write("ID read, then a CTX_DATA write answered SLVERR in the table sweep", REG_ID, 2'd0, ID_VALUE,
                            REG_CTX_DATA, 32'h7, 2'd2);
    held_write_against_read("EPOCH write answered SLVERR in the table sweep, then an ID read", REG_EPOCH, 32'h55, 2'd2,
                            REG_ID, ID_VALUE, 2'd0);
    held_write_against_read("CTX_INDEX write, then an EPOCH read answered SLVERR in the table sweep", REG_CTX_INDEX,
                            32'(ctx), 2'd0, REG_EPOCH, 0, 2'd2);
    check_read(REG_STATUS, 0, 32'h4);
    after_core_reset();

    // with the core up; the CTX_DATA write leaves the entry as it is
    held_read_against_write("ID read, then a CTX_DATA write with the core up", REG_ID, 2'd0, ID_VALUE, REG_CTX_DATA,
                            {29'd0, 1'b0, home_engine(ctx)}, 2'd0);
    held_write_against_read("CTX_DATA write with the core up, then an ID read", REG_CTX_DATA,
                            {29'd0, 1'b0, home_engine(ctx)}, 2'd0, REG_ID, ID_VALUE, 2'd0);
    check_context(ctx);
    response_watch = 0;
  endtask

  // Directed cases, each from a fresh reset, run after the run of their
  // subject. +case=NAME or +case=N picks one of them in +test=repairs. The
  // TAP case goes first in its run, because its first part needs the TAP as
  // it powers up.
  string case_names[11] = '{"claim_and_header", "stale_cycle", "overflow_burst", "late_mark", "migrate_drain",
                            "slverr_fields", "tap_reset_stopped", "migrate_block_software", "status_clear_broadcast",
                            "migrate_table_write", "held_responses"};

  task automatic run_cases(input int numbers[$]);
    string chosen = "";
    bit only = $value$plusargs("case=%s", chosen);
    bit any = 0;
    foreach (numbers[i]) begin
      int number = numbers[i];
      int failures_before;
      if (only && chosen != case_names[number - 1] && chosen != $sformatf("%0d", number)) continue;
      any = 1;
      failures_before = failure_count();
      case_label = $sformatf("%0d %s", number, case_names[number - 1]);
      case_deadline = cycle + CASE_CYCLES;
      case (number)
        1: repair_claim_and_header();
        2: repair_stale_cycle();
        3: repair_overflow_burst();
        4: repair_late_mark();
        5: repair_migrate_drain();
        6: repair_slverr_fields();
        7: repair_tap_reset_stopped();
        8: repair_migrate_block_software();
        9: repair_status_clear_broadcast();
        10: repair_migrate_table_write();
        11: repair_held_responses();
        default: ;
      endcase
      case_deadline = 0;
      $display("case %s: %s", case_label, failure_count() == failures_before ? "pass" : "FAIL");
    end
    if (only && !any) fail($sformatf("unknown case %s", chosen));
  endtask

  // run selection

  initial begin : runs
    string test;
    int seed;
    int cases[$];
    if (!$value$plusargs("test=%s", test)) test = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    else void'($urandom(7));
    case (test)
      "workload": run_workload();
      "latency": run_latency();
      "traffic": run_traffic(3000);
      "forward": run_forward();
      "broadcast": begin
        run_broadcast();
        cases = '{1};
      end
      "overflow": begin
        run_overflow();
        cases = '{3, 4, 9};
      end
      "migrate": begin
        run_migrate();
        cases = '{5, 8, 10};
      end
      "epoch": begin
        run_epoch();
        cases = '{2};
      end
      "axi": begin
        run_axi();
        cases = '{6, 11};
      end
      "resets": run_resets();
      "tap": cases = '{7};
      // every case, with the ones that the RTL's own assertions can stop last
      "repairs": begin
        required = '{};
        failures_shown = 200;
        cases = '{7, 2, 3, 4, 9, 6, 11, 8, 1, 5, 10};
      end
      default: fail($sformatf("unknown test %s", test));
    endcase
    run_cases(cases);
    if (test == "tap") run_tap();
    finish_run();
  end

endmodule
