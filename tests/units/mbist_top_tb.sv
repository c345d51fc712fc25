// Top BIST: two 2048 x 39 SRAMs (one with a planted fault) and two 128 x 64
// register files
`timescale 1ns/1ps
module mbist_top_tb;

  logic clk = 1'b0;
  always #0.56 clk = !clk;

  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic         busy;
  logic         done;
  logic         fail;
  logic         sram_bist_sel;
  logic         sram_bist_ce;
  logic         sram_bist_we;
  logic [10:0]  sram_bist_addr;
  logic [38:0]  sram_bist_wdata;
  logic [77:0]  sram_bist_rdata;
  logic         regfile_bist_sel;
  logic         regfile_bist_ren;
  logic [6:0]   regfile_bist_raddr;
  logic         regfile_bist_wen;
  logic [6:0]   regfile_bist_waddr;
  logic [63:0]  regfile_bist_wdata;
  logic [127:0] regfile_bist_rdata;
  logic [127:0] regfile_rdata;
  logic [1:0]   fault = 2'd0;
  logic         regfile_fault = 1'b0;

  tmu_mbist_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .start              (start),
    .busy               (busy),
    .done               (done),
    .fail               (fail),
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

  tmu_sram_2048x39 u_table0 (
    .clk        (clk),
    .scan_en    (1'b0),
    .ce         (1'b0),
    .we         (1'b0),
    .addr       (11'd0),
    .wdata      (39'd0),
    .rdata      (sram_bist_rdata[38:0]),
    .bist_sel   (sram_bist_sel),
    .bist_ce    (sram_bist_ce),
    .bist_we    (sram_bist_we),
    .bist_addr  (sram_bist_addr),
    .bist_wdata (sram_bist_wdata)
  );

  faulty_ram #(
    .ADDR_WIDTH    (11),
    .DATA_WIDTH    (39),
    .FAULT_ADDRESS (1234),
    .FAULT_BIT     (0)
  ) u_table1 (
    .clk     (clk),
    .fault   (fault),
    .ce_in   (sram_bist_ce),
    .we_in   (sram_bist_we),
    .addr_in (sram_bist_addr),
    .wd_in   (sram_bist_wdata),
    .rd_out  (sram_bist_rdata[77:39])
  );

  for (genvar m = 0; m < 2; m++) begin : g_rob
    tmu_regfile_128x64 u_rob (
      .clk        (clk),
      .scan_en    (1'b0),
      .ren        (1'b0),
      .raddr      (7'd0),
      .rdata      (regfile_rdata[m*64 +: 64]),
      .wen        (1'b0),
      .waddr      (7'd0),
      .wdata      (64'd0),
      .bist_sel   (regfile_bist_sel),
      .bist_ren   (regfile_bist_ren),
      .bist_raddr (regfile_bist_raddr),
      .bist_wen   (regfile_bist_wen),
      .bist_waddr (regfile_bist_waddr),
      .bist_wdata (regfile_bist_wdata)
    );
  end

  // read data bit 100 stuck at one when planted
  assign regfile_bist_rdata = regfile_rdata | {27'd0, regfile_fault, 100'd0};

  int errors = 0;

  task automatic run(output int cycles, output logic failed);
    @(negedge clk);
    start = 1'b1;
    cycles = 0;
    @(posedge clk);
    @(negedge clk);
    start = 1'b0;
    // the combined status is registered, so it clears one cycle after busy rises
    @(negedge clk);
    cycles++;
    if (!busy || done || fail) begin
      errors++;
      $display("FAIL run did not start cleanly: busy %b done %b fail %b", busy, done, fail);
    end
    while (!done && cycles < 100000) begin
      @(negedge clk);
      cycles++;
    end
    cycles++;
    failed = fail;
    if (busy) begin
      errors++;
      $display("FAIL done while busy");
    end
  endtask

  int   cycles;
  logic failed;

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    run(cycles, failed);
    $display("FIGURE mbist_cycles_top %0d", cycles);
    if (failed || cycles != 40963) begin
      errors++;
      $display("FAIL clean run: fail %b after %0d cycles", failed, cycles);
    end

    fault = 2'd1;
    run(cycles, failed);
    if (!failed) begin
      errors++;
      $display("FAIL stuck bit in a 2048 x 39 SRAM not caught");
    end

    fault = 2'd0;
    regfile_fault = 1'b1;
    run(cycles, failed);
    if (!failed) begin
      errors++;
      $display("FAIL stuck read bit in a 128 x 64 register file not caught");
    end

    if (errors == 0) begin
      $display("PASS mbist_top_tb");
    end else begin
      $display("FAIL mbist_top_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
