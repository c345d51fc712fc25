// Core side of the registers: takes each command of the AXI slave once,
// holds STATUS, starts table accesses, migrations and software claims, and
// shares the table's access port between marks, CTX_DATA and migration.
// A STATUS write or a CTX_DATA access waits until every operation accepted
// before it was taken has been resolved and its marks are in the table.
// Replies to the AXI domain are held until an edge on which axi_phase is
// high, because only those clk edges are axi_clk edges.
module tmu_top_control
  import tmu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     axi_phase,

  // command from the AXI slave
  input  logic                     command_valid,
  input  logic                     command_write,
  input  logic [7:0]               command_address,
  input  logic [23:0]              command_wdata,
  input  logic [2:0]               command_strobe,
  input  logic [CTX_W-1:0]         command_context,
  output logic                     command_done,
  output logic [2:0]               command_rdata,
  output logic [CTX_W-1:0]         migrate_context,
  output logic [1:0]               migrate_destination,
  output logic [BID_W-1:0]         claim_bid,

  // STATUS
  input  logic                     block_software_set,
  input  logic [ENGINES-1:0]       ovf_valid,
  output logic                     block_software,
  output logic                     context_software,

  // EPOCH, and the order against operations
  input  logic [EPOCH_W-1:0]       epoch_count,
  input  logic                     unresolved_valid,
  input  logic [8:0]               unresolved_epoch,
  output logic                     drain_start,
  input  logic                     drain_done,
  output logic                     epoch_write,
  output logic [EPOCH_W-1:0]       epoch_value,

  // MIGRATE
  input  logic                     migrate_busy,
  input  logic                     migrate_finish,
  input  logic [1:0]               migrate_result,
  output logic                     migrate_start,
  output logic                     migrate_reply,
  output logic [1:0]               migrate_reply_result,
  output logic                     migrate_pending,

  // CLAIM
  input  logic                     claim_busy,
  input  logic                     claim_finish,
  input  logic                     claim_claimed,
  output logic                     claim_start,
  output logic                     claim_reply,
  output logic [1:0]               claim_reply_result,
  output logic                     claim_pending,

  // table access port
  input  logic                     mark_request,
  input  logic [CTX_W-1:0]         mark_context,
  input  logic [1:0]               mark_engine,
  output logic                     mark_grant,
  input  logic                     migrate_request,
  input  logic                     migrate_request_write,
  input  logic [CTX_W-1:0]         migrate_request_context,
  input  logic [2:0]               migrate_request_data,
  output logic                     migrate_grant,
  output logic                     access_valid,
  output logic                     access_write,
  output logic [CTX_W-1:0]         access_context,
  output logic [2:0]               access_data,
  input  logic                     access_grant,
  input  logic [2:0]               access_rdata
);

  logic              active;
  logic              take;
  logic              write;
  logic [7:0]        address;
  logic [23:0]       wdata;
  logic [2:0]        strobe;
  logic [CTX_W-1:0]  command_ctx;
  logic [8:0]        command_epoch;
  logic              table_request;
  logic              table_wait;
  logic              table_grant;
  logic              finish;
  logic [23:0]       strobe_mask;
  logic [EPOCH_W-1:0] epoch_merged;

  assign take = command_valid && !active && !command_done;

  always_ff @(posedge clk) begin
    if (take) begin
      write <= command_write;
      address <= command_address;
      wdata <= command_wdata;
      strobe <= command_strobe;
      command_ctx <= command_context;
      command_epoch <= epoch_count[8:0];
    end
  end

  // decode
  logic is_status;
  logic is_epoch;
  logic is_table;
  logic is_migrate;
  logic is_claim;

  assign is_status = address == REG_STATUS[7:0];
  assign is_epoch = address == REG_EPOCH[7:0];
  assign is_table = address == REG_CTX_DATA[7:0];
  assign is_migrate = address == REG_MIGRATE[7:0];
  assign is_claim = address == REG_CLAIM[7:0];

  // Order against operations. The command's epoch is that of the next
  // operation at the take, and unresolved operations lie within 128 of the
  // epoch counter, so nine bits tell which is older. Once no older operation
  // is unresolved, the marks then queued are drained, and the command goes
  // on in the cycle after.
  logic       ordered;
  logic       older_unresolved;
  logic       turn;
  logic       turn_seen;
  logic       settled;

  assign ordered = is_table || (is_status && write);
  assign older_unresolved = unresolved_epoch[8] ^ command_epoch[8] ^ (unresolved_epoch[7:0] < command_epoch[7:0]);
  assign turn = !unresolved_valid || !older_unresolved;
  assign drain_start = active && ordered && !turn_seen && turn;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn_seen <= 1'b0;
      settled <= 1'b0;
    end else if (take || finish) begin
      turn_seen <= 1'b0;
      settled <= 1'b0;
    end else begin
      if (drain_start) begin
        turn_seen <= 1'b1;
      end
      settled <= turn_seen && drain_done;
    end
  end

  for (genvar b = 0; b < 3; b++) begin : g_mask
    assign strobe_mask[b*8 +: 8] = {8{strobe[b]}};
  end

  // A CTX_DATA write without byte 0 changes nothing, so it skips the table.
  // A write waits while a migration runs, because the migration rewrites the
  // whole entry at its end and would undo it.
  assign table_request = active && is_table && (!write || strobe[0]) && !(write && migrate_busy) && !table_wait && settled;
  assign finish = active && (!ordered || settled) && (!is_table || (!write && table_wait) || (write && (!strobe[0] || table_grant)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      table_wait <= 1'b0;
      command_done <= 1'b0;
    end else begin
      if (take) begin
        active <= 1'b1;
      end else if (finish) begin
        active <= 1'b0;
      end
      if (table_grant && !write) begin
        table_wait <= 1'b1;
      end else if (finish) begin
        table_wait <= 1'b0;
      end
      if (finish) begin
        command_done <= 1'b1;
      end else if (axi_phase) begin
        command_done <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      command_rdata <= access_rdata;
    end
  end

  // STATUS
  // A broadcast verdict in the cycle of a STATUS write's effect read STATUS
  // before the write, so it is ordered before it and the clear wins. An
  // overflow in that cycle reads nothing of STATUS and is ordered after it,
  // so its set of context_software wins.
  logic command_effect;

  assign command_effect = finish && write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_software <= 1'b0;
      context_software <= 1'b0;
    end else begin
      if (command_effect && is_status && strobe[0] && wdata[0]) begin
        block_software <= 1'b0;
      end else if (block_software_set) begin
        block_software <= 1'b1;
      end
      if (|ovf_valid) begin
        context_software <= 1'b1;
      end else if (command_effect && is_status && strobe[0] && wdata[1]) begin
        context_software <= 1'b0;
      end
    end
  end

  // EPOCH
  assign epoch_merged = (epoch_count & ~strobe_mask) | (wdata & strobe_mask);
  assign epoch_write = command_effect && is_epoch;
  assign epoch_value = epoch_merged;

  // MIGRATE and CLAIM
  assign migrate_context = wdata[CTX_W-1:0];
  assign migrate_destination = wdata[17:16];
  assign claim_bid = wdata[BID_W-1:0];
  assign migrate_start = command_effect && is_migrate && !migrate_busy && !migrate_pending;
  assign claim_start = command_effect && is_claim && !claim_busy && !claim_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      migrate_pending <= 1'b0;
      claim_pending <= 1'b0;
      migrate_reply <= 1'b0;
      claim_reply <= 1'b0;
    end else begin
      if (migrate_start) begin
        migrate_pending <= 1'b1;
      end else if (migrate_reply && axi_phase) begin
        migrate_pending <= 1'b0;
      end
      if (migrate_finish) begin
        migrate_reply <= 1'b1;
      end else if (axi_phase) begin
        migrate_reply <= 1'b0;
      end
      if (claim_start) begin
        claim_pending <= 1'b1;
      end else if (claim_reply && axi_phase) begin
        claim_pending <= 1'b0;
      end
      if (claim_finish) begin
        claim_reply <= 1'b1;
      end else if (axi_phase) begin
        claim_reply <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (migrate_finish) begin
      migrate_reply_result <= migrate_result;
    end
    if (claim_finish) begin
      claim_reply_result <= claim_claimed ? 2'd1 : 2'd2;
    end
  end

  // A mark sets the software bit and must leave the engine field as it is.
  // The field differs from the engine that overflowed only when a CTX_DATA
  // write or a migration changed it after the operation read the table, and
  // such a mark is written before the next CTX_DATA write applies, which
  // waits for it. So a mark of the context written last takes the engine of
  // that write, and any other mark the engine that overflowed.
  logic             last_valid;
  logic [CTX_W-1:0] last_context;
  logic [1:0]       last_engine;
  logic             table_changed;
  logic [1:0]       mark_field;

  assign table_changed = access_grant && access_write && !mark_grant;
  assign mark_field = last_valid && last_context == mark_context ? last_engine : mark_engine;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else if (table_changed) begin
      last_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (table_changed) begin
      last_context <= access_context;
      last_engine <= access_data[TABLE_ENGINE_LO +: 2];
    end
  end

  // Table port: CTX_DATA, then marks, then migration. CTX_DATA goes first so
  // that marks of later operations cannot hold it off.
  always_comb begin
    access_valid = 1'b1;
    access_write = 1'b1;
    access_context = migrate_request_context;
    access_data = migrate_request_data;
    if (table_request) begin
      access_write = write;
      access_context = command_ctx;
      access_data = wdata[2:0];
    end else if (mark_request) begin
      access_context = mark_context;
      access_data = {1'b1, mark_field};
    end else begin
      access_valid = migrate_request;
      access_write = migrate_request_write;
    end
  end

  assign table_grant = access_grant && table_request;
  assign mark_grant = access_grant && !table_request && mark_request;
  assign migrate_grant = access_grant && !table_request && !mark_request && migrate_request;

endmodule
