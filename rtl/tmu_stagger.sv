// Stagger of the shift clocks: the top shifts on scan_clk, and engine k on
// scan_clk delayed by k + 1 lines. Each engine group has one clock gate on
// the direct clock, open while scan_en is low, and one on its delayed clock,
// open while scan_en is high, joined by an OR. A capture pulse therefore
// reaches every group at once, and the first shift pulse is already staggered.
module tmu_stagger (
  input  logic       clk,
  input  logic       scan_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  output logic       top_clk,
  output logic [3:0] engine_clk
);

  logic [4:0] delayed;
  logic       capture_en;
  logic [3:0] direct_clk;
  logic [3:0] shift_clk;
  logic [3:0] test_clk;

  // cascaded delay lines
  assign delayed[0] = scan_clk;

  for (genvar k = 0; k < 4; k++) begin : g_line
    tmu_delay_line u_line (
      .a (delayed[k]),
      .y (delayed[k+1])
    );
  end

  // top clock
  tmu_clock_mux u_top_mux (
    .clk0    (clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (top_clk)
  );

  assign capture_en = !scan_en;

  // engine clocks
  // The gates' test enables are tied low. Tied to scan_en, as the wrapper is
  // elsewhere, the direct gate would stay open in shift and undo the stagger.
  // scan_en changes only after scan_clk has been low for longer than the
  // whole stagger, so no gate cuts a pulse that is still in a line.
  for (genvar k = 0; k < 4; k++) begin : g_engine
    tmu_clock_gate u_direct_gate (
      .clk     (scan_clk),
      .enable  (capture_en),
      .scan_en (1'b0),
      .gclk    (direct_clk[k])
    );

    tmu_clock_gate u_delayed_gate (
      .clk     (delayed[k+1]),
      .enable  (scan_en),
      .scan_en (1'b0),
      .gclk    (shift_clk[k])
    );

    // A kit cell, so that the flow finds the join as one clock cell
    OR2x2_ASAP7_75t_R u_clock_or (
      .A (direct_clk[k]),
      .B (shift_clk[k]),
      .Y (test_clk[k])
    );

    tmu_clock_mux u_mode_mux (
      .clk0    (clk),
      .clk1    (test_clk[k]),
      .select  (test_mode),
      .clk_out (engine_clk[k])
    );
  end

endmodule
