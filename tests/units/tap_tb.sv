// TAP: IDCODE, BYPASS, and a BIST run started and read back through the TAP
`timescale 1ns/1ps
module tap_tb;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_CTRL = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;
  localparam logic [3:0] BYPASS = 4'b1111;

  logic tck = 1'b0;
  logic clk = 1'b0;
  always #2.5 tck = !tck;
  always #0.56 clk = !clk;

  logic       trst_n = 1'b0;
  logic       tms = 1'b1;
  logic       tdi = 1'b0;
  logic       tdo;
  logic [4:0] mbist_start;
  logic [4:0] mbist_done;
  logic [4:0] mbist_fail;

  tmu_tap dut (
    .tck         (tck),
    .trst_n      (trst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // engine 0 BIST behind synchronizers, fixed status on the other bits
  logic         rst_n = 1'b0;
  logic         start;
  logic         done;
  logic         fail;
  logic         bist_sel;
  logic         bist_ce;
  logic         bist_we;
  logic [4:0]   bist_addr;
  logic [45:0]  bist_wdata;
  logic [183:0] bist_rdata;
  logic [1:0]   status;

  tmu_sync u_start_sync (
    .clk (clk),
    .d   (mbist_start[0]),
    .q   (start)
  );

  tmu_mbist u_mbist (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .busy       (),
    .done       (done),
    .fail       (fail),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .bist_rdata (bist_rdata)
  );

  for (genvar m = 0; m < 4; m++) begin : g_ram
    tmu_sram_32x46 u_ram (
      .clk        (clk),
      .scan_en    (1'b0),
      .ce         (1'b0),
      .we         (1'b0),
      .addr       (5'd0),
      .wdata      (46'd0),
      .rdata      (bist_rdata[m*46 +: 46]),
      .bist_sel   (bist_sel),
      .bist_ce    (bist_ce),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_wdata (bist_wdata)
    );
  end

  tmu_sync #(
    .WIDTH (2)
  ) u_status_sync (
    .clk (tck),
    .d   ({done, fail}),
    .q   (status)
  );

  assign mbist_done = {4'b1010, status[1]};
  assign mbist_fail = {4'b0110, status[0]};

  int errors = 0;

  // tdo may change only while tck is low
  always @(tdo) begin
    if (tck && $time > 0) begin
      errors++;
      $display("FAIL tdo changed while tck was high at %t", $time);
    end
  end

  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    @(negedge tck);
  endtask

  // From Run-Test/Idle through a scan and back; ir selects the IR path.
  task automatic scan(input logic ir, input int length, input logic [31:0] data_in, output logic [31:0] data_out);
    logic unused;
    logic bit_out;
    data_out = '0;
    step(1'b1, 1'b0, unused);
    if (ir) begin
      step(1'b1, 1'b0, unused);
    end
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  task automatic expect_value(input string what, input logic [31:0] got, input logic [31:0] want);
    if (got !== want) begin
      errors++;
      $display("FAIL %s: got %h, want %h", what, got, want);
    end
  endtask

  logic [31:0] data;
  logic        unused;
  int          polls;

  initial begin
    repeat (2) @(negedge tck);
    trst_n = 1'b1;
    rst_n = 1'b1;
    step(1'b0, 1'b0, unused);

    // IDCODE is selected after reset
    scan(1'b0, 32, 32'h0, data);
    expect_value("IDCODE", data, 32'h1A7D0001);
    if (mbist_start !== 5'd0) begin
      errors++;
      $display("FAIL mbist_start not cleared by reset");
    end

    // bypass, with the IR capture value on the way
    scan(1'b1, 4, {28'd0, BYPASS}, data);
    expect_value("IR capture", data, 32'h1);
    scan(1'b0, 8, 32'hA5, data);
    expect_value("BYPASS", data, 32'h4A);
    scan(1'b1, 4, 32'h5, data);
    scan(1'b0, 8, 32'h3C, data);
    expect_value("unused code as BYPASS", data, 32'h78);

    // status before any run
    scan(1'b1, 4, {28'd0, MBIST_STATUS}, data);
    scan(1'b0, 10, 32'h0, data);
    expect_value("status before run", data, {22'd0, 5'b01100, 5'b10100});

    // start engine 0
    scan(1'b1, 4, {28'd0, MBIST_CTRL}, data);
    scan(1'b0, 5, 32'h1, data);
    expect_value("mbist_start", {27'd0, mbist_start}, 32'h1);
    scan(1'b0, 5, 32'h1, data);
    expect_value("MBIST_CTRL read back", data, 32'h1);

    // poll until done
    scan(1'b1, 4, {28'd0, MBIST_STATUS}, data);
    polls = 0;
    data = '0;
    while (!data[0] && polls < 100) begin
      repeat (20) step(1'b0, 1'b0, unused);
      scan(1'b0, 10, 32'h0, data);
      polls++;
    end
    expect_value("status after run", data, {22'd0, 5'b01100, 5'b10101});

    // five tms ones reset the TAP
    repeat (5) step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    expect_value("mbist_start after tms reset", {27'd0, mbist_start}, 32'h0);
    scan(1'b0, 32, 32'h0, data);
    expect_value("IDCODE after tms reset", data, 32'h1A7D0001);

    if (errors == 0) begin
      $display("PASS tap_tb");
    end else begin
      $display("FAIL tap_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
