// BIST of the top's four memories, two March C- groups started together
module tmu_mbist_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  output logic         busy,
  output logic         done,
  output logic         fail,
  output logic         sram_bist_sel,
  output logic         sram_bist_ce,
  output logic         sram_bist_we,
  output logic [10:0]  sram_bist_addr,
  output logic [38:0]  sram_bist_wdata,
  input  logic [77:0]  sram_bist_rdata,
  output logic         regfile_bist_sel,
  output logic         regfile_bist_ren,
  output logic [6:0]   regfile_bist_raddr,
  output logic         regfile_bist_wen,
  output logic [6:0]   regfile_bist_waddr,
  output logic [63:0]  regfile_bist_wdata,
  input  logic [127:0] regfile_bist_rdata
);

  logic       sram_busy;
  logic       sram_done;
  logic       sram_fail;
  logic       regfile_busy;
  logic       regfile_done;
  logic       regfile_fail;
  logic       regfile_ce;
  logic       regfile_we;
  logic [6:0] regfile_addr;

  // context table SRAMs
  tmu_mbist #(
    .ADDR_WIDTH (11),
    .DATA_WIDTH (39),
    .MEMORIES   (2)
  ) u_sram (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .busy       (sram_busy),
    .done       (sram_done),
    .fail       (sram_fail),
    .bist_sel   (sram_bist_sel),
    .bist_ce    (sram_bist_ce),
    .bist_we    (sram_bist_we),
    .bist_addr  (sram_bist_addr),
    .bist_wdata (sram_bist_wdata),
    .bist_rdata (sram_bist_rdata)
  );

  // reorder buffer register files
  tmu_mbist #(
    .ADDR_WIDTH (7),
    .DATA_WIDTH (64),
    .MEMORIES   (2)
  ) u_regfile (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start),
    .busy       (regfile_busy),
    .done       (regfile_done),
    .fail       (regfile_fail),
    .bist_sel   (regfile_bist_sel),
    .bist_ce    (regfile_ce),
    .bist_we    (regfile_we),
    .bist_addr  (regfile_addr),
    .bist_wdata (regfile_bist_wdata),
    .bist_rdata (regfile_bist_rdata)
  );

  // one access a cycle on either port
  assign regfile_bist_ren = regfile_ce && !regfile_we;
  assign regfile_bist_raddr = regfile_addr;
  assign regfile_bist_wen = regfile_ce && regfile_we;
  assign regfile_bist_waddr = regfile_addr;

  // combined status
  assign busy = sram_busy || regfile_busy;

  // Done and fail cross to tck. They are registered after the combine, so
  // that each synchronizer takes its bit straight from a flop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      done <= sram_done && regfile_done;
      fail <= sram_fail || regfile_fail;
    end
  end

endmodule
