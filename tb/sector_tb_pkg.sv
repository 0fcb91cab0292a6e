// Window rules of one sector partition, for the partition's own testbench
package sector_tb_pkg;

  // figures of the specification
  localparam int WINDOW_DEPTH = 24;
  localparam int EVAL_DELAY = 56;
  localparam int LATE_LIMIT = 40;
  localparam int EARLY_LIMIT = 16;
  localparam int EXPIRE_AGE = 90;
  localparam int RESULT_LATENCY = 4;
  localparam int PARTNER_LATENCY = 3;

  // An accepted single is in the window from WINDOW_FIRST to WINDOW_LAST
  // cycles after its arrival: the front end's shortest latency and the
  // longest one that the evaluation budget allows.
  localparam int WINDOW_FIRST = 8;
  localparam int WINDOW_LAST = 14;

  localparam int NEVER = 32'h7fff_ffff;

  // an entry's due cycle, or what became of it
  localparam int PENDING = -1;
  localparam int LOST = -2;
  localparam int PROMPT = -3;

  // result lanes
  localparam int LANE_OWN = 0;
  localparam int LANE_NEXT = 1;
  localparam int LANE_OPPOSITE = 2;
  localparam int LANE_PREVIOUS = 3;
  localparam int LANE_PAIR = 4;
  localparam int LANE_PARTNER = 5;

  // fate of a single at the window unit
  localparam int FATE_ACCEPTED = 0;
  localparam int FATE_LATE = 1;
  localparam int FATE_EARLY = 2;
  localparam int FATE_UNSURE = 3;

  // counters, in register order
  localparam int COUNTER_ACCEPTED = 0;
  localparam int COUNTER_LATE = 1;
  localparam int COUNTER_EARLY = 2;
  localparam int COUNTER_EVICTED = 3;
  localparam int COUNTER_ENERGY = 4;
  localparam int COUNTER_FIFO_FULL = 5;
  localparam int COUNTER_FRAMING = 6;

  function automatic int signed_ticks(input int value);
    logic [19:0] bits;
    bits = value[19:0];
    return int'($signed(bits));
  endfunction

  function automatic int signed_fine(input logic [29:0] value);
    return int'($signed(value));
  endfunction

  // xorshift64*, so that a seed gives the same stimulus in every simulator
  class random_source;
    longint unsigned state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hD1B5_4A32_D192_ED03);
      if (state == 0) begin
        state = 1;
      end
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      longint unsigned value;
      value = next() >> 33;
      return int'(value % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  typedef struct {
    int id;
    logic [29:0] time_value;
    logic [19:0] tick;
    bit is_511;
    logic [63:0] data;
    int arrival;
    int insert_first;
    int insert_last;
    int gone_first;
    int gone_last;
    int expire_cycle;
    int due_cycle;
  } entry_t;

  typedef struct {
    int counter;
    int first;
    int last;
  } event_t;

  class window_model;
    logic [1:0] own_sector;
    int pair_window;
    int prompt_window;

    // top's core_time of every cycle, and the last cycle set
    int time_at[];
    int time_known;

    entry_t entries[$];
    int next_id;
    int cleared_first;
    int cleared_at;

    event_t counter_events[$];

    // what the runs reached
    int insert_histogram[WINDOW_DEPTH + 1];
    int prompt_histogram[WINDOW_DEPTH + 1];
    int pending_deep;
    int most_present;
    int pair_histogram[3];
    int pair_both_sides;
    int partner_histogram[3];
    int prompt_count_histogram[3];
    int equal_keys;
    int lanes_checked;
    int lanes_uncertain;
    int dues_checked;
    string ambiguity;

    function new(logic [1:0] sector, int cycles);
      own_sector = sector;
      time_at = new[cycles];
      time_known = 0;
      next_id = 0;
      cleared_first = -1;
      cleared_at = -1;
      ambiguity = "";
      foreach (insert_histogram[index]) begin
        insert_histogram[index] = 0;
        prompt_histogram[index] = 0;
      end
      foreach (pair_histogram[index]) begin
        pair_histogram[index] = 0;
        partner_histogram[index] = 0;
        prompt_count_histogram[index] = 0;
      end
      pending_deep = 0;
      most_present = 0;
      pair_both_sides = 0;
      equal_keys = 0;
      lanes_checked = 0;
      lanes_uncertain = 0;
      dues_checked = 0;
    endfunction

    // core_time of a cycle, extrapolated past the last one set
    function int time_of(int cycle);
      if (cycle <= time_known) begin
        return time_at[cycle];
      end
      return (time_at[time_known] + cycle - time_known) & 20'hFFFFF;
    endfunction

    function int age(int cycle, logic [19:0] tick);
      return signed_ticks(time_of(cycle) - int'(tick));
    endfunction

    // a is older than b: lower key, or equal time and earlier arrival
    function bit older(int a, int b);
      int difference;
      difference = signed_fine(entries[a].time_value - entries[b].time_value);
      if (difference != 0) begin
        return difference < 0;
      end
      return entries[a].id < entries[b].id;
    endfunction

    // 0 absent, 1 present, 2 either, in the window during one cycle
    function int presence(int index, int cycle);
      if (cycle < entries[index].insert_first) begin
        return 0;
      end
      if (entries[index].expire_cycle != NEVER && cycle >= entries[index].expire_cycle) begin
        return 0;
      end
      if (entries[index].gone_last != NEVER && cycle >= entries[index].gone_last) begin
        return 0;
      end
      if (cleared_at >= 0 && cycle >= cleared_at && entries[index].arrival < cleared_first) begin
        return 0;
      end
      if (cycle < entries[index].insert_last) begin
        return 2;
      end
      if (cleared_first >= 0 && cycle >= cleared_first && entries[index].arrival < cleared_first) begin
        return 2;
      end
      if (entries[index].gone_first != NEVER && cycle >= entries[index].gone_first) begin
        return 2;
      end
      return 1;
    endfunction

    function int presence_over(int index, int first, int last);
      int seen;
      int value;
      seen = presence(index, first);
      for (int cycle = first + 1; cycle <= last; cycle++) begin
        value = presence(index, cycle);
        if (value != seen) begin
          return 2;
        end
      end
      return seen;
    endfunction

    // Entries present when a single is inserted in some cycle: every earlier
    // accepted single that was not pushed out and has not expired.
    function int present_at_insertion(int cycle, ref int members[$]);
      members.delete();
      foreach (entries[index]) begin
        if (entries[index].gone_last != NEVER) begin
          continue;
        end
        if (cleared_first >= 0 && entries[index].arrival < cleared_first) begin
          continue;
        end
        if (entries[index].expire_cycle != NEVER && entries[index].expire_cycle <= cycle) begin
          continue;
        end
        if (age(cycle, entries[index].tick) > EXPIRE_AGE) begin
          continue;
        end
        members.push_back(index);
      end
      return members.size();
    endfunction

    // Whether a single arriving in one cycle would push an entry out: 0 no,
    // 1 yes, -1 depends on the exact insertion cycle. The victim is the
    // oldest entry, or the new single itself (-1 in victim).
    function int insertion_outcome(int arrival, logic [29:0] time_value, output int victim);
      int members_first[$];
      int members_last[$];
      int count_first;
      int count_last;
      int oldest;
      int difference;
      victim = -1;
      count_first = present_at_insertion(arrival + WINDOW_FIRST, members_first);
      count_last = present_at_insertion(arrival + WINDOW_LAST, members_last);
      if (count_first > WINDOW_DEPTH) begin
        ambiguity = $sformatf("model holds %0d entries", count_first);
      end
      if (count_first < WINDOW_DEPTH) begin
        return 0;
      end
      if (count_last < WINDOW_DEPTH) begin
        return -1;
      end
      oldest = members_first[0];
      foreach (members_first[index]) begin
        if (older(members_first[index], oldest)) begin
          oldest = members_first[index];
        end
      end
      difference = signed_fine(time_value - entries[oldest].time_value);
      if (difference < 0) begin
        return 1;
      end
      victim = oldest;

      // a pending victim could be evaluated before it leaves
      if (entries[oldest].due_cycle == PENDING &&
          age(arrival + WINDOW_LAST + 1, entries[oldest].tick) >= EVAL_DELAY) begin
        return -1;
      end
      return 1;
    endfunction

    function void count_event(int counter, int first, int last);
      event_t happening;
      happening.counter = counter;
      happening.first = first;
      happening.last = last;
      counter_events.push_back(happening);
    endfunction

    // a single reaches the window unit; returns its fate
    function int arrive(int arrival, logic [29:0] time_value, bit is_511, logic [63:0] data);
      int lateness;
      entry_t entry;
      int outcome;
      int victim;
      int members[$];
      int younger;
      lateness = signed_ticks(time_of(arrival) - int'(time_value[29:10]));
      if (lateness > LATE_LIMIT) begin
        count_event(COUNTER_LATE, arrival + WINDOW_FIRST - 1, arrival + WINDOW_LAST - 1);
        return FATE_LATE;
      end
      if (lateness < -(EARLY_LIMIT + 1)) begin
        count_event(COUNTER_EARLY, arrival + WINDOW_FIRST - 1, arrival + WINDOW_LAST - 1);
        return FATE_EARLY;
      end
      if (lateness == LATE_LIMIT || lateness == -(EARLY_LIMIT + 1)) begin
        ambiguity = $sformatf("single of lateness %0d sent outside a band test", lateness);
        return FATE_UNSURE;
      end
      count_event(COUNTER_ACCEPTED, arrival + WINDOW_FIRST - 1, arrival + WINDOW_LAST - 1);

      entry.id = next_id;
      next_id++;
      entry.time_value = time_value;
      entry.tick = time_value[29:10];
      entry.is_511 = is_511;
      entry.data = data;
      entry.arrival = arrival;
      entry.insert_first = arrival + WINDOW_FIRST;
      entry.insert_last = arrival + WINDOW_LAST;
      entry.gone_first = NEVER;
      entry.gone_last = NEVER;
      entry.expire_cycle = NEVER;
      entry.due_cycle = is_511 ? PENDING : PROMPT;

      // position among the entries, for the record of what was reached
      void'(present_at_insertion(arrival + WINDOW_FIRST, members));
      younger = 0;
      foreach (members[index]) begin
        if (signed_fine(entries[members[index]].time_value - time_value) > 0) begin
          younger++;
        end
        if (entries[members[index]].time_value == time_value) begin
          equal_keys++;
        end
        if (entries[members[index]].is_511 && entries[members[index]].due_cycle == PENDING &&
            signed_fine(entries[members[index]].time_value - time_value) < 0 &&
            members.size() >= WINDOW_DEPTH - 2) begin
          pending_deep++;
        end
      end
      if (members.size() + 1 > most_present) begin
        most_present = members.size() + 1;
      end
      insert_histogram[younger > WINDOW_DEPTH ? WINDOW_DEPTH : younger]++;
      if (!is_511) begin
        prompt_histogram[younger > WINDOW_DEPTH ? WINDOW_DEPTH : younger]++;
      end

      outcome = insertion_outcome(arrival, time_value, victim);
      if (outcome < 0) begin
        ambiguity = $sformatf("single arriving in cycle %0d may or may not push an entry out", arrival);
      end
      entries.push_back(entry);
      if (outcome == 1) begin
        count_event(COUNTER_EVICTED, arrival + WINDOW_FIRST - 1, arrival + WINDOW_LAST - 1);
        if (victim < 0) begin
          victim = entries.size() - 1;
        end
        entries[victim].gone_first = arrival + WINDOW_FIRST;
        entries[victim].gone_last = arrival + WINDOW_LAST;
        if (victim == entries.size() - 1) begin
          entries[victim].gone_first = entries[victim].insert_first;
          entries[victim].gone_last = entries[victim].insert_first;
        end
      end
      return FATE_ACCEPTED;
    endfunction

    // expiry and evaluation in one cycle; returns the due entry or -1
    function int step(int cycle);
      int best;
      int present;
      foreach (entries[index]) begin
        if (entries[index].expire_cycle == NEVER && cycle >= entries[index].insert_first &&
            age(cycle, entries[index].tick) > EXPIRE_AGE) begin
          entries[index].expire_cycle = cycle;
        end
      end

      best = -1;
      foreach (entries[index]) begin
        if (entries[index].due_cycle != PENDING) begin
          continue;
        end
        if (cycle - 1 < entries[index].insert_first) begin
          continue;
        end
        present = presence(index, cycle - 1);
        if (present == 0) begin
          entries[index].due_cycle = LOST;
          continue;
        end
        if (best < 0 || older(index, best)) begin
          best = index;
        end
      end
      if (best < 0) begin
        return -1;
      end
      if (age(cycle, entries[best].tick) < EVAL_DELAY) begin
        return -1;
      end
      if (presence(best, cycle - 1) != 1) begin
        ambiguity = $sformatf("entry %0d is ripe in cycle %0d while it may be absent", entries[best].id, cycle);
      end
      entries[best].due_cycle = cycle;
      dues_checked++;
      return best;
    endfunction

    // drop entries that can no longer matter
    function void prune(int cycle);
      int keep;
      while (entries.size() > 0) begin
        keep = 0;
        if (entries[0].due_cycle == PENDING) begin
          keep = 1;
        end
        if (entries[0].expire_cycle == NEVER && entries[0].gone_last == NEVER &&
            !(cleared_first >= 0 && entries[0].arrival < cleared_first)) begin
          keep = 1;
        end
        if (entries[0].expire_cycle != NEVER && entries[0].expire_cycle > cycle - 16) begin
          keep = 1;
        end
        if (entries[0].gone_last != NEVER && entries[0].gone_last > cycle - 16) begin
          keep = 1;
        end
        if (entries[0].arrival > cycle - 200) begin
          keep = 1;
        end
        if (keep) begin
          break;
        end
        void'(entries.pop_front());
      end
    endfunction

    // Could the stated results for one due single be seen? Entries whose
    // presence is open during the compare are taken in every combination.
    function bit lane_possible(int lane, int first, int last, logic [29:0] time_value, logic [1:0] sector,
                               bit valid, int seen_count, bit seen_found, logic [63:0] seen_entry,
                               output string expected);
      int certain[$];
      int open[$];
      int member;
      int status;
      int difference;
      int window;
      bit wanted;
      int subsets;
      int count;
      int earlier;
      int chosen;
      int chosen_earlier;
      int members[$];
      bit match;

      expected = "";
      if (!valid) begin
        expected = "count 0";
        return seen_count == 0 && !seen_found;
      end
      window = (lane == LANE_PAIR || lane == LANE_PARTNER) ? pair_window : prompt_window;
      foreach (entries[index]) begin
        wanted = (lane == LANE_PAIR || lane == LANE_PARTNER) ? entries[index].is_511 : !entries[index].is_511;
        if (!wanted) begin
          continue;
        end
        difference = signed_fine(entries[index].time_value - time_value);
        if (difference > window || difference < -window) begin
          continue;
        end
        status = presence_over(index, first, last);
        if (status == 1) begin
          certain.push_back(index);
        end else if (status == 2) begin
          open.push_back(index);
        end
      end
      lanes_checked++;
      if (open.size() > 0) begin
        lanes_uncertain++;
      end
      if (open.size() > 10) begin
        expected = "many open entries";
        return 1;
      end

      subsets = 1 << open.size();
      for (int subset = 0; subset < subsets; subset++) begin
        members = certain;
        for (int bit_index = 0; bit_index < open.size(); bit_index++) begin
          if (subset[bit_index]) begin
            members.push_back(open[bit_index]);
          end
        end
        count = 0;
        earlier = 0;
        chosen = -1;
        chosen_earlier = -1;
        foreach (members[index]) begin
          member = members[index];
          count++;
          if (chosen < 0 || older(member, chosen)) begin
            chosen = member;
          end
          difference = signed_fine(entries[member].time_value - time_value);
          if (difference < 0 || (difference == 0 && own_sector < sector)) begin
            earlier++;
            if (chosen_earlier < 0 || older(chosen_earlier, member)) begin
              chosen_earlier = member;
            end
          end
        end
        if (count > 2) begin
          count = 2;
        end
        if (lane == LANE_PAIR) begin
          match = seen_count == count && seen_found == (earlier > 0) &&
                  (earlier == 0 || seen_entry == entries[chosen_earlier].data);
        end else if (lane == LANE_PARTNER) begin
          match = seen_count == count;
        end else begin
          match = seen_count == count && (count == 0 || seen_entry == entries[chosen].data);
        end
        if (subset == 0) begin
          if (lane == LANE_PAIR) begin
            expected = $sformatf("count %0d found %0d entry %h", count, earlier > 0,
                                 earlier > 0 ? entries[chosen_earlier].data : 64'd0);
          end else if (lane == LANE_PARTNER) begin
            expected = $sformatf("count %0d", count);
          end else begin
            expected = $sformatf("count %0d entry %h", count, count > 0 ? entries[chosen].data : 64'd0);
          end
          if (open.size() > 0) begin
            expected = {expected, $sformatf(" (or with %0d open entries)", open.size())};
          end
        end
        if (match) begin
          if (open.size() == 0) begin
            if (lane == LANE_PAIR) begin
              pair_histogram[count]++;
              if (earlier > 0 && earlier < members.size()) begin
                pair_both_sides++;
              end
            end else if (lane == LANE_PARTNER) begin
              partner_histogram[count]++;
            end else begin
              prompt_count_histogram[count]++;
            end
          end
          return 1;
        end
      end
      return 0;
    endfunction

    // range of a counter read that was asked in one cycle and answered in another
    function void counter_range(int counter, int asked, int answered, output int low, output int high);
      event_t happening;
      low = 0;
      high = 0;
      for (int index = 0; index < counter_events.size(); index++) begin
        happening = counter_events[index];
        if (happening.counter != counter) begin
          continue;
        end
        if (cleared_first >= 0 && happening.first < cleared_first) begin
          continue;
        end
        if (happening.last < asked) begin
          low++;
        end
        if (happening.first <= answered) begin
          high++;
        end
      end
    endfunction

    // The core side and the sclk side are reset at some cycle from first
    // on, which ends once the reset is seen: the window and every counter
    // then start empty.
    function void clear(int first, int last);
      foreach (entries[index]) begin
        if (entries[index].due_cycle == PENDING && entries[index].arrival < first) begin
          if (age(first, entries[index].tick) >= EVAL_DELAY - 8) begin
            ambiguity = $sformatf("entry %0d may be evaluated as the sector is reset", entries[index].id);
          end
          entries[index].due_cycle = LOST;
        end
      end
      cleared_first = first;
      cleared_at = last;
    endfunction

    // A step of core_time is safe when no single is near the window unit's
    // input and no entry's evaluation or expiry falls in the next cycles
    // under either the old or the new time.
    function bit step_allowed(int cycle);
      int old_time;
      foreach (entries[index]) begin
        if (entries[index].insert_last >= cycle - 4) begin
          return 0;
        end
        if (presence(index, cycle - 1) == 0) begin
          continue;
        end
        old_time = time_of(cycle + 4);
        if (entries[index].due_cycle == PENDING && signed_ticks(old_time - int'(entries[index].tick)) >= EVAL_DELAY - 1) begin
          return 0;
        end
        if (signed_ticks(old_time - int'(entries[index].tick)) >= EXPIRE_AGE - 1) begin
          return 0;
        end
      end
      return 1;
    endfunction

    // entries near a time, for a failure message
    function string describe(logic [29:0] time_value, int cycle);
      string text;
      int difference;
      text = "";
      foreach (entries[index]) begin
        difference = signed_fine(entries[index].time_value - time_value);
        if (difference > 8192 || difference < -8192) begin
          continue;
        end
        text = {text, $sformatf("\n  entry %0d %s time %h (d %0d) arrival %0d window %0d-%0d gone %0d-%0d expired %0d due %0d presence %0d",
                                entries[index].id, entries[index].is_511 ? "511" : "prompt",
                                entries[index].time_value, difference, entries[index].arrival,
                                entries[index].insert_first, entries[index].insert_last, entries[index].gone_first,
                                entries[index].gone_last, entries[index].expire_cycle, entries[index].due_cycle,
                                presence(index, cycle))};
      end
      return text;
    endfunction

    function int evictions();
      int count;
      count = 0;
      foreach (counter_events[index]) begin
        if (counter_events[index].counter == COUNTER_EVICTED) begin
          count++;
        end
      end
      return count;
    endfunction

    function int pending_count();
      int count;
      count = 0;
      foreach (entries[index]) begin
        if (entries[index].due_cycle == PENDING) begin
          count++;
        end
      end
      return count;
    endfunction
  endclass

endpackage
