`timescale 1ns/1ps
// Scan shift bench for the top and engine netlists
module shift_tb;

  localparam real PERIOD = 5.0;
  localparam real HIGH = 2.5;

  // The tester may change scan_in from its rising edge until 2 ns after it,
  // and strobes scan_out from 3 ns after the edge until the next one (40% of
  // the period on each side). scan_in carries the complement of its next
  // bit while it may change, so that any flop that takes it then is wrong.
  // The change starts 1 ps after the edge, because the netlist's flops have
  // no clock-to-output delay and a change at the edge itself would race them.
  localparam real INPUT_CHANGE = 0.001;
  localparam real INPUT_VALID = 2.0;
  localparam real OUTPUT_VALID = 3.0;
  localparam real STEP = 0.001;

  // scan_clk stays low for two cycles on each side of a scan_en change
  localparam int QUIET_CYCLES = 2;

  localparam int NONE = 0;
  localparam int RISING = 1;
  localparam int FALLING = 2;

  logic scan_clk = 0;
  logic test_mode = 0;
  logic scan_en = 0;

  // design instance and the chains as described, written by shift_sim.py
  `include "shift_dut.svh"

  // Every chain as described: its scan flops by their QN values, its head
  // and its tail, with a flag for each value that the bench knows
  bit model_qn [CHAINS][LENGTH];
  bit known_qn [CHAINS][LENGTH] = '{default: '{default: 1'b0}};
  bit model_head [CHAINS];
  bit known_head [CHAINS] = '{default: 1'b0};
  bit model_tail [CHAINS];
  bit known_tail [CHAINS] = '{default: 1'b0};

  // Flags for the values shifted in from scan_in since the last capture pulse
  bit loaded_qn [CHAINS][LENGTH] = '{default: '{default: 1'b0}};
  bit loaded_head [CHAINS] = '{default: 1'b0};
  bit loaded_tail [CHAINS] = '{default: 1'b0};

  // scan_in bit for the next rising edge, and the one after it
  bit present [CHAINS];
  bit upcoming [CHAINS];
  bit scan_in_unknown = 0;
  int load_shifts;

  int strobe_misses [CHAINS] = '{default: 0};
  int flop_misses [CHAINS] = '{default: 0};
  int strobes = 0;
  int flops = 0;
  int failures = 0;

  // rising edges of scan_clk, for the group clocks
  realtime pulse_time [$];
  bit pulse_shift [$];
  int group_rises [GROUPS] = '{default: 0};
  real line_delay;

  function automatic void report(input string text);
    failures++;
    if (failures <= 40) $display("FAIL %s", text);
  endfunction

  // Rising edge: the scan flops shift or capture, and rising heads and tails
  // take their inputs from before the edge. A head takes no known value at the
  // capture pulse, because scan_in is unknown then.
  function automatic void model_rise(input bit shift);
    bit last;
    bit last_known;
    bit last_loaded;
    bit first;
    bit first_known;
    bit first_loaded;
    int n;
    for (int c = 0; c < CHAINS; c++) begin
      n = chain_length[c];
      last = model_qn[c][n-1];
      last_known = known_qn[c][n-1];
      last_loaded = loaded_qn[c][n-1];
      first = chain_head[c] == NONE ? present[c] : model_head[c];
      first_known = chain_head[c] == NONE ? 1'b1 : known_head[c];
      first_loaded = chain_head[c] == NONE ? 1'b1 : loaded_head[c];
      if (shift) begin
        for (int j = n - 1; j > 0; j--) begin
          model_qn[c][j] = !model_qn[c][j-1];
          known_qn[c][j] = known_qn[c][j-1];
          loaded_qn[c][j] = loaded_qn[c][j-1];
        end
        model_qn[c][0] = !first;
        known_qn[c][0] = first_known;
        loaded_qn[c][0] = first_loaded;
      end
      if (chain_tail[c] == RISING) begin
        model_tail[c] = last;
        known_tail[c] = last_known;
        loaded_tail[c] = shift && last_loaded;
      end
      if (chain_head[c] == RISING) begin
        model_head[c] = present[c];
        known_head[c] = shift;
        loaded_head[c] = shift;
      end
    end
  endfunction

  // Falling edge: a falling head takes the bit that the tester has settled
  // for the next rising edge, or an unknown one after the capture edge.
  function automatic void model_fall(input bit shift);
    int n;
    for (int c = 0; c < CHAINS; c++) begin
      n = chain_length[c];
      if (chain_head[c] == FALLING) begin
        model_head[c] = upcoming[c];
        known_head[c] = shift;
        loaded_head[c] = shift;
      end
      if (chain_tail[c] == FALLING) begin
        model_tail[c] = model_qn[c][n-1];
        known_tail[c] = known_qn[c][n-1];
        loaded_tail[c] = shift && loaded_qn[c][n-1];
      end
    end
  endfunction

  // Captured values come from the design itself.
  function automatic void take_capture();
    for (int c = 0; c < CHAINS; c++) begin
      for (int j = 0; j < chain_length[c]; j++) begin
        model_qn[c][j] = chain_qn[c][j];
        known_qn[c][j] = 1'b1;
        loaded_qn[c][j] = 1'b0;
      end
    end
  endfunction

  function automatic void drive(input bit settled);
    for (int c = 0; c < CHAINS; c++) scan_in[chain_in[c]] = settled ? upcoming[c] : !upcoming[c];
  endfunction

  // Unknown scan_in
  // The simulator is two-state, so an unknown bit is a random one, drawn
  // again at three points of the capture cycle.
  function automatic void scramble();
    scan_in_unknown = 1;
    for (int c = 0; c < CHAINS; c++) scan_in[chain_in[c]] = 1'($urandom);
  endfunction

  function automatic void settle();
    scan_in_unknown = 0;
    for (int c = 0; c < CHAINS; c++) scan_in[chain_in[c]] = present[c];
  endfunction

  task automatic strobe(input string when);
    bit expected;
    bit known;
    int n;
    for (int c = 0; c < CHAINS; c++) begin
      n = chain_length[c];
      expected = chain_tail[c] == NONE ? model_qn[c][n-1] : model_tail[c];
      known = chain_tail[c] == NONE ? known_qn[c][n-1] : known_tail[c];
      if (known) begin
        strobes++;
        if (scan_out[chain_out[c]] !== expected) begin
          strobe_misses[c]++;
          report($sformatf("scan_out[%0d] (chain %0d) %s: %b, expected %b", chain_out[c], c, when,
                           scan_out[chain_out[c]], expected));
        end
      end
    end
  endtask

  task automatic check_flops(input string phase);
    bit expected;
    for (int c = 0; c < CHAINS; c++) begin
      for (int j = 0; j < chain_length[c]; j++) begin
        if (!known_qn[c][j]) continue;
        flops++;
        expected = model_qn[c][j];
        if (chain_qn[c][j] !== expected) begin
          flop_misses[c]++;
          report($sformatf("chain %0d flop %0d holds %b after the %s, expected %b", c, j, chain_qn[c][j], phase,
                           expected));
        end
      end
    end
    for (int g = 0; g < GROUPS; g++) begin
      if (group_rises[g] != pulse_time.size()) begin
        report($sformatf("group g%0d: %0d clock pulses after the %s, scan_clk gave %0d", g, group_rises[g], phase,
                         pulse_time.size()));
      end
    end
  endtask

  // After a load, every flop of every chain, heads and tails included, must
  // hold a known bit shifted in during that load. A short load leaves a bit
  // from the capture pulse or from before the load, which the unload would
  // then read as a pattern bit.
  task automatic check_load(input string phase);
    for (int c = 0; c < CHAINS; c++) begin
      for (int j = 0; j < chain_length[c]; j++) begin
        if (!known_qn[c][j] || !loaded_qn[c][j]) begin
          flop_misses[c]++;
          report($sformatf("chain %0d flop %0d holds a bit from before the %s", c, j, phase));
        end
      end
      if (chain_head[c] != NONE && !(known_head[c] && loaded_head[c])) begin
        flop_misses[c]++;
        report($sformatf("chain %0d head holds a bit from before the %s", c, phase));
      end
      if (chain_tail[c] != NONE && !(known_tail[c] && loaded_tail[c])) begin
        flop_misses[c]++;
        report($sformatf("chain %0d tail holds a bit from before the %s", c, phase));
      end
    end
  endtask

  // Each pulse of scan_clk must reach every group once: in shift through k
  // delay lines for group k, in capture through none.
  function automatic void group_edge(input int g);
    int index;
    realtime expected;
    realtime offset;
    index = group_rises[g];
    group_rises[g]++;
    if (index >= pulse_time.size()) begin
      report($sformatf("group g%0d: clock edge at %0.3f ns without a scan_clk pulse", g, $realtime));
      return;
    end
    expected = pulse_shift[index] ? g * line_delay : 0.0;
    offset = $realtime - pulse_time[index];
    if (offset < expected - 2 * STEP || offset > expected + 2 * STEP) begin
      report($sformatf("group g%0d: %s pulse %0d arrives %0.3f ns after scan_clk, expected %0.3f ns", g,
                       pulse_shift[index] ? "shift" : "capture", index, offset, expected));
    end
  endfunction

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    always @(posedge group_clk[g]) group_edge(g);
  end

  // One tester cycle of PERIOD, with or without a pulse on scan_clk
  task automatic cycle(input bit pulse, input string phase, input int index);
    if (pulse) begin
      pulse_time.push_back($realtime);
      pulse_shift.push_back(scan_en);
      scan_clk = 1;
      model_rise(scan_en);
      #(INPUT_CHANGE);
      if (scan_en) drive(0);
      else scramble();
      #(INPUT_VALID - INPUT_CHANGE);
      if (scan_en) drive(1);
      else scramble();
      #(HIGH - INPUT_VALID - STEP);
      if (!scan_en) take_capture();
      #(STEP);
      if (!scan_en) scramble();
      scan_clk = 0;
      model_fall(scan_en);
      #(OUTPUT_VALID - HIGH);
    end else begin
      // After a capture, scan_in settles in the last quiet cycle before the
      // load, as late as its budget allows for the first shift edge.
      #(INPUT_VALID);
      if (scan_in_unknown && scan_en && index == QUIET_CYCLES - 1) settle();
      #(OUTPUT_VALID - INPUT_VALID);
    end
    strobe($sformatf("%s cycle %0d, 3 ns after the edge", phase, index));
    #(PERIOD - OUTPUT_VALID - STEP);
    strobe($sformatf("%s cycle %0d, before the next edge", phase, index));
    #(STEP);
    if (pulse) begin
      for (int c = 0; c < CHAINS; c++) begin
        present[c] = upcoming[c];
        upcoming[c] = 1'($urandom);
      end
    end
  endtask

  // scan_clk at rest, for longer than the whole stagger
  task automatic rest();
    for (int k = 0; k < QUIET_CYCLES; k++) cycle(0, "quiet", k);
  endtask

  task automatic shift(input string phase);
    for (int k = 0; k < load_shifts; k++) cycle(1, phase, k);
    rest();
    check_flops(phase);
    check_load(phase);
  endtask

  initial begin
    if (!$value$plusargs("line_delay=%f", line_delay)) $fatal(1, "no +line_delay given");
    if (QUIET_CYCLES * PERIOD <= (GROUPS - 1) * line_delay) $fatal(1, "scan_clk rests for less than the stagger");
    // One shift short, to show that the load check fails
    load_shifts = $test$plusargs("short_load") ? SHIFTS - 1 : SHIFTS;
    for (int c = 0; c < CHAINS; c++) begin
      present[c] = 1'($urandom);
      upcoming[c] = 1'($urandom);
      scan_in[chain_in[c]] = present[c];
    end
    #(PERIOD);
    test_mode = 1;
    #(PERIOD);

    rest();
    scan_en = 1;
    rest();
    shift("first load");
    scan_en = 0;
    rest();
    cycle(1, "first capture", 0);
    rest();
    scan_en = 1;
    rest();
    shift("second load");
    scan_en = 0;
    rest();
    cycle(1, "second capture", 0);
    rest();
    scan_en = 1;
    rest();
    shift("last unload");

    for (int c = 0; c < CHAINS; c++) begin
      if (strobe_misses[c] != 0 || flop_misses[c] != 0) begin
        $display("CHAIN %0d WRONG %0d %0d", c, strobe_misses[c], flop_misses[c]);
      end
    end
    $display("chains %0d, %0d shifts a load, line delay %0.3f ns, %0d pulses, %0d strobes and %0d flops checked,",
             CHAINS, load_shifts, line_delay, pulse_time.size(), strobes, flops);
    $display("  %0d mismatches", failures);
    if (failures == 0 && strobes > 0) $display("SHIFT PASS");
    $finish;
  end

endmodule
