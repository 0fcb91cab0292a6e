// Window unit on the core-side clock. It takes one single per cycle from the
// FIFO, drops late and early ones, and inserts the rest into a window of
// WINDOW_DEPTH entries kept sorted by key, youngest first. The oldest
// unevaluated 511 keV entry becomes the due single once it is EVAL_DELAY
// ticks old. Two cycles after a due single leaves, the window compares it
// and the three peers' due singles with every entry, and two cycles later
// the counts and selected entries are on the result ports.
module window_unit
  import cp_pkg::*;
(
  input  logic clock,
  input  logic reset_n,
  input  logic test_enable,

  // time, identity and windows
  input  logic [TICK_BITS-1:0] core_time,
  input  logic [1:0] sector_id,
  input  logic [11:0] pair_window,
  input  logic [11:0] prompt_window,

  // FIFO
  input  logic [SINGLE_BITS-1:0] single,
  input  logic single_valid,
  input  logic [2:0] arrival_offset,

  // peers and partner query
  input  logic [SINGLE_BITS-1:0] next_due_data,
  input  logic next_due_valid,
  input  logic [SINGLE_BITS-1:0] opposite_due_data,
  input  logic opposite_due_valid,
  input  logic [SINGLE_BITS-1:0] previous_due_data,
  input  logic previous_due_valid,
  input  logic [TIME_BITS-1:0] partner_time,
  input  logic partner_valid,

  // due single and results
  output logic [SINGLE_BITS-1:0] due_data,
  output logic due_valid,
  output logic [1:0] own_prompt_count,
  output logic [SINGLE_BITS-1:0] own_prompt_entry,
  output logic [1:0] next_prompt_count,
  output logic [SINGLE_BITS-1:0] next_prompt_entry,
  output logic [1:0] opposite_prompt_count,
  output logic [SINGLE_BITS-1:0] opposite_prompt_entry,
  output logic [1:0] previous_prompt_count,
  output logic [SINGLE_BITS-1:0] previous_prompt_entry,
  output logic [1:0] opposite_pair_count,
  output logic opposite_pair_found,
  output logic [SINGLE_BITS-1:0] opposite_pair_entry,
  output logic [1:0] partner_count,

  // counters
  output logic [31:0] count_accepted,
  output logic [31:0] count_late,
  output logic [31:0] count_early,
  output logic [31:0] count_evicted
);

  localparam int DEPTH = WINDOW_DEPTH;
  localparam int ENTRY_BITS = SINGLE_BITS - SINGLE_Z_LSB;
  localparam int DIFFERENCE_BITS = 19;

  // match flags of window_entry
  localparam int OWN_PROMPT = 0;
  localparam int NEXT_PROMPT = 1;
  localparam int OPPOSITE_PROMPT = 2;
  localparam int PREVIOUS_PROMPT = 3;
  localparam int PAIR = 4;
  localparam int EARLIER_PAIR = 5;

  // The pin copy of core_time is one cycle late, core_time_q adds a cycle
  // and each limit register another, so a limit loaded as
  // core_time_q + TIME_LAG + k equals the top's core_time + k.
  localparam int TIME_LAG = 3;

  // A single is judged about ARRIVAL_DELAY cycles after its arrival, and
  // arrival_offset, signed, gives the difference for the single that is
  // loaded at the same edge as the limits.
  localparam int ARRIVAL_DELAY = 9;

  logic [TICK_BITS-1:0] core_time_q;
  logic [5:0] late_step;
  logic [5:0] early_step;
  logic [TICK_BITS-1:0] late_limit;
  logic [TICK_BITS-1:0] early_limit;
  logic [TICK_BITS-1:0] ripe_limit;
  logic [TICK_BITS-1:0] expire_limit;
  logic [1:0] sector_q;

  logic [TICK_BITS-1:0] single_tick;
  logic [TICK_BITS-1:0] late_margin;
  logic [TICK_BITS-1:0] early_margin;
  logic late;
  logic early;
  logic accept;
  logic evicted;

  logic [DEPTH-1:0] younger;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] data;
  logic [DEPTH-1:0] valid_kept;
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] done_kept;
  logic [DEPTH-1:0][5:0] hits;
  logic [DEPTH-1:0] pending;
  logic [DEPTH-1:0] fire;
  logic [DEPTH-1:0][5:0] match;
  logic [DEPTH-1:0] partner_match;

  logic [DEPTH-1:0] younger_before;
  logic [DEPTH-1:0][ENTRY_BITS-1:0] data_before;
  logic [DEPTH-1:0] valid_before;
  logic [DEPTH-1:0] occupied_before;
  logic [DEPTH-1:0] done_before;
  logic [DEPTH-1:0][5:0] hits_before;

  logic [DEPTH-1:0] older_pending;
  logic [DEPTH-1:0] oldest_pending;
  logic [ENTRY_BITS-1:0] candidate;
  logic [TICK_BITS-1:0] ripe_margin;
  logic ripe;

  logic [DIFFERENCE_BITS-1:0] own_time_delayed;
  logic own_valid_delayed;
  logic [DIFFERENCE_BITS-1:0] own_low;
  logic [DIFFERENCE_BITS-1:0] own_high;
  logic own_valid;
  logic [DIFFERENCE_BITS-1:0] prompt_span;
  logic [DIFFERENCE_BITS-1:0] pair_span;
  logic [DIFFERENCE_BITS-1:0] next_time;
  logic [DIFFERENCE_BITS-1:0] opposite_time;
  logic [1:0] opposite_sector;
  logic [DIFFERENCE_BITS-1:0] previous_time;
  logic [DIFFERENCE_BITS-1:0] partner_time_low;

  logic [DIFFERENCE_BITS-1:0] next_low;
  logic [DIFFERENCE_BITS-1:0] next_high;
  logic next_valid;
  logic [DIFFERENCE_BITS-1:0] opposite_prompt_low;
  logic [DIFFERENCE_BITS-1:0] opposite_prompt_high;
  logic [DIFFERENCE_BITS-1:0] opposite_pair_low;
  logic [DIFFERENCE_BITS-1:0] opposite_pair_high;
  logic [12:0] opposite_key;
  logic opposite_valid;
  logic [DIFFERENCE_BITS-1:0] previous_low;
  logic [DIFFERENCE_BITS-1:0] previous_high;
  logic previous_valid;
  logic [DIFFERENCE_BITS-1:0] partner_low;
  logic [DIFFERENCE_BITS-1:0] partner_high;
  logic partner_valid_q;

  logic spill_out;
  logic [ENTRY_BITS-1:0] spill_data;
  logic [5:0] spill_match;
  logic [DEPTH:0][ENTRY_BITS-1:0] selectable;
  logic [DEPTH:0][5:0] selectable_match;
  logic [5:0][DEPTH:0] match_by_flag;

  logic [ENTRY_BITS-1:0] own_prompt_selected;
  logic [ENTRY_BITS-1:0] next_prompt_selected;
  logic [ENTRY_BITS-1:0] opposite_prompt_selected;
  logic [ENTRY_BITS-1:0] previous_prompt_selected;
  logic [ENTRY_BITS-1:0] pair_selected;

  // 0, 1, or 2 for two or more
  function automatic logic [1:0] saturated_count(input logic [DEPTH:0] flags);
    logic seen;
    logic twice;
    seen = 1'b0;
    twice = 1'b0;
    for (int index = 0; index <= DEPTH; index++) begin
      twice = twice | (seen & flags[index]);
      seen = seen | flags[index];
    end
    return twice ? 2'd2 : {1'b0, seen};
  endfunction

  // The limits step from core_time_q by a small amount, less the signed
  // offset. The late step stays within -64 to -1 and the early step within
  // 0 to 63, so only their low six bits vary.
  assign late_step = 6'(TIME_LAG - (ARRIVAL_DELAY + LATE_LIMIT + 1)) - {{3{arrival_offset[2]}}, arrival_offset};
  assign early_step = 6'(TIME_LAG - ARRIVAL_DELAY + EARLY_LIMIT + 1) - {{3{arrival_offset[2]}}, arrival_offset};

  // time limits: a single is late at tick <= late_limit and early at
  // tick >= early_limit, the candidate is due next cycle at tick <=
  // ripe_limit, and an entry is cleared next cycle at tick <= expire_limit
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      core_time_q <= '0;
      late_limit <= '0;
      early_limit <= '0;
      ripe_limit <= '0;
      expire_limit <= '0;
      sector_q <= '0;
    end else begin
      core_time_q <= core_time;
      late_limit <= core_time_q + {{(TICK_BITS - 6){1'b1}}, late_step};
      early_limit <= core_time_q + {{(TICK_BITS - 6){1'b0}}, early_step};
      ripe_limit <= core_time_q + TICK_BITS'(TIME_LAG + 1 - EVAL_DELAY);
      expire_limit <= core_time_q + TICK_BITS'(TIME_LAG - EXPIRE_AGE);
      sector_q <= sector_id;
    end
  end

  // acceptance
  assign single_tick = single[SINGLE_TICK_LSB +: TICK_BITS];
  assign late_margin = late_limit - single_tick;
  assign early_margin = single_tick - early_limit;
  assign late = single_valid && !late_margin[TICK_BITS-1];
  assign early = single_valid && !late && !early_margin[TICK_BITS-1];
  assign accept = single_valid && !late && !early;

  // entries
  assign younger_before = {younger[DEPTH-2:0], 1'b1};
  assign data_before = {data[DEPTH-2:0], ENTRY_BITS'(0)};
  assign valid_before = {valid_kept[DEPTH-2:0], 1'b0};
  assign occupied_before = {occupied[DEPTH-2:0], 1'b0};
  assign done_before = {done_kept[DEPTH-2:0], 1'b0};
  assign hits_before = {hits[DEPTH-2:0], 6'd0};

  for (genvar index = 0; index < DEPTH; index++) begin : entry
    window_entry #(
      .ENTRY_BITS(ENTRY_BITS),
      .DIFFERENCE_BITS(DIFFERENCE_BITS)
    ) u_entry (
      .clock(clock),
      .reset_n(reset_n),
      .test_enable(test_enable),
      .insert(accept),
      .new_data(single[SINGLE_BITS-1 -: ENTRY_BITS]),
      .new_prompt(!single[SINGLE_CLASS_BIT]),
      .younger_before(younger_before[index]),
      .data_before(data_before[index]),
      .valid_before(valid_before[index]),
      .occupied_before(occupied_before[index]),
      .done_before(done_before[index]),
      .hits_before(hits_before[index]),
      .younger(younger[index]),
      .data(data[index]),
      .valid_kept(valid_kept[index]),
      .occupied(occupied[index]),
      .done_kept(done_kept[index]),
      .hits(hits[index]),
      .expire_limit(expire_limit),
      .fire(fire[index]),
      .pending(pending[index]),
      .own_low(own_low),
      .own_high(own_high),
      .own_valid(own_valid),
      .next_low(next_low),
      .next_high(next_high),
      .next_valid(next_valid),
      .opposite_prompt_low(opposite_prompt_low),
      .opposite_prompt_high(opposite_prompt_high),
      .opposite_pair_low(opposite_pair_low),
      .opposite_pair_high(opposite_pair_high),
      .opposite_key(opposite_key),
      .opposite_valid(opposite_valid),
      .previous_low(previous_low),
      .previous_high(previous_high),
      .previous_valid(previous_valid),
      .partner_low(partner_low),
      .partner_high(partner_high),
      .partner_valid(partner_valid_q),
      .match(match[index]),
      .partner_match(partner_match[index])
    );
  end

  // A full window pushes its oldest entry out, or drops the new single if
  // that is older still. Either way a live single is lost.
  assign evicted = accept && valid_kept[DEPTH-1];

  // evaluation: the oldest pending entry, once it is ripe
  for (genvar index = 0; index < DEPTH - 1; index++) begin : older
    assign older_pending[index] = |pending[DEPTH-1:index+1];
  end
  assign older_pending[DEPTH-1] = 1'b0;

  assign oldest_pending = pending & ~older_pending;
  assign fire = oldest_pending & {DEPTH{ripe}};

  window_select #(.COUNT(DEPTH), .WIDTH(ENTRY_BITS), .OLDEST(1'b1)) u_candidate (
    .match(pending),
    .data(data),
    .selected(candidate)
  );

  // Pending entries are sorted, so if any of them is ripe the oldest is.
  assign ripe_margin = ripe_limit - candidate[ENTRY_BITS-1 -: TICK_BITS];
  assign ripe = !ripe_margin[TICK_BITS-1];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      due_valid <= 1'b0;
      due_data <= '0;
    end else begin
      due_valid <= |fire;
      if (|fire) begin
        due_data <= {candidate, sector_q, 1'b0};
      end
    end
  end

  // window bounds of the due singles and the partner query
  assign prompt_span = DIFFERENCE_BITS'(prompt_window);
  assign pair_span = DIFFERENCE_BITS'(pair_window);
  assign next_time = next_due_data[SINGLE_FINE_LSB +: DIFFERENCE_BITS];
  assign opposite_time = opposite_due_data[SINGLE_FINE_LSB +: DIFFERENCE_BITS];
  assign opposite_sector = opposite_due_data[SINGLE_SECTOR_LSB +: 2];
  assign previous_time = previous_due_data[SINGLE_FINE_LSB +: DIFFERENCE_BITS];
  assign partner_time_low = partner_time[DIFFERENCE_BITS-1:0];

  // The bounds of the peers and the partner query are formed ahead of
  // their input registers, within the input budget, because the compare
  // that follows them fans out to every entry.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      own_time_delayed <= '0;
      own_valid_delayed <= 1'b0;
      own_low <= '0;
      own_high <= '0;
      own_valid <= 1'b0;
      next_low <= '0;
      next_high <= '0;
      next_valid <= 1'b0;
      opposite_prompt_low <= '0;
      opposite_prompt_high <= '0;
      opposite_pair_low <= '0;
      opposite_pair_high <= '0;
      opposite_key <= '0;
      opposite_valid <= 1'b0;
      previous_low <= '0;
      previous_high <= '0;
      previous_valid <= 1'b0;
      partner_low <= '0;
      partner_high <= '0;
      partner_valid_q <= 1'b0;
    end else begin
      own_time_delayed <= due_data[SINGLE_FINE_LSB +: DIFFERENCE_BITS];
      own_valid_delayed <= due_valid;
      own_low <= own_time_delayed - prompt_span;
      own_high <= own_time_delayed + prompt_span;
      own_valid <= own_valid_delayed;
      next_low <= next_time - prompt_span;
      next_high <= next_time + prompt_span;
      next_valid <= next_due_valid;
      opposite_prompt_low <= opposite_time - prompt_span;
      opposite_prompt_high <= opposite_time + prompt_span;
      opposite_pair_low <= opposite_time - pair_span;
      opposite_pair_high <= opposite_time + pair_span;
      opposite_key <= opposite_time[12:0] + 13'(sector_q < opposite_sector);
      opposite_valid <= opposite_due_valid;
      previous_low <= previous_time - prompt_span;
      previous_high <= previous_time + prompt_span;
      previous_valid <= previous_due_valid;
      partner_low <= partner_time_low - pair_span;
      partner_high <= partner_time_low + pair_span;
      partner_valid_q <= partner_valid;
    end
  end

  // The oldest entry can leave on the edge that registers the match flags,
  // so it is kept one cycle longer as the oldest selectable entry.
  assign spill_out = accept && !younger[DEPTH-1];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      spill_data <= '0;
      spill_match <= '0;
    end else begin
      spill_match <= spill_out ? hits[DEPTH-1] : 6'd0;
      if (spill_out) begin
        spill_data <= data[DEPTH-1];
      end
    end
  end

  assign selectable = {spill_data, data};
  assign selectable_match = {spill_match, match};

  always_comb begin
    for (int flag = 0; flag < 6; flag++) begin
      for (int index = 0; index <= DEPTH; index++) begin
        match_by_flag[flag][index] = selectable_match[index][flag];
      end
    end
  end

  // selection
  window_select #(.COUNT(DEPTH + 1), .WIDTH(ENTRY_BITS), .OLDEST(1'b1)) u_own_prompt (
    .match(match_by_flag[OWN_PROMPT]),
    .data(selectable),
    .selected(own_prompt_selected)
  );

  window_select #(.COUNT(DEPTH + 1), .WIDTH(ENTRY_BITS), .OLDEST(1'b1)) u_next_prompt (
    .match(match_by_flag[NEXT_PROMPT]),
    .data(selectable),
    .selected(next_prompt_selected)
  );

  window_select #(.COUNT(DEPTH + 1), .WIDTH(ENTRY_BITS), .OLDEST(1'b1)) u_opposite_prompt (
    .match(match_by_flag[OPPOSITE_PROMPT]),
    .data(selectable),
    .selected(opposite_prompt_selected)
  );

  window_select #(.COUNT(DEPTH + 1), .WIDTH(ENTRY_BITS), .OLDEST(1'b1)) u_previous_prompt (
    .match(match_by_flag[PREVIOUS_PROMPT]),
    .data(selectable),
    .selected(previous_prompt_selected)
  );

  window_select #(.COUNT(DEPTH + 1), .WIDTH(ENTRY_BITS), .OLDEST(1'b0)) u_pair (
    .match(match_by_flag[EARLIER_PAIR]),
    .data(selectable),
    .selected(pair_selected)
  );

  // results
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      own_prompt_count <= '0;
      own_prompt_entry <= '0;
      next_prompt_count <= '0;
      next_prompt_entry <= '0;
      opposite_prompt_count <= '0;
      opposite_prompt_entry <= '0;
      previous_prompt_count <= '0;
      previous_prompt_entry <= '0;
      opposite_pair_count <= '0;
      opposite_pair_found <= 1'b0;
      opposite_pair_entry <= '0;
      partner_count <= '0;
    end else begin
      own_prompt_count <= saturated_count(match_by_flag[OWN_PROMPT]);
      own_prompt_entry <= {own_prompt_selected, sector_q, 1'b0};
      next_prompt_count <= saturated_count(match_by_flag[NEXT_PROMPT]);
      next_prompt_entry <= {next_prompt_selected, sector_q, 1'b0};
      opposite_prompt_count <= saturated_count(match_by_flag[OPPOSITE_PROMPT]);
      opposite_prompt_entry <= {opposite_prompt_selected, sector_q, 1'b0};
      previous_prompt_count <= saturated_count(match_by_flag[PREVIOUS_PROMPT]);
      previous_prompt_entry <= {previous_prompt_selected, sector_q, 1'b0};
      opposite_pair_count <= saturated_count(match_by_flag[PAIR]);
      opposite_pair_found <= |match_by_flag[EARLIER_PAIR];
      opposite_pair_entry <= {pair_selected, sector_q, 1'b0};
      partner_count <= saturated_count({1'b0, partner_match});
    end
  end

  // counters
  sector_counter u_count_accepted (
    .clock(clock),
    .reset_n(reset_n),
    .increment(accept),
    .count(count_accepted)
  );

  sector_counter u_count_late (
    .clock(clock),
    .reset_n(reset_n),
    .increment(late),
    .count(count_late)
  );

  sector_counter u_count_early (
    .clock(clock),
    .reset_n(reset_n),
    .increment(early),
    .count(count_early)
  );

  sector_counter u_count_evicted (
    .clock(clock),
    .reset_n(reset_n),
    .increment(evicted),
    .count(count_evicted)
  );

endmodule
