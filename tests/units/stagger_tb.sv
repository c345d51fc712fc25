// Stagger: shift edges one line apart from the first pulse, capture edges together
`timescale 1ns/1ps
module stagger_tb;

  // The line cell's delay comes from the model at the end of this file.
  localparam real CELL_DELAY = 0.017;
  localparam int  CELLS = 24;
  localparam real STEP = CELLS * CELL_DELAY;
  localparam real PERIOD = 5.0;
  localparam real HIGH = 2.5;
  // scan_clk stays low this long before and after each scan_en change
  localparam real QUIET = 10.0;

  logic       clk = 1'b0;
  logic       scan_clk = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic       top_clk;
  logic [3:0] engine_clk;

  tmu_stagger dut (
    .clk        (clk),
    .scan_clk   (scan_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .top_clk    (top_clk),
    .engine_clk (engine_clk)
  );

  // group 0 is the top, groups 1 to 4 are engines 0 to 3
  logic [4:0] group_clk;
  real        rise_time [5];
  real        fall_time [5];
  int         rise_count [5];
  int         fall_count [5];
  int         seen_rises [5];
  int         seen_falls [5];
  int         errors = 0;
  int         pulses = 0;

  assign group_clk = {engine_clk, top_clk};

  for (genvar g = 0; g < 5; g++) begin : g_watch
    always @(posedge group_clk[g]) begin
      rise_time[g] = $realtime;
      rise_count[g]++;
    end

    always @(negedge group_clk[g]) begin
      fall_time[g] = $realtime;
      fall_count[g]++;
    end
  end

  task automatic fail(input string text);
    errors++;
    $display("FAIL %s", text);
  endtask

  // Every group has seen exactly the given number of edges since the last call.
  task automatic expect_edges(input string what, input int count);
    for (int g = 0; g < 5; g++) begin
      if (rise_count[g] - seen_rises[g] != count || fall_count[g] - seen_falls[g] != count) begin
        fail($sformatf("%s: group %0d saw %0d rising and %0d falling edges, want %0d",
                       what, g, rise_count[g] - seen_rises[g], fall_count[g] - seen_falls[g], count));
      end
      seen_rises[g] = rise_count[g];
      seen_falls[g] = fall_count[g];
    end
  endtask

  // One scan_clk period. Group g must rise g lines after scan_clk when
  // staggered, else with it, and fall HIGH later.
  task automatic pulse(input string what, input bit staggered);
    real start;
    real want;
    start = $realtime;
    pulses++;
    scan_clk = 1'b1;
    #(HIGH);
    scan_clk = 1'b0;
    #(PERIOD - HIGH);
    expect_edges($sformatf("%s, pulse %0d", what, pulses), 1);
    for (int g = 0; g < 5; g++) begin
      want = staggered ? g * STEP : 0.0;
      if (rise_time[g] - start < want - 0.001 || rise_time[g] - start > want + 0.001) begin
        fail($sformatf("%s, pulse %0d: group %0d rose at +%0.3f ns, want +%0.3f",
                       what, pulses, g, rise_time[g] - start, want));
      end
      if (fall_time[g] - rise_time[g] < HIGH - 0.001 || fall_time[g] - rise_time[g] > HIGH + 0.001) begin
        fail($sformatf("%s, pulse %0d: group %0d high for %0.3f ns, want %0.3f",
                       what, pulses, g, fall_time[g] - rise_time[g], HIGH));
      end
    end
  endtask

  // scan_en changes with scan_clk stopped low, and no group sees an edge.
  task automatic set_scan_en(input logic value);
    #(QUIET);
    scan_en = value;
    #(QUIET);
    expect_edges($sformatf("scan_en to %b", value), 0);
  endtask

  task automatic functional(input string what);
    repeat (10) begin
      #0.56 clk = 1'b1;
      #0.01;
      for (int g = 1; g < 5; g++) begin
        if (rise_time[g] != rise_time[0]) fail($sformatf("%s: group %0d not with clk", what, g));
      end
      #0.55 clk = 1'b0;
    end
    #0.1;
    expect_edges(what, 10);
  endtask

  initial begin
    // Start counting once the clocks have left X.
    #0.1;
    for (int g = 0; g < 5; g++) begin
      seen_rises[g] = rise_count[g];
      seen_falls[g] = fall_count[g];
    end

    // functional: every group follows clk
    functional("functional");

    // test_mode with both clocks stopped
    #5;
    test_mode = 1'b1;
    #5;
    expect_edges("test_mode rise", 0);

    // shift, capture, shift, capture
    set_scan_en(1'b1);
    repeat (4) pulse("shift", 1);
    set_scan_en(1'b0);
    pulse("capture", 0);
    set_scan_en(1'b1);
    repeat (4) pulse("shift after capture", 1);
    set_scan_en(1'b0);
    pulse("second capture", 0);
    pulse("capture again", 0);

    // back to functional with both clocks stopped
    #5;
    test_mode = 1'b0;
    #5;
    expect_edges("test_mode fall", 0);
    functional("functional after test");

    if (errors == 0 && pulses == 11) begin
      $display("PASS stagger_tb");
    end else begin
      $display("FAIL stagger_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule

// Line cell at its FF delay, so that the steps are the shortest ones. The
// kit's model has no delay.
module BUFx4_ASAP7_75t_R (
  input  A,
  output Y
);

  assign #0.017 Y = A;

endmodule
