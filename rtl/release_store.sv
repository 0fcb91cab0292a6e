// Release store. Finished triples wait in one of 32 slots, chosen by their
// release cycle modulo 32, and the output register takes the slot of the
// next cycle, so a triple is sent while core_time equals its release cycle.
// When a slot is already held, the triple of the lower anchor sector stays
// and is marked shared, and the other is counted; on equal sectors the one
// stored first stays. A triple finished one cycle before its release goes
// straight to the output under the same rule.
module release_store
  import cp_pkg::*;
(
  input  logic clock,
  input  logic reset_n,
  input  logic [7:0] core_time,

  // finished triple, triple_data[63:7] without the shared flag and tick
  input  logic finished_valid,
  input  logic [7:0] finished_release,
  input  logic [TRIPLE_BITS-8:0] finished_body,

  output logic [TRIPLE_BITS-1:0] triple_data,
  output logic triple_valid,
  output logic count_shared,
  output logic count_late
);

  localparam int BODY_BITS = TRIPLE_BITS - 7;
  localparam int SECTOR_LSB = 3;
  localparam int SLOTS = 32;

  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_shared;
  logic [SLOTS-1:0][BODY_BITS-1:0] slot_body;

  // A triple finishes less than 32 cycles before or after its release
  // cycle, so 8 bits of both give the sign of the lead.
  logic [7:0] lead;
  logic late;
  logic direct;
  logic store;

  assign lead = finished_release - core_time;
  assign late = finished_valid & (lead[7] | (lead == 8'd0));
  assign direct = finished_valid & (lead == 8'd1);
  assign store = finished_valid & ~late & ~direct;

  logic [1:0] finished_sector;

  assign finished_sector = finished_body[SECTOR_LSB +: 2];

  // slot of the release cycle
  logic [4:0] write_index;
  logic held_valid;
  logic [1:0] held_sector;
  logic stored_first;
  logic collide_store;

  assign write_index = finished_release[4:0];
  assign held_valid = slot_valid[write_index];
  assign held_sector = slot_body[write_index][SECTOR_LSB +: 2];
  assign stored_first = held_valid & (held_sector <= finished_sector);
  assign collide_store = store & held_valid;

  // slot of the next cycle, read into the output register
  logic [4:0] read_index;
  logic [5:0] next_cycle;
  logic read_valid;
  logic [BODY_BITS-1:0] read_body;
  logic read_shared;
  logic direct_first;
  logic collide_direct;
  logic send;

  assign read_index = core_time[4:0] + 5'd1;
  assign next_cycle = core_time[5:0] + 6'd1;
  assign read_valid = slot_valid[read_index];
  assign read_body = slot_body[read_index];
  assign read_shared = slot_shared[read_index];
  assign direct_first = ~read_valid | (finished_sector < read_body[SECTOR_LSB +: 2]);
  assign collide_direct = direct & read_valid;
  assign send = direct | read_valid;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic load;
    logic take;

    assign load = store & (write_index == 5'(slot));
    assign take = (read_index == 5'(slot));

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        slot_valid[slot] <= 1'b0;
        slot_shared[slot] <= 1'b0;
      end else if (load) begin
        slot_valid[slot] <= 1'b1;
        slot_shared[slot] <= held_valid;
      end else if (take) begin
        slot_valid[slot] <= 1'b0;
      end
    end

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        slot_body[slot] <= '0;
      end else if (load & ~stored_first) begin
        slot_body[slot] <= finished_body;
      end
    end
  end

  // output register
  logic [BODY_BITS-1:0] send_body;
  logic send_shared;
  logic [5:0] latest_tick;

  assign send_body = (direct & direct_first) ? finished_body : read_body;
  assign send_shared = collide_direct | (read_valid & read_shared);
  assign latest_tick = next_cycle - 6'(RELEASE_DELAY);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      triple_valid <= 1'b0;
      count_shared <= 1'b0;
      count_late <= 1'b0;
    end else begin
      triple_valid <= send;
      count_shared <= collide_store | collide_direct;
      count_late <= late;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      triple_data <= '0;
    end else if (send) begin
      triple_data <= {send_body, send_shared, latest_tick};
    end
  end

endmodule
