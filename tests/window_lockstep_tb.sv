// Lock-step comparison of the window unit with release 1.1's
module window_lockstep_tb;
  timeunit 1ps;
  timeprecision 1ps;
  import cp_pkg::*;

  localparam int PERIOD = 10_000;
  localparam int DEPTH = WINDOW_DEPTH;
  localparam int RECENT = 32;
  localparam int DEFAULT_CYCLES = 100_000;

  logic clock;
  logic reset_n;
  logic [TICK_BITS-1:0] core_time;
  logic [1:0] sector_id;
  logic [11:0] pair_window;
  logic [11:0] prompt_window;
  logic [SINGLE_BITS-1:0] single;
  logic single_valid;
  logic [SINGLE_BITS-1:0] next_due_data;
  logic next_due_valid;
  logic [SINGLE_BITS-1:0] opposite_due_data;
  logic opposite_due_valid;
  logic [SINGLE_BITS-1:0] previous_due_data;
  logic previous_due_valid;
  logic [TIME_BITS-1:0] partner_time;
  logic partner_valid;

  // outputs of the unit under test
  logic [SINGLE_BITS-1:0] current_due_data;
  logic current_due_valid;
  logic [1:0] current_own_prompt_count;
  logic [SINGLE_BITS-1:0] current_own_prompt_entry;
  logic [1:0] current_next_prompt_count;
  logic [SINGLE_BITS-1:0] current_next_prompt_entry;
  logic [1:0] current_opposite_prompt_count;
  logic [SINGLE_BITS-1:0] current_opposite_prompt_entry;
  logic [1:0] current_previous_prompt_count;
  logic [SINGLE_BITS-1:0] current_previous_prompt_entry;
  logic [1:0] current_opposite_pair_count;
  logic current_opposite_pair_found;
  logic [SINGLE_BITS-1:0] current_opposite_pair_entry;
  logic [1:0] current_partner_count;
  logic [31:0] current_count_accepted;
  logic [31:0] current_count_late;
  logic [31:0] current_count_early;
  logic [31:0] current_count_evicted;

  // outputs of release 1.1
  logic [SINGLE_BITS-1:0] reference_due_data;
  logic reference_due_valid;
  logic [1:0] reference_own_prompt_count;
  logic [SINGLE_BITS-1:0] reference_own_prompt_entry;
  logic [1:0] reference_next_prompt_count;
  logic [SINGLE_BITS-1:0] reference_next_prompt_entry;
  logic [1:0] reference_opposite_prompt_count;
  logic [SINGLE_BITS-1:0] reference_opposite_prompt_entry;
  logic [1:0] reference_previous_prompt_count;
  logic [SINGLE_BITS-1:0] reference_previous_prompt_entry;
  logic [1:0] reference_opposite_pair_count;
  logic reference_opposite_pair_found;
  logic [SINGLE_BITS-1:0] reference_opposite_pair_entry;
  logic [1:0] reference_partner_count;
  logic [31:0] reference_count_accepted;
  logic [31:0] reference_count_late;
  logic [31:0] reference_count_early;
  logic [31:0] reference_count_evicted;

  window_unit current_unit (
    .clock(clock),
    .reset_n(reset_n),
    .test_enable(1'b0),
    .core_time(core_time),
    .sector_id(sector_id),
    .pair_window(pair_window),
    .prompt_window(prompt_window),
    .single(single),
    .single_valid(single_valid),
    // singles judged at the nominal arrival delay, as release 1.1 took them
    .arrival_offset(3'd0),
    .next_due_data(next_due_data),
    .next_due_valid(next_due_valid),
    .opposite_due_data(opposite_due_data),
    .opposite_due_valid(opposite_due_valid),
    .previous_due_data(previous_due_data),
    .previous_due_valid(previous_due_valid),
    .partner_time(partner_time),
    .partner_valid(partner_valid),
    .due_data(current_due_data),
    .due_valid(current_due_valid),
    .own_prompt_count(current_own_prompt_count),
    .own_prompt_entry(current_own_prompt_entry),
    .next_prompt_count(current_next_prompt_count),
    .next_prompt_entry(current_next_prompt_entry),
    .opposite_prompt_count(current_opposite_prompt_count),
    .opposite_prompt_entry(current_opposite_prompt_entry),
    .previous_prompt_count(current_previous_prompt_count),
    .previous_prompt_entry(current_previous_prompt_entry),
    .opposite_pair_count(current_opposite_pair_count),
    .opposite_pair_found(current_opposite_pair_found),
    .opposite_pair_entry(current_opposite_pair_entry),
    .partner_count(current_partner_count),
    .count_accepted(current_count_accepted),
    .count_late(current_count_late),
    .count_early(current_count_early),
    .count_evicted(current_count_evicted)
  );

  reference_window_unit reference_unit (
    .clock(clock),
    .reset_n(reset_n),
    .core_time(core_time),
    .sector_id(sector_id),
    .pair_window(pair_window),
    .prompt_window(prompt_window),
    .single(single),
    .single_valid(single_valid),
    .next_due_data(next_due_data),
    .next_due_valid(next_due_valid),
    .opposite_due_data(opposite_due_data),
    .opposite_due_valid(opposite_due_valid),
    .previous_due_data(previous_due_data),
    .previous_due_valid(previous_due_valid),
    .partner_time(partner_time),
    .partner_valid(partner_valid),
    .due_data(reference_due_data),
    .due_valid(reference_due_valid),
    .own_prompt_count(reference_own_prompt_count),
    .own_prompt_entry(reference_own_prompt_entry),
    .next_prompt_count(reference_next_prompt_count),
    .next_prompt_entry(reference_next_prompt_entry),
    .opposite_prompt_count(reference_opposite_prompt_count),
    .opposite_prompt_entry(reference_opposite_prompt_entry),
    .previous_prompt_count(reference_previous_prompt_count),
    .previous_prompt_entry(reference_previous_prompt_entry),
    .opposite_pair_count(reference_opposite_pair_count),
    .opposite_pair_found(reference_opposite_pair_found),
    .opposite_pair_entry(reference_opposite_pair_entry),
    .partner_count(reference_partner_count),
    .count_accepted(reference_count_accepted),
    .count_late(reference_count_late),
    .count_early(reference_count_early),
    .count_evicted(reference_count_evicted)
  );

  // every output of each unit, in port order
  logic [6 * SINGLE_BITS + 7 * 2 + 2 + 4 * 32 - 1:0] current_outputs;
  logic [6 * SINGLE_BITS + 7 * 2 + 2 + 4 * 32 - 1:0] reference_outputs;

  assign current_outputs = {
    current_due_data, current_due_valid,
    current_own_prompt_count, current_own_prompt_entry,
    current_next_prompt_count, current_next_prompt_entry,
    current_opposite_prompt_count, current_opposite_prompt_entry,
    current_previous_prompt_count, current_previous_prompt_entry,
    current_opposite_pair_count, current_opposite_pair_found, current_opposite_pair_entry,
    current_partner_count,
    current_count_accepted, current_count_late, current_count_early, current_count_evicted
  };

  assign reference_outputs = {
    reference_due_data, reference_due_valid,
    reference_own_prompt_count, reference_own_prompt_entry,
    reference_next_prompt_count, reference_next_prompt_entry,
    reference_opposite_prompt_count, reference_opposite_prompt_entry,
    reference_previous_prompt_count, reference_previous_prompt_entry,
    reference_opposite_pair_count, reference_opposite_pair_found, reference_opposite_pair_entry,
    reference_partner_count,
    reference_count_accepted, reference_count_late, reference_count_early, reference_count_evicted
  };

  int assertion_failures;

  assert property (@(negedge clock) current_outputs === reference_outputs)
    else begin
      assertion_failures++;
      $error("outputs differ from release 1.1's");
    end

  // entries of both units
  logic [DEPTH-1:0] load;
  logic [DEPTH-1:0] skipped;
  logic [DEPTH-1:0] expiring;
  logic [DEPTH-1:0] different;
  logic [DEPTH-1:0] different_valid;

  for (genvar index = 0; index < DEPTH; index++) begin : entry
    assign load[index] = current_unit.entry[index].u_entry.load;
    assign skipped[index] = current_unit.entry[index].u_entry.take_before
                            && !current_unit.entry[index].u_entry.occupied_before;
    assign expiring[index] = current_unit.entry[index].u_entry.expire;
    assign different[index] = current_unit.entry[index].u_entry.data
                              !== reference_unit.entry[index].u_entry.data;
    assign different_valid[index] = different[index] && current_unit.entry[index].u_entry.valid;

    assert property (@(posedge clock) disable iff (!reset_n)
      $changed(current_unit.entry[index].u_entry.data) |-> $past(load[index]))
      else begin
        assertion_failures++;
        $error("entry %0d: single changed on a cycle without load", index);
      end
  end

  // clock
  initial begin
    clock = 1'b0;
    forever #(PERIOD / 2) clock = ~clock;
  end

  // comparison
  int cycle;
  int mismatches;

  function automatic void check(string port, logic [SINGLE_BITS-1:0] current, logic [SINGLE_BITS-1:0] reference);
    if (current !== reference) begin
      mismatches++;
      $error("cycle %0d: %s is %h, release 1.1 gives %h", cycle, port, current, reference);
    end
  endfunction

  task automatic compare_outputs();
    check("due_data", current_due_data, reference_due_data);
    check("due_valid", current_due_valid, reference_due_valid);
    check("own_prompt_count", current_own_prompt_count, reference_own_prompt_count);
    check("own_prompt_entry", current_own_prompt_entry, reference_own_prompt_entry);
    check("next_prompt_count", current_next_prompt_count, reference_next_prompt_count);
    check("next_prompt_entry", current_next_prompt_entry, reference_next_prompt_entry);
    check("opposite_prompt_count", current_opposite_prompt_count, reference_opposite_prompt_count);
    check("opposite_prompt_entry", current_opposite_prompt_entry, reference_opposite_prompt_entry);
    check("previous_prompt_count", current_previous_prompt_count, reference_previous_prompt_count);
    check("previous_prompt_entry", current_previous_prompt_entry, reference_previous_prompt_entry);
    check("opposite_pair_count", current_opposite_pair_count, reference_opposite_pair_count);
    check("opposite_pair_found", current_opposite_pair_found, reference_opposite_pair_found);
    check("opposite_pair_entry", current_opposite_pair_entry, reference_opposite_pair_entry);
    check("partner_count", current_partner_count, reference_partner_count);
    check("count_accepted", current_count_accepted, reference_count_accepted);
    check("count_late", current_count_late, reference_count_late);
    check("count_early", current_count_early, reference_count_early);
    check("count_evicted", current_count_evicted, reference_count_evicted);
  endtask

  // result tallies, from the outputs
  localparam int RESULTS = 7;
  localparam string RESULT_NAMES[RESULTS] = '{
    "own prompt", "next prompt", "opposite prompt", "previous prompt",
    "opposite pair", "earlier pair found", "partner"
  };

  int result_nonzero[RESULTS];
  int result_multiple[RESULTS];
  int due_singles;
  int resets;

  task automatic tally_results();
    logic [1:0] counts[RESULTS];
    counts[0] = current_own_prompt_count;
    counts[1] = current_next_prompt_count;
    counts[2] = current_opposite_prompt_count;
    counts[3] = current_previous_prompt_count;
    counts[4] = current_opposite_pair_count;
    counts[5] = {1'b0, current_opposite_pair_found};
    counts[6] = current_partner_count;
    for (int kind = 0; kind < RESULTS; kind++) begin
      if (counts[kind] != 0) result_nonzero[kind]++;
      if (counts[kind] == 2) result_multiple[kind]++;
    end
    if (current_due_valid) due_singles++;
  endtask

  // event tallies, sampled at the clock edge that acts on them
  longint loads;
  int skipped_loads;
  int different_entries;
  int different_valid_entries;
  int edges;
  int accepted;
  int late_singles;
  int early_singles;
  int evictions;
  int dropped_oldest;
  int expiries;
  int out_of_order;
  int full_cycles;
  int spill_selections;
  int bursts;
  int burst_length;
  logic [TICK_BITS-1:0] last_accepted_tick;
  bit accepted_before;

  always @(posedge clock) begin
    if (reset_n === 1'b1) begin
      edges++;
      loads += $countones(load);
      skipped_loads += $countones(skipped);
      different_entries += $countones(different);
      different_valid_entries += $countones(different_valid);
      expiries += $countones(expiring);
      if (current_unit.late) late_singles++;
      if (current_unit.early) early_singles++;
      if (current_unit.evicted) evictions++;
      if (current_unit.evicted && current_unit.younger[DEPTH-1]) dropped_oldest++;
      if (current_unit.valid_kept[DEPTH-1]) full_cycles++;
      if (|current_unit.spill_match) spill_selections++;

      // A burst is three or more singles of one tick accepted back to back.
      if (current_unit.accept) begin
        accepted++;
        if (current_unit.younger[0]) out_of_order++;
        if (accepted_before && current_unit.single_tick == last_accepted_tick) begin
          burst_length++;
        end else begin
          burst_length = 1;
        end
        if (burst_length == 3) bursts++;
        last_accepted_tick = current_unit.single_tick;
      end
      accepted_before = current_unit.accept;
    end else begin
      accepted_before = 1'b0;
    end
  end

  // stimulus state
  typedef enum {MIXED, TIES, FALLING, RISING} pattern_t;
  pattern_t pattern;
  logic [TIME_BITS-1:0] pattern_time;
  logic [TIME_BITS-1:0] recent[RECENT];
  int recent_next;
  int single_rate;
  int peer_rate;
  int partner_rate;
  int cluster_rate;
  int burst_left;
  logic [TIME_BITS-1:0] burst_time;
  bit burst_same_time;
  int phases;
  int phase_left;
  int reset_left;
  bit first_after_reset;
  int sent;
  int wraps;

  function automatic bit chance(int per_mille);
    return $urandom_range(999, 0) < per_mille;
  endfunction

  function automatic logic [TIME_BITS-1:0] make_time(logic [TICK_BITS-1:0] tick);
    return {tick, FINE_BITS'($urandom_range(1023, 0))};
  endfunction

  // a time within span fine units of a recent single's
  function automatic logic [TIME_BITS-1:0] near_recent(int span);
    logic [TIME_BITS-1:0] base;
    int offset;
    base = recent[$urandom_range(RECENT - 1, 0)];
    offset = $urandom_range(2 * span, 0) - span;
    return base + TIME_BITS'(offset);
  endfunction

  function automatic logic [11:0] pick_window();
    case ($urandom_range(5, 0))
      0: return 12'd0;
      1: return 12'($urandom_range(255, 1));
      2: return 12'($urandom_range(2047, 256));
      3: return 12'($urandom_range(4095, 2048));
      default: return 12'd4095;
    endcase
  endfunction

  function automatic int pick_rate();
    int rates[7] = '{1000, 750, 500, 250, 100, 30, 5};
    return rates[$urandom_range(6, 0)];
  endfunction

  function automatic logic [SINGLE_BITS-1:0] make_single(logic [TIME_BITS-1:0] single_time);
    logic [SINGLE_BITS-1:0] value;
    value = {$urandom, $urandom};
    value[SINGLE_FINE_LSB +: TIME_BITS] = single_time;
    value[SINGLE_CLASS_BIT] = chance(600);
    return value;
  endfunction

  // A peer's due single or the partner query lies near a recent single
  // most of the time, so that its window catches entries.
  function automatic logic [TIME_BITS-1:0] query_time(int span);
    if (chance(900)) begin
      return near_recent(span + 300);
    end
    return make_time(core_time - TICK_BITS'($urandom_range(100, 0)));
  endfunction

  // Each run opens with three directed phases at full rate: every single at
  // one time, then times falling and rising, inserting at the back and front.
  task automatic new_phase();
    phases++;
    phase_left = $urandom_range(4000, 100);
    single_rate = pick_rate();
    peer_rate = $urandom_range(500, 0);
    partner_rate = $urandom_range(500, 0);
    cluster_rate = $urandom_range(600, 0);
    if (chance(500)) begin
      pair_window = pick_window();
      prompt_window = pick_window();
    end
    if (chance(250)) begin
      sector_id = 2'($urandom);
    end

    if (phases <= 3) begin
      pattern = pattern_t'(phases);
      phase_left = 300;
      single_rate = 1000;
      peer_rate = 300;
      partner_rate = 300;
    end else begin
      case ($urandom_range(9, 0))
        0: pattern = TIES;
        1: pattern = FALLING;
        2: pattern = RISING;
        default: pattern = MIXED;
      endcase
    end
    pattern_time = make_time(core_time - TICK_BITS'(10));
  endtask

  task automatic advance_time();
    logic [TICK_BITS-1:0] previous_time;
    previous_time = core_time;
    if (chance(1)) begin
      core_time = core_time + TICK_BITS'($urandom_range(3000, 2));
      if (core_time < previous_time) wraps++;
    end else if (chance(1)) begin
      core_time = core_time - TICK_BITS'($urandom_range(300, 1));
    end else begin
      core_time = core_time + 1'b1;
      if (core_time == 0) wraps++;
    end
  endtask

  // age of a time in ticks behind core_time; accepted ages are -8 to 48
  function automatic int age(logic [TIME_BITS-1:0] single_time);
    logic signed [TICK_BITS-1:0] difference;
    difference = core_time - single_time[TIME_BITS-1 -: TICK_BITS];
    return int'(difference);
  endfunction

  task automatic drive_pattern();
    single_valid = first_after_reset || chance(single_rate);
    case (pattern)
      TIES: begin
        if (age(pattern_time) > 40) pattern_time = make_time(core_time);
      end
      FALLING: begin
        pattern_time = pattern_time - TIME_BITS'($urandom_range(1500, 0));
        if (age(pattern_time) > 45) pattern_time = make_time(core_time + TICK_BITS'(6));
      end
      default: begin
        pattern_time = pattern_time + TIME_BITS'($urandom_range(1500, 0));
        if (age(pattern_time) < -6) pattern_time = make_time(core_time - TICK_BITS'(45));
      end
    endcase
  endtask

  // Ticks are mostly a few cycles behind core_time, with some around the
  // late and early limits, some near a recent single, and runs of one tick.
  task automatic drive_mixed(output logic [TIME_BITS-1:0] single_time);
    int choice;

    if (burst_left == 0 && chance(single_rate / 20 + 2)) begin
      burst_left = $urandom_range(12, 3);
      burst_time = make_time(core_time - TICK_BITS'($urandom_range(20, 0)));
      burst_same_time = chance(300);
    end

    if (burst_left > 0) begin
      burst_left--;
      single_valid = 1'b1;
      single_time = burst_time;
      if (!burst_same_time) begin
        single_time[FINE_BITS-1:0] = FINE_BITS'($urandom_range(1023, 0));
      end
      return;
    end

    single_valid = first_after_reset || chance(single_rate);
    choice = $urandom_range(999, 0);
    if (choice < cluster_rate) begin
      single_time = near_recent(int'(prompt_window) + 200);
    end else if (choice < cluster_rate + 100) begin
      single_time = make_time(core_time - TICK_BITS'($urandom_range(60, 40)));
    end else if (choice < cluster_rate + 150) begin
      single_time = make_time(core_time + TICK_BITS'($urandom_range(14, 4)));
    end else if (choice < cluster_rate + 160) begin
      single_time = TIME_BITS'({$urandom, $urandom});
    end else begin
      single_time = make_time(core_time - TICK_BITS'($urandom_range(20, 0)));
    end
  endtask

  task automatic drive_single();
    logic [TIME_BITS-1:0] single_time;

    if (pattern == MIXED) begin
      drive_mixed(single_time);
    end else begin
      drive_pattern();
      single_time = pattern_time;
    end

    single = make_single(single_time);
    if (single_valid) begin
      sent++;
      recent[recent_next] = single_time;
      recent_next = (recent_next + 1) % RECENT;
    end
  endtask

  task automatic drive_peers();
    int span;
    span = (pair_window > prompt_window) ? int'(pair_window) : int'(prompt_window);
    next_due_valid = chance(peer_rate);
    next_due_data = make_single(query_time(int'(prompt_window)));
    opposite_due_valid = chance(peer_rate);
    opposite_due_data = make_single(query_time(span));
    previous_due_valid = chance(peer_rate);
    previous_due_data = make_single(query_time(int'(prompt_window)));
    partner_valid = chance(partner_rate);
    partner_time = query_time(int'(pair_window));
  endtask

  // Resets are asserted part way into a cycle and released on a falling
  // edge, and always span a rising edge.
  task automatic drive_reset();
    int delay;
    first_after_reset = 1'b0;
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        reset_n = 1'b1;
        first_after_reset = 1'b1;
      end
    end else if (chance(1) && chance(100)) begin
      resets++;
      reset_left = $urandom_range(12, 2);
      delay = $urandom_range(PERIOD / 2 - 500, 500);
      if (chance(500)) begin
        delay = delay + PERIOD / 2;
      end
      fork
        #(delay) reset_n = 1'b0;
      join_none
    end
  endtask

  // run
  initial begin
    int cycles;
    int failed;
    real gate_share;

    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = DEFAULT_CYCLES;
    end

    mismatches = 0;
    assertion_failures = 0;
    wraps = 0;
    resets = 0;
    sent = 0;
    burst_left = 0;
    phases = 0;
    reset_left = 0;
    first_after_reset = 1'b0;
    recent_next = 0;

    // Half of the runs start close enough to the wrap of core_time to pass it.
    if (chance(500)) begin
      core_time = TICK_BITS'(-$urandom_range(50_000, 100));
    end else begin
      core_time = TICK_BITS'($urandom);
    end
    for (int index = 0; index < RECENT; index++) begin
      recent[index] = make_time(core_time);
    end
    sector_id = 2'($urandom);
    pair_window = pick_window();
    prompt_window = pick_window();
    new_phase();
    single = '0;
    single_valid = 1'b0;
    next_due_data = '0;
    next_due_valid = 1'b0;
    opposite_due_data = '0;
    opposite_due_valid = 1'b0;
    previous_due_data = '0;
    previous_due_valid = 1'b0;
    partner_time = '0;
    partner_valid = 1'b0;

    reset_n = 1'b0;
    repeat (3) @(negedge clock);
    reset_n = 1'b1;

    for (cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      compare_outputs();

      // The run stops a step later, so that the assertions report too.
      if (mismatches > 0) begin
        #1;
        $fatal(1, "WINDOW LOCKSTEP FAIL: outputs differ at cycle %0d", cycle);
      end
      if (reset_n === 1'b1) begin
        tally_results();
      end

      if (phase_left == 0) begin
        new_phase();
      end
      phase_left--;
      drive_reset();
      advance_time();
      drive_single();
      drive_peers();
    end

    gate_share = 100.0 * real'(loads) / (real'(edges) * DEPTH);
    $display("%0d cycles, %0d resets, %0d wraps of core_time, %0d singles sent", cycles, resets, wraps, sent);
    $display("singles: %0d accepted, %0d late, %0d early, %0d evicted (%0d of them the new single), %0d inserted behind younger entries",
             accepted, late_singles, early_singles, evictions, dropped_oldest, out_of_order);
    $display("same-tick bursts: %0d", bursts);
    $display("entries: %0d expiries, %0d cycles with a full window, %0d spill selections",
             expiries, full_cycles, spill_selections);
    $display("due singles: %0d", due_singles);
    for (int kind = 0; kind < RESULTS; kind++) begin
      if (kind == 5) begin
        $display("result %s: set in %0d cycles", RESULT_NAMES[kind], result_nonzero[kind]);
      end else begin
        $display("result %s: nonzero in %0d cycles, two or more in %0d", RESULT_NAMES[kind],
                 result_nonzero[kind], result_multiple[kind]);
      end
    end
    $display("data clock gates enabled: %.2f%% of entry cycles", gate_share);
    $display("loads skipped for an empty neighbour: %0d", skipped_loads);
    $display("entry cycles holding another single than release 1.1's: %0d, %0d of them in valid entries",
             different_entries, different_valid_entries);

    if (assertion_failures > 0) begin
      $fatal(1, "WINDOW LOCKSTEP FAIL: %0d assertion failures", assertion_failures);
    end

    // a run that exercises nothing fails
    failed = 0;
    for (int kind = 0; kind < RESULTS; kind++) begin
      if (result_nonzero[kind] == 0) begin
        $error("no %s result", RESULT_NAMES[kind]);
        failed++;
      end
    end
    if (evictions == 0) begin
      $error("no eviction");
      failed++;
    end
    if (bursts == 0) begin
      $error("no same-tick burst");
      failed++;
    end
    if (expiries == 0 || late_singles == 0 || early_singles == 0 || due_singles == 0 || resets == 0) begin
      $error("no expiry, late or early single, due single or reset");
      failed++;
    end
    if (failed > 0) begin
      $fatal(1, "WINDOW LOCKSTEP FAIL: the run missed %0d kinds of event", failed);
    end
    $display("WINDOW LOCKSTEP PASS");
    $finish;
  end

  // watchdog
  initial begin
    int cycles;
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = DEFAULT_CYCLES;
    end
    #((longint'(cycles) + 100) * PERIOD);
    $fatal(1, "WINDOW LOCKSTEP FAIL: the run did not finish");
  end

endmodule
