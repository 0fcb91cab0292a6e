// Reference model of the coincidence processor. It works from the singles'
// time stamps, their arrival cycles and the register settings, and never from
// the design's internal timing. Accepted singles form triples by the matching
// rules, the emission arithmetic gives each triple's word, and the release
// cycle decides which one is sent; histogram and counters follow from them.
package cp_model_pkg;

  // specification constants
  localparam int EVAL_DELAY = 56;
  localparam int LATE_LIMIT = 40;
  localparam int EARLY_LIMIT = 16;
  localparam int EXPIRE_AGE = 90;
  localparam int RELEASE_DELAY = 96;
  localparam int WINDOW_DEPTH = 24;
  localparam int EMISSION_QUEUE = 8;
  localparam int HIST_WORDS = 4096;
  localparam int FRONT_END_MIN_LATENCY = 8;
  localparam int FRONT_END_MAX_LATENCY = 14;

  // from the due single to the release store, without queue wait; the
  // histogram takes a triple's increment at the end of this path
  localparam int TRIPLE_PATH = 19;

  // Ticks are kept unwrapped and start at TIME_BASE, so that every model time
  // is positive; TIME_BASE is a multiple of 2^20 ticks and of 2^30 fine units.
  localparam longint TIME_BASE = 64'd1 << 22;
  localparam longint TIME_MASK = (64'd1 << 30) - 1;

  // Evaluation backlog plus emission queue wait that the stimulus keeps to.
  // The specification allows 10 cycles, and we keep 2 in hand.
  localparam int BACKLOG_BUDGET = 8;

  typedef enum int {KIND_NONE, KIND_PROMPT, KIND_511} kind_e;
  typedef enum int {FATE_ACCEPTED, FATE_LATE, FATE_EARLY, FATE_ENERGY, FATE_LOST, FATE_AMBIGUOUS} fate_e;

  // xorshift generator, so that the stimulus does not depend on the simulator
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
      repeat (8) void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int range(int low, int high);
      longint unsigned span;
      span = longint'(high) - longint'(low) + 1;
      return low + int'(next() % span);
    endfunction

    function bit chance(int per_mille);
      return range(0, 999) < per_mille;
    endfunction
  endclass

  class crystal_entry;
    int offset;
    int gain;
    int x;
    int y;
    int z;
    int spare;

    function bit [63:0] word();
      bit [63:0] value;
      value[63:52] = offset[11:0];
      value[51:40] = gain[11:0];
      value[39:30] = x[9:0];
      value[29:20] = y[9:0];
      value[19:10] = z[9:0];
      value[9:0] = spare[9:0];
      return value;
    endfunction
  endclass

  class model_settings;
    int energy_511_low;
    int energy_511_high;
    int energy_prompt_low;
    int energy_prompt_high;
    int pair_window;
    int prompt_window;
    int lifetime_origin;
    int bin_shift;
    int grid_x;
    int grid_y;
    int grid_z;
    int voxel_shift;
  endclass

  class single_event;
    int sector;
    int crystal;
    longint time_fine;
    int raw_energy;
    int energy;
    kind_e kind;
    int x;
    int y;
    int z;
    longint arrival;
    bit near_edge;
    fate_e fate;
    bit expired;
    int serial;
    int epoch;
    int label;
    int lateness_min;
    longint first_edge;
    longint last_edge;

    // bench cycles, which run on when core_time moves: arrival, and the
    // earliest and latest cycle in which the window clears the entry
    longint arrival_cycle;
    longint clear_first;
    longint clear_last;
    bit evicted;

    function longint tick();
      return time_fine >>> 10;
    endfunction

    function longint lateness();
      return arrival - tick();
    endfunction

    function bit usable();
      return fate == FATE_ACCEPTED && !expired;
    endfunction
  endclass

  // key order: time, then sector, then arrival within a sector
  function automatic bit key_less(single_event a, single_event b);
    if (a.time_fine != b.time_fine) return a.time_fine < b.time_fine;
    if (a.sector != b.sector) return a.sector < b.sector;
    return a.serial < b.serial;
  endfunction

  class triple_record;
    single_event anchor;
    single_event partner;
    single_event prompt;
    int pair_count;
    int partner_count;
    int prompt_count;
    bit multiple;
    longint lifetime;
    longint px;
    longint py;
    longint pz;
    longint bin;
    int voxel;
    bit in_range;
    longint latest_tick;
    longint release_cycle;
    longint eval_cycle;
    int queue_wait;
    bit over_budget;
    bit histogram_on;
    bit in_histogram;
    int generation;
    bit skip_known;
    int skip_state;

    function bit [63:0] word(bit shared_flag);
      bit [63:0] value;
      value[63:48] = lifetime[15:0];
      value[47:38] = px[9:0];
      value[37:28] = py[9:0];
      value[27:18] = pz[9:0];
      value[17:13] = in_range ? bin[4:0] : 5'd0;
      value[12] = in_range;
      value[11:10] = anchor.sector[1:0];
      value[9:8] = prompt.sector[1:0];
      value[7] = multiple;
      value[6] = shared_flag;
      value[5:0] = latest_tick[5:0];
      return value;
    endfunction

    function int histogram_bin();
      return voxel * 32 + int'(bin);
    endfunction
  endclass

  // bin field is defined only when the histogrammed bit is set
  function automatic bit [63:0] triple_compare_mask(bit [63:0] expected);
    bit [63:0] mask;
    mask = '1;
    if (!expected[12]) mask[17:13] = '0;
    return mask;
  endfunction

  function automatic string triple_text(bit [63:0] value);
    return $sformatf("life %0d point (%0d,%0d,%0d) bin %0d hist %0d anchor s%0d prompt s%0d mult %0d shared %0d tick %0d",
                     $signed(value[63:48]), $signed(value[47:38]), $signed(value[37:28]), $signed(value[27:18]),
                     value[17:13], value[12], value[11:10], value[9:8], value[7], value[6], value[5:0]);
  endfunction

  function automatic longint isqrt(longint value);
    longint root;
    longint place;
    root = 0;
    place = longint'(1) <<< 60;
    while (place > value) place = place >>> 2;
    while (place != 0) begin
      if (value >= root + place) begin
        value = value - (root + place);
        root = (root >>> 1) + place;
      end else begin
        root = root >>> 1;
      end
      place = place >>> 2;
    end
    return root;
  endfunction

  // emission arithmetic, steps 1 to 10
  function automatic void emission(triple_record t, model_settings settings);
    longint dt_partner;
    longint dt_prompt;
    longint dx;
    longint dy;
    longint dz;
    longint line_length;
    longint path;
    longint offset_fraction;
    longint weight;
    longint gx;
    longint gy;
    longint gz;
    longint prompt_path;
    longint annihilation;
    longint prompt_emission;
    longint vx;
    longint vy;
    longint vz;

    dt_partner = t.partner.time_fine - t.anchor.time_fine;
    dt_prompt = t.prompt.time_fine - t.anchor.time_fine;

    dx = t.partner.x - t.anchor.x;
    dy = t.partner.y - t.anchor.y;
    dz = t.partner.z - t.anchor.z;
    line_length = isqrt(dx * dx + dy * dy + dz * dz);

    path = -dt_partner * 2998;
    if (line_length == 0) offset_fraction = 0;
    else offset_fraction = path / (8 * line_length);
    if (offset_fraction > 128) offset_fraction = 128;

    weight = 128 + offset_fraction;
    t.px = t.anchor.x + ((dx * weight) >>> 8);
    t.py = t.anchor.y + ((dy * weight) >>> 8);
    t.pz = t.anchor.z + ((dz * weight) >>> 8);

    gx = t.prompt.x - t.px;
    gy = t.prompt.y - t.py;
    gz = t.prompt.z - t.pz;
    prompt_path = isqrt(gx * gx + gy * gy + gz * gz);

    annihilation = (dt_partner >>> 1) - ((line_length * 350) >>> 11);
    prompt_emission = dt_prompt - ((prompt_path * 350) >>> 10);
    t.lifetime = annihilation - prompt_emission;

    t.bin = (t.lifetime - settings.lifetime_origin) >>> settings.bin_shift;
    vx = (t.px - settings.grid_x) >>> settings.voxel_shift;
    vy = (t.py - settings.grid_y) >>> settings.voxel_shift;
    vz = (t.pz - settings.grid_z) >>> settings.voxel_shift;
    t.in_range = t.bin >= 0 && t.bin <= 31 && vx >= 0 && vx <= 7 && vy >= 0 && vy <= 7 && vz >= 0 && vz <= 7;
    t.voxel = t.in_range ? int'(vz * 64 + vy * 8 + vx) : 0;
  endfunction

  // expected counter value as a range, for triples that may or may not count
  class count_range;
    longint low;
    longint high;

    function void add(bit certain, longint amount);
      high += amount;
      if (certain) low += amount;
    endfunction

    function bit holds(longint value);
      return value >= low && value <= high;
    endfunction

    function string text();
      if (low == high) return $sformatf("%0d", low);
      return $sformatf("%0d to %0d", low, high);
    endfunction
  endclass

  class top_counts;
    count_range triples = new;
    count_range shared = new;
    count_range late = new;
    count_range queue_drop = new;
    count_range hist_drop = new;
    count_range outside = new;
    count_range multiple = new;
  endclass

  class coincidence_model;
    model_settings settings;
    crystal_entry crystals[int];
    single_event singles[$];
    single_event buckets[longint][$];
    triple_record triples[$];
    triple_record by_release[longint][$];
    triple_record by_eval[longint][$];
    bit tick_has_511[longint];

    longint next_tick;
    longint queue_cycle;
    int queue_level;
    longint last_eval[4];
    int serial_count[4];
    int sector_epoch[4];
    int framing[4][int];

    // core resets as windows of cycles, the last one open until it is closed
    longint reset_start[$];
    longint reset_end[$];

    // stimulus beyond the specification's budgets, where only counters are checked
    longint limit_start[$];
    longint limit_end[$];

    // histogram enable by cycle
    longint enable_cycle[$];
    bit enable_value[$];

    // CONTROL[2] by cycle; a write takes effect somewhere between its first
    // and last cycle, and exactly at its first where the two are equal
    longint skip_first[$];
    longint skip_last[$];
    bit skip_value[$];

    // histogram: words known from the last clearing drain or preset, plus
    // the triples counted into it since
    bit hist_known;
    bit [63:0] hist_base[int];
    triple_record hist_pending[$];

    int budget_notes;
    int ambiguous_singles;

    // core_time less the bench cycle, before any TIME_OFFSET write and after
    // each; a write takes effect somewhere between its first and last cycle
    longint offset_initial;
    longint move_first[$];
    longint move_last[$];
    longint move_offset[$];

    // window of each sector, from window_run
    int evictions[4];
    int window_unsure[4];
    int evicted_in_use[4];

    // counts the moves of core_time back, which start the release cycles anew
    int generation;

    function new();
      settings = new;
      next_tick = 0;
      queue_cycle = 0;
      queue_level = 0;
      for (int s = 0; s < 4; s++) begin
        last_eval[s] = 0;
        serial_count[s] = 0;
        sector_epoch[s] = 0;
      end
      hist_known = 0;
      budget_notes = 0;
      ambiguous_singles = 0;
      generation = 0;
      offset_initial = TIME_BASE;
      for (int s = 0; s < 4; s++) begin
        evictions[s] = 0;
        window_unsure[s] = 0;
        evicted_in_use[s] = 0;
      end
      enable_cycle.push_back(0);
      enable_value.push_back(0);
      skip_first.push_back(0);
      skip_last.push_back(0);
      skip_value.push_back(0);
    endfunction

    function crystal_entry crystal(int sector, int index);
      return crystals[sector * 512 + index];
    endfunction

    function void set_crystal(int sector, int index, crystal_entry entry);
      crystals[sector * 512 + index] = entry;
    endfunction

    function kind_e classify(int energy);
      if (energy >= settings.energy_511_low && energy <= settings.energy_511_high) return KIND_511;
      if (energy >= settings.energy_prompt_low && energy <= settings.energy_prompt_high) return KIND_PROMPT;
      return KIND_NONE;
    endfunction

    function int energy_of(int sector, int index, int raw);
      crystal_entry entry;
      longint product;
      entry = crystal(sector, index);
      product = (longint'(raw) * longint'(entry.gain)) >>> 10;
      if (product > 4095) product = 4095;
      return int'(product);
    endfunction

    // front end and acceptance of one single, from its arrival cycle
    function void add_single(single_event s, bit lost);
      longint lateness;
      crystal_entry entry;
      entry = crystal(s.sector, s.crystal);
      s.x = entry.x;
      s.y = entry.y;
      s.z = entry.z;
      s.energy = energy_of(s.sector, s.crystal, s.raw_energy);
      s.kind = classify(s.energy);
      s.serial = serial_count[s.sector];
      serial_count[s.sector]++;
      s.epoch = sector_epoch[s.sector];
      s.expired = 0;
      lateness = s.lateness();
      if (lost) s.fate = FATE_LOST;
      else if (s.kind == KIND_NONE) s.fate = FATE_ENERGY;
      else if (lateness == LATE_LIMIT || lateness == -EARLY_LIMIT - 1) s.fate = FATE_AMBIGUOUS;
      else if (s.near_edge && (lateness == LATE_LIMIT - 1 || lateness == LATE_LIMIT + 1)) s.fate = FATE_AMBIGUOUS;
      else if (s.near_edge && (lateness == -EARLY_LIMIT || lateness == -EARLY_LIMIT - 2)) s.fate = FATE_AMBIGUOUS;
      else if (lateness > LATE_LIMIT) s.fate = FATE_LATE;
      else if (lateness < -EARLY_LIMIT) s.fate = FATE_EARLY;
      else s.fate = FATE_ACCEPTED;
      if (s.fate == FATE_AMBIGUOUS) ambiguous_singles++;
      singles.push_back(s);
      buckets[s.tick() * 4 + s.sector].push_back(s);
      if (s.kind == KIND_511 && s.fate == FATE_ACCEPTED) tick_has_511[s.tick() * 4 + s.sector] = 1;
    endfunction

    function bit sector_has_511(int sector, longint tick);
      return tick_has_511.exists(tick * 4 + sector);
    endfunction

    // a single that was planned but never reached the design whole
    function void mark_lost(single_event s);
      s.fate = FATE_LOST;
    endfunction

    function void add_framing(int sector);
      if (!framing[sector].exists(sector_epoch[sector])) framing[sector][sector_epoch[sector]] = 0;
      framing[sector][sector_epoch[sector]]++;
    endfunction

    // the sector went through its reset sequence, which clears its counters
    function void new_sector_epoch(int sector);
      sector_epoch[sector]++;
    endfunction

    function void set_histogram_enable(longint cycle, bit value);
      enable_cycle.push_back(cycle);
      enable_value.push_back(value);
    endfunction

    function bit histogram_enabled_at(longint cycle);
      bit value;
      value = 0;
      foreach (enable_cycle[i]) if (enable_cycle[i] <= cycle) value = enable_value[i];
      return value;
    endfunction

    function void set_skip_multiple(longint first_cycle, longint last_cycle, bit value);
      skip_first.push_back(first_cycle);
      skip_last.push_back(last_cycle);
      skip_value.push_back(value);
    endfunction

    // cycle in which a triple leaves the emission-time unit
    function longint histogram_cycle(triple_record t);
      return t.eval_cycle + t.queue_wait + TRIPLE_PATH;
    endfunction

    // 0: the triple makes its increment request, 1: it makes none, 2: either
    function int skip_state(triple_record t);
      int state;
      longint at;
      if (!t.multiple) return 0;
      if (t.skip_known) return t.skip_state;
      at = histogram_cycle(t);
      state = 0;
      foreach (skip_first[i]) begin
        if (skip_last[i] <= at) state = skip_value[i];
        else if (skip_first[i] <= at && state != skip_value[i]) state = 2;
      end
      return state;
    endfunction

    // core_time moved by a TIME_OFFSET write while the links were quiet
    function void time_jump(longint time_before, longint time_after);
      bit enabled;
      bit skipping;
      enabled = histogram_enabled_at(time_before);
      enable_cycle.delete();
      enable_value.delete();
      enable_cycle.push_back(0);
      enable_value.push_back(enabled);
      finalize(time_before);
      foreach (triples[i]) begin
        triples[i].skip_state = skip_state(triples[i]);
        triples[i].skip_known = 1;
      end
      skipping = skip_value[skip_value.size() - 1];
      skip_first.delete();
      skip_last.delete();
      skip_value.delete();
      skip_first.push_back(0);
      skip_last.push_back(0);
      skip_value.push_back(skipping);
      foreach (singles[i]) begin
        if (time_before - singles[i].tick() > EXPIRE_AGE + 2) singles[i].expired = 1;
      end
      if (time_after - 60 > next_tick) next_tick = time_after - 60;
      if (time_after < time_before) begin
        next_tick = time_after - 60;
        queue_cycle = time_after;
        queue_level = 0;
        by_release.delete();
        by_eval.delete();
        generation++;
        for (int s = 0; s < 4; s++) last_eval[s] = 0;
      end
    endfunction

    function void time_moved(longint first_cycle, longint last_cycle, longint offset_after);
      move_first.push_back(first_cycle);
      move_last.push_back(last_cycle);
      move_offset.push_back(offset_after);
    endfunction

    // First bench cycle from start on in which core_time can reach the
    // target (surely = 0) or surely has reached it (surely = 1).
    function longint first_reaching(longint start, longint target, bit surely);
      longint c;
      c = start;
      forever begin
        longint low;
        longint high;
        longint held_until;
        longint reach;
        longint earlier;
        low = offset_initial;
        high = offset_initial;
        held_until = longint'(1) <<< 60;
        earlier = offset_initial;
        foreach (move_first[i]) begin
          if (move_last[i] < c) begin
            low = move_offset[i];
            high = move_offset[i];
            earlier = move_offset[i];
          end else if (move_first[i] <= c) begin
            low = (earlier < move_offset[i]) ? earlier : move_offset[i];
            high = (earlier < move_offset[i]) ? move_offset[i] : earlier;
            held_until = move_last[i];
            break;
          end else begin
            held_until = move_first[i] - 1;
            break;
          end
        end
        reach = target - (surely ? low : high);
        if (reach < c) reach = c;
        if (reach <= held_until) return reach;
        c = held_until + 1;
      end
    endfunction

    function void start_time(longint now);
      next_tick = now - 60;
      queue_cycle = now;
    endfunction

    // anchors up to this tick get their triples
    function void finalize(longint now);
      longint limit;
      limit = now - 50;
      while (next_tick <= limit) begin
        for (int s = 0; s < 4; s++) evaluate_tick(s, next_tick);
        next_tick++;
      end
      run_queue(next_tick + EVAL_DELAY - 1);
    endfunction

    function void evaluate_tick(int sector, longint tick);
      single_event due[$];
      single_event bucket[$];
      single_event pick;
      int index;
      if (!buckets.exists(tick * 4 + sector)) return;
      bucket = buckets[tick * 4 + sector];
      foreach (bucket[i]) if (bucket[i].usable() && bucket[i].kind == KIND_511) due.push_back(bucket[i]);
      while (due.size() > 0) begin
        index = 0;
        for (int i = 1; i < due.size(); i++) if (key_less(due[i], due[index])) index = i;
        pick = due[index];
        due.delete(index);
        evaluate(pick);
      end
    endfunction

    // candidates in one sector within a window of a time
    function void gather(int sector, longint centre, int window, kind_e kind, ref single_event found[$]);
      longint tick;
      tick = centre >>> 10;
      for (longint t = tick - 5; t <= tick + 5; t++) begin
        if (buckets.exists(t * 4 + sector)) begin
          single_event bucket[$];
          bucket = buckets[t * 4 + sector];
          foreach (bucket[i]) begin
            single_event n;
            n = bucket[i];
            if (n.usable() && n.kind == kind) begin
              longint d;
              d = n.time_fine - centre;
              if (d <= window && -d <= window) found.push_back(n);
            end
          end
        end
      end
    endfunction

    function void evaluate(single_event anchor);
      single_event pair_candidates[$];
      single_event prompts[$];
      single_event own_candidates[$];
      single_event partner;
      single_event prompt;
      triple_record t;
      int opposite;
      longint eval_cycle;

      eval_cycle = anchor.tick() + EVAL_DELAY;
      if (last_eval[anchor.sector] + 1 > eval_cycle) eval_cycle = last_eval[anchor.sector] + 1;
      last_eval[anchor.sector] = eval_cycle;

      opposite = (anchor.sector + 2) % 4;
      gather(opposite, anchor.time_fine, settings.pair_window, KIND_511, pair_candidates);
      partner = null;
      foreach (pair_candidates[i]) begin
        if (key_less(pair_candidates[i], anchor)) begin
          if (partner == null || key_less(partner, pair_candidates[i])) partner = pair_candidates[i];
        end
      end
      if (partner == null) return;

      for (int s = 0; s < 4; s++) gather(s, anchor.time_fine, settings.prompt_window, KIND_PROMPT, prompts);
      if (prompts.size() == 0) return;
      prompt = prompts[0];
      foreach (prompts[i]) if (key_less(prompts[i], prompt)) prompt = prompts[i];

      gather(anchor.sector, partner.time_fine, settings.pair_window, KIND_511, own_candidates);

      t = new;
      t.anchor = anchor;
      t.partner = partner;
      t.prompt = prompt;
      t.pair_count = pair_candidates.size() > 2 ? 2 : pair_candidates.size();
      t.partner_count = own_candidates.size() > 2 ? 2 : own_candidates.size();
      t.prompt_count = prompts.size();
      t.multiple = pair_candidates.size() >= 2 || own_candidates.size() >= 2 || prompts.size() >= 2;
      emission(t, settings);
      t.latest_tick = anchor.tick();
      if (partner.tick() > t.latest_tick) t.latest_tick = partner.tick();
      if (prompt.tick() > t.latest_tick) t.latest_tick = prompt.tick();
      t.release_cycle = t.latest_tick + RELEASE_DELAY;
      t.eval_cycle = eval_cycle;
      t.generation = generation;
      t.histogram_on = histogram_enabled_at(eval_cycle + 20);
      t.in_histogram = t.in_range && t.histogram_on;
      triples.push_back(t);
      by_release[t.release_cycle].push_back(t);
      by_eval[eval_cycle].push_back(t);
      if (t.in_histogram) hist_pending.push_back(t);
    endfunction

    // emission queue, in sector order within a cycle, one triple out per cycle
    function void run_queue(longint limit);
      while (queue_cycle <= limit) begin
        if (by_eval.exists(queue_cycle)) begin
          triple_record arriving[$];
          arriving = by_eval[queue_cycle];
          for (int s = 0; s < 4; s++) begin
            foreach (arriving[i]) begin
              if (arriving[i].anchor.sector == s) begin
                triple_record t;
                t = arriving[i];
                t.queue_wait = queue_level;
                queue_level++;
                if (t.queue_wait + (t.eval_cycle - t.anchor.tick() - EVAL_DELAY) > BACKLOG_BUDGET
                    || t.queue_wait >= EMISSION_QUEUE) begin
                  t.over_budget = 1;
                  budget_notes++;
                end
              end
            end
          end
          by_eval.delete(queue_cycle);
        end
        if (queue_level > 0) queue_level--;
        queue_cycle++;
      end
    endfunction

    // core soft reset between two cycles; the end stays open until known
    function void core_reset_begin(longint cycle);
      reset_start.push_back(cycle);
      reset_end.push_back(longint'(1) <<< 60);
    endfunction

    function void core_reset_end(longint cycle);
      reset_end[reset_end.size() - 1] = cycle;
    endfunction

    function void limit_begin(longint cycle);
      limit_start.push_back(cycle);
      limit_end.push_back(longint'(1) <<< 60);
    endfunction

    function void limit_close(longint cycle);
      limit_end[limit_end.size() - 1] = cycle;
    endfunction

    function bit beyond_limit(triple_record t);
      foreach (limit_start[i]) if (overlaps(t, limit_start[i], limit_end[i])) return 1;
      return 0;
    endfunction

    function bit overlaps(triple_record t, longint start, longint finish);
      longint first;
      longint last;
      first = t.anchor.tick() + 50;
      last = t.release_cycle + 4;
      return !(last < start - 2 || first > finish + 2);
    endfunction

    // a triple that may or may not appear: in flight at a core reset or
    // beyond the stimulus budget
    function bit optional_triple(triple_record t);
      if (t.over_budget || beyond_limit(t)) return 1;
      foreach (reset_start[i]) if (overlaps(t, reset_start[i], reset_end[i])) return 1;
      return 0;
    endfunction

    // 0: counted before the last core reset, 1: after, 2: either
    function int core_epoch(triple_record t);
      int last;
      last = reset_start.size() - 1;
      if (last < 0) return 1;
      if (overlaps(t, reset_start[last], reset_end[last])) return 2;
      if (t.release_cycle + 4 < reset_start[last] - 2) return 0;
      return 1;
    endfunction

    // the triples of one release cycle, the one to be sent first
    function void release_group(longint cycle, ref triple_record group[$], output bit lenient);
      lenient = 0;
      group.delete();
      if (!by_release.exists(cycle)) return;
      group = by_release[cycle];
      for (int i = 1; i < group.size(); i++) begin
        for (int j = i; j > 0; j--) begin
          bit earlier;
          earlier = group[j].anchor.sector < group[j - 1].anchor.sector
                    || (group[j].anchor.sector == group[j - 1].anchor.sector && key_less(group[j].anchor, group[j - 1].anchor));
          if (earlier) begin
            triple_record swap;
            swap = group[j];
            group[j] = group[j - 1];
            group[j - 1] = swap;
          end
        end
      end
      foreach (group[i]) if (optional_triple(group[i])) lenient = 1;
    endfunction

    // expected top counters at a cycle after the triples have settled
    function top_counts counts(longint now);
      top_counts result;
      triple_record groups[longint][$];
      result = new;
      foreach (triples[i]) groups[triples[i].release_cycle * 64 + triples[i].generation].push_back(triples[i]);
      foreach (groups[key]) begin
        triple_record group[$];
        int certain;
        int maybe;
        certain = 0;
        maybe = 0;
        group = groups[key];
        foreach (group[i]) begin
          triple_record t;
          int epoch;
          bit pending;
          bit sure;
          t = group[i];
          epoch = core_epoch(t);
          pending = t.generation == generation && t.release_cycle + 4 >= now - 2;
          if (epoch == 0) continue;
          sure = epoch == 1 && !t.over_budget && !beyond_limit(t) && !pending;
          if (sure) certain++;
          else maybe++;
          result.multiple.add(sure, t.multiple);
          result.outside.add(sure, !t.in_range);
          if (t.over_budget || beyond_limit(t)) begin
            result.late.high += 1;
            result.queue_drop.high += 1;
            if (t.in_histogram && skip_state(t) != 1) result.hist_drop.high += 1;
          end
        end
        if (certain + maybe > 0) begin
          result.triples.high += 1;
          if (certain > 0) result.triples.low += 1;
          result.shared.high += certain + maybe - 1;
          if (certain > 0) result.shared.low += certain - 1;
        end
      end
      return result;
    endfunction

    // expected sector counters
    function void sector_counts(int sector, output longint accepted, output longint late, output longint early,
                                output longint evicted, output longint energy, output longint framing_errors);
      window_run(sector);
      evicted = evictions[sector];
      accepted = 0;
      late = 0;
      early = 0;
      energy = 0;
      foreach (singles[i]) begin
        if (singles[i].sector == sector && singles[i].epoch == sector_epoch[sector]) begin
          case (singles[i].fate)
            FATE_ACCEPTED: accepted++;
            FATE_LATE: late++;
            FATE_EARLY: early++;
            FATE_ENERGY: energy++;
            default: ;
          endcase
        end
      end
      framing_errors = framing[sector].exists(sector_epoch[sector]) ? framing[sector][sector_epoch[sector]] : 0;
    endfunction

    // The window of one sector in bench cycles. A single enters between the
    // front end's shortest and longest latency after its arrival, and an
    // entry is cleared in the first cycle in which core_time - tick exceeds
    // EXPIRE_AGE. A single that finds WINDOW_DEPTH live entries pushes out
    // the oldest of them all by key, itself included, and counts an
    // eviction. Each sector reset empties the window. Counts the evictions
    // of the current epoch, the insertions that a cycle either way would
    // decide, and the singles pushed out that a triple could have used.
    function void window_run(int sector);
      single_event members[$];
      single_event live[$];
      int epoch;
      evictions[sector] = 0;
      window_unsure[sector] = 0;
      evicted_in_use[sector] = 0;
      foreach (singles[i]) begin
        if (singles[i].sector == sector && singles[i].fate == FATE_ACCEPTED) begin
          singles[i].evicted = 0;
          members.push_back(singles[i]);
        end
      end
      members.sort(m) with (m.arrival_cycle);
      epoch = -1;
      foreach (members[m]) begin
        single_event x;
        single_event kept[$];
        single_event pick;
        longint enter_first;
        longint enter_last;
        int sure;
        int unsure;
        x = members[m];
        if (x.epoch != epoch) begin
          live.delete();
          epoch = x.epoch;
        end
        enter_first = x.arrival_cycle + FRONT_END_MIN_LATENCY;
        enter_last = x.arrival_cycle + FRONT_END_MAX_LATENCY;
        x.clear_first = first_reaching(enter_first, x.tick() + EXPIRE_AGE + 1, 0);
        x.clear_last = first_reaching(enter_first, x.tick() + EXPIRE_AGE + 1, 1);

        // a cycle in hand on either side of the clearing
        sure = 0;
        unsure = 0;
        foreach (live[i]) begin
          if (live[i].clear_last + 1 < enter_first) continue;
          kept.push_back(live[i]);
          if (live[i].clear_first > enter_last + 1) sure++;
          else unsure++;
        end
        live = kept;

        if (sure >= WINDOW_DEPTH) begin
          pick = x;
          foreach (live[i]) if (live[i].clear_first > enter_last + 1 && key_less(live[i], pick)) pick = live[i];
          foreach (live[i]) if (live[i].clear_first <= enter_last + 1 && key_less(live[i], pick)) window_unsure[sector]++;
          pick.evicted = 1;
          if (x.epoch == sector_epoch[sector]) evictions[sector]++;
          if (pick != x) begin
            kept.delete();
            foreach (live[i]) if (live[i] != pick) kept.push_back(live[i]);
            live = kept;
            live.push_back(x);
          end
        end else begin
          if (sure + unsure >= WINDOW_DEPTH) window_unsure[sector]++;
          live.push_back(x);
        end
      end

      // The model matches without regard to evictions, so a single pushed
      // out must lie clear of every 511 keV single of its time. Ticks repeat
      // after core_time moves back, so only singles that arrived within a
      // few hundred cycles of it count.
      foreach (members[m]) begin
        if (members[m].evicted) begin
          bit near;
          near = members[m].kind == KIND_511;
          for (int s = 0; s < 4; s++) begin
            for (longint t = members[m].tick() - 5; t <= members[m].tick() + 5; t++) begin
              if (buckets.exists(t * 4 + s)) begin
                single_event bucket[$];
                bucket = buckets[t * 4 + s];
                foreach (bucket[i]) begin
                  longint apart;
                  apart = bucket[i].arrival_cycle - members[m].arrival_cycle;
                  if (bucket[i].kind == KIND_511 && bucket[i].fate == FATE_ACCEPTED && apart < 300 && -apart < 300)
                    near = 1;
                end
              end
            end
          end
          if (near) evicted_in_use[sector]++;
        end
      end
    endfunction

    // histogram

    function void histogram_cleared();
      hist_known = 1;
      hist_base.delete();
      hist_pending.delete();
    endfunction

    function void histogram_preset(int word, bit [63:0] value);
      triple_record kept[$];
      foreach (hist_pending[i]) if (hist_pending[i].histogram_bin() / 4 != word) kept.push_back(hist_pending[i]);
      hist_pending = kept;
      hist_base[word] = value;
    endfunction

    // expected lanes of every word, as lowest and highest values
    function void histogram_expected(ref bit [63:0] low[HIST_WORDS], ref bit [63:0] high[HIST_WORDS]);
      int count_low[int];
      int count_high[int];
      foreach (hist_pending[i]) begin
        int b;
        int skip;
        skip = skip_state(hist_pending[i]);
        if (skip == 1) continue;
        b = hist_pending[i].histogram_bin();
        if (!count_low.exists(b)) begin
          count_low[b] = 0;
          count_high[b] = 0;
        end
        count_high[b]++;
        if (!optional_triple(hist_pending[i]) && skip == 0) count_low[b]++;
      end
      for (int w = 0; w < HIST_WORDS; w++) begin
        bit [63:0] base;
        base = hist_base.exists(w) ? hist_base[w] : 64'd0;
        for (int lane = 0; lane < 4; lane++) begin
          longint value_low;
          longint value_high;
          int b;
          b = w * 4 + lane;
          value_low = base[16 * lane +: 16];
          value_high = value_low;
          if (count_low.exists(b)) begin
            value_low += count_low[b];
            value_high += count_high[b];
          end
          if (value_low > 65535) value_low = 65535;
          if (value_high > 65535) value_high = 65535;
          low[w][16 * lane +: 16] = value_low[15:0];
          high[w][16 * lane +: 16] = value_high[15:0];
        end
      end
    endfunction

    function int histogram_total();
      return hist_pending.size();
    endfunction

    // labelled triples, for the directed cases
    function int count_labelled(int label, ref triple_record found[$]);
      found.delete();
      foreach (triples[i]) if (triples[i].anchor.label == label) found.push_back(triples[i]);
      return found.size();
    endfunction
  endclass

endpackage
