// Andradite-TMU top level: input stage, context table, dispatch, claim
// arbiter, migration, result merge, payload bus, registers, clocks and test.
module andradite_tmu
  import tmu_pkg::*;
(
  // clocks and resets
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   axi_rst_n,
  output logic                   axi_phase,

  // operations
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [IN_W-1:0]        in_data,

  // completions
  output logic                   cpl_valid,
  input  logic                   cpl_ready,
  output logic [CPL_W-1:0]       cpl_data,

  // payload bus
  input  logic [BUS_W-1:0]       bus_in,
  output logic [BUS_W-1:0]       bus_out,

  // AXI4-Lite
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [15:0]            s_axi_awaddr,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  output logic [1:0]             s_axi_bresp,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  input  logic [15:0]            s_axi_araddr,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,

  // test
  input  logic                   scan_clk,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic                   tck,
  input  logic                   tms,
  input  logic                   tdi,
  output logic                   tdo,
  input  logic                   trst_n
);

  // clocks
  logic               top_clk;
  logic [ENGINES-1:0] engine_clk;
  logic               axi_clk;

  tmu_stagger u_stagger (
    .clk        (clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .top_clk    (top_clk),
    .engine_clk (engine_clk)
  );

  // resets
  logic core_rst_n;
  logic axi_port_rst_n;
  logic axi_logic_rst_n;
  logic tap_rst_n;

  tmu_reset_sync u_core_reset (
    .clk       (top_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  tmu_reset_sync u_axi_port_reset (
    .clk       (top_clk),
    .rst_n_in  (axi_rst_n),
    .test_mode (test_mode),
    .rst_n_out (axi_port_rst_n)
  );

  // The divider stops axi_clk while axi_port_rst_n is low. The AXI logic
  // leaves reset two clk cycles later, so it sees its reset on the first
  // axi_clk edge after the divider restarts.
  tmu_reset_sync #(
    .STAGES (4)
  ) u_axi_logic_reset (
    .clk       (top_clk),
    .rst_n_in  (axi_rst_n),
    .test_mode (test_mode),
    .rst_n_out (axi_logic_rst_n)
  );

  // The TAP takes trst_n straight to its flops' asynchronous resets, in
  // assertion and release, so it resets with tck stopped and follows TMS
  // from the first rising edge of tck after release, as IEEE 1149.1 asks.
  // The release is timed against tck at the port, like TMS.
  assign tap_rst_n = trst_n | test_mode;

  tmu_clock_div u_clock_div (
    .clk       (top_clk),
    .rst_n     (axi_port_rst_n),
    .scan_en   (scan_en),
    .axi_clk   (axi_clk),
    .axi_phase (axi_phase)
  );

  // engine interfaces
  logic [ENGINES-1:0]              op_valid;
  logic [2:0]                      op_code;
  logic [3:0]                      op_flags;
  logic [KEY_W-1:0]                op_key;
  logic [REC_W-1:0]                op_record;
  logic [SEQ_W-1:0]                op_seq;
  logic [EPOCH_W-1:0]              op_epoch;
  logic [ENGINES-1:0]              op_credit;
  logic [ENGINES-1:0]              ovf_valid;
  logic [ENGINES*CTX_W-1:0]        ovf_context;
  logic [ENGINES-1:0]              ovf_ack;
  logic [ENGINES-1:0]              res_valid;
  logic [ENGINES*SEQ_W-1:0]        res_seq;
  logic [ENGINES*CPL_STORED_W-1:0] res_data;
  logic [ENGINES-1:0]              res_ready;
  logic [ENGINES-1:0]              clm_valid;
  logic [ENGINES-1:0]              clm_report;
  logic [ENGINES-1:0]              clm_hit;
  logic [ENGINES-1:0]              clm_room;
  logic [ENGINES*BID_W-1:0]        clm_bid;
  logic [ENGINES*EPOCH_W-1:0]      clm_post_epoch;
  logic [ENGINES*EPOCH_W-1:0]      clm_epoch;
  logic [ENGINES-1:0]              clm_stale;
  logic [ENGINES-1:0]              gnt_valid;
  logic [ENGINES*3-1:0]            gnt_answer;
  logic [ENGINES*BID_W-1:0]        gnt_bid;
  logic                            gnt_software;
  logic                            gnt_kill;
  logic [BID_W-1:0]                gnt_kill_bid;
  logic [ENGINES-1:0]              prog_valid;
  logic [ENGINES*EPOCH_W-1:0]      prog_epoch;
  logic [ENGINES-1:0]              prog_oldest;
  logic [ENGINES-1:0]              mig_count_valid;
  logic [ENGINES*COUNT_W-1:0]      mig_posted_count;
  logic [ENGINES*COUNT_W-1:0]      mig_unexpected_count;
  logic [ENGINES*COUNT_W-1:0]      mig_posted_free;
  logic [ENGINES*COUNT_W-1:0]      mig_unexpected_free;
  logic [ENGINES-1:0]              mig_out_valid;
  logic [ENGINES*MIG_W-1:0]        mig_out_data;
  logic [ENGINES-1:0]              mig_in_valid;
  logic [MIG_W-1:0]                mig_in_data;
  logic [ENGINES-1:0]              mbist_start;
  logic [ENGINES-1:0]              mbist_done;
  logic [ENGINES-1:0]              mbist_fail;
  logic [EPOCH_W-1:0]              epoch_count;

  // input stage
  logic               accept_enable;
  logic               advance;
  logic               completion_fire;
  logic               block_software;
  logic               block_software_set;
  logic               context_software;
  logic               epoch_write;
  logic [EPOCH_W-1:0] epoch_value;
  logic               accepted;
  logic [SEQ_W-1:0]   accepted_slot;
  logic               accepted_broadcast;
  logic               stage1_valid;
  logic [95:0]        stage1_word;
  logic [SEQ_W-1:0]   stage1_slot;
  logic [EPOCH_W-1:0] stage1_epoch;
  logic               stage1_software;
  logic               skid_valid;
  logic [EPOCH_W-1:0] skid_epoch;
  logic               claim_start;
  logic               claim_slot;
  logic               migrate_busy;

  tmu_top_input u_input (
    .clk                (top_clk),
    .rst_n              (core_rst_n),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .in_data            (in_data),
    .accept_enable      (accept_enable),
    .advance            (advance),
    .completion_fire    (completion_fire),
    .block_software     (block_software),
    .block_software_set (block_software_set),
    .claim_start        (claim_start),
    .claim_hold         (migrate_busy),
    .claim_slot         (claim_slot),
    .epoch_write        (epoch_write),
    .epoch_value        (epoch_value),
    .epoch_count        (epoch_count),
    .accepted           (accepted),
    .accepted_slot      (accepted_slot),
    .accepted_broadcast (accepted_broadcast),
    .stage_valid        (stage1_valid),
    .stage_word         (stage1_word),
    .stage_slot         (stage1_slot),
    .stage_epoch        (stage1_epoch),
    .stage_software     (stage1_software),
    .skid_valid         (skid_valid),
    .skid_epoch         (skid_epoch)
  );

  // context table
  logic              stage2_free;
  logic [2:0]        table_entry;
  logic              access_valid;
  logic              access_write;
  logic [CTX_W-1:0]  access_context;
  logic [2:0]        access_data;
  logic              access_grant;
  logic [2:0]        access_rdata;
  logic              table_ready;
  logic              core_up;
  logic              sram_bist_sel;
  logic              sram_bist_ce;
  logic              sram_bist_we;
  logic [10:0]       sram_bist_addr;
  logic [38:0]       sram_bist_wdata;
  logic [77:0]       sram_bist_rdata;

  tmu_top_table u_table (
    .clk            (top_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .read_valid     (stage1_valid),
    .read_context   (stage1_word[IN_CTX_LO +: CTX_W]),
    .stage2_free    (stage2_free),
    .advance        (advance),
    .stage2_entry   (table_entry),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_context (access_context),
    .access_data    (access_data),
    .access_grant   (access_grant),
    .access_rdata   (access_rdata),
    .table_ready    (table_ready),
    .bist_sel       (sram_bist_sel),
    .bist_ce        (sram_bist_ce),
    .bist_we        (sram_bist_we),
    .bist_addr      (sram_bist_addr),
    .bist_wdata     (sram_bist_wdata),
    .bist_rdata     (sram_bist_rdata)
  );

  // dispatch
  logic                       stage2_valid;
  logic [EPOCH_W-1:0]         stage2_epoch;
  logic                       mark_written;
  logic [CTX_W-1:0]           mark_context;
  logic [ENGINES-1:0]         fence_set;
  logic [ENGINES-1:0]         fence_pending;
  logic                       broadcast_decided;
  logic                       broadcast_sent;
  logic [EPOCH_W-1:0]         broadcast_epoch;
  logic                       migrate_write;
  logic [1:0]                 migrate_engine;
  logic [2:0]                 migrate_code;
  logic [CTX_W-1:0]           migrate_context;
  logic                       migrate_accept;
  logic                       dispatch_idle;

  tmu_top_dispatch u_dispatch (
    .clk                (top_clk),
    .rst_n              (core_rst_n),
    .advance            (advance),
    .stage1_word        (stage1_word),
    .stage1_slot        (stage1_slot),
    .stage1_epoch       (stage1_epoch),
    .stage1_software    (stage1_software),
    .table_entry        (table_entry),
    .stage2_free        (stage2_free),
    .stage2_valid       (stage2_valid),
    .stage2_epoch       (stage2_epoch),
    .block_software_set (block_software_set),
    .mark_written       (mark_written),
    .mark_context       (mark_context),
    .fence_set          (fence_set),
    .fence_pending      (fence_pending),
    .release_hold       (broadcast_decided),
    .broadcast_sent     (broadcast_sent),
    .broadcast_epoch    (broadcast_epoch),
    .migrate_write      (migrate_write),
    .migrate_engine     (migrate_engine),
    .migrate_code       (migrate_code),
    .migrate_context    (migrate_context),
    .migrate_accept     (migrate_accept),
    .idle               (dispatch_idle),
    .op_credit          (op_credit),
    .op_valid           (op_valid),
    .op_code            (op_code),
    .op_flags           (op_flags),
    .op_key             (op_key),
    .op_record          (op_record),
    .op_seq             (op_seq),
    .op_epoch           (op_epoch)
  );

  // software-mode marks
  logic       mark_request;
  logic [1:0] mark_engine;
  logic       mark_grant;
  logic       drain_start;
  logic       drain_done;
  logic       marking;

  tmu_top_marks u_marks (
    .clk             (top_clk),
    .rst_n           (core_rst_n),
    .ovf_valid       (ovf_valid),
    .ovf_context     (ovf_context),
    .ovf_ack         (ovf_ack),
    .request         (mark_request),
    .request_context (mark_context),
    .request_engine  (mark_engine),
    .grant           (mark_grant),
    .written         (mark_written),
    .fence_set       (fence_set),
    .fence_pending   (fence_pending),
    .drain_start     (drain_start),
    .drain_done      (drain_done),
    .marking         (marking)
  );

  // claim arbiter
  logic               arbiter_idle;
  logic               unresolved_valid;
  logic [8:0]         unresolved_epoch;
  logic               claim_busy;
  logic               claim_finish;
  logic               claim_claimed;
  logic [CTX_W-1:0]   command_migrate_context;
  logic [1:0]         command_migrate_destination;
  logic [BID_W-1:0]   command_claim_bid;

  tmu_top_arbiter u_arbiter (
    .clk                (top_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .clm_valid          (clm_valid),
    .clm_report         (clm_report),
    .clm_hit            (clm_hit),
    .clm_room           (clm_room),
    .clm_bid            (clm_bid),
    .clm_post_epoch     (clm_post_epoch),
    .clm_epoch          (clm_epoch),
    .clm_stale          (clm_stale),
    .gnt_valid          (gnt_valid),
    .gnt_answer         (gnt_answer),
    .gnt_bid            (gnt_bid),
    .gnt_software       (gnt_software),
    .gnt_kill           (gnt_kill),
    .gnt_kill_bid       (gnt_kill_bid),
    .prog_valid         (prog_valid),
    .prog_epoch         (prog_epoch),
    .prog_oldest        (prog_oldest),
    .sent_valid         (|op_valid),
    .sent_epoch         (op_epoch[8:0]),
    .front_valid        ({stage2_valid, stage1_valid, skid_valid}),
    .front_epoch        ({stage2_epoch, stage1_epoch, skid_epoch}),
    .broadcast_sent     (broadcast_sent),
    .broadcast_epoch    (broadcast_epoch),
    .block_software     (block_software),
    .context_marked     (context_software || marking),
    .broadcast_decided  (broadcast_decided),
    .block_software_set (block_software_set),
    .idle               (arbiter_idle),
    .unresolved_valid   (unresolved_valid),
    .unresolved_epoch   (unresolved_epoch),
    .claim_start        (claim_start),
    .claim_bid          (command_claim_bid),
    .claim_slot         (claim_slot),
    .claim_epoch        (epoch_count[8:0]),
    .claim_busy         (claim_busy),
    .claim_done         (claim_finish),
    .claim_claimed      (claim_claimed)
  );

  // migration
  logic        migrate_start;
  logic        migrate_finish;
  logic [1:0]  migrate_result;
  logic [31:0] stall_cycles;
  logic        results_pending;
  logic        migrate_request;
  logic        migrate_request_write;
  logic [CTX_W-1:0] migrate_request_context;
  logic [2:0]  migrate_request_data;
  logic        migrate_grant;
  logic        drained;
  logic        top_mbist_busy;

  // in_ready falls one cycle after migrate_busy rises, and an operation
  // taken in that cycle is in no register yet, so the drain also waits for
  // in_ready to be low.
  assign drained = !in_ready && !skid_valid && !stage1_valid && dispatch_idle && !results_pending && !marking && arbiter_idle;
  assign accept_enable = table_ready && !migrate_busy && !top_mbist_busy;

  // The AXI slave treats the core as down from the synchronized reset on,
  // one edge before the table sweep starts.
  assign core_up = table_ready && core_rst_n;

  tmu_top_migrate u_migrate (
    .clk                  (top_clk),
    .rst_n                (core_rst_n),
    .start                (migrate_start),
    .command_context_in   (command_migrate_context),
    .command_destination  (command_migrate_destination),
    .busy                 (migrate_busy),
    .finish               (migrate_finish),
    .result               (migrate_result),
    .stall_cycles         (stall_cycles),
    .drained              (drained),
    .block_software       (block_software),
    .table_request        (migrate_request),
    .table_write          (migrate_request_write),
    .table_context        (migrate_request_context),
    .table_data           (migrate_request_data),
    .table_grant          (migrate_grant),
    .table_rdata          (access_rdata),
    .command_write        (migrate_write),
    .command_engine       (migrate_engine),
    .command_code         (migrate_code),
    .command_context      (migrate_context),
    .command_accept       (migrate_accept),
    .mig_count_valid      (mig_count_valid),
    .mig_posted_count     (mig_posted_count),
    .mig_unexpected_count (mig_unexpected_count),
    .mig_posted_free      (mig_posted_free),
    .mig_unexpected_free  (mig_unexpected_free),
    .mig_out_valid        (mig_out_valid),
    .mig_out_data         (mig_out_data),
    .mig_in_valid         (mig_in_valid),
    .mig_in_data          (mig_in_data)
  );

  // completion side
  logic [31:0]  count_operations;
  logic [31:0]  count_matched;
  logic [31:0]  count_queued;
  logic [31:0]  count_overflowed;
  logic         regfile_bist_sel;
  logic         regfile_bist_ren;
  logic [6:0]   regfile_bist_raddr;
  logic         regfile_bist_wen;
  logic [6:0]   regfile_bist_waddr;
  logic [63:0]  regfile_bist_wdata;
  logic [127:0] regfile_bist_rdata;

  tmu_top_reorder u_reorder (
    .clk                (top_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .accepted           (accepted),
    .accepted_slot      (accepted_slot),
    .accepted_broadcast (accepted_broadcast),
    .results_pending    (results_pending),
    .res_valid          (res_valid),
    .res_seq            (res_seq),
    .res_data           (res_data),
    .res_ready          (res_ready),
    .cpl_valid          (cpl_valid),
    .cpl_ready          (cpl_ready),
    .cpl_data           (cpl_data),
    .completion_fire    (completion_fire),
    .count_operations   (count_operations),
    .count_matched      (count_matched),
    .count_queued       (count_queued),
    .count_overflowed   (count_overflowed),
    .bist_sel           (regfile_bist_sel),
    .bist_ren           (regfile_bist_ren),
    .bist_raddr         (regfile_bist_raddr),
    .bist_wen           (regfile_bist_wen),
    .bist_waddr         (regfile_bist_waddr),
    .bist_wdata         (regfile_bist_wdata),
    .bist_rdata         (regfile_bist_rdata)
  );

  // payload bus
  tmu_top_bus u_bus (
    .clk     (top_clk),
    .bus_in  (bus_in),
    .bus_out (bus_out)
  );

  // registers
  logic             command_valid;
  logic             command_write;
  logic [7:0]       command_address;
  logic [23:0]      command_wdata;
  logic [2:0]       command_strobe;
  logic [CTX_W-1:0] command_context;
  logic             command_done;
  logic [2:0]       command_rdata;
  logic             migrate_reply;
  logic [1:0]       migrate_reply_result;
  logic             migrate_pending;
  logic             claim_reply;
  logic [1:0]       claim_reply_result;
  logic             claim_pending;

  // The AXI logic gets its first clock edge in reset only after the divider
  // restarts, so its command is not looked at before the AXI reset releases.
  logic command_seen;

  assign command_seen = command_valid && axi_logic_rst_n;

  tmu_top_control u_control (
    .clk                     (top_clk),
    .rst_n                   (core_rst_n),
    .axi_phase               (axi_phase),
    .command_valid           (command_seen),
    .command_write           (command_write),
    .command_address         (command_address),
    .command_wdata           (command_wdata),
    .command_strobe          (command_strobe),
    .command_context         (command_context),
    .command_done            (command_done),
    .command_rdata           (command_rdata),
    .migrate_context         (command_migrate_context),
    .migrate_destination     (command_migrate_destination),
    .claim_bid               (command_claim_bid),
    .block_software_set      (block_software_set),
    .ovf_valid               (ovf_valid),
    .block_software          (block_software),
    .context_software        (context_software),
    .epoch_count             (epoch_count),
    .unresolved_valid        (unresolved_valid),
    .unresolved_epoch        (unresolved_epoch),
    .drain_start             (drain_start),
    .drain_done              (drain_done),
    .epoch_write             (epoch_write),
    .epoch_value             (epoch_value),
    .migrate_busy            (migrate_busy),
    .migrate_finish          (migrate_finish),
    .migrate_result          (migrate_result),
    .migrate_start           (migrate_start),
    .migrate_reply           (migrate_reply),
    .migrate_reply_result    (migrate_reply_result),
    .migrate_pending         (migrate_pending),
    .claim_busy              (claim_busy),
    .claim_finish            (claim_finish),
    .claim_claimed           (claim_claimed),
    .claim_start             (claim_start),
    .claim_reply             (claim_reply),
    .claim_reply_result      (claim_reply_result),
    .claim_pending           (claim_pending),
    .mark_request            (mark_request),
    .mark_context            (mark_context),
    .mark_engine             (mark_engine),
    .mark_grant              (mark_grant),
    .migrate_request         (migrate_request),
    .migrate_request_write   (migrate_request_write),
    .migrate_request_context (migrate_request_context),
    .migrate_request_data    (migrate_request_data),
    .migrate_grant           (migrate_grant),
    .access_valid            (access_valid),
    .access_write            (access_write),
    .access_context          (access_context),
    .access_data             (access_data),
    .access_grant            (access_grant),
    .access_rdata            (access_rdata)
  );

  tmu_top_axi u_axi (
    .clk                  (top_clk),
    .axi_clk              (axi_clk),
    .rst_n                (axi_logic_rst_n),
    .port_enable          (axi_port_rst_n && axi_logic_rst_n),
    .s_axi_awvalid        (s_axi_awvalid),
    .s_axi_awready        (s_axi_awready),
    .s_axi_awaddr         (s_axi_awaddr),
    .s_axi_wvalid         (s_axi_wvalid),
    .s_axi_wready         (s_axi_wready),
    .s_axi_wdata          (s_axi_wdata),
    .s_axi_wstrb          (s_axi_wstrb),
    .s_axi_bvalid         (s_axi_bvalid),
    .s_axi_bready         (s_axi_bready),
    .s_axi_bresp          (s_axi_bresp),
    .s_axi_arvalid        (s_axi_arvalid),
    .s_axi_arready        (s_axi_arready),
    .s_axi_araddr         (s_axi_araddr),
    .s_axi_rvalid         (s_axi_rvalid),
    .s_axi_rready         (s_axi_rready),
    .s_axi_rdata          (s_axi_rdata),
    .s_axi_rresp          (s_axi_rresp),
    .command_valid        (command_valid),
    .command_write        (command_write),
    .command_address      (command_address),
    .command_wdata        (command_wdata),
    .command_strobe       (command_strobe),
    .command_context      (command_context),
    .command_done         (command_done),
    .command_rdata        (command_rdata),
    .core_up              (core_up),
    .block_software       (block_software),
    .context_software     (context_software),
    .epoch_count          (epoch_count),
    .stall_cycles         (stall_cycles),
    .count_operations     (count_operations),
    .count_matched        (count_matched),
    .count_queued         (count_queued),
    .count_overflowed     (count_overflowed),
    .migrate_busy         (migrate_pending),
    .migrate_reply        (migrate_reply),
    .migrate_reply_result (migrate_reply_result),
    .claim_busy           (claim_pending),
    .claim_reply          (claim_reply),
    .claim_reply_result   (claim_reply_result)
  );

  // memory BIST and test access port
  logic [4:0] tap_mbist_start;
  logic [4:0] core_mbist_start;
  logic       top_mbist_done;
  logic       top_mbist_fail;
  logic [9:0] tap_mbist_status;

  tmu_tap u_tap (
    .tck         (tck),
    .trst_n      (tap_rst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .mbist_start (tap_mbist_start),
    .mbist_done  (tap_mbist_status[4:0]),
    .mbist_fail  (tap_mbist_status[9:5])
  );

  tmu_sync #(
    .WIDTH (5)
  ) u_start_sync (
    .clk (top_clk),
    .d   (tap_mbist_start),
    .q   (core_mbist_start)
  );

  tmu_sync #(
    .WIDTH (10)
  ) u_status_sync (
    .clk (tck),
    .d   ({top_mbist_fail, mbist_fail, top_mbist_done, mbist_done}),
    .q   (tap_mbist_status)
  );

  assign mbist_start = core_mbist_start[ENGINES-1:0];

  tmu_mbist_top u_mbist (
    .clk                (top_clk),
    .rst_n              (core_rst_n),
    .start              (core_mbist_start[4]),
    .busy               (top_mbist_busy),
    .done               (top_mbist_done),
    .fail               (top_mbist_fail),
    .sram_bist_sel      (sram_bist_sel),
    .sram_bist_ce       (sram_bist_ce),
    .sram_bist_we       (sram_bist_we),
    .sram_bist_addr     (sram_bist_addr),
    .sram_bist_wdata    (sram_bist_wdata),
    .sram_bist_rdata    (sram_bist_rdata),
    .regfile_bist_sel   (regfile_bist_sel),
    .regfile_bist_ren   (regfile_bist_ren),
    .regfile_bist_raddr (regfile_bist_raddr),
    .regfile_bist_wen   (regfile_bist_wen),
    .regfile_bist_waddr (regfile_bist_waddr),
    .regfile_bist_wdata (regfile_bist_wdata),
    .regfile_bist_rdata (regfile_bist_rdata)
  );

  // The flow stitches the top's own chains, so their outputs are tied low
  // here and their inputs are left for the flow.
  assign scan_out[TOP_CHAINS-1:0] = '0;

  // verilator lint_off UNUSEDSIGNAL
  logic [TOP_CHAINS-1:0] top_scan_in;
  assign top_scan_in = scan_in[TOP_CHAINS-1:0];
  // verilator lint_on UNUSEDSIGNAL

  // Engine chain heads and tails
  // An engine shifts one to four delay lines after scan_clk, up to about
  // 3.2 ns at SS. Each scan_in bit of engine k is therefore taken on the
  // falling edge of the group ahead of it (the top for engine 0), and each
  // engine scan_out bit is taken again on the rising edge of the top's clock.
  // The test controller then sees every chain on scan_clk at any corner.
  // These are plain flops and stay out of the chains.
  logic [ENGINES-1:0]               head_clk;
  logic [ENGINES*ENGINE_CHAINS-1:0] engine_scan_in;
  logic [ENGINES*ENGINE_CHAINS-1:0] engine_scan_out;
  logic [ENGINES*ENGINE_CHAINS-1:0] scan_tail;

  assign head_clk = {engine_clk[ENGINES-2:0], top_clk};

  for (genvar k = 0; k < ENGINES; k++) begin : g_scan_head
    logic [ENGINE_CHAINS-1:0] scan_head;

    always_ff @(negedge head_clk[k]) begin
      scan_head <= scan_in[TOP_CHAINS + k*ENGINE_CHAINS +: ENGINE_CHAINS];
    end

    assign engine_scan_in[k*ENGINE_CHAINS +: ENGINE_CHAINS] = scan_head;
  end

  always_ff @(posedge top_clk) begin
    scan_tail <= engine_scan_out;
  end

  assign scan_out[SCAN_CHAINS-1:TOP_CHAINS] = scan_tail;

  // engines
  tmu_engine u_engine0 (
    .clk                  (engine_clk[0]),
    .rst_n                (core_rst_n),
    .op_valid             (op_valid[0]),
    .op_code              (op_code),
    .op_flags             (op_flags),
    .op_key               (op_key),
    .op_record            (op_record),
    .op_seq               (op_seq),
    .op_epoch             (op_epoch),
    .op_quarter           (epoch_count[EPOCH_W-1 -: 2]),
    .op_credit            (op_credit[0]),
    .ovf_valid            (ovf_valid[0]),
    .ovf_context          (ovf_context[0*CTX_W +: CTX_W]),
    .ovf_ack              (ovf_ack[0]),
    .res_valid            (res_valid[0]),
    .res_seq              (res_seq[0*SEQ_W +: SEQ_W]),
    .res_data             (res_data[0*CPL_STORED_W +: CPL_STORED_W]),
    .res_ready            (res_ready[0]),
    .clm_valid            (clm_valid[0]),
    .clm_report           (clm_report[0]),
    .clm_hit              (clm_hit[0]),
    .clm_room             (clm_room[0]),
    .clm_bid              (clm_bid[0*BID_W +: BID_W]),
    .clm_post_epoch       (clm_post_epoch[0*EPOCH_W +: EPOCH_W]),
    .clm_epoch            (clm_epoch[0*EPOCH_W +: EPOCH_W]),
    .clm_stale            (clm_stale[0]),
    .gnt_valid            (gnt_valid[0]),
    .gnt_answer           (gnt_answer[0*3 +: 3]),
    .gnt_bid              (gnt_bid[0*BID_W +: BID_W]),
    .gnt_software         (gnt_software),
    .gnt_kill             (gnt_kill),
    .gnt_kill_bid         (gnt_kill_bid),
    .prog_valid           (prog_valid[0]),
    .prog_epoch           (prog_epoch[0*EPOCH_W +: EPOCH_W]),
    .prog_oldest          (prog_oldest[0]),
    .mig_count_valid      (mig_count_valid[0]),
    .mig_posted_count     (mig_posted_count[0*COUNT_W +: COUNT_W]),
    .mig_unexpected_count (mig_unexpected_count[0*COUNT_W +: COUNT_W]),
    .mig_posted_free      (mig_posted_free[0*COUNT_W +: COUNT_W]),
    .mig_unexpected_free  (mig_unexpected_free[0*COUNT_W +: COUNT_W]),
    .mig_out_valid        (mig_out_valid[0]),
    .mig_out_data         (mig_out_data[0*MIG_W +: MIG_W]),
    .mig_in_valid         (mig_in_valid[0]),
    .mig_in_data          (mig_in_data),
    .mbist_start          (mbist_start[0]),
    .mbist_done           (mbist_done[0]),
    .mbist_fail           (mbist_fail[0]),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (engine_scan_in[0*ENGINE_CHAINS +: ENGINE_CHAINS]),
    .scan_out             (engine_scan_out[0*ENGINE_CHAINS +: ENGINE_CHAINS])
  );

  tmu_engine u_engine1 (
    .clk                  (engine_clk[1]),
    .rst_n                (core_rst_n),
    .op_valid             (op_valid[1]),
    .op_code              (op_code),
    .op_flags             (op_flags),
    .op_key               (op_key),
    .op_record            (op_record),
    .op_seq               (op_seq),
    .op_epoch             (op_epoch),
    .op_quarter           (epoch_count[EPOCH_W-1 -: 2]),
    .op_credit            (op_credit[1]),
    .ovf_valid            (ovf_valid[1]),
    .ovf_context          (ovf_context[1*CTX_W +: CTX_W]),
    .ovf_ack              (ovf_ack[1]),
    .res_valid            (res_valid[1]),
    .res_seq              (res_seq[1*SEQ_W +: SEQ_W]),
    .res_data             (res_data[1*CPL_STORED_W +: CPL_STORED_W]),
    .res_ready            (res_ready[1]),
    .clm_valid            (clm_valid[1]),
    .clm_report           (clm_report[1]),
    .clm_hit              (clm_hit[1]),
    .clm_room             (clm_room[1]),
    .clm_bid              (clm_bid[1*BID_W +: BID_W]),
    .clm_post_epoch       (clm_post_epoch[1*EPOCH_W +: EPOCH_W]),
    .clm_epoch            (clm_epoch[1*EPOCH_W +: EPOCH_W]),
    .clm_stale            (clm_stale[1]),
    .gnt_valid            (gnt_valid[1]),
    .gnt_answer           (gnt_answer[1*3 +: 3]),
    .gnt_bid              (gnt_bid[1*BID_W +: BID_W]),
    .gnt_software         (gnt_software),
    .gnt_kill             (gnt_kill),
    .gnt_kill_bid         (gnt_kill_bid),
    .prog_valid           (prog_valid[1]),
    .prog_epoch           (prog_epoch[1*EPOCH_W +: EPOCH_W]),
    .prog_oldest          (prog_oldest[1]),
    .mig_count_valid      (mig_count_valid[1]),
    .mig_posted_count     (mig_posted_count[1*COUNT_W +: COUNT_W]),
    .mig_unexpected_count (mig_unexpected_count[1*COUNT_W +: COUNT_W]),
    .mig_posted_free      (mig_posted_free[1*COUNT_W +: COUNT_W]),
    .mig_unexpected_free  (mig_unexpected_free[1*COUNT_W +: COUNT_W]),
    .mig_out_valid        (mig_out_valid[1]),
    .mig_out_data         (mig_out_data[1*MIG_W +: MIG_W]),
    .mig_in_valid         (mig_in_valid[1]),
    .mig_in_data          (mig_in_data),
    .mbist_start          (mbist_start[1]),
    .mbist_done           (mbist_done[1]),
    .mbist_fail           (mbist_fail[1]),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (engine_scan_in[1*ENGINE_CHAINS +: ENGINE_CHAINS]),
    .scan_out             (engine_scan_out[1*ENGINE_CHAINS +: ENGINE_CHAINS])
  );

  tmu_engine u_engine2 (
    .clk                  (engine_clk[2]),
    .rst_n                (core_rst_n),
    .op_valid             (op_valid[2]),
    .op_code              (op_code),
    .op_flags             (op_flags),
    .op_key               (op_key),
    .op_record            (op_record),
    .op_seq               (op_seq),
    .op_epoch             (op_epoch),
    .op_quarter           (epoch_count[EPOCH_W-1 -: 2]),
    .op_credit            (op_credit[2]),
    .ovf_valid            (ovf_valid[2]),
    .ovf_context          (ovf_context[2*CTX_W +: CTX_W]),
    .ovf_ack              (ovf_ack[2]),
    .res_valid            (res_valid[2]),
    .res_seq              (res_seq[2*SEQ_W +: SEQ_W]),
    .res_data             (res_data[2*CPL_STORED_W +: CPL_STORED_W]),
    .res_ready            (res_ready[2]),
    .clm_valid            (clm_valid[2]),
    .clm_report           (clm_report[2]),
    .clm_hit              (clm_hit[2]),
    .clm_room             (clm_room[2]),
    .clm_bid              (clm_bid[2*BID_W +: BID_W]),
    .clm_post_epoch       (clm_post_epoch[2*EPOCH_W +: EPOCH_W]),
    .clm_epoch            (clm_epoch[2*EPOCH_W +: EPOCH_W]),
    .clm_stale            (clm_stale[2]),
    .gnt_valid            (gnt_valid[2]),
    .gnt_answer           (gnt_answer[2*3 +: 3]),
    .gnt_bid              (gnt_bid[2*BID_W +: BID_W]),
    .gnt_software         (gnt_software),
    .gnt_kill             (gnt_kill),
    .gnt_kill_bid         (gnt_kill_bid),
    .prog_valid           (prog_valid[2]),
    .prog_epoch           (prog_epoch[2*EPOCH_W +: EPOCH_W]),
    .prog_oldest          (prog_oldest[2]),
    .mig_count_valid      (mig_count_valid[2]),
    .mig_posted_count     (mig_posted_count[2*COUNT_W +: COUNT_W]),
    .mig_unexpected_count (mig_unexpected_count[2*COUNT_W +: COUNT_W]),
    .mig_posted_free      (mig_posted_free[2*COUNT_W +: COUNT_W]),
    .mig_unexpected_free  (mig_unexpected_free[2*COUNT_W +: COUNT_W]),
    .mig_out_valid        (mig_out_valid[2]),
    .mig_out_data         (mig_out_data[2*MIG_W +: MIG_W]),
    .mig_in_valid         (mig_in_valid[2]),
    .mig_in_data          (mig_in_data),
    .mbist_start          (mbist_start[2]),
    .mbist_done           (mbist_done[2]),
    .mbist_fail           (mbist_fail[2]),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (engine_scan_in[2*ENGINE_CHAINS +: ENGINE_CHAINS]),
    .scan_out             (engine_scan_out[2*ENGINE_CHAINS +: ENGINE_CHAINS])
  );

  tmu_engine u_engine3 (
    .clk                  (engine_clk[3]),
    .rst_n                (core_rst_n),
    .op_valid             (op_valid[3]),
    .op_code              (op_code),
    .op_flags             (op_flags),
    .op_key               (op_key),
    .op_record            (op_record),
    .op_seq               (op_seq),
    .op_epoch             (op_epoch),
    .op_quarter           (epoch_count[EPOCH_W-1 -: 2]),
    .op_credit            (op_credit[3]),
    .ovf_valid            (ovf_valid[3]),
    .ovf_context          (ovf_context[3*CTX_W +: CTX_W]),
    .ovf_ack              (ovf_ack[3]),
    .res_valid            (res_valid[3]),
    .res_seq              (res_seq[3*SEQ_W +: SEQ_W]),
    .res_data             (res_data[3*CPL_STORED_W +: CPL_STORED_W]),
    .res_ready            (res_ready[3]),
    .clm_valid            (clm_valid[3]),
    .clm_report           (clm_report[3]),
    .clm_hit              (clm_hit[3]),
    .clm_room             (clm_room[3]),
    .clm_bid              (clm_bid[3*BID_W +: BID_W]),
    .clm_post_epoch       (clm_post_epoch[3*EPOCH_W +: EPOCH_W]),
    .clm_epoch            (clm_epoch[3*EPOCH_W +: EPOCH_W]),
    .clm_stale            (clm_stale[3]),
    .gnt_valid            (gnt_valid[3]),
    .gnt_answer           (gnt_answer[3*3 +: 3]),
    .gnt_bid              (gnt_bid[3*BID_W +: BID_W]),
    .gnt_software         (gnt_software),
    .gnt_kill             (gnt_kill),
    .gnt_kill_bid         (gnt_kill_bid),
    .prog_valid           (prog_valid[3]),
    .prog_epoch           (prog_epoch[3*EPOCH_W +: EPOCH_W]),
    .prog_oldest          (prog_oldest[3]),
    .mig_count_valid      (mig_count_valid[3]),
    .mig_posted_count     (mig_posted_count[3*COUNT_W +: COUNT_W]),
    .mig_unexpected_count (mig_unexpected_count[3*COUNT_W +: COUNT_W]),
    .mig_posted_free      (mig_posted_free[3*COUNT_W +: COUNT_W]),
    .mig_unexpected_free  (mig_unexpected_free[3*COUNT_W +: COUNT_W]),
    .mig_out_valid        (mig_out_valid[3]),
    .mig_out_data         (mig_out_data[3*MIG_W +: MIG_W]),
    .mig_in_valid         (mig_in_valid[3]),
    .mig_in_data          (mig_in_data),
    .mbist_start          (mbist_start[3]),
    .mbist_done           (mbist_done[3]),
    .mbist_fail           (mbist_fail[3]),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (engine_scan_in[3*ENGINE_CHAINS +: ENGINE_CHAINS]),
    .scan_out             (engine_scan_out[3*ENGINE_CHAINS +: ENGINE_CHAINS])
  );

endmodule
