// Context table: two 2048 x 39 banks split by ctx[0], swept to the home
// engines after a core reset. Stage 1 reads its bank every cycle that it
// holds an operation, and moves on only on a cycle when its read was done.
// The single access port (marks, CTX_DATA, migration) takes the bank first,
// so an operation that wants the same bank waits a cycle.
module tmu_top_table
  import tmu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // stage 1 read
  input  logic                 read_valid,
  input  logic [CTX_W-1:0]     read_context,
  input  logic                 stage2_free,
  output logic                 advance,

  // entry of the operation in stage 2
  output logic [2:0]           stage2_entry,

  // access port
  input  logic                 access_valid,
  input  logic                 access_write,
  input  logic [CTX_W-1:0]     access_context,
  input  logic [2:0]           access_data,
  output logic                 access_grant,
  output logic [2:0]           access_rdata,

  output logic                 table_ready,

  // memory BIST side, shared by both banks
  input  logic                 bist_sel,
  input  logic                 bist_ce,
  input  logic                 bist_we,
  input  logic [10:0]          bist_addr,
  input  logic [TABLE_W-1:0]   bist_wdata,
  output logic [2*TABLE_W-1:0] bist_rdata
);

  logic [10:0]        sweep_address;
  logic               sweeping;
  logic               conflict;
  logic               fresh;
  logic               read_bank;
  logic               access_bank;
  logic [2:0]         entry_held;
  logic [TABLE_W-1:0] rdata [2];

  // sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b1;
      sweep_address <= '0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 1'b1;
      if (sweep_address == 11'h7FF) begin
        sweeping <= 1'b0;
      end
    end
  end

  assign table_ready = !sweeping;

  // port sharing
  assign access_grant = access_valid && !sweeping;
  assign conflict = access_grant && access_context[0] == read_context[0];
  assign advance = read_valid && stage2_free && !conflict && !sweeping;

  // banks
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic               ce;
    logic               we;
    logic [10:0]        address;
    logic [TABLE_W-1:0] wdata;
    logic               access_here;

    assign access_here = access_grant && access_context[0] == 1'(b);

    always_comb begin
      if (sweeping) begin
        ce = 1'b1;
        we = 1'b1;
        address = sweep_address;
        wdata = TABLE_W'({1'b0, home_engine({sweep_address, 1'(b)})});
      end else if (access_here) begin
        ce = 1'b1;
        we = access_write;
        address = access_context[CTX_W-1:1];
        wdata = TABLE_W'(access_data);
      end else begin
        ce = read_valid && read_context[0] == 1'(b);
        we = 1'b0;
        address = read_context[CTX_W-1:1];
        wdata = '0;
      end
    end

    tmu_sram_2048x39 u_sram (
      .clk        (clk),
      .scan_en    (scan_en),
      .ce         (ce),
      .we         (we),
      .addr       (address),
      .wdata      (wdata),
      .rdata      (rdata[b]),
      .bist_sel   (bist_sel),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata)
    );

    assign bist_rdata[b*TABLE_W +: TABLE_W] = rdata[b];
  end

  // The macro output changes with the next read of its bank, so the entry of
  // an operation that stays in stage 2 is kept from its first cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= 1'b0;
    end else begin
      fresh <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      read_bank <= read_context[0];
    end
    if (access_grant) begin
      access_bank <= access_context[0];
    end
    entry_held <= stage2_entry;
  end

  assign stage2_entry = fresh ? rdata[read_bank][2:0] : entry_held;
  assign access_rdata = rdata[access_bank][2:0];

endmodule
