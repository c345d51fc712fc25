// IEEE 1149.1 test access port with IDCODE, BYPASS and the BIST registers.
// The controller, the instruction and data shift registers work on the
// rising edge of tck. The instruction, the MBIST_CTRL update register and
// tdo change on the falling edge, as the standard requires. The controller,
// the instruction and the MBIST_CTRL bits reset asynchronously, so a TAP
// reset acts with tck stopped, and tdo goes low on the next falling edge.
module tmu_tap (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,
  output logic [4:0] mbist_start,
  input  logic [4:0] mbist_done,
  input  logic [4:0] mbist_fail
);

  // controller states
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE = 4'hC;
  localparam logic [3:0] SELECT_DR_SCAN = 4'h7;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] SELECT_IR_SCAN = 4'h4;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] UPDATE_IR = 4'hD;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] MBIST_CTRL = 4'b1000;
  localparam logic [3:0] MBIST_STATUS = 4'b1001;

  localparam logic [31:0] IDCODE_VALUE = 32'h1A7D0001;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  instruction_shift;
  logic [3:0]  instruction;
  logic [31:0] idcode_shift;
  logic        bypass_shift;
  logic [4:0]  control_shift;
  logic [9:0]  status_shift;
  logic        dr_out;

  // state transitions
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // instruction register
  always_ff @(posedge tck) begin
    if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // data registers
  always_ff @(posedge tck) begin
    if (state == CAPTURE_DR) begin
      idcode_shift <= IDCODE_VALUE;
      bypass_shift <= 1'b0;
      control_shift <= mbist_start;
      status_shift <= {mbist_fail, mbist_done};
    end else if (state == SHIFT_DR) begin
      idcode_shift <= {tdi, idcode_shift[31:1]};
      bypass_shift <= tdi;
      control_shift <= {tdi, control_shift[4:1]};
      status_shift <= {tdi, status_shift[9:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_start <= '0;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_start <= '0;
    end else if (state == UPDATE_DR && instruction == MBIST_CTRL) begin
      mbist_start <= control_shift;
    end
  end

  // BYPASS (4'b1111) and every unused code select the bypass register
  always_comb begin
    case (instruction)
      IDCODE:       dr_out = idcode_shift[0];
      MBIST_CTRL:   dr_out = control_shift[0];
      MBIST_STATUS: dr_out = status_shift[0];
      default:      dr_out = bypass_shift;
    endcase
  end

  always_ff @(negedge tck) begin
    if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_out;
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
