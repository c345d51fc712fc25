// IEEE 1149.1 driver: TMS and TDI change on falling tck, TDO is sampled on rising tck
module tmu_tap_driver (
  output logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  logic tdo
);

  realtime half_period = 2.5;
  bit running = 1;

  initial begin
    tck = 0;
    tms = 1;
    tdi = 0;
    trst_n = 0;
  end

  always begin
    #(half_period);
    if (running) tck = ~tck;
  end

  // One tck cycle with the given TMS and TDI; returns TDO as seen at the rising edge
  task automatic step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic idle(input int cycles);
    bit unused;
    repeat (cycles) step(0, 0, unused);
  endtask

  // TMS stays high for a few edges after release, which keeps the TAP in
  // Test-Logic-Reset whatever edge the release meets.
  task automatic leave_reset();
    bit unused;
    repeat (3) step(1, 0, unused);
    step(0, 0, unused);
  endtask

  task automatic reset_by_pin(input int cycles);
    @(negedge tck);
    trst_n = 0;
    tms = 1;
    repeat (cycles) @(negedge tck);
    trst_n = 1;
    leave_reset();
  endtask

  // Enter Shift-DR, shift some bits, then assert trst_n for four cycles at an offset after a falling edge
  task automatic reset_in_shift(input int bits, input realtime offset);
    bit unused;
    step(1, 0, unused);
    step(0, 0, unused);
    step(0, 0, unused);
    repeat (bits) step(0, 1, unused);
    @(negedge tck);
    #(offset);
    trst_n = 0;
    tms = 1;
    repeat (4) @(posedge tck);
    @(negedge tck);
    trst_n = 1;
    leave_reset();
  endtask

  task automatic reset_by_tms();
    bit unused;
    repeat (5) step(1, 0, unused);
    step(0, 0, unused);
  endtask

  // From Run-Test/Idle through Shift-xR and back; the last bit leaves on Exit1
  task automatic shift(input bit instruction, input logic [63:0] data_in, input int length,
                       output logic [63:0] data_out);
    bit unused;
    bit value;
    data_out = '0;
    step(1, 0, unused);
    if (instruction) step(1, 0, unused);
    step(0, 0, unused);
    step(0, 0, unused);
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, data_in[i], value);
      data_out[i] = value;
    end
    step(1, 0, unused);
    step(0, 0, unused);
  endtask

  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [63:0] out;
    shift(1, 64'(code), 4, out);
    captured = out[3:0];
  endtask

  task automatic shift_dr(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    shift(0, data_in, length, data_out);
  endtask

endmodule
