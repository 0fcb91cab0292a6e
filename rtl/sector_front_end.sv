// Sector front end on the link clock. It assembles four link words into a
// single, looks the crystal up at the first word, then adds the time offset,
// scales the energy and classes it, and writes kept singles into the FIFO.
// While the link is down or the reset sequence blocks it, it takes no words
// and writes nothing.
module sector_front_end
  import cp_pkg::*;
(
  input  logic clock,
  input  logic reset_n,

  // link
  input  logic [15:0] link_data,
  input  logic link_valid,
  input  logic link_up,

  // block request and energy windows
  input  logic permit,
  input  logic [11:0] energy_511_low,
  input  logic [11:0] energy_511_high,
  input  logic [11:0] energy_prompt_low,
  input  logic [11:0] energy_prompt_high,

  // crystal table
  output logic lookup,
  output logic [8:0] lookup_crystal,
  input  logic [63:10] table_word,

  // FIFO
  output logic push,
  output logic [63:0] push_data,
  input  logic fifo_full,
  output logic [1:0] arrival_gray,

  // counters
  output logic [31:0] count_energy,
  output logic [31:0] count_fifo_full,
  output logic [31:0] count_framing
);

  logic [15:0] word_q;
  logic word_valid_q;
  logic link_up_q;
  logic permit_synced;

  logic blocked;
  logic word_taken;
  logic first_word;
  logic framing_error;
  logic in_single;
  logic [1:0] word_index;
  logic in_single_next;
  logic [1:0] word_index_next;
  logic word_complete;

  logic arrival;
  logic [1:0] arrival_count;
  logic [1:0] arrival_count_next;

  logic [14:0] tick_high;
  logic [4:0] tick_low;
  logic [FINE_BITS-1:0] fine;
  logic [11:0] raw_energy;
  logic complete_q;

  logic signed [11:0] offset;
  logic [11:0] gain;
  logic [TIME_BITS-1:0] corrected_time_q;
  logic [23:0] product;
  logic [13:0] scaled_energy_q;
  logic [3*COORD_BITS-1:0] position_q;
  logic stage1_valid_q;

  logic [11:0] energy;
  logic is_511;
  logic is_prompt;
  logic kept;
  logic energy_reject;
  logic fifo_drop;

  // link inputs
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      word_q <= '0;
      word_valid_q <= 1'b0;
      link_up_q <= 1'b0;
    end else begin
      word_q <= link_data;
      word_valid_q <= link_valid;
      link_up_q <= link_up;
    end
  end

  sync_2ff u_permit_sync (
    .clock(clock),
    .reset_n(reset_n),
    .data_in(permit),
    .data_out(permit_synced)
  );

  assign blocked = !link_up_q || !permit_synced;
  assign word_taken = word_valid_q && !blocked;
  assign first_word = word_q[15];

  // word assembly
  assign framing_error = word_taken && (first_word ? in_single : !in_single);
  assign word_complete = word_taken && !first_word && in_single && word_index == 2'd3;
  assign lookup = word_taken && first_word;
  assign lookup_crystal = word_q[8:0];

  always_comb begin
    in_single_next = in_single;
    word_index_next = word_index;
    if (blocked) begin
      in_single_next = 1'b0;
    end else if (word_taken && first_word) begin
      in_single_next = 1'b1;
      word_index_next = 2'd1;
    end else if (word_taken && in_single) begin
      word_index_next = word_index + 1'b1;
      if (word_index != 2'd1 && word_index != 2'd2) begin
        in_single_next = 1'b0;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      in_single <= 1'b0;
      word_index <= '0;
      tick_high <= '0;
      tick_low <= '0;
      fine <= '0;
      raw_energy <= '0;
      complete_q <= 1'b0;
    end else begin
      in_single <= in_single_next;
      word_index <= word_index_next;
      complete_q <= word_complete;
      if (word_taken && in_single && !first_word) begin
        case (word_index)
          2'd1: tick_high <= word_q[14:0];
          2'd2: begin
            tick_low <= word_q[14:10];
            fine <= word_q[9:0];
          end
          default: raw_energy <= word_q[11:0];
        endcase
      end
    end
  end

  // arrival count
  // The count steps on the edge that samples a word which can end a single,
  // so the core side stamps the single's arrival from the edge itself and not
  // from the write pointer four sclk cycles later. A word that is then
  // blocked or not kept only leaves an unused stamp. The single carries the
  // count's Gray code through the FIFO as its tag. The count can't step
  // again before the single is written, since a single takes four words.
  assign arrival = link_valid && !link_data[15] && in_single_next && word_index_next == 2'd3;
  assign arrival_count_next = arrival_count + 2'(arrival);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      arrival_count <= '0;
      arrival_gray <= '0;
    end else begin
      arrival_count <= arrival_count_next;
      arrival_gray <= arrival_count_next ^ (arrival_count_next >> 1);
    end
  end

  // offset and gain
  assign offset = table_word[63:52];
  assign gain = table_word[51:40];
  assign product = raw_energy * gain;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      corrected_time_q <= '0;
      scaled_energy_q <= '0;
      position_q <= '0;
      stage1_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= complete_q;
      if (complete_q) begin
        corrected_time_q <= {tick_high, tick_low, fine} + TIME_BITS'(offset);
        scaled_energy_q <= product[23:10];
        position_q <= table_word[39:10];
      end
    end
  end

  // energy class
  assign energy = (scaled_energy_q[13:12] != 2'd0) ? 12'hFFF : scaled_energy_q[11:0];
  assign is_511 = energy >= energy_511_low && energy <= energy_511_high;
  assign is_prompt = energy >= energy_prompt_low && energy <= energy_prompt_high;
  assign kept = stage1_valid_q && !blocked && (is_511 || is_prompt);
  assign energy_reject = stage1_valid_q && !blocked && !is_511 && !is_prompt;

  // FIFO write
  assign push = kept && !fifo_full;
  assign fifo_drop = kept && fifo_full;
  // the window unit adds the sector number in place of the tag
  assign push_data = {corrected_time_q, is_511, position_q, 1'b0, arrival_gray};

  // counters
  sector_counter u_count_energy (
    .clock(clock),
    .reset_n(reset_n),
    .increment(energy_reject),
    .count(count_energy)
  );

  sector_counter u_count_fifo_full (
    .clock(clock),
    .reset_n(reset_n),
    .increment(fifo_drop),
    .count(count_fifo_full)
  );

  sector_counter u_count_framing (
    .clock(clock),
    .reset_n(reset_n),
    .increment(framing_error),
    .count(count_framing)
  );

endmodule
