// Triple assembler. A due 511 keV single forms a triple when its opposite
// partition names a partner and any partition has a prompt match. We pick
// the earliest prompt of the four by key and register the triple's singles,
// which also sends the partner's time back for the partner check. The
// second half derives the time differences and the release cycle, ahead of
// the emission queue.
module triple_assembler
  import cp_pkg::*;
(
  input  logic clock,
  input  logic reset_n,

  // anchors and partition results of one evaluation cycle
  input  logic [3:0] anchor_valid,
  input  logic [3:0][SINGLE_BITS-1:0] anchor_data,
  input  logic [3:0] pair_found,
  input  logic [3:0][1:0] pair_count,
  input  logic [3:0][SINGLE_BITS-1:0] pair_entry,
  input  logic [3:0][3:0][1:0] prompt_count,
  input  logic [3:0][3:0][SINGLE_BITS-1:0] prompt_entry,

  // partner check query, registered
  output logic [3:0] partner_valid,
  output logic [3:0][TIME_BITS-1:0] partner_time,

  // triples for the emission queue, one lane per anchor sector
  output logic [3:0] triple_valid,
  output logic [3:0] multiple,
  output logic [3:0][1:0] prompt_sector,
  output logic [3:0][7:0] release_cycle,
  output logic [3:0][12:0] partner_dt,
  output logic [3:0][12:0] prompt_dt,
  output logic [3:0][2:0][COORD_BITS-1:0] anchor_position,
  output logic [3:0][2:0][COORD_BITS-1:0] partner_position,
  output logic [3:0][2:0][COORD_BITS-1:0] prompt_position
);

  // Only the low time bits are kept. Differences are exact in 13 bits, and
  // the release cycle is carried modulo 256 (tick bits 7 to 0).
  localparam int KEPT_TIME_BITS = 18;
  localparam int POSITION_BITS = 3 * COORD_BITS;

  logic [3:0][KEPT_TIME_BITS-1:0] anchor_time_q;
  logic [3:0][KEPT_TIME_BITS-1:0] prompt_time_q;

  for (genvar sector = 0; sector < 4; sector++) begin : g_sector
    logic [KEPT_TIME_BITS-1:0] anchor_time;
    logic [3:0][KEPT_TIME_BITS-1:0] prompt_time;
    logic [3:0] prompt_hit;
    logic [3:0][3:0] earlier;
    logic [3:0] earliest;
    logic [3:0] prompt_total;
    logic forms;
    logic [1:0] chosen_sector;
    logic [KEPT_TIME_BITS-1:0] chosen_time;
    logic [POSITION_BITS-1:0] chosen_position;

    assign anchor_time = anchor_data[sector][SINGLE_FINE_LSB +: KEPT_TIME_BITS];

    // Prompt selection by key, time first and then partition. Two prompts
    // lie within 8190 fine units of each other, so 14 bits give the order.
    always_comb begin
      for (int part = 0; part < 4; part++) begin
        prompt_time[part] = prompt_entry[sector][part][SINGLE_FINE_LSB +: KEPT_TIME_BITS];
        prompt_hit[part] = (prompt_count[sector][part] != 2'd0);
      end
      for (int first = 0; first < 4; first++) begin
        earlier[first][first] = 1'b1;
        for (int second = first + 1; second < 4; second++) begin
          logic [13:0] gap;
          gap = prompt_time[first][13:0] - prompt_time[second][13:0];
          earlier[first][second] = gap[13] | (gap == 14'd0);
          earlier[second][first] = ~earlier[first][second];
        end
      end
      for (int part = 0; part < 4; part++) begin
        earliest[part] = prompt_hit[part];
        for (int other = 0; other < 4; other++) begin
          earliest[part] = earliest[part] & (~prompt_hit[other] | earlier[part][other]);
        end
      end
    end

    always_comb begin
      chosen_sector = '0;
      chosen_time = '0;
      chosen_position = '0;
      for (int part = 0; part < 4; part++) begin
        if (earliest[part]) begin
          chosen_sector = 2'(part);
          chosen_time = prompt_time[part];
          chosen_position = prompt_entry[sector][part][SINGLE_Z_LSB +: POSITION_BITS];
        end
      end
    end

    // multiple: two pair candidates, or prompt counts adding up to two
    always_comb begin
      prompt_total = '0;
      for (int part = 0; part < 4; part++) begin
        prompt_total = prompt_total + 4'(prompt_count[sector][part]);
      end
    end

    assign forms = anchor_valid[sector] & pair_found[sector] & (|prompt_hit);

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        partner_valid[sector] <= 1'b0;
      end else begin
        partner_valid[sector] <= forms;
      end
    end

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        partner_time[sector] <= '0;
        multiple[sector] <= 1'b0;
        prompt_sector[sector] <= '0;
        anchor_time_q[sector] <= '0;
        prompt_time_q[sector] <= '0;
        anchor_position[sector] <= '0;
        partner_position[sector] <= '0;
        prompt_position[sector] <= '0;
      end else if (forms) begin
        partner_time[sector] <= pair_entry[sector][SINGLE_FINE_LSB +: TIME_BITS];
        multiple[sector] <= pair_count[sector][1] | (prompt_total >= 4'd2);
        prompt_sector[sector] <= chosen_sector;
        anchor_time_q[sector] <= anchor_time;
        prompt_time_q[sector] <= chosen_time;
        anchor_position[sector] <= anchor_data[sector][SINGLE_Z_LSB +: POSITION_BITS];
        partner_position[sector] <= pair_entry[sector][SINGLE_Z_LSB +: POSITION_BITS];
        prompt_position[sector] <= chosen_position;
      end
    end

    // second stage: differences, latest tick and release cycle
    logic [3:0] tick_gap;
    logic prompt_later;
    logic [7:0] latest_tick;

    assign partner_dt[sector] = partner_time[sector][12:0] - anchor_time_q[sector][12:0];
    assign prompt_dt[sector] = prompt_time_q[sector][12:0] - anchor_time_q[sector][12:0];

    // the partner is never later than the anchor, so only the prompt can be
    assign tick_gap = prompt_time_q[sector][FINE_BITS +: 4] - anchor_time_q[sector][FINE_BITS +: 4];
    assign prompt_later = ~tick_gap[3] & (tick_gap != 4'd0);
    assign latest_tick = prompt_later ? prompt_time_q[sector][FINE_BITS +: 8] : anchor_time_q[sector][FINE_BITS +: 8];
    assign release_cycle[sector] = latest_tick + 8'(RELEASE_DELAY);
  end

  assign triple_valid = partner_valid;

endmodule
