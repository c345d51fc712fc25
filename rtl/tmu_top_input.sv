// Input register (cycle 1) with one skid entry, the slot and epoch counters
// and the 128-operation window. in_ready comes from a flop: when stage 1
// cannot move on, the operation taken in that cycle waits in the skid entry
// and in_ready falls for the next cycle, so nothing is lost. A software claim
// takes a cycle of its own with in_ready low, in which it gets the next epoch.
module tmu_top_input
  import tmu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // operation port
  input  logic               in_valid,
  output logic               in_ready,
  input  logic [IN_W-1:0]    in_data,

  // flow control
  input  logic               accept_enable,
  input  logic               advance,
  input  logic               completion_fire,

  // block software mode at acceptance
  input  logic               block_software,
  input  logic               block_software_set,

  // software claim
  input  logic               claim_start,
  input  logic               claim_hold,
  output logic               claim_slot,

  // EPOCH register
  input  logic               epoch_write,
  input  logic [EPOCH_W-1:0] epoch_value,
  output logic [EPOCH_W-1:0] epoch_count,

  // to the completion side
  output logic               accepted,
  output logic [SEQ_W-1:0]   accepted_slot,
  output logic               accepted_broadcast,

  // stage 1
  output logic               stage_valid,
  output logic [95:0]        stage_word,
  output logic [SEQ_W-1:0]   stage_slot,
  output logic [EPOCH_W-1:0] stage_epoch,
  output logic               stage_software,

  // skid entry, seen by the software claim
  output logic               skid_valid,
  output logic [EPOCH_W-1:0] skid_epoch
);

  logic               ready_q;
  logic [SEQ_W-1:0]   slot_count;
  logic [7:0]         in_flight;
  logic [7:0]         in_flight_next;
  logic               main_free;
  logic               main_load_skid;
  logic               main_load_input;
  logic               skid_load;
  logic               skid_valid_next;
  logic               incoming_software;
  logic               claim_waiting;
  logic               claim_waiting_next;

  logic [95:0]        skid_word;
  logic [SEQ_W-1:0]   skid_slot;
  logic               skid_software;

  // handshake
  assign in_ready = ready_q && rst_n;
  assign accepted = in_valid && in_ready;
  assign accepted_slot = slot_count;
  assign accepted_broadcast = in_data[IN_KIND] && in_data[IN_ANY_CONTEXT];
  assign incoming_software = block_software || block_software_set;

  // skid steering
  assign main_free = !stage_valid || advance;
  assign main_load_skid = main_free && skid_valid;
  assign main_load_input = main_free && !skid_valid && accepted;
  assign skid_load = accepted && !main_load_input;
  assign skid_valid_next = skid_load || (skid_valid && !main_free);

  // Claim slot
  // A claim waits with in_ready low until no migration runs. The migration's
  // drain does not wait for a claim that has no slot yet, and a claim that
  // takes its slot as a migration starts is pending in the arbiter before
  // the drain looks, so neither can wait for the other.
  assign claim_slot = claim_waiting && !claim_hold;
  assign claim_waiting_next = claim_start || (claim_waiting && claim_hold);

  // window of 128 slots
  assign in_flight_next = in_flight + 8'(accepted) - 8'(completion_fire);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      claim_waiting <= 1'b0;
      in_flight <= 8'd0;
      slot_count <= '0;
      epoch_count <= '0;
    end else begin
      ready_q <= accept_enable && !claim_waiting_next && !skid_valid_next && in_flight_next < 8'd128;
      claim_waiting <= claim_waiting_next;
      in_flight <= in_flight_next;
      if (accepted) begin
        slot_count <= slot_count + 1'b1;
      end
      if (epoch_write) begin
        epoch_count <= epoch_value;
      end else if (accepted || claim_slot) begin
        epoch_count <= epoch_count + 1'b1;
      end
    end
  end

  // stage 1 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (main_free) begin
      stage_valid <= skid_valid || accepted;
    end
  end

  always_ff @(posedge clk) begin
    if (main_load_skid) begin
      stage_word <= skid_word;
      stage_slot <= skid_slot;
      stage_epoch <= skid_epoch;
      stage_software <= skid_software || block_software_set;
    end else if (main_load_input) begin
      stage_word <= in_data[95:0];
      stage_slot <= slot_count;
      stage_epoch <= epoch_count;
      stage_software <= incoming_software;
    end else if (block_software_set) begin
      stage_software <= 1'b1;
    end
  end

  // skid entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_word <= in_data[95:0];
      skid_slot <= slot_count;
      skid_epoch <= epoch_count;
      skid_software <= incoming_software;
    end else if (block_software_set) begin
      skid_software <= 1'b1;
    end
  end

endmodule
