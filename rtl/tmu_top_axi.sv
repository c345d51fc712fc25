// AXI4-Lite slave on axi_clk with CTX_INDEX and the MIGRATE and CLAIM fields.
// One transfer is served at a time, a write before a read that arrived with
// it. Core registers are read straight from their clk flops, which is safe
// because axi_clk is clk divided by two. Accesses with an effect in the core
// become one command that is held until the core replies.
module tmu_top_axi
  import tmu_pkg::*;
(
  input  logic               clk,
  input  logic               axi_clk,
  input  logic               rst_n,
  input  logic               port_enable,

  // AXI4-Lite
  input  logic               s_axi_awvalid,
  output logic               s_axi_awready,
  input  logic [15:0]        s_axi_awaddr,
  input  logic               s_axi_wvalid,
  output logic               s_axi_wready,
  input  logic [31:0]        s_axi_wdata,
  input  logic [3:0]         s_axi_wstrb,
  output logic               s_axi_bvalid,
  input  logic               s_axi_bready,
  output logic [1:0]         s_axi_bresp,
  input  logic               s_axi_arvalid,
  output logic               s_axi_arready,
  input  logic [15:0]        s_axi_araddr,
  output logic               s_axi_rvalid,
  input  logic               s_axi_rready,
  output logic [31:0]        s_axi_rdata,
  output logic [1:0]         s_axi_rresp,

  // command to the core
  output logic               command_valid,
  output logic               command_write,
  output logic [7:0]         command_address,
  output logic [23:0]        command_wdata,
  output logic [2:0]         command_strobe,
  output logic [CTX_W-1:0]   command_context,
  input  logic               command_done,
  input  logic [2:0]         command_rdata,

  // core state
  input  logic               core_up,
  input  logic               block_software,
  input  logic               context_software,
  input  logic [EPOCH_W-1:0] epoch_count,
  input  logic [31:0]        stall_cycles,
  input  logic [31:0]        count_operations,
  input  logic [31:0]        count_matched,
  input  logic [31:0]        count_queued,
  input  logic [31:0]        count_overflowed,
  input  logic               migrate_busy,
  input  logic               migrate_reply,
  input  logic [1:0]         migrate_reply_result,
  input  logic               claim_busy,
  input  logic               claim_reply,
  input  logic [1:0]         claim_reply_result
);

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;

  typedef enum logic [1:0] {
    IDLE,
    CORE,
    RESPOND
  } state_t;

  state_t      state;
  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [15:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [15:0] read_address;
  logic        serving_write;
  logic        serving_core;
  logic        load_migrate;
  logic        load_claim;
  logic        bvalid_q;
  logic        rvalid_q;

  // registers of this domain
  logic [CTX_W-1:0] context_index;
  logic [CTX_W-1:0] migrate_context;
  logic [1:0]       migrate_destination;
  logic [1:0]       migrate_result;
  logic [BID_W-1:0] claim_bid;
  logic [1:0]       claim_result;

  // channel capture
  // The port gate comes straight from the reset synchronizers, so ready and
  // valid fall on the same clk edge as the AXI clock stops.
  assign s_axi_awready = !aw_held && port_enable;
  assign s_axi_wready = !w_held && port_enable;
  assign s_axi_arready = !ar_held && port_enable;
  assign s_axi_bvalid = bvalid_q && port_enable;
  assign s_axi_rvalid = rvalid_q && port_enable;

  logic write_finish;
  logic read_finish;

  assign write_finish = s_axi_bvalid && s_axi_bready;
  assign read_finish = s_axi_rvalid && s_axi_rready;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
    end else begin
      if (s_axi_awvalid && s_axi_awready) begin
        aw_held <= 1'b1;
      end else if (write_finish) begin
        aw_held <= 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        w_held <= 1'b1;
      end else if (write_finish) begin
        w_held <= 1'b0;
      end
      if (s_axi_arvalid && s_axi_arready) begin
        ar_held <= 1'b1;
      end else if (read_finish) begin
        ar_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      write_address <= s_axi_awaddr;
    end
    if (s_axi_wvalid && s_axi_wready) begin
      write_data <= s_axi_wdata;
      write_strobe <= s_axi_wstrb;
    end
    if (s_axi_arvalid && s_axi_arready) begin
      read_address <= s_axi_araddr;
    end
  end

  // decode of the transfer being started
  logic        start_write;
  logic        start_read;
  logic [15:0] address;
  logic        needs_core;
  logic        has_effect;
  logic [31:0] strobe_mask;
  logic [23:0] migrate_value;
  logic [23:0] claim_value;
  logic [23:0] merged;

  assign start_write = state == IDLE && aw_held && w_held && !bvalid_q;
  assign start_read = state == IDLE && !(aw_held && w_held) && ar_held && !rvalid_q;
  assign address = start_write ? write_address : read_address;

  for (genvar b = 0; b < 4; b++) begin : g_mask
    assign strobe_mask[b*8 +: 8] = {8{write_strobe[b]}};
  end

  assign migrate_value = {6'd0, migrate_destination, 4'd0, migrate_context};
  assign claim_value = {19'd0, claim_bid};

  always_comb begin
    needs_core = 1'b0;
    has_effect = 1'b0;
    merged = write_data[23:0];
    case (address)
      REG_STATUS: begin
        has_effect = start_write;
      end
      REG_EPOCH: begin
        needs_core = 1'b1;
        has_effect = start_write;
      end
      REG_CTX_DATA: begin
        needs_core = 1'b1;
        has_effect = 1'b1;
      end
      REG_MIGRATE: begin
        needs_core = 1'b1;
        has_effect = start_write && !migrate_busy;
        merged = (migrate_value & ~strobe_mask[23:0]) | (write_data[23:0] & strobe_mask[23:0]);
      end
      REG_CLAIM: begin
        needs_core = 1'b1;
        has_effect = start_write && !claim_busy;
        merged = (claim_value & ~strobe_mask[23:0]) | (write_data[23:0] & strobe_mask[23:0]);
      end
      REG_OPERATIONS, REG_MATCHED, REG_QUEUED, REG_OVERFLOWED: begin
        needs_core = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // read data of this domain and of the core's flops
  logic [31:0] local_rdata;

  always_comb begin
    case (read_address)
      REG_ID: local_rdata = ID_VALUE;
      REG_STATUS: local_rdata = {29'd0, core_up, context_software, block_software};
      REG_EPOCH: local_rdata = 32'(epoch_count);
      REG_CTX_INDEX: local_rdata = 32'(context_index);
      REG_MIGRATE: local_rdata = {migrate_busy, 1'b0, migrate_result, 10'd0, migrate_destination, 4'd0, migrate_context};
      REG_MIGRATE_STALL: local_rdata = stall_cycles;
      REG_CLAIM: local_rdata = {claim_busy, 1'b0, claim_result, 23'd0, claim_bid};
      REG_OPERATIONS: local_rdata = count_operations;
      REG_MATCHED: local_rdata = count_matched;
      REG_QUEUED: local_rdata = count_queued;
      REG_OVERFLOWED: local_rdata = count_overflowed;
      default: local_rdata = '0;
    endcase
  end

  // transfer state
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      command_valid <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      serving_write <= 1'b0;
      serving_core <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_rresp <= OKAY;
    end else begin
      case (state)
        IDLE: begin
          if (start_write || start_read) begin
            serving_write <= start_write;
            serving_core <= needs_core;
            if (needs_core && !core_up) begin
              state <= RESPOND;
            end else if (has_effect && core_up) begin
              state <= CORE;
              command_valid <= 1'b1;
            end else begin
              state <= RESPOND;
            end
            if (start_write) begin
              s_axi_bresp <= needs_core && !core_up ? SLVERR : OKAY;
            end else begin
              s_axi_rresp <= needs_core && !core_up ? SLVERR : OKAY;
            end
          end
        end
        CORE: begin
          if (command_done || !core_up) begin
            command_valid <= 1'b0;
            state <= RESPOND;
            if (!core_up && command_address != REG_STATUS[7:0]) begin
              if (serving_write) begin
                s_axi_bresp <= SLVERR;
              end else begin
                s_axi_rresp <= SLVERR;
              end
            end
          end
        end
        default: begin
          // A core reset that began after the access was started still
          // turns its response into an error.
          if (serving_core && !core_up) begin
            if (serving_write) begin
              s_axi_bresp <= SLVERR;
            end else begin
              s_axi_rresp <= SLVERR;
            end
          end
          if (serving_write) begin
            bvalid_q <= 1'b1;
          end else begin
            rvalid_q <= 1'b1;
          end
          state <= IDLE;
        end
      endcase
      if (write_finish) begin
        bvalid_q <= 1'b0;
      end
      if (read_finish) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (state == IDLE && (start_write || start_read)) begin
      command_write <= start_write;
      command_address <= address[7:0];
      command_wdata <= merged;
      command_strobe <= start_write ? write_strobe[2:0] : 3'd0;
      command_context <= context_index;
      load_migrate <= start_write && address == REG_MIGRATE && has_effect && core_up;
      load_claim <= start_write && address == REG_CLAIM && has_effect && core_up;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (state == IDLE && start_read) begin
      s_axi_rdata <= local_rdata;
    end else if (state == CORE && command_done && !serving_write) begin
      s_axi_rdata <= {29'd0, command_rdata};
    end
  end

  // CTX_INDEX, MIGRATE and CLAIM fields, and the results of the core
  // A MIGRATE or CLAIM write loads its fields on the edge that raises its
  // response, and only if that response is OKAY, since a core reset up to
  // that edge still turns it into SLVERR. A reply sampled on that edge can
  // only be the write's own, so an SLVERR drops it as well.
  logic respond_error;

  assign respond_error = s_axi_bresp == SLVERR || !core_up;

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      context_index <= '0;
      migrate_context <= '0;
      migrate_destination <= '0;
      migrate_result <= '0;
      claim_bid <= '0;
      claim_result <= '0;
    end else begin
      if (start_write && address == REG_CTX_INDEX) begin
        context_index <= CTX_W'((32'(context_index) & ~strobe_mask) | (write_data & strobe_mask));
      end
      if (state == RESPOND && load_migrate && !respond_error) begin
        migrate_context <= command_wdata[11:0];
        migrate_destination <= command_wdata[17:16];
      end
      if (state == RESPOND && load_claim && !respond_error) begin
        claim_bid <= command_wdata[BID_W-1:0];
      end
      if (migrate_reply && !(state == RESPOND && load_migrate && respond_error)) begin
        migrate_result <= migrate_reply_result;
      end
      if (claim_reply && !(state == RESPOND && load_claim && respond_error)) begin
        claim_result <= claim_reply_result;
      end
    end
  end

endmodule
