// Emission-time unit. One triple per cycle goes through the integer steps
// of the lifetime: line length, emission point on the line from the pair's
// time difference, the prompt's flight path from that point, the lifetime,
// and the histogram bin and voxel. The two square roots and the division
// take several stages each, and everything else rides along beside them.
module emission_time_unit
  import cp_pkg::*;
(
  input  logic clock,
  input  logic reset_n,

  // triple from the emission queue
  input  logic in_valid,
  input  logic [1:0] in_sector,
  input  logic [1:0] in_prompt_sector,
  input  logic in_multiple,
  input  logic [7:0] in_release,
  input  logic [12:0] in_partner_dt,
  input  logic [12:0] in_prompt_dt,
  input  logic [2:0][COORD_BITS-1:0] in_anchor_position,
  input  logic [2:0][COORD_BITS-1:0] in_partner_position,
  input  logic [2:0][COORD_BITS-1:0] in_prompt_position,

  // configuration
  input  logic [15:0] lifetime_origin,
  input  logic [3:0] bin_shift,
  input  logic [29:0] grid_origin,
  input  logic [2:0] voxel_shift,

  // finished triple
  output logic out_valid,
  output logic [1:0] out_sector,
  output logic [1:0] out_prompt_sector,
  output logic out_multiple,
  output logic [7:0] out_release,
  output logic [15:0] out_lifetime,
  output logic [2:0][COORD_BITS-1:0] out_point,
  output logic [4:0] out_bin,
  output logic out_histogrammed,
  output logic out_outside,
  output logic hist_valid,
  output logic [13:0] hist_bin
);

  // Stage registers outside the root and division pipelines are named after
  // the step that fills them (s1, s5, s6).
  localparam int TAG_BITS = 13;
  localparam int OFFSET_BITS = 33;
  localparam int POSITION_BITS = 3 * COORD_BITS;

  // light path of one fine unit in mm, times 1024, and 1/(2c) times 2048
  localparam int LIGHT_PATH = 2998;
  localparam int HALF_TIME_PER_MM = 350;

  // sector, prompt sector, multiple and release cycle ride along unchanged
  logic [TAG_BITS-1:0] in_tag;

  assign in_tag = {in_sector, in_prompt_sector, in_multiple, in_release};

  // Step 1 and the squares of step 2. The prompt is kept as X - G, and the
  // lifetime starts as (dtY >> 1) - dtG, which step 7 completes. Step 4 takes
  // n / 8 rounded down, which gives the same quotient as n / (8 L).
  logic [2:0][10:0] pair_offset;
  logic [2:0][10:0] prompt_offset;
  logic signed [12:0] partner_dt;
  logic signed [12:0] prompt_dt;
  logic [11:0] partner_lag;
  logic [20:0] shift_numerator;
  logic [21:0] line_square;
  logic signed [13:0] lifetime_part;

  assign partner_dt = in_partner_dt;
  assign prompt_dt = in_prompt_dt;
  assign partner_lag = 12'(-partner_dt);
  assign shift_numerator = 21'((24'(partner_lag) * 24'(LIGHT_PATH)) >> 3);
  assign lifetime_part = 14'(partner_dt >>> 1) - 14'(prompt_dt);

  always_comb begin
    line_square = '0;
    for (int axis = 0; axis < 3; axis++) begin
      logic signed [COORD_BITS-1:0] anchor_coord;
      logic signed [COORD_BITS-1:0] partner_coord;
      logic signed [COORD_BITS-1:0] prompt_coord;
      logic signed [10:0] offset;
      logic signed [21:0] square;
      anchor_coord = in_anchor_position[axis];
      partner_coord = in_partner_position[axis];
      prompt_coord = in_prompt_position[axis];
      offset = 11'(partner_coord) - 11'(anchor_coord);
      pair_offset[axis] = offset;
      prompt_offset[axis] = 11'(anchor_coord) - 11'(prompt_coord);
      square = offset * offset;
      line_square = line_square + square;
    end
  end

  logic s1_valid;
  logic [TAG_BITS-1:0] s1_tag;
  logic [21:0] s1_line_square;
  logic [20:0] s1_shift_numerator;
  logic [13:0] s1_lifetime_part;
  logic [OFFSET_BITS-1:0] s1_pair_offset;
  logic [OFFSET_BITS-1:0] s1_prompt_offset;
  logic [POSITION_BITS-1:0] s1_anchor_position;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s1_tag <= '0;
      s1_line_square <= '0;
      s1_shift_numerator <= '0;
      s1_lifetime_part <= '0;
      s1_pair_offset <= '0;
      s1_prompt_offset <= '0;
      s1_anchor_position <= '0;
    end else if (in_valid) begin
      s1_tag <= in_tag;
      s1_line_square <= line_square;
      s1_shift_numerator <= shift_numerator;
      s1_lifetime_part <= lifetime_part;
      s1_pair_offset <= pair_offset;
      s1_prompt_offset <= prompt_offset;
      s1_anchor_position <= in_anchor_position;
    end
  end

  // step 2: line length
  localparam int LINE_PAYLOAD_BITS = TAG_BITS + 21 + 14 + 2 * OFFSET_BITS + POSITION_BITS;

  logic line_valid;
  logic [10:0] line_length;
  logic [TAG_BITS-1:0] line_tag;
  logic [20:0] line_shift_numerator;
  logic [13:0] line_lifetime_part;
  logic [OFFSET_BITS-1:0] line_pair_offset;
  logic [OFFSET_BITS-1:0] line_prompt_offset;
  logic [POSITION_BITS-1:0] line_anchor_position;

  isqrt_pipeline #(
    .ROOT_BITS(11),
    .BITS_PER_STAGE(4),
    .PAYLOAD_BITS(LINE_PAYLOAD_BITS)
  ) u_line_root (
    .clock(clock),
    .reset_n(reset_n),
    .valid_in(s1_valid),
    .radicand(s1_line_square),
    .payload_in({s1_tag, s1_shift_numerator, s1_lifetime_part, s1_pair_offset, s1_prompt_offset, s1_anchor_position}),
    .valid_out(line_valid),
    .root(line_length),
    .payload_out({line_tag, line_shift_numerator, line_lifetime_part, line_pair_offset, line_prompt_offset, line_anchor_position})
  );

  // steps 3 and 4: offset along the line, and the line term of step 7
  localparam int SHIFT_PAYLOAD_BITS = TAG_BITS + 14 + 2 * OFFSET_BITS + POSITION_BITS;

  logic [8:0] line_delay;
  logic [13:0] lifetime_less_line;

  assign line_delay = 9'((20'(line_length) * 20'(HALF_TIME_PER_MM)) >> 11);
  assign lifetime_less_line = line_lifetime_part - 14'(line_delay);

  logic shift_valid;
  logic [7:0] shift;
  logic [TAG_BITS-1:0] shift_tag;
  logic [13:0] shift_lifetime_part;
  logic [OFFSET_BITS-1:0] shift_pair_offset;
  logic [OFFSET_BITS-1:0] shift_prompt_offset;
  logic [POSITION_BITS-1:0] shift_anchor_position;

  divide_pipeline #(
    .DIVIDEND_BITS(21),
    .DIVISOR_BITS(11),
    .QUOTIENT_BITS(7),
    .STEPS_PER_STAGE(4),
    .PAYLOAD_BITS(SHIFT_PAYLOAD_BITS)
  ) u_shift_divide (
    .clock(clock),
    .reset_n(reset_n),
    .valid_in(line_valid),
    .dividend(line_shift_numerator),
    .divisor(line_length),
    .payload_in({line_tag, lifetime_less_line, line_pair_offset, line_prompt_offset, line_anchor_position}),
    .valid_out(shift_valid),
    .quotient(shift),
    .payload_out({shift_tag, shift_lifetime_part, shift_pair_offset, shift_prompt_offset, shift_anchor_position})
  );

  // Step 5. We form P = (X * 256 + d * w) >> 8, and P - G the same way from
  // X - G, so both share one product and round exactly as the step does.
  logic [8:0] weight;
  logic [2:0][COORD_BITS-1:0] point;
  logic [2:0][10:0] prompt_gap;

  assign weight = 9'd128 + 9'(shift);

  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      logic signed [10:0] offset;
      logic signed [10:0] prompt_distance;
      logic signed [COORD_BITS-1:0] anchor_coord;
      logic signed [19:0] product;
      logic signed [19:0] point_sum;
      logic signed [19:0] gap_sum;
      offset = shift_pair_offset[axis*11 +: 11];
      prompt_distance = shift_prompt_offset[axis*11 +: 11];
      anchor_coord = shift_anchor_position[axis*COORD_BITS +: COORD_BITS];
      product = offset * signed'({1'b0, weight});
      point_sum = (20'(anchor_coord) <<< 8) + product;
      gap_sum = (20'(prompt_distance) <<< 8) + product;
      point[axis] = COORD_BITS'(point_sum >>> 8);
      prompt_gap[axis] = 11'(gap_sum >>> 8);
    end
  end

  logic s5_valid;
  logic [TAG_BITS-1:0] s5_tag;
  logic [13:0] s5_lifetime_part;
  logic [POSITION_BITS-1:0] s5_point;
  logic [OFFSET_BITS-1:0] s5_prompt_gap;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= shift_valid;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s5_tag <= '0;
      s5_lifetime_part <= '0;
      s5_point <= '0;
      s5_prompt_gap <= '0;
    end else if (shift_valid) begin
      s5_tag <= shift_tag;
      s5_lifetime_part <= shift_lifetime_part;
      s5_point <= point;
      s5_prompt_gap <= prompt_gap;
    end
  end

  // squares of step 6, and the voxel of step 10
  logic [21:0] prompt_square;
  logic [2:0][2:0] voxel;
  logic [2:0] voxel_inside;

  always_comb begin
    prompt_square = '0;
    for (int axis = 0; axis < 3; axis++) begin
      logic signed [10:0] gap;
      logic signed [21:0] square;
      gap = s5_prompt_gap[axis*11 +: 11];
      square = gap * gap;
      prompt_square = prompt_square + square;
    end
  end

  // grid_origin holds x in its low bits, the point holds x in its high ones
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      logic signed [COORD_BITS-1:0] coord;
      logic signed [COORD_BITS-1:0] origin;
      logic signed [10:0] distance;
      logic signed [10:0] index;
      coord = s5_point[axis*COORD_BITS +: COORD_BITS];
      origin = grid_origin[(2-axis)*COORD_BITS +: COORD_BITS];
      distance = 11'(coord) - 11'(origin);
      index = distance >>> voxel_shift;
      voxel[axis] = index[2:0];
      voxel_inside[axis] = (index[10:3] == 8'd0);
    end
  end

  logic s6_valid;
  logic [TAG_BITS-1:0] s6_tag;
  logic [13:0] s6_lifetime_part;
  logic [POSITION_BITS-1:0] s6_point;
  logic [21:0] s6_prompt_square;
  logic [8:0] s6_voxel;
  logic s6_voxel_inside;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s6_valid <= 1'b0;
    end else begin
      s6_valid <= s5_valid;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      s6_tag <= '0;
      s6_lifetime_part <= '0;
      s6_point <= '0;
      s6_prompt_square <= '0;
      s6_voxel <= '0;
      s6_voxel_inside <= 1'b0;
    end else if (s5_valid) begin
      s6_tag <= s5_tag;
      s6_lifetime_part <= s5_lifetime_part;
      s6_point <= s5_point;
      s6_prompt_square <= prompt_square;
      s6_voxel <= {voxel[0], voxel[1], voxel[2]};
      s6_voxel_inside <= &voxel_inside;
    end
  end

  // step 6: prompt flight path
  localparam int PROMPT_PAYLOAD_BITS = TAG_BITS + 14 + POSITION_BITS + 9 + 1;

  logic prompt_valid;
  logic [10:0] prompt_path;
  logic [TAG_BITS-1:0] prompt_tag;
  logic [13:0] prompt_lifetime_part;
  logic [POSITION_BITS-1:0] prompt_point;
  logic [8:0] prompt_voxel;
  logic prompt_voxel_inside;

  isqrt_pipeline #(
    .ROOT_BITS(11),
    .BITS_PER_STAGE(4),
    .PAYLOAD_BITS(PROMPT_PAYLOAD_BITS)
  ) u_prompt_root (
    .clock(clock),
    .reset_n(reset_n),
    .valid_in(s6_valid),
    .radicand(s6_prompt_square),
    .payload_in({s6_tag, s6_lifetime_part, s6_point, s6_voxel, s6_voxel_inside}),
    .valid_out(prompt_valid),
    .root(prompt_path),
    .payload_out({prompt_tag, prompt_lifetime_part, prompt_point, prompt_voxel, prompt_voxel_inside})
  );

  // steps 7 to 9: lifetime and bin
  logic [9:0] prompt_delay;
  logic signed [15:0] lifetime;
  logic signed [16:0] from_origin;
  logic signed [16:0] bin_index;
  logic bin_inside;
  logic histogrammed;

  assign prompt_delay = 10'((20'(prompt_path) * 20'(HALF_TIME_PER_MM)) >> 10);
  assign lifetime = 16'(signed'(prompt_lifetime_part)) + 16'(prompt_delay);
  assign from_origin = 17'(lifetime) - 17'(signed'(lifetime_origin));
  assign bin_index = from_origin >>> bin_shift;
  assign bin_inside = (bin_index[16:5] == 12'd0);
  assign histogrammed = bin_inside & prompt_voxel_inside;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
      hist_valid <= 1'b0;
      out_outside <= 1'b0;
    end else begin
      out_valid <= prompt_valid;
      hist_valid <= prompt_valid & histogrammed;
      out_outside <= prompt_valid & ~histogrammed;
    end
  end

  logic [8:0] out_voxel;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      {out_sector, out_prompt_sector, out_multiple, out_release} <= '0;
      out_lifetime <= '0;
      out_point <= '0;
      out_bin <= '0;
      out_histogrammed <= 1'b0;
      out_voxel <= '0;
    end else if (prompt_valid) begin
      {out_sector, out_prompt_sector, out_multiple, out_release} <= prompt_tag;
      out_lifetime <= lifetime;
      out_point <= prompt_point;
      out_bin <= histogrammed ? bin_index[4:0] : 5'd0;
      out_histogrammed <= histogrammed;
      out_voxel <= prompt_voxel;
    end
  end

  assign hist_bin = {out_voxel, out_bin};

endmodule
