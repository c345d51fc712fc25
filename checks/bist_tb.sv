`timescale 1ns/1ps
// Memory BIST of all 20 macros through the TAP
module bist_tb;

  localparam real CLK_PERIOD = 1.12;
  localparam real TCK_PERIOD = 5.0;
  localparam int SWEEP_LIMIT = 3000;
  localparam int BIST_LIMIT = 100_000;
  localparam logic [3:0] IDCODE = 4'h1;
  localparam logic [3:0] MBIST_CTRL = 4'h8;
  localparam logic [3:0] MBIST_STATUS = 4'h9;

  logic clk = 0;
  logic tck = 0;
  logic rst_n = 0;
  logic axi_rst_n = 0;
  logic trst_n = 0;
  logic tms = 1;
  logic tdi = 0;
  longint cycle = 0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(TCK_PERIOD / 2.0) tck = ~tck;
  always @(posedge clk) cycle <= cycle + 1;

  wire axi_phase;
  wire in_ready;
  wire cpl_valid;
  wire [159:0] cpl_data;
  wire [575:0] bus_out;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire [106:0] scan_out;
  wire tdo;

  andradite_tmu dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .axi_phase     (axi_phase),
    .in_valid      (1'b0),
    .in_ready      (in_ready),
    .in_data       (128'd0),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (1'b1),
    .cpl_data      (cpl_data),
    .bus_in        (576'd0),
    .bus_out       (bus_out),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (16'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (16'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_clk      (1'b0),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (107'd0),
    .scan_out      (scan_out),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n)
  );

  // TAP access: TMS and TDI change on falling tck, TDO is taken on rising tck
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  // from Run-Test/Idle through Shift-IR or Shift-DR and back to Run-Test/Idle
  task automatic scan(input bit instruction, input logic [31:0] data, input int length,
                      output logic [31:0] captured);
    logic unused;
    logic bit_out;
    captured = '0;
    step(1, 0, unused);
    if (instruction) step(1, 0, unused);
    step(0, 0, unused);
    step(0, 0, unused);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data[i], bit_out);
      captured[i] = bit_out;
    end
    step(1, 0, unused);
    step(0, 0, unused);
  endtask

  logic [31:0] captured;
  logic [4:0] done;
  logic [4:0] fail;
  longint started;
  logic unused;
  int failures = 0;

  initial begin
    // resets at their minimum lengths
    repeat (8) @(negedge clk);
    rst_n = 1;
    axi_rst_n = 1;
    @(negedge tck);
    @(negedge tck);
    trst_n = 1;

    // Run-Test/Idle once the table sweep has ended
    step(0, 0, unused);
    while (in_ready !== 1'b1 && cycle < SWEEP_LIMIT) @(negedge clk);
    if (in_ready !== 1'b1) begin
      $display("FAIL in_ready not high %0d cycles after reset", cycle);
      $finish;
    end

    scan(1, 32'(IDCODE), 4, captured);
    scan(0, 32'd0, 32, captured);
    if (captured !== 32'h1A7D0001) begin
      $display("FAIL IDCODE reads %h", captured);
      failures++;
    end

    scan(1, 32'(MBIST_CTRL), 4, captured);
    scan(0, 32'h1F, 5, captured);
    started = cycle;
    scan(1, 32'(MBIST_STATUS), 4, captured);
    done = '0;
    while (done !== 5'h1F && cycle - started < BIST_LIMIT) begin
      scan(0, 32'd0, 10, captured);
      done = captured[4:0];
    end
    fail = captured[9:5];
    $display("BIST status %03h after %0d cycles: done %b, fail %b", captured[9:0], cycle - started, done, fail);
    if (done !== 5'h1F) begin
      $display("FAIL BIST not done (bit k is engine k, bit 4 the top)");
      failures++;
    end
    if (fail !== 5'h00) begin
      $display("FAIL BIST reports a fault (bit k is engine k, bit 4 the top)");
      failures++;
    end
    if (failures == 0) $display("BIST PASS");
    $finish;
  end

endmodule
