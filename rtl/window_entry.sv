// One entry of the sorted window. On an insertion the entry keeps its single
// if it is younger than the new one, takes the new one if its younger
// neighbour stays, and otherwise takes its neighbour's. Each cycle it checks
// its time against the windows around the four due singles and the partner
// query, and its match flags travel with the single when it moves.
//
// The single's register is clocked only when it loads: from the new single,
// or from an occupied neighbour. An entry that would take an empty
// neighbour's single keeps its own instead; it is empty then too, and an
// empty entry's single is never read (no flag of it is set, and the
// selections fall back to entry 0, which never takes a neighbour's).
module window_entry
  import cp_pkg::*;
#(
  parameter int ENTRY_BITS = 61,
  parameter int DIFFERENCE_BITS = 19
) (
  input  logic clock,
  input  logic reset_n,
  input  logic test_enable,

  // insertion
  input  logic insert,
  input  logic [ENTRY_BITS-1:0] new_data,
  input  logic new_prompt,
  input  logic younger_before,
  input  logic [ENTRY_BITS-1:0] data_before,
  input  logic valid_before,
  input  logic occupied_before,
  input  logic done_before,
  input  logic [5:0] hits_before,
  output logic younger,
  output logic [ENTRY_BITS-1:0] data,
  output logic valid_kept,
  output logic occupied,
  output logic done_kept,
  output logic [5:0] hits,

  // expiry and evaluation
  input  logic [TICK_BITS-1:0] expire_limit,
  input  logic fire,
  output logic pending,

  // window bounds of the due singles and the partner query
  input  logic [DIFFERENCE_BITS-1:0] own_low,
  input  logic [DIFFERENCE_BITS-1:0] own_high,
  input  logic own_valid,
  input  logic [DIFFERENCE_BITS-1:0] next_low,
  input  logic [DIFFERENCE_BITS-1:0] next_high,
  input  logic next_valid,
  input  logic [DIFFERENCE_BITS-1:0] opposite_prompt_low,
  input  logic [DIFFERENCE_BITS-1:0] opposite_prompt_high,
  input  logic [DIFFERENCE_BITS-1:0] opposite_pair_low,
  input  logic [DIFFERENCE_BITS-1:0] opposite_pair_high,
  input  logic [12:0] opposite_key,
  input  logic opposite_valid,
  input  logic [DIFFERENCE_BITS-1:0] previous_low,
  input  logic [DIFFERENCE_BITS-1:0] previous_high,
  input  logic previous_valid,
  input  logic [DIFFERENCE_BITS-1:0] partner_low,
  input  logic [DIFFERENCE_BITS-1:0] partner_high,
  input  logic partner_valid,

  output logic [5:0] match,
  output logic partner_match
);

  // match flags, in the order of hits and match
  localparam int OWN_PROMPT = 0;
  localparam int NEXT_PROMPT = 1;
  localparam int OPPOSITE_PROMPT = 2;
  localparam int PREVIOUS_PROMPT = 3;
  localparam int PAIR = 4;
  localparam int EARLIER_PAIR = 5;

  logic valid;
  logic done;
  logic take_new;
  logic take_before;
  logic load;
  logic data_clock;

  logic [TIME_BITS-1:0] entry_time;
  logic [TICK_BITS-1:0] tick;
  logic [DIFFERENCE_BITS-1:0] time_low;
  logic [DIFFERENCE_BITS-1:0] new_time_low;
  logic prompt;
  logic expire;
  logic [TICK_BITS-1:0] expire_margin;
  logic [DIFFERENCE_BITS-1:0] insert_difference;

  logic [DIFFERENCE_BITS-1:0] shared_low;
  logic [DIFFERENCE_BITS-1:0] shared_high;
  logic shared_valid;
  logic [DIFFERENCE_BITS-1:0] opposite_low;
  logic [DIFFERENCE_BITS-1:0] opposite_high;
  logic shared_hit;
  logic next_hit;
  logic opposite_hit;
  logic previous_hit;

  // low <= value <= high, on short modular differences
  function automatic logic between(
    input logic [DIFFERENCE_BITS-1:0] value,
    input logic [DIFFERENCE_BITS-1:0] low,
    input logic [DIFFERENCE_BITS-1:0] high
  );
    logic [DIFFERENCE_BITS-1:0] above_low;
    logic [DIFFERENCE_BITS-1:0] below_high;
    above_low = value - low;
    below_high = high - value;
    return !above_low[DIFFERENCE_BITS-1] && !below_high[DIFFERENCE_BITS-1];
  endfunction

  // value < key, for values within 4095 fine units of the key
  function automatic logic below(
    input logic [12:0] value,
    input logic [12:0] key
  );
    logic [12:0] difference;
    difference = value - key;
    return difference[12];
  endfunction

  // fields
  assign entry_time = data[ENTRY_BITS-1 -: TIME_BITS];
  assign tick = entry_time[TIME_BITS-1 -: TICK_BITS];
  assign time_low = entry_time[DIFFERENCE_BITS-1:0];
  assign new_time_low = new_data[ENTRY_BITS-TIME_BITS +: DIFFERENCE_BITS];
  assign prompt = !data[ENTRY_BITS-TIME_BITS-1];

  // position of a new single
  assign insert_difference = new_time_low - time_low;
  assign younger = valid && insert_difference[DIFFERENCE_BITS-1];
  assign take_new = insert && !younger && younger_before;
  assign take_before = insert && !younger && !younger_before;

  // expiry, on full ticks
  assign expire_margin = expire_limit - tick;
  assign expire = valid && !expire_margin[TICK_BITS-1];
  assign valid_kept = valid && !expire;
  assign done_kept = done || fire;
  assign pending = valid && !done;

  // A prompt entry checks its own sector's due single in the shared lane
  // and a 511 keV entry the partner query, so one lane serves both.
  assign shared_low = prompt ? own_low : partner_low;
  assign shared_high = prompt ? own_high : partner_high;
  assign shared_valid = prompt ? own_valid : partner_valid;
  assign opposite_low = prompt ? opposite_prompt_low : opposite_pair_low;
  assign opposite_high = prompt ? opposite_prompt_high : opposite_pair_high;

  // Entries and due singles lie within about 110 ticks of core_time, since
  // entries expire after EXPIRE_AGE and early singles are dropped. Times
  // modulo 2^19 fine units (512 ticks) therefore compare exactly.
  assign shared_hit = valid && shared_valid && between(time_low, shared_low, shared_high);
  assign next_hit = valid && prompt && next_valid && between(time_low, next_low, next_high);
  assign opposite_hit = valid && opposite_valid && between(time_low, opposite_low, opposite_high);
  assign previous_hit = valid && prompt && previous_valid && between(time_low, previous_low, previous_high);

  assign hits[OWN_PROMPT] = shared_hit && prompt;
  assign hits[NEXT_PROMPT] = next_hit;
  assign hits[OPPOSITE_PROMPT] = opposite_hit && prompt;
  assign hits[PREVIOUS_PROMPT] = previous_hit;
  assign hits[PAIR] = opposite_hit && !prompt;

  // A pair candidate lies within 4095 fine units of the opposite's time, so
  // 13 bits decide whether its key is below the opposite's.
  assign hits[EARLIER_PAIR] = opposite_hit && !prompt && below(time_low[12:0], opposite_key);

  // single, on a clock that runs only when it loads
  assign occupied = valid;
  assign load = take_new || (take_before && occupied_before);

  clock_gate u_data_gate (
    .clock(clock),
    .enable(load),
    .test_enable(test_enable),
    .gated_clock(data_clock)
  );

  always_ff @(posedge data_clock or negedge reset_n) begin
    if (!reset_n) begin
      data <= '0;
    end else begin
      data <= take_new ? new_data : data_before;
    end
  end

  // flags
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      valid <= 1'b0;
      done <= 1'b0;
      match <= '0;
      partner_match <= 1'b0;
    end else begin
      partner_match <= shared_hit && !prompt;
      if (take_new) begin
        valid <= 1'b1;
        done <= new_prompt;
        match <= '0;
      end else if (take_before) begin
        valid <= valid_before;
        done <= done_before;
        match <= hits_before;
      end else begin
        valid <= valid_kept;
        done <= done_kept;
        match <= hits;
      end
    end
  end

endmodule
