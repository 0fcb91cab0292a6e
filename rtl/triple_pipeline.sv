// Triple path of the top: assembler, emission queue, emission-time unit and
// release store. The partner check answers a fixed number of cycles after
// the query while a triple may still wait in the queue, so the answers go
// into a queue of their own, in triple order, and join each triple as it
// leaves the emission unit.
module triple_pipeline
  import cp_pkg::*;
(
  input  logic clock,
  input  logic reset_n,
  // release cycles are compared modulo 256
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TICK_BITS-1:0] core_time,
  /* verilator lint_on UNUSEDSIGNAL */

  // anchors and partition results of one evaluation cycle
  input  logic [3:0] anchor_valid,
  input  logic [3:0][SINGLE_BITS-1:0] anchor_data,
  input  logic [3:0] pair_found,
  input  logic [3:0][1:0] pair_count,
  input  logic [3:0][SINGLE_BITS-1:0] pair_entry,
  input  logic [3:0][3:0][1:0] prompt_count,
  input  logic [3:0][3:0][SINGLE_BITS-1:0] prompt_entry,

  // partner check
  output logic [3:0] partner_valid,
  output logic [3:0][TIME_BITS-1:0] partner_time,
  input  logic [3:0][1:0] partner_count,

  // configuration
  input  logic [15:0] lifetime_origin,
  input  logic [3:0] bin_shift,
  input  logic [29:0] grid_origin,
  input  logic [2:0] voxel_shift,

  // triples and histogram requests
  output logic [TRIPLE_BITS-1:0] triple_data,
  output logic triple_valid,
  output logic hist_valid,
  output logic [13:0] hist_bin,
  output logic hist_multiple,

  // counter pulses
  output logic count_triple,
  output logic count_shared,
  output logic count_late,
  output logic count_queue_drop,
  output logic count_outside,
  output logic count_multiple
);

  localparam int PARTNER_DELAY = PARTNER_LATENCY + 2;
  localparam int ENTRY_BITS = 2 + 2 + 1 + 8 + 13 + 13 + 9 * COORD_BITS;

  // assembler
  logic [3:0] assembled;
  logic [3:0] multiple;
  logic [3:0][1:0] prompt_sector;
  logic [3:0][7:0] release_cycle;
  logic [3:0][12:0] partner_dt;
  logic [3:0][12:0] prompt_dt;
  logic [3:0][2:0][COORD_BITS-1:0] anchor_position;
  logic [3:0][2:0][COORD_BITS-1:0] partner_position;
  logic [3:0][2:0][COORD_BITS-1:0] prompt_position;

  triple_assembler u_assembler (
    .clock(clock),
    .reset_n(reset_n),
    .anchor_valid(anchor_valid),
    .anchor_data(anchor_data),
    .pair_found(pair_found),
    .pair_count(pair_count),
    .pair_entry(pair_entry),
    .prompt_count(prompt_count),
    .prompt_entry(prompt_entry),
    .partner_valid(partner_valid),
    .partner_time(partner_time),
    .triple_valid(assembled),
    .multiple(multiple),
    .prompt_sector(prompt_sector),
    .release_cycle(release_cycle),
    .partner_dt(partner_dt),
    .prompt_dt(prompt_dt),
    .anchor_position(anchor_position),
    .partner_position(partner_position),
    .prompt_position(prompt_position)
  );

  // emission queue, filled in sector order
  logic [3:0][ENTRY_BITS-1:0] queue_in;
  logic [3:0] accepted;
  logic queue_valid;
  logic [ENTRY_BITS-1:0] queue_out;

  for (genvar sector = 0; sector < 4; sector++) begin : g_lane
    assign queue_in[sector] = {
      2'(sector),
      prompt_sector[sector],
      multiple[sector],
      release_cycle[sector],
      partner_dt[sector],
      prompt_dt[sector],
      anchor_position[sector],
      partner_position[sector],
      prompt_position[sector]
    };
  end

  merge_queue #(
    .LANE_BITS(2),
    .INDEX_BITS(3),
    .WIDTH(ENTRY_BITS)
  ) u_queue (
    .clock(clock),
    .reset_n(reset_n),
    .push(assembled),
    .push_data(queue_in),
    .accepted(accepted),
    .pop(1'b1),
    .head_valid(queue_valid),
    .head_data(queue_out)
  );

  // Up to three triples can be dropped in one cycle, so the drops are held
  // in a counter and pulsed out one per cycle. A burst lasts no longer than
  // the windows' backlog, which keeps the count far below 128.
  logic [2:0] dropped;
  logic [6:0] drops_waiting;
  logic [7:0] drops_total;

  always_comb begin
    dropped = '0;
    for (int sector = 0; sector < 4; sector++) begin
      if (assembled[sector] & ~accepted[sector]) begin
        dropped = dropped + 3'd1;
      end
    end
  end

  assign drops_total = 8'(drops_waiting) + 8'(dropped);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      drops_waiting <= '0;
      count_queue_drop <= 1'b0;
    end else if (drops_total != 8'd0) begin
      drops_waiting <= 7'(drops_total - 8'd1);
      count_queue_drop <= 1'b1;
    end else begin
      count_queue_drop <= 1'b0;
    end
  end

  // emission-time unit
  logic [1:0] head_sector;
  logic [1:0] head_prompt_sector;
  logic head_multiple;
  logic [7:0] head_release;
  logic [12:0] head_partner_dt;
  logic [12:0] head_prompt_dt;
  logic [2:0][COORD_BITS-1:0] head_anchor_position;
  logic [2:0][COORD_BITS-1:0] head_partner_position;
  logic [2:0][COORD_BITS-1:0] head_prompt_position;

  assign {
    head_sector,
    head_prompt_sector,
    head_multiple,
    head_release,
    head_partner_dt,
    head_prompt_dt,
    head_anchor_position,
    head_partner_position,
    head_prompt_position
  } = queue_out;

  logic finished_valid;
  logic [1:0] finished_sector;
  logic [1:0] finished_prompt_sector;
  logic finished_multiple;
  logic [7:0] finished_release;
  logic [15:0] finished_lifetime;
  logic [2:0][COORD_BITS-1:0] finished_point;
  logic [4:0] finished_bin;
  logic finished_histogrammed;

  emission_time_unit u_emission (
    .clock(clock),
    .reset_n(reset_n),
    .in_valid(queue_valid),
    .in_sector(head_sector),
    .in_prompt_sector(head_prompt_sector),
    .in_multiple(head_multiple),
    .in_release(head_release),
    .in_partner_dt(head_partner_dt),
    .in_prompt_dt(head_prompt_dt),
    .in_anchor_position(head_anchor_position),
    .in_partner_position(head_partner_position),
    .in_prompt_position(head_prompt_position),
    .lifetime_origin(lifetime_origin),
    .bin_shift(bin_shift),
    .grid_origin(grid_origin),
    .voxel_shift(voxel_shift),
    .out_valid(finished_valid),
    .out_sector(finished_sector),
    .out_prompt_sector(finished_prompt_sector),
    .out_multiple(finished_multiple),
    .out_release(finished_release),
    .out_lifetime(finished_lifetime),
    .out_point(finished_point),
    .out_bin(finished_bin),
    .out_histogrammed(finished_histogrammed),
    .out_outside(count_outside),
    .hist_valid(hist_valid),
    .hist_bin(hist_bin)
  );

  // partner check answers, kept in triple order
  logic [PARTNER_DELAY-1:0][3:0] accepted_delay;
  logic [3:0][0:0] partner_multiple;
  logic [3:0] partner_accepted;
  logic partner_flag_valid;
  logic partner_flag;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      accepted_delay <= '0;
    end else begin
      accepted_delay <= {accepted_delay[PARTNER_DELAY-2:0], accepted};
    end
  end

  for (genvar sector = 0; sector < 4; sector++) begin : g_partner
    assign partner_multiple[sector] = partner_count[sector][1];
  end

  merge_queue #(
    .LANE_BITS(2),
    .INDEX_BITS(5),
    .WIDTH(1)
  ) u_partner_flags (
    .clock(clock),
    .reset_n(reset_n),
    .push(accepted_delay[PARTNER_DELAY-1]),
    .push_data(partner_multiple),
    .accepted(partner_accepted),
    .pop(finished_valid),
    .head_valid(partner_flag_valid),
    .head_data(partner_flag)
  );

  // The emission queue holds 8 triples and the emission unit one per stage,
  // so the answer queue never fills, and every finished triple finds its
  // answer already in.
  answer_taken : assert property (
    @(posedge clock) |accepted_delay[PARTNER_DELAY-1] |-> partner_accepted == accepted_delay[PARTNER_DELAY-1]
  );

  answer_ready : assert property (
    @(posedge clock) finished_valid |-> partner_flag_valid
  );

  logic multiple_any;

  assign multiple_any = finished_multiple | partner_flag;
  assign hist_multiple = multiple_any;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      count_multiple <= 1'b0;
    end else begin
      count_multiple <= finished_valid & multiple_any;
    end
  end

  // release store
  release_store u_store (
    .clock(clock),
    .reset_n(reset_n),
    .core_time(core_time[7:0]),
    .finished_valid(finished_valid),
    .finished_release(finished_release),
    .finished_body({finished_lifetime, finished_point, finished_bin, finished_histogrammed, finished_sector, finished_prompt_sector, multiple_any}),
    .triple_data(triple_data),
    .triple_valid(triple_valid),
    .count_shared(count_shared),
    .count_late(count_late)
  );

  assign count_triple = triple_valid;

endmodule
