// Stimulus, monitors and runs of the coincidence processor's testbench
package cp_bench_pkg;
  timeunit 1ps;
  timeprecision 1ps;

  import cp_model_pkg::*;

  localparam longint CCLK_PS = 10000;
  localparam int MAX_ERRORS = 12;

  // top registers
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_TIME_OFFSET = 12'h00C;
  localparam logic [11:0] REG_LIFETIME_ORIGIN = 12'h010;
  localparam logic [11:0] REG_BIN_SHIFT = 12'h014;
  localparam logic [11:0] REG_GRID_ORIGIN = 12'h018;
  localparam logic [11:0] REG_VOXEL_SHIFT = 12'h01C;
  localparam logic [11:0] REG_DRAIN = 12'h020;
  localparam logic [11:0] REG_HIST_ADDR = 12'h024;
  localparam logic [11:0] REG_HIST_DATA_LO = 12'h028;
  localparam logic [11:0] REG_HIST_DATA_HI = 12'h02C;
  localparam logic [11:0] REG_HIST_PRESET = 12'h030;
  localparam logic [11:0] REG_COUNT_TRIPLES = 12'h040;
  localparam logic [11:0] REG_COUNT_SHARED = 12'h044;
  localparam logic [11:0] REG_COUNT_LATE = 12'h048;
  localparam logic [11:0] REG_COUNT_QUEUE_DROP = 12'h04C;
  localparam logic [11:0] REG_COUNT_HIST_DROP = 12'h050;
  localparam logic [11:0] REG_COUNT_OUTSIDE = 12'h054;
  localparam logic [11:0] REG_COUNT_MULTIPLE = 12'h058;

  // sector register offsets
  localparam int SECTOR_ENERGY_511 = 'h00;
  localparam int SECTOR_ENERGY_PROMPT = 'h04;
  localparam int SECTOR_PAIR_WINDOW = 'h08;
  localparam int SECTOR_PROMPT_WINDOW = 'h0C;
  localparam int SECTOR_CONTROL = 'h10;
  localparam int SECTOR_STATUS = 'h14;
  localparam int SECTOR_COUNT_ACCEPTED = 'h20;
  localparam int SECTOR_COUNT_LATE = 'h24;
  localparam int SECTOR_COUNT_EARLY = 'h28;
  localparam int SECTOR_COUNT_EVICTED = 'h2C;
  localparam int SECTOR_COUNT_ENERGY = 'h30;
  localparam int SECTOR_COUNT_FIFO_FULL = 'h34;
  localparam int SECTOR_COUNT_FRAMING = 'h38;
  localparam int SECTOR_CRYSTAL_ADDR = 'h40;
  localparam int SECTOR_CRYSTAL_DATA_LO = 'h44;
  localparam int SECTOR_CRYSTAL_DATA_HI = 'h48;
  localparam int SECTOR_CRYSTAL_COMMAND = 'h4C;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  // special crystals, at one position in every sector
  localparam int CRYSTAL_ANCHOR = 500;
  localparam int CRYSTAL_PARTNER = 501;
  localparam int CRYSTAL_PROMPT = 502;
  localparam int CRYSTAL_PROMPT_FAR = 503;
  localparam int CRYSTAL_SPARE = 510;

  // Sector reset sequence, from the cause: drain of EXPIRE_AGE + 16 cycles,
  // hold of 16 cycles after a soft reset, release within 10 + 6 + 6 cycles.
  // Polling STATUS over AXI adds up to about 16 cycles.
  localparam int REJOIN_SPEC_CYCLES = 106 + 10 + 6 + 6;
  localparam int REJOIN_REQUIRED_CYCLES = 2000;
  localparam int POLL_SLACK_CYCLES = 24;

  // High while a run holds the block idle. The SRAM use checks of the
  // four-state runs (sram_use_checker.sv) read it.
  bit block_idle;

  class coincidence_bench;
    virtual cp_bench_if vif;

    // run state
    string test_name;
    int seed;
    int errors;
    string first_error;
    bit finished;
    random_source rng;
    coincidence_model model;
    bit model_ready;
    longint watchdog_cycles;

    // cclk edges and core time
    longint edge_number;
    longint release_edge;
    longint cycle;
    longint time_r2;
    longint offset_unwrapped;
    logic [19:0] time_offset_register;
    bit phase_now;
    bit phase_prev;
    int phase_toggles;
    int reset_cycles;
    bit monitors_on;

    // core time of the cycle in which axi_bvalid last rose
    longint bvalid_rise;
    bit bvalid_high;

    // links
    longint sclk_period [4];
    longint segment_first_edge [4][$];
    longint segment_first_time [4][$];
    longint segment_last_edge [4][$];
    longint link_edge [4];
    logic [16:0] word_plan [4][longint];
    bit up_plan [4][longint];
    bit up_level [4];
    longint next_free [4];
    longint last_word_edge [4];
    single_event planned [4][$];
    longint up_rise_edge [4];
    longint unsigned junk_state [4];
    int regular_crystals [4][$];

    // traffic
    single_event pending_singles [4][$];
    bit planner_on;
    longint planned_until;
    bit link_active [4];
    int event_per_mille;
    int share_511_per_mille;
    int reject_per_mille;
    int far_late_per_mille;
    int gap_per_mille;

    // throughput measurement
    bit measure_on;
    longint measure_first_time [4];
    longint measure_last_time [4];

    // triples seen, by core time
    bit [63:0] observed [longint];
    int triples_checked;

    // drain
    bit drain_expected;
    int drain_ready_per_mille;
    logic [63:0] drain_words [$];
    bit drain_waiting;
    logic [63:0] drain_waiting_data;
    longint unsigned ready_state;

    // pins that the top module applies 1.5 ns after each cclk edge
    logic reset_level;
    logic drain_ready;
    logic [11:0] axi_awaddr;
    logic axi_awvalid;
    logic [31:0] axi_wdata;
    logic [3:0] axi_wstrb;
    logic axi_wvalid;
    logic axi_bready;
    logic [11:0] axi_araddr;
    logic axi_arvalid;
    logic axi_rready;

    // AXI master
    semaphore axi_lock;
    logic sampled_awready;
    logic sampled_wready;
    logic sampled_bvalid;
    logic [1:0] sampled_bresp;
    logic sampled_arready;
    logic sampled_rvalid;
    logic [1:0] sampled_rresp;
    logic [31:0] sampled_rdata;

    // directed cases
    single_event case_singles [$];
    int case_lateness [$];
    int case_lateness_max [$];

    ////////////////////////////////////////////////////////////////////////
    // reporting

    function void fail(string message);
      errors++;
      if (errors == 1) first_error = message;
      if (errors <= 40) $display("ERROR [%0t ps, cycle %0d] %s", $time, cycle, message);
    endfunction

    function void note(string message);
      $display("[cycle %0d] %s", cycle, message);
    endfunction

    task finish_run();
      if (finished) return;
      finished = 1;
      if (model != null) begin
        if (model.ambiguous_singles > 0)
          fail($sformatf("stimulus sent %0d singles on an ambiguous lateness", model.ambiguous_singles));
        if (model.budget_notes > 0)
          note($sformatf("%0d triples were beyond the backlog budget and checked as optional", model.budget_notes));
      end
      $display("FIGURE cycles %0d", cycle);
      $display("%0d triples checked on triple_data", triples_checked);
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in run %s, first: %s", errors, test_name, first_error);
        $error("BENCH FAIL");
      end
      $finish;
    endtask

    task watch();
      forever begin
        @(negedge vif.cclk);
        if (errors >= MAX_ERRORS && !finished) finish_run();
        if (release_edge >= 0 && cycle > watchdog_cycles && !finished) begin
          fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
          finish_run();
        end
      end
    endtask

    ////////////////////////////////////////////////////////////////////////
    // cclk, reset and core time

    function longint ct_now();
      return cycle + offset_unwrapped + TIME_BASE;
    endfunction

    function longint cycle_at(longint at_time);
      longint delta;
      longint whole;
      delta = at_time - time_r2;
      if (delta >= 0) whole = delta / CCLK_PS;
      else whole = -((-delta + CCLK_PS - 1) / CCLK_PS);
      return whole + offset_unwrapped + TIME_BASE;
    endfunction

    function bit near_cclk_edge(longint at_time);
      longint remainder;
      remainder = (at_time - time_r2) % CCLK_PS;
      if (remainder < 0) remainder += CCLK_PS;
      return remainder < 1000 || remainder > CCLK_PS - 1000;
    endfunction

    task count_edges();
      forever begin
        @(posedge vif.cclk);
        edge_number = edge_number + 1;
        phase_prev = phase_now;
        if (release_edge >= 0) cycle = edge_number - release_edge - 3;
      end
    endtask

    // rst_n falls 1.5 ns after the next cclk edge, asynchronously to the design
    task assert_reset();
      reset_level = 1'b0;
      wait (vif.rst_n === 1'b0);
      release_edge = -1;
      cycle = -100;
      model_ready = 0;
      phase_toggles = 0;
    endtask

    // The chip releases rst_n just after a cclk edge; core_time then equals
    // TIME_OFFSET in the cycle that starts three edges later.
    task release_reset();
      @(posedge vif.cclk);
      #1000;
      release_edge = edge_number;
      time_r2 = $time - 1000 + 3 * CCLK_PS;
      offset_unwrapped = 0;
      time_offset_register = '0;
      reset_level = 1'b1;
    endtask

    task wait_cycles(int count);
      repeat (count) @(negedge vif.cclk);
    endtask

    // No link word, AXI access, drain, preset or increment for the whole
    // stretch, so every SRAM must stay disabled and the bank clock stopped.
    task idle_stretch(int cycles);
      wait_cycles(40);
      block_idle = 1;
      wait_cycles(cycles);
      block_idle = 0;
      note($sformatf("block idle for %0d cycles", cycles));
    endtask

    task wait_until_ct(longint target);
      while (ct_now() < target) @(negedge vif.cclk);
    endtask

    ////////////////////////////////////////////////////////////////////////
    // links

    function longint edge_time(int k, longint n);
      for (int i = segment_first_edge[k].size() - 1; i >= 0; i--) begin
        if (n >= segment_first_edge[k][i]) begin
          if (segment_last_edge[k][i] >= 0 && n > segment_last_edge[k][i]) return -1;
          return segment_first_time[k][i] + (n - segment_first_edge[k][i]) * sclk_period[k];
        end
      end
      return -1;
    endfunction

    function logic [15:0] junk_word(int k);
      junk_state[k] = junk_state[k] ^ (junk_state[k] << 13);
      junk_state[k] = junk_state[k] ^ (junk_state[k] >> 7);
      junk_state[k] = junk_state[k] ^ (junk_state[k] << 17);
      return junk_state[k][15:0];
    endfunction

    // The top module runs each link's clock from next_edge_time and takes
    // the link's pins for the next edge from link_word, 1 ns after an edge.
    function longint next_edge_time(int k);
      return edge_time(k, link_edge[k] + 1);
    endfunction

    function void link_rose(int k);
      link_edge[k]++;
    endfunction

    function logic [17:0] link_word(int k);
      longint n;
      logic valid;
      logic [15:0] data;
      n = link_edge[k] + 1;
      if (word_plan[k].exists(n)) begin
        valid = word_plan[k][n][16];
        data = word_plan[k][n][15:0];
        word_plan[k].delete(n);
      end else begin
        valid = 1'b0;
        data = junk_word(k);
      end
      if (up_plan[k].exists(n)) begin
        up_level[k] = up_plan[k][n];
        up_plan[k].delete(n);
      end
      while (planned[k].size() > 0 && planned[k][0].last_edge < n - 1) void'(planned[k].pop_front());
      return {up_level[k], valid, data};
    endfunction

    function void start_timelines();
      int slow_first;
      slow_first = rng.range(0, 1);
      for (int k = 0; k < 4; k++) begin
        sclk_period[k] = ((k + slow_first) % 2 == 0) ? 9999 : 10001;
        segment_first_edge[k].delete();
        segment_first_time[k].delete();
        segment_last_edge[k].delete();
        segment_first_edge[k].push_back(1);
        segment_first_time[k].push_back(20000 + rng.range(0, 9999));
        segment_last_edge[k].push_back(-1);
        link_edge[k] = 0;
        up_level[k] = 1;
        next_free[k] = 0;
        last_word_edge[k] = 0;
        up_rise_edge[k] = 0;
        junk_state[k] = 64'h1234_5678_9ABC_DEF1 + k;
      end
    endfunction

    // words of a single, from its corrected time and the crystal's offset
    function void single_words(single_event s, output logic [15:0] words [4]);
      crystal_entry entry;
      longint raw_time;
      logic [19:0] tick;
      logic [9:0] fine;
      entry = model.crystal(s.sector, s.crystal);
      raw_time = (s.time_fine - entry.offset) & TIME_MASK;
      tick = raw_time[29:10];
      fine = raw_time[9:0];
      words[0] = {1'b1, 6'(rng.range(0, 63)), 9'(s.crystal)};
      words[1] = {1'b0, tick[19:5]};
      words[2] = {1'b0, tick[4:0], fine};
      words[3] = {1'b0, 3'(rng.range(0, 7)), 12'(s.raw_energy)};
    endfunction

    function void delete_words_from(int k, longint first);
      logic [16:0] plan [longint];
      plan = word_plan[k];
      foreach (plan[n]) if (n >= first) word_plan[k].delete(n);
      if (last_word_edge[k] >= first) last_word_edge[k] = first - 1;
    endfunction

    function void put_word(int k, longint n, logic valid, logic [15:0] word);
      word_plan[k][n] = {valid, word};
      if (n > last_word_edge[k]) last_word_edge[k] = n;
    endfunction

    // commits a single on its link; its arrival is the edge of its last word
    function void commit_single(single_event s, longint edges [4], bit lost);
      logic [15:0] words [4];
      longint arrival_time;
      int k;
      k = s.sector;
      arrival_time = edge_time(k, edges[3]);
      s.arrival = cycle_at(arrival_time);
      s.arrival_cycle = s.arrival - offset_unwrapped - TIME_BASE;
      s.near_edge = near_cclk_edge(arrival_time);
      s.first_edge = edges[0];
      s.last_edge = edges[3];
      single_words(s, words);
      for (int i = 0; i < 4; i++) put_word(k, edges[i], 1'b1, words[i]);
      model.add_single(s, lost);
      planned[k].push_back(s);
      if (edges[3] + 1 > next_free[k]) next_free[k] = edges[3] + 1;
      if (measure_on) begin
        longint first_time;
        first_time = edge_time(k, edges[0]) - sclk_period[k];
        if (measure_first_time[k] < 0) measure_first_time[k] = first_time;
        measure_last_time[k] = arrival_time;
      end
    endfunction

    function void commit_frame(single_event s, longint first, bit lost);
      longint edges [4];
      for (int i = 0; i < 4; i++) edges[i] = first + i;
      commit_single(s, edges, lost);
    endfunction

    ////////////////////////////////////////////////////////////////////////
    // singles

    // raw energy that gives the wanted class through the crystal's gain
    function int raw_for(kind_e kind, int sector, int crystal);
      model_settings st;
      crystal_entry entry;
      st = model.settings;
      entry = model.crystal(sector, crystal);
      for (int attempt = 0; attempt < 40; attempt++) begin
        int target;
        int raw;
        case (kind)
          KIND_511: target = rng.range(st.energy_511_low + 3, st.energy_511_high - 3);
          KIND_PROMPT: target = rng.range(st.energy_prompt_low + 3, st.energy_prompt_high - 3);
          default: begin
            case (rng.range(0, 2))
              0: target = rng.range(20, st.energy_511_low - 3);
              1: target = rng.range(st.energy_511_high + 3, st.energy_prompt_low - 3);
              default: target = rng.range(st.energy_prompt_high + 3, 4000);
            endcase
          end
        endcase
        raw = (target * 1024 + entry.gain - 1) / entry.gain;
        if (raw > 4095) raw = 4095;
        if (model.classify(model.energy_of(sector, crystal, raw)) == kind) return raw;
      end
      fail($sformatf("stimulus: no raw energy gives class %s on crystal %0d of sector %0d", kind.name(), crystal, sector));
      return 0;
    endfunction

    function single_event new_single(int sector, int crystal, longint time_fine, kind_e kind, int label);
      single_event s;
      s = new;
      s.sector = sector;
      s.crystal = crystal;
      s.time_fine = time_fine;
      s.raw_energy = raw_for(kind, sector, crystal);
      s.label = label;
      s.lateness_min = 1;
      return s;
    endfunction

    function int random_crystal(int sector);
      return regular_crystals[sector][rng.range(0, regular_crystals[sector].size() - 1)];
    endfunction

    function int profile_lateness();
      if (rng.chance(far_late_per_mille)) return rng.range(13, 38);
      return rng.range(2, 12);
    endfunction

    // A random single for a frame. At most one accepted 511 keV single per
    // tick and sector, so that the evaluation backlog stays small.
    function single_event random_single(int k, longint arrival, int lateness_low, int lateness_high);
      single_event s;
      kind_e kind;
      int lateness;
      int draw;
      draw = rng.range(0, 999);
      if (draw < reject_per_mille) kind = KIND_NONE;
      else if (draw < reject_per_mille + share_511_per_mille) kind = KIND_511;
      else kind = KIND_PROMPT;
      lateness = (lateness_low < 0) ? profile_lateness() : rng.range(lateness_low, lateness_high);
      if (kind == KIND_511) begin
        for (int attempt = 0; attempt < 6 && model.sector_has_511(k, arrival - lateness); attempt++)
          lateness = (lateness_low < 0) ? profile_lateness() : rng.range(lateness_low, lateness_high);
        if (model.sector_has_511(k, arrival - lateness)) kind = KIND_PROMPT;
      end
      s = new_single(k, random_crystal(k), (arrival - lateness) * 1024 + rng.range(0, 1023), kind, 0);
      return s;
    endfunction

    function longint frame_start(int k);
      longint first;
      first = next_free[k];
      if (first < link_edge[k] + 3) first = link_edge[k] + 3;
      return first;
    endfunction

    // random singles on one link, for frames that arrive in [from, last_cycle)
    function void fill_link(int k, longint from, longint last_cycle, int lateness_low, int lateness_high, bit lost);
      forever begin
        longint first;
        longint arrival_time;
        longint arrival;
        first = frame_start(k);
        arrival_time = edge_time(k, first + 3);
        if (arrival_time < 0) break;
        arrival = cycle_at(arrival_time);
        if (arrival >= last_cycle) break;
        if (arrival < from) begin
          next_free[k] = first + 1;
          continue;
        end
        commit_frame(random_single(k, arrival, lateness_low, lateness_high), first, lost);
      end
    endfunction

    function void insert_pending(int k, single_event s);
      int place;
      place = pending_singles[k].size();
      while (place > 0 && pending_singles[k][place - 1].tick() + pending_singles[k][place - 1].lateness_min
                          > s.tick() + s.lateness_min) place--;
      pending_singles[k].insert(place, s);
    endfunction

    function int window_offset(int window, bit boundary);
      if (boundary) begin
        case (rng.range(0, 3))
          0: return window;
          1: return -window;
          2: return window + 1;
          default: return -window - 1;
        endcase
      end
      return rng.range(-window, window);
    endfunction

    // mostly the time of flight of a source inside the field of view,
    // sometimes anywhere in the window or on its edge
    function int pair_offset(int window);
      if (rng.chance(100)) return window_offset(window, 1);
      if (rng.chance(250)) return rng.range(-window, window);
      return rng.range(-window / 4, window / 4);
    endfunction

    function int event_lateness();
      if (rng.chance(200)) return rng.range(15, 30);
      return rng.range(1, 14);
    endfunction

    // a coincidence of the workload: an opposite pair and prompts, sometimes
    // with more prompts, in one partition or several, or a second pair candidate
    function void make_event(longint tick);
      single_event made [$];
      int anchor_sector;
      int opposite;
      int prompt_sector;
      longint centre;
      model_settings st;
      st = model.settings;
      anchor_sector = rng.range(0, 3);
      opposite = (anchor_sector + 2) % 4;
      if (!link_active[anchor_sector] || !link_active[opposite]) return;
      centre = tick * 1024 + rng.range(0, 1023);
      made.push_back(new_single(anchor_sector, random_crystal(anchor_sector), centre, KIND_511, 0));
      made.push_back(new_single(opposite, random_crystal(opposite), centre + pair_offset(st.pair_window), KIND_511, 0));
      if (rng.chance(900)) begin
        prompt_sector = rng.range(0, 3);
        if (link_active[prompt_sector])
          made.push_back(new_single(prompt_sector, random_crystal(prompt_sector),
                                    centre + window_offset(st.prompt_window, rng.chance(100)), KIND_PROMPT, 0));
      end
      if (rng.chance(150)) begin
        prompt_sector = rng.range(0, 3);
        if (link_active[prompt_sector])
          made.push_back(new_single(prompt_sector, random_crystal(prompt_sector),
                                    centre + rng.range(-st.prompt_window, st.prompt_window), KIND_PROMPT, 0));
      end
      if (rng.chance(250)) begin
        prompt_sector = rng.range(0, 3);
        if (link_active[prompt_sector]) begin
          repeat (rng.range(2, 3))
            made.push_back(new_single(prompt_sector, random_crystal(prompt_sector),
                                      centre + rng.range(-st.prompt_window, st.prompt_window), KIND_PROMPT, 0));
        end
      end
      if (rng.chance(80))
        made.push_back(new_single(opposite, random_crystal(opposite), centre + rng.range(-st.pair_window, st.pair_window),
                                  KIND_511, 0));
      foreach (made[i]) begin
        made[i].lateness_min = event_lateness();
        insert_pending(made[i].sector, made[i]);
      end
    endfunction

    // back-to-back frames on one link, taking event singles as their time comes
    function void fill_frames(int k, longint last_cycle);
      forever begin
        longint first;
        longint arrival_time;
        longint arrival;
        bit placed;
        first = frame_start(k);
        arrival_time = edge_time(k, first + 3);
        if (arrival_time < 0) break;
        arrival = cycle_at(arrival_time);
        if (arrival >= last_cycle) break;
        placed = 0;
        while (!placed && pending_singles[k].size() > 0
               && pending_singles[k][0].tick() + pending_singles[k][0].lateness_min <= arrival) begin
          single_event s;
          s = pending_singles[k].pop_front();
          if (arrival - s.tick() <= 38) begin
            commit_frame(s, first, 0);
            placed = 1;
          end
        end
        if (!placed) commit_frame(random_single(k, arrival, -1, -1), first, 0);
        if (gap_per_mille > 0 && rng.chance(gap_per_mille)) next_free[k] = next_free[k] + rng.range(1, 6);
      end
    endfunction

    function void plan_chunk(longint chunk_start, longint chunk_end);
      for (int k = 0; k < 4; k++) pending_singles[k].delete();
      for (longint tick = chunk_start - 24; tick < chunk_end - 36; tick++)
        if (rng.chance(event_per_mille)) make_event(tick);
      for (int k = 0; k < 4; k++) if (link_active[k]) fill_frames(k, chunk_end);
    endfunction

    task planner();
      forever begin
        @(negedge vif.cclk);
        if (planner_on && model_ready && cycle >= 0) begin
          while (planned_until < ct_now() + 400) begin
            plan_chunk(planned_until, planned_until + 200);
            planned_until += 200;
          end
        end
      end
    endtask

    task start_traffic();
      for (int k = 0; k < 4; k++) link_active[k] = 1;
      planned_until = ct_now() + 20;
      planner_on = 1;
    endtask

    task wait_link_idle(int k);
      while (link_edge[k] <= last_word_edge[k] + 1) @(negedge vif.cclk);
    endtask

    // stop planning and wait until every triple has been sent
    task stop_traffic();
      planner_on = 0;
      for (int k = 0; k < 4; k++) link_active[k] = 0;
      for (int k = 0; k < 4; k++) wait_link_idle(k);
      wait_cycles(RELEASE_DELAY + 60);
    endtask

    // link_up falls at an edge and the clock stops 8 edges later. It
    // restarts with a new phase, and link_up rises after 64 stable cycles.
    function void plan_link_stop(int k, longint drop_edge, longint stopped_ps);
      longint keep_until;
      longint stop_time;
      longint restart_time;
      up_plan[k][drop_edge] = 0;
      model.new_sector_epoch(k);
      keep_until = drop_edge + 8;
      delete_words_from(k, keep_until + 1);
      stop_time = edge_time(k, keep_until);
      restart_time = stop_time + stopped_ps + rng.range(0, 9999);
      segment_last_edge[k][segment_last_edge[k].size() - 1] = keep_until;
      segment_first_edge[k].push_back(keep_until + 1);
      segment_first_time[k].push_back(restart_time);
      segment_last_edge[k].push_back(-1);
      up_rise_edge[k] = keep_until + 1 + 64;
      up_plan[k][up_rise_edge[k]] = 1;
      next_free[k] = up_rise_edge[k] + 1;
    endfunction

    // Drops link_up at one word of a single and, with stop_clock, stops the
    // clock 8 edges later; it restarts with a new phase and link_up rises
    // after 64 stable cycles. The link is idle for 16 edges before the cut
    // single, because a single that completes while the front end's pipeline
    // is still busy when link_up falls may be lost or kept.
    task drop_link(int k, int word_index, longint stopped_ps, bit stop_clock);
      single_event queued [$];
      single_event victim;
      longint drop_edge;
      link_active[k] = 0;
      victim = null;
      queued = planned[k];
      foreach (queued[i]) if (victim == null && queued[i].first_edge >= link_edge[k] + 24) victim = queued[i];
      if (victim == null) begin
        longint first;
        first = frame_start(k) + 24;
        next_free[k] = first;
        commit_frame(random_single(k, cycle_at(edge_time(k, first + 3)), 2, 30), first, 0);
        victim = planned[k][planned[k].size() - 1];
      end
      drop_edge = victim.first_edge + word_index;
      queued = planned[k];
      foreach (queued[i]) begin
        if (queued[i].last_edge < victim.first_edge && queued[i].last_edge >= drop_edge - 16) begin
          for (longint n = queued[i].first_edge; n <= queued[i].last_edge; n++) word_plan[k].delete(n);
          model.mark_lost(queued[i]);
        end
        if (queued[i].last_edge >= drop_edge) model.mark_lost(queued[i]);
      end
      if (stop_clock) begin
        plan_link_stop(k, drop_edge, stopped_ps);
      end else begin
        up_plan[k][drop_edge] = 0;
        model.new_sector_epoch(k);
        up_rise_edge[k] = drop_edge + stopped_ps / sclk_period[k];
        up_plan[k][up_rise_edge[k]] = 1;
        next_free[k] = up_rise_edge[k] + 1;
      end
      note($sformatf("link %0d: link_up falls at word %0d of a single, rises at edge %0d%s", k, word_index,
                     up_rise_edge[k], stop_clock ? ", clock stopped" : ""));
    endtask

    // singles that complete while link_up is low, with the clock running
    function void fill_link_while_down(int k, longint last_edge);
      forever begin
        longint first;
        first = frame_start(k);
        if (first + 3 > last_edge) break;
        commit_frame(random_single(k, cycle_at(edge_time(k, first + 3)), 2, 30), first, 1);
      end
    endfunction

    ////////////////////////////////////////////////////////////////////////
    // directed cases

    function void case_clear();
      case_singles.delete();
      case_lateness.delete();
      case_lateness_max.delete();
    endfunction

    // a single at a time relative to the case's base tick
    function single_event case_add(int sector, int crystal, longint relative_fine, kind_e kind, int lateness,
                                   int label, int lateness_max = -1000);
      single_event s;
      s = new_single(sector, crystal, relative_fine, kind, label);
      case_singles.push_back(s);
      case_lateness.push_back(lateness);
      case_lateness_max.push_back(lateness_max);
      return s;
    endfunction

    // Prompts three ticks before and two ticks after a case's time, out of
    // every window of it, so that the case's entries sit at other positions.
    function void case_fillers(int sector, longint centre, int earlier_count, int later_count);
      for (int i = 0; i < earlier_count; i++)
        void'(case_add(sector, CRYSTAL_PROMPT_FAR, centre - 3 * 1024 - 90 * i, KIND_PROMPT, 1, 0, 38));
      for (int i = 0; i < later_count; i++)
        void'(case_add(sector, CRYSTAL_PROMPT_FAR, centre + 2 * 1024 + 90 * i, KIND_PROMPT, 1, 0, 38));
    endfunction

    // Finds four free edges on its link for every single of the case: first
    // the singles of exact lateness, then those with a range, each kind in
    // order of arrival. Commits, in edge order per link, only when all fit.
    function bit place_case(longint base, bit commit);
      bit used [4][longint];
      longint first_free [4];
      longint chosen [$];
      int order [$];
      for (int k = 0; k < 4; k++) first_free[k] = frame_start(k);
      foreach (case_singles[i]) order.push_back(i);
      for (int i = 1; i < order.size(); i++) begin
        for (int j = i; j > 0; j--) begin
          bit flexible_here;
          bit flexible_before;
          longint here;
          longint earlier_time;
          flexible_here = case_lateness_max[order[j]] != -1000;
          flexible_before = case_lateness_max[order[j - 1]] != -1000;
          here = (case_singles[order[j]].time_fine >>> 10) + case_lateness[order[j]];
          earlier_time = (case_singles[order[j - 1]].time_fine >>> 10) + case_lateness[order[j - 1]];
          if (flexible_here < flexible_before || (flexible_here == flexible_before && here < earlier_time)) begin
            int swap;
            swap = order[j];
            order[j] = order[j - 1];
            order[j - 1] = swap;
          end
        end
      end
      foreach (order[i]) chosen.push_back(0);
      foreach (order[position]) begin
        int index;
        int k;
        longint tick;
        longint target;
        longint last;
        longint n;
        bit found;
        index = order[position];
        k = case_singles[index].sector;
        tick = base + (case_singles[index].time_fine >>> 10);
        target = tick + case_lateness[index];
        last = (case_lateness_max[index] == -1000) ? target : tick + case_lateness_max[index];
        found = 0;
        n = first_free[k] + 3;
        forever begin
          longint at_time;
          longint arrival;
          longint lateness;
          bit edgy;
          at_time = edge_time(k, n);
          if (at_time < 0) break;
          arrival = cycle_at(at_time);
          if (arrival > last) break;
          lateness = arrival - tick;
          edgy = near_cclk_edge(at_time) && (lateness == 39 || lateness == 41 || lateness == -16 || lateness == -18);
          if (arrival >= target && !edgy && lateness != 40 && lateness != -17
              && !used[k].exists(n) && !used[k].exists(n - 1) && !used[k].exists(n - 2) && !used[k].exists(n - 3)) begin
            found = 1;
            break;
          end
          n++;
        end
        if (!found) return 0;
        chosen[index] = n;
        for (longint taken = n - 3; taken <= n; taken++) used[k][taken] = 1;
      end
      if (commit) begin
        for (int i = 1; i < order.size(); i++) begin
          for (int j = i; j > 0 && chosen[order[j]] < chosen[order[j - 1]]; j--) begin
            int swap;
            swap = order[j];
            order[j] = order[j - 1];
            order[j - 1] = swap;
          end
        end
        foreach (order[position]) begin
          int index;
          longint edges [4];
          index = order[position];
          case_singles[index].time_fine += base * 1024;
          for (int i = 0; i < 4; i++) edges[i] = chosen[index] - 3 + i;
          commit_single(case_singles[index], edges, 0);
        end
      end
      return 1;
    endfunction

    // places the case at the first base tick, a multiple of align, that fits
    task run_case(int align, output longint base);
      base = ((ct_now() + 60 + align - 1) / align) * align;
      while (!place_case(base, 0)) begin
        base += align;
        if (base > ct_now() + 4000) begin
          fail("directed case: no placement of its singles fits the links");
          return;
        end
      end
      void'(place_case(base, 1));
      case_clear();
    endtask

    task settle_case(longint base, int span_ticks = 8);
      for (int k = 0; k < 4; k++) wait_link_idle(k);
      wait_until_ct(base + span_ticks + RELEASE_DELAY + 8);
    endtask

    function void expect_case(string name, int label, int count, int multiple_count = -1);
      triple_record found [$];
      int multiples;
      void'(model.count_labelled(label, found));
      multiples = 0;
      foreach (found[i]) multiples += found[i].multiple;
      if (found.size() != count)
        fail($sformatf("case %s: the model forms %0d triples, the case is built for %0d", name, found.size(), count));
      else if (multiple_count >= 0 && multiples != multiple_count)
        fail($sformatf("case %s: the model flags %0d multiples, the case is built for %0d", name, multiples, multiple_count));
      else
        note($sformatf("case %s: %0d triples, %0d flagged multiple", name, count, multiples));
    endfunction

    ////////////////////////////////////////////////////////////////////////
    // AXI4-Lite master on cclk

    // Waits for the next aclk rising edge, which is the cclk edge that ends a
    // cycle with aclk_phase low, samples the slave there and returns 1 ns after it.
    task aclk_step();
      int guard;
      guard = 0;
      do begin
        @(negedge vif.cclk);
        guard++;
        if (guard > 4000) begin
          fail("AXI: aclk_phase never marks an aclk edge");
          finish_run();
        end
      end while (!(vif.aclk_phase === 1'b0 && phase_prev === 1'b1 && vif.rst_n === 1'b1));
      sampled_awready = vif.axi_awready;
      sampled_wready = vif.axi_wready;
      sampled_bvalid = vif.axi_bvalid;
      sampled_bresp = vif.axi_bresp;
      sampled_arready = vif.axi_arready;
      sampled_rvalid = vif.axi_rvalid;
      sampled_rresp = vif.axi_rresp;
      sampled_rdata = vif.axi_rdata;
      @(posedge vif.cclk);
      #1000;
    endtask

    // order 0: address and data together, 1: address first, 2: data first
    task axi_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response,
                   input logic [3:0] strobe = 4'hF, input int order = 0, input int response_delay = 0,
                   input bit immediate = 0);
      bit address_done;
      bit data_done;
      int steps;
      axi_lock.get(1);
      if (!immediate) aclk_step();
      axi_awaddr = address;
      axi_wdata = data;
      axi_wstrb = strobe;
      axi_awvalid = (order != 2);
      axi_wvalid = (order != 1);
      address_done = 0;
      data_done = 0;
      steps = 0;
      while (!(address_done && data_done)) begin
        aclk_step();
        if (axi_awvalid && sampled_awready === 1'b1) address_done = 1;
        if (axi_wvalid && sampled_wready === 1'b1) data_done = 1;
        steps++;
        axi_awvalid = !address_done && (order != 2 || steps >= 2);
        axi_wvalid = !data_done && (order != 1 || steps >= 2);
        if (steps > 3000) begin
          fail($sformatf("AXI write 0x%03h: address or data never taken", address));
          finish_run();
        end
      end
      repeat (response_delay) aclk_step();
      axi_bready = 1'b1;
      steps = 0;
      do begin
        aclk_step();
        steps++;
        if (steps > 3000) begin
          fail($sformatf("AXI write 0x%03h: no response", address));
          finish_run();
        end
      end while (sampled_bvalid !== 1'b1);
      response = sampled_bresp;
      axi_bready = 1'b0;
      axi_lock.put(1);
    endtask

    task axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                  input int response_delay = 0);
      int steps;
      axi_lock.get(1);
      aclk_step();
      axi_araddr = address;
      axi_arvalid = 1'b1;
      steps = 0;
      do begin
        aclk_step();
        steps++;
        if (steps > 3000) begin
          fail($sformatf("AXI read 0x%03h: address never taken", address));
          finish_run();
        end
      end while (sampled_arready !== 1'b1);
      axi_arvalid = 1'b0;
      repeat (response_delay) aclk_step();
      axi_rready = 1'b1;
      steps = 0;
      do begin
        aclk_step();
        steps++;
        if (steps > 3000) begin
          fail($sformatf("AXI read 0x%03h: no response", address));
          finish_run();
        end
      end while (sampled_rvalid !== 1'b1);
      data = sampled_rdata;
      response = sampled_rresp;
      axi_rready = 1'b0;
      axi_lock.put(1);
    endtask

    // a write and a read presented in the same aclk cycle
    task axi_write_and_read(input logic [11:0] write_address, input logic [31:0] write_data,
                            input logic [11:0] read_address, output logic [1:0] write_response,
                            output logic [31:0] read_data, output logic [1:0] read_response);
      bit address_done;
      bit data_done;
      bit read_taken;
      bit write_answered;
      bit read_answered;
      int steps;
      axi_lock.get(1);
      aclk_step();
      axi_awaddr = write_address;
      axi_wdata = write_data;
      axi_wstrb = 4'hF;
      axi_araddr = read_address;
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
      axi_arvalid = 1'b1;
      axi_bready = 1'b1;
      axi_rready = 1'b1;
      address_done = 0;
      data_done = 0;
      read_taken = 0;
      write_answered = 0;
      read_answered = 0;
      steps = 0;
      while (!(write_answered && read_answered)) begin
        aclk_step();
        if (axi_awvalid && sampled_awready === 1'b1) address_done = 1;
        if (axi_wvalid && sampled_wready === 1'b1) data_done = 1;
        if (axi_arvalid && sampled_arready === 1'b1) read_taken = 1;
        if (sampled_bvalid === 1'b1 && !write_answered) begin
          write_answered = 1;
          write_response = sampled_bresp;
          if (read_answered) fail("AXI: the read was answered before the write presented with it");
        end
        if (sampled_rvalid === 1'b1 && !read_answered) begin
          read_answered = 1;
          read_data = sampled_rdata;
          read_response = sampled_rresp;
        end
        axi_awvalid = !address_done;
        axi_wvalid = !data_done;
        axi_arvalid = !read_taken;
        axi_bready = !write_answered;
        axi_rready = !read_answered;
        steps++;
        if (steps > 3000) begin
          fail("AXI: write and read presented together never both answered");
          finish_run();
        end
      end
      axi_lock.put(1);
    endtask

    function logic [11:0] sector_address(int k, int offset);
      return 12'(32'h100 + 32'h100 * k + offset);
    endfunction

    task write_ok(logic [11:0] address, logic [31:0] data);
      logic [1:0] response;
      axi_write(address, data, response);
      if (response !== OKAY) fail($sformatf("write 0x%03h = 0x%08h: response %0d, expected OKAY", address, data, response));
    endtask

    task read_ok(logic [11:0] address, output logic [31:0] data);
      logic [1:0] response;
      axi_read(address, data, response);
      if (response !== OKAY) fail($sformatf("read 0x%03h: response %0d, expected OKAY", address, response));
    endtask

    task expect_read(logic [11:0] address, logic [31:0] expected, logic [31:0] mask = '1,
                     logic [1:0] expected_response = OKAY, string what = "");
      logic [31:0] data;
      logic [1:0] response;
      axi_read(address, data, response);
      if (response !== expected_response)
        fail($sformatf("read 0x%03h %s: response %0d, expected %0d", address, what, response, expected_response));
      else if ((data & mask) !== (expected & mask))
        fail($sformatf("read 0x%03h %s: 0x%08h, expected 0x%08h (mask 0x%08h)", address, what, data, expected, mask));
    endtask

    task write_time_offset(logic [19:0] value);
      logic [19:0] difference;
      longint time_before;
      longint first_cycle;
      time_before = ct_now();
      first_cycle = cycle;
      difference = value - time_offset_register;
      write_ok(REG_TIME_OFFSET, {12'd0, value});
      time_offset_register = value;
      offset_unwrapped += longint'($signed(difference));
      model.time_moved(first_cycle, cycle, offset_unwrapped + TIME_BASE);
      model.time_jump(time_before, ct_now());
    endtask

    ////////////////////////////////////////////////////////////////////////
    // monitors

    task drive_ready();
      forever begin
        @(posedge vif.cclk);
        #1000;
        ready_state = ready_state ^ (ready_state << 13);
        ready_state = ready_state ^ (ready_state >> 7);
        ready_state = ready_state ^ (ready_state << 17);
        drain_ready = (ready_state % 1000) < drain_ready_per_mille;
      end
    endtask

    function void check_triple();
      longint now;
      triple_record group [$];
      bit lenient;
      now = ct_now();
      if (vif.triple_valid !== 1'b0 && vif.triple_valid !== 1'b1) begin
        fail("triple_valid is unknown");
        return;
      end
      if (!model_ready) begin
        if (vif.triple_valid === 1'b1) fail($sformatf("triple before the bench expects any: %s", triple_text(vif.triple_data)));
        return;
      end
      model.finalize(now);
      model.release_group(now, group, lenient);
      if (vif.triple_valid === 1'b1) observed[now] = vif.triple_data;
      if (group.size() == 0) begin
        if (vif.triple_valid === 1'b1) fail($sformatf("unexpected triple at core time %0d: %s", now & 20'hFFFFF,
                                                  triple_text(vif.triple_data)));
        return;
      end
      if (!lenient) begin
        bit [63:0] expected;
        bit [63:0] mask;
        expected = group[0].word(group.size() > 1);
        mask = triple_compare_mask(expected);
        if (vif.triple_valid !== 1'b1)
          fail($sformatf("missing triple at core time %0d: expected %s", now & 20'hFFFFF, triple_text(expected)));
        else if ((vif.triple_data & mask) !== (expected & mask))
          fail($sformatf("triple at core time %0d: expected %s, seen %s", now & 20'hFFFFF, triple_text(expected),
                         triple_text(vif.triple_data)));
        else triples_checked++;
      end else if (vif.triple_valid === 1'b1) begin
        bit matched;
        matched = 0;
        foreach (group[i]) begin
          bit [63:0] expected;
          bit [63:0] mask;
          expected = group[i].word(0);
          mask = triple_compare_mask(expected);
          mask[6] = 1'b0;
          if ((vif.triple_data & mask) === (expected & mask)) matched = 1;
        end
        if (!matched) fail($sformatf("triple at core time %0d matches none of the %0d that may be sent: %s",
                                     now & 20'hFFFFF, group.size(), triple_text(vif.triple_data)));
        else triples_checked++;
      end
    endfunction

    function void check_drain();
      if (drain_waiting && (vif.drain_valid !== 1'b1 || vif.drain_data !== drain_waiting_data))
        fail("drain word withdrawn or changed while drain_ready was low");
      if (vif.drain_valid === 1'b1) begin
        if (!drain_expected) fail("drain_valid outside a drain");
        if (drain_ready === 1'b1) drain_words.push_back(vif.drain_data);
      end else if (vif.drain_valid !== 1'b0) begin
        fail("drain_valid is unknown");
      end
      drain_waiting = vif.drain_valid === 1'b1 && drain_ready !== 1'b1;
      drain_waiting_data = vif.drain_data;
    endfunction

    task monitor();
      forever begin
        @(negedge vif.cclk);
        phase_now = (vif.aclk_phase === 1'b1);
        if (monitors_on && !finished) begin
          if (vif.rst_n !== 1'b1) begin
            reset_cycles++;
            if (reset_cycles >= 2) begin
              if (vif.triple_valid !== 1'b0) fail("triple_valid not low during reset");
              if (vif.drain_valid !== 1'b0) fail("drain_valid not low during reset");
              if (vif.axi_awready !== 1'b0 || vif.axi_wready !== 1'b0 || vif.axi_arready !== 1'b0)
                fail("AXI ready while the control reset is asserted");
            end
            drain_waiting = 0;
            bvalid_high = 0;
          end else begin
            reset_cycles = 0;
            if (vif.axi_bvalid === 1'b1 && !bvalid_high) bvalid_rise = ct_now();
            bvalid_high = vif.axi_bvalid === 1'b1;
            if (vif.aclk_phase === 1'b0 || vif.aclk_phase === 1'b1) begin
              if (phase_toggles >= 3 && phase_now == phase_prev) fail("aclk_phase does not alternate");
              if (phase_now != phase_prev) phase_toggles++;
            end else if (cycle >= 8) begin
              fail("aclk_phase is unknown");
            end
            if (cycle >= 8) begin
              if ($isunknown({vif.axi_awready, vif.axi_wready, vif.axi_bvalid, vif.axi_arready, vif.axi_rvalid}))
                fail("an AXI handshake output is unknown after reset");
            end
            if (cycle < 0) begin
              if (vif.triple_valid !== 1'b0) fail("triple_valid before core time starts");
            end else begin
              check_triple();
            end
            check_drain();
          end
        end
      end
    endtask

    ////////////////////////////////////////////////////////////////////////
    // configuration

    function void choose_settings(int pair_window, int prompt_window, int lifetime_origin, int bin_shift,
                                  int grid, int voxel_shift);
      model_settings st;
      st = model.settings;
      st.energy_511_low = 430;
      st.energy_511_high = 600;
      st.energy_prompt_low = 1000;
      st.energy_prompt_high = 1400;
      st.pair_window = pair_window;
      st.prompt_window = prompt_window;
      st.lifetime_origin = lifetime_origin;
      st.bin_shift = bin_shift;
      st.grid_x = grid;
      st.grid_y = grid;
      st.grid_z = grid;
      st.voxel_shift = voxel_shift;
    endfunction

    task write_windows(int k);
      model_settings st;
      st = model.settings;
      write_ok(sector_address(k, SECTOR_ENERGY_511), {4'd0, 12'(st.energy_511_high), 4'd0, 12'(st.energy_511_low)});
      write_ok(sector_address(k, SECTOR_ENERGY_PROMPT),
               {4'd0, 12'(st.energy_prompt_high), 4'd0, 12'(st.energy_prompt_low)});
      write_ok(sector_address(k, SECTOR_PAIR_WINDOW), 32'(st.pair_window));
      write_ok(sector_address(k, SECTOR_PROMPT_WINDOW), 32'(st.prompt_window));
    endtask

    task write_top_settings();
      model_settings st;
      st = model.settings;
      write_ok(REG_LIFETIME_ORIGIN, {16'd0, 16'(st.lifetime_origin)});
      write_ok(REG_BIN_SHIFT, 32'(st.bin_shift));
      write_ok(REG_GRID_ORIGIN, {2'd0, 10'(st.grid_z), 10'(st.grid_y), 10'(st.grid_x)});
      write_ok(REG_VOXEL_SHIFT, 32'(st.voxel_shift));
    endtask

    // regular crystals on a ring, sector k facing sector k+2
    function crystal_entry regular_crystal(int sector, int position);
      crystal_entry entry;
      real angle;
      entry = new;
      angle = (90.0 * sector + 45.0 + (position - 7.5) * 4.4) * 3.14159265358979 / 180.0;
      entry.x = $rtoi(390.0 * $cos(angle)) + rng.range(-3, 3);
      entry.y = $rtoi(390.0 * $sin(angle)) + rng.range(-3, 3);
      entry.z = -120 + 15 * position + rng.range(-5, 5);
      entry.gain = rng.range(900, 1150);
      entry.offset = rng.chance(150) ? rng.range(-2047, 2047) : rng.range(-400, 400);
      entry.spare = rng.range(0, 1023);
      return entry;
    endfunction

    // special crystals, one geometry in every sector for the directed cases
    function crystal_entry special_crystal(int index);
      crystal_entry entry;
      entry = new;
      entry.gain = 1024;
      entry.offset = rng.range(-300, 300);
      entry.spare = rng.range(0, 1023);
      case (index)
        500: begin entry.x = -190; entry.y = 12; entry.z = 8; end
        501: begin entry.x = 205; entry.y = -20; entry.z = -6; end
        502: begin entry.x = 15; entry.y = 300; entry.z = 30; end
        503: begin entry.x = -10; entry.y = -305; entry.z = -25; end
        504: begin entry.x = -190; entry.y = 60; entry.z = 8; end
        505: begin entry.x = 205; entry.y = 28; entry.z = -6; end
        506: begin entry.x = -190; entry.y = -36; entry.z = 8; end
        507: begin entry.x = 205; entry.y = -68; entry.z = -6; end
        508: begin entry.x = -190; entry.y = 12; entry.z = 56; end
        509: begin entry.x = 205; entry.y = -20; entry.z = 42; end
        default: begin entry.x = rng.range(-400, 400); entry.y = rng.range(-400, 400); entry.z = rng.range(-150, 150); end
      endcase
      return entry;
    endfunction

    task write_crystal(int sector, int index, crystal_entry entry);
      bit [63:0] word;
      word = entry.word();
      write_ok(sector_address(sector, SECTOR_CRYSTAL_ADDR), 32'(index));
      write_ok(sector_address(sector, SECTOR_CRYSTAL_DATA_LO), word[31:0]);
      write_ok(sector_address(sector, SECTOR_CRYSTAL_DATA_HI), word[63:32]);
      write_ok(sector_address(sector, SECTOR_CRYSTAL_COMMAND), 32'd1);
      model.set_crystal(sector, index, entry);
    endtask

    // the data registers hold a marker first, which the read must replace
    task read_crystal(int sector, int index, output logic [63:0] word, output logic [1:0] response);
      logic [31:0] data;
      write_ok(sector_address(sector, SECTOR_CRYSTAL_ADDR), 32'(index));
      write_ok(sector_address(sector, SECTOR_CRYSTAL_DATA_LO), 32'h5A5A_0F0F);
      write_ok(sector_address(sector, SECTOR_CRYSTAL_DATA_HI), 32'hA5A5_F0F0);
      axi_write(sector_address(sector, SECTOR_CRYSTAL_COMMAND), 32'd2, response);
      read_ok(sector_address(sector, SECTOR_CRYSTAL_DATA_LO), data);
      word[31:0] = data;
      read_ok(sector_address(sector, SECTOR_CRYSTAL_DATA_HI), data);
      word[63:32] = data;
    endtask

    task program_crystals(int regular_count, bit special);
      bit taken [int];
      for (int k = 0; k < 4; k++) begin
        regular_crystals[k].delete();
        taken.delete();
        for (int i = 0; i < regular_count; i++) begin
          int index;
          do index = rng.range(0, 499); while (taken.exists(index));
          taken[index] = 1;
          regular_crystals[k].push_back(index);
          write_crystal(k, index, regular_crystal(k, i));
        end
      end
      if (special) begin
        for (int index = 500; index <= 509; index++) begin
          crystal_entry shared_entry;
          shared_entry = special_crystal(index);
          for (int k = 0; k < 4; k++) begin
            crystal_entry entry;
            entry = new;
            entry.x = shared_entry.x;
            entry.y = shared_entry.y;
            entry.z = shared_entry.z;
            entry.gain = shared_entry.gain;
            entry.offset = rng.range(-300, 300);
            entry.spare = rng.range(0, 1023);
            write_crystal(k, index, entry);
          end
        end
      end
    endtask

    task wait_running(int mask, int limit, output longint took);
      logic [31:0] status;
      longint start;
      start = cycle;
      forever begin
        read_ok(REG_STATUS, status);
        if ((status[3:0] & 4'(mask)) == 4'(mask)) break;
        if (cycle - start > limit) begin
          fail($sformatf("sectors 0x%0h not running %0d cycles after their cause ended (STATUS 0x%0h)", mask, limit, status));
          break;
        end
      end
      took = cycle - start;
    endtask

    task wait_sector_state(int k, int state, int limit);
      logic [31:0] status;
      longint start;
      start = cycle;
      forever begin
        read_ok(sector_address(k, SECTOR_STATUS), status);
        if (status[2:0] == 3'(state)) break;
        if (cycle - start > limit) begin
          fail($sformatf("sector %0d not in state %0d after %0d cycles (SECTOR_STATUS 0x%0h)", k, state, limit, status));
          break;
        end
      end
    endtask

    task enable_sectors(int mask);
      longint took;
      for (int k = 0; k < 4; k++) if (mask[k]) write_ok(sector_address(k, SECTOR_CONTROL), 32'd1);
      wait_running(mask, 600, took);
    endtask

    // reset, registers, sectors and crystals; the first access follows the
    // reset release at once
    task bring_up(int regular_count, bit special, bit clear_histogram, bit histogram_on);
      logic [1:0] response;
      assert_reset();
      repeat (8) @(posedge vif.cclk);
      release_reset();
      axi_write(REG_LIFETIME_ORIGIN, 32'h0000_1234, response, 4'hF, 0, 0, 1);
      if (response !== OKAY) fail("first write after reset: not OKAY");
      expect_read(REG_LIFETIME_ORIGIN, 32'h0000_1234, 32'hFFFF_FFFF, OKAY, "after the first write");
      expect_read(REG_ID, 32'h4350_0001, '1, OKAY, "ID");
      model_ready = 1;
      model.start_time(ct_now());
      if (clear_histogram) start_drain(1);
      write_top_settings();
      for (int k = 0; k < 4; k++) write_windows(k);
      enable_sectors(4'hF);
      program_crystals(regular_count, special);
      if (clear_histogram) begin
        finish_drain();
        model.histogram_cleared();
      end
      if (histogram_on) begin
        write_ok(REG_CONTROL, 32'd1);
        model.set_histogram_enable(ct_now(), 1);
      end
      model.start_time(ct_now());
    endtask

    ////////////////////////////////////////////////////////////////////////
    // histogram drain

    task start_drain(bit clear);
      logic [31:0] status;
      drain_words.delete();
      drain_expected = 1;
      write_ok(REG_DRAIN, {30'd0, clear, 1'b1});
      read_ok(REG_STATUS, status);
      if (!status[4]) fail("STATUS[4] not set after the write that started a drain");
    endtask

    task finish_drain();
      logic [31:0] status;
      longint start;
      start = cycle;
      forever begin
        read_ok(REG_STATUS, status);
        if (!status[4]) break;
        if (cycle - start > 40000) begin
          fail("drain never finished");
          break;
        end
      end
      if (drain_words.size() != HIST_WORDS)
        fail($sformatf("drain sent %0d words, expected %0d", drain_words.size(), HIST_WORDS));
      drain_expected = 0;
    endtask

    task compare_histogram(string what);
      bit [63:0] low [HIST_WORDS];
      bit [63:0] high [HIST_WORDS];
      int wrong;
      longint total;
      if (!model.hist_known) fail($sformatf("%s: no clearing drain yet, so the histogram's contents are unknown", what));
      model.histogram_expected(low, high);
      wrong = 0;
      total = 0;
      for (int w = 0; w < HIST_WORDS && w < drain_words.size(); w++) begin
        for (int lane = 0; lane < 4; lane++) begin
          logic [15:0] seen;
          seen = drain_words[w][16 * lane +: 16];
          total += seen;
          if ($isunknown(seen) || seen < low[w][16 * lane +: 16] || seen > high[w][16 * lane +: 16]) begin
            wrong++;
            if (wrong <= 5)
              fail($sformatf("%s: histogram bin %0d (voxel %0d, bin %0d) is %0d, expected %0d to %0d", what,
                             w * 4 + lane, w / 8, (w % 8) * 4 + lane, seen, low[w][16 * lane +: 16],
                             high[w][16 * lane +: 16]));
          end
        end
      end
      note($sformatf("%s: %0d histogram words compared, %0d counts in all, %0d bins wrong", what, drain_words.size(),
                     total, wrong));
    endtask

    task preset_word(int word, logic [63:0] value);
      write_ok(REG_HIST_ADDR, 32'(word));
      write_ok(REG_HIST_DATA_LO, value[31:0]);
      write_ok(REG_HIST_DATA_HI, value[63:32]);
      write_ok(REG_HIST_PRESET, 32'd1);
      model.histogram_preset(word, value);
    endtask

    ////////////////////////////////////////////////////////////////////////
    // counters

    task check_counter(logic [11:0] address, string name, longint low, longint high);
      logic [31:0] data;
      read_ok(address, data);
      if (data < low || data > high) begin
        if (low == high) fail($sformatf("%s is %0d, expected %0d", name, data, low));
        else fail($sformatf("%s is %0d, expected %0d to %0d", name, data, low, high));
      end
    endtask

    task check_top_counters(string when);
      top_counts expected;
      expected = model.counts(ct_now());
      check_counter(REG_COUNT_TRIPLES, {when, " COUNT_TRIPLES"}, expected.triples.low, expected.triples.high);
      check_counter(REG_COUNT_SHARED, {when, " COUNT_SHARED"}, expected.shared.low, expected.shared.high);
      check_counter(REG_COUNT_LATE, {when, " COUNT_LATE"}, expected.late.low, expected.late.high);
      check_counter(REG_COUNT_QUEUE_DROP, {when, " COUNT_QUEUE_DROP"}, expected.queue_drop.low, expected.queue_drop.high);
      check_counter(REG_COUNT_HIST_DROP, {when, " COUNT_HIST_DROP"}, expected.hist_drop.low, expected.hist_drop.high);
      check_counter(REG_COUNT_OUTSIDE, {when, " COUNT_OUTSIDE"}, expected.outside.low, expected.outside.high);
      check_counter(REG_COUNT_MULTIPLE, {when, " COUNT_MULTIPLE"}, expected.multiple.low, expected.multiple.high);
      note($sformatf("%s: triples %s, shared %s, outside %s, multiple %s", when, expected.triples.text(),
                     expected.shared.text(), expected.outside.text(), expected.multiple.text()));
    endtask

    task check_sector_counters(int k, string when);
      longint accepted;
      longint late;
      longint early;
      longint evicted;
      longint energy;
      longint framing_errors;
      string prefix;
      model.sector_counts(k, accepted, late, early, evicted, energy, framing_errors);
      prefix = $sformatf("%s sector %0d", when, k);
      check_counter(sector_address(k, SECTOR_COUNT_ACCEPTED), {prefix, " COUNT_ACCEPTED"}, accepted, accepted);
      check_counter(sector_address(k, SECTOR_COUNT_LATE), {prefix, " COUNT_LATE"}, late, late);
      check_counter(sector_address(k, SECTOR_COUNT_EARLY), {prefix, " COUNT_EARLY"}, early, early);
      check_counter(sector_address(k, SECTOR_COUNT_EVICTED), {prefix, " COUNT_EVICTED"}, evicted, evicted);
      check_counter(sector_address(k, SECTOR_COUNT_ENERGY), {prefix, " COUNT_ENERGY"}, energy, energy);
      check_counter(sector_address(k, SECTOR_COUNT_FIFO_FULL), {prefix, " COUNT_FIFO_FULL"}, 0, 0);
      check_counter(sector_address(k, SECTOR_COUNT_FRAMING), {prefix, " COUNT_FRAMING"}, framing_errors, framing_errors);
    endtask

    task check_all_counters(string when);
      for (int k = 0; k < 4; k++) check_sector_counters(k, when);
      check_top_counters(when);
      for (int k = 0; k < 4; k++) begin
        if (model.window_unsure[k] > 0)
          fail($sformatf("stimulus: sector %0d's window fills up %0d times where one cycle decides an eviction", k,
                         model.window_unsure[k]));
        if (model.evicted_in_use[k] > 0)
          fail($sformatf("stimulus: sector %0d pushes out %0d singles near a 511 keV single", k,
                         model.evicted_in_use[k]));
      end
    endtask

    // counters of a side in reset answer SLVERR and read 0
    task expect_counters_in_reset(int k);
      for (int offset = SECTOR_COUNT_ACCEPTED; offset <= SECTOR_COUNT_FRAMING; offset += 4)
        expect_read(sector_address(k, offset), 32'd0, '1, SLVERR, $sformatf("sector %0d counter in reset", k));
    endtask

    ////////////////////////////////////////////////////////////////////////
    // sector resets in traffic

    task check_rejoin(int k, longint took, int spec_cycles, string cause);
      note($sformatf("sector %0d running again %0d cycles after %s", k, took, cause));
      if (took > REJOIN_REQUIRED_CYCLES)
        fail($sformatf("sector %0d took %0d cycles to rejoin after %s, above %0d", k, took, cause, REJOIN_REQUIRED_CYCLES));
      else if (took > spec_cycles + POLL_SLACK_CYCLES)
        fail($sformatf("sector %0d took %0d cycles to rejoin after %s, above the specification's %0d", k, took, cause,
                       spec_cycles));
    endtask

    // after a rejoin: counters cleared, windows as programmed, then punctual singles
    task resume_sector(int k, int lateness_low, int lateness_high);
      model_settings st;
      st = model.settings;
      for (int offset = SECTOR_COUNT_ACCEPTED; offset <= SECTOR_COUNT_FRAMING; offset += 4)
        expect_read(sector_address(k, offset), 32'd0, '1, OKAY, $sformatf("sector %0d counter after rejoin", k));
      expect_read(sector_address(k, SECTOR_PAIR_WINDOW), 32'(st.pair_window), '1, OKAY, "PAIR_WINDOW after rejoin");
      expect_read(sector_address(k, SECTOR_PROMPT_WINDOW), 32'(st.prompt_window), '1, OKAY, "PROMPT_WINDOW after rejoin");
      fill_link(k, ct_now() + 2, planned_until, lateness_low, lateness_high, 0);
      link_active[k] = 1;
    endtask

    task soft_reset_sector(int k);
      longint took;
      link_active[k] = 0;
      wait_link_idle(k);
      wait_cycles(20);
      model.new_sector_epoch(k);
      write_ok(sector_address(k, SECTOR_CONTROL), 32'd3);
      fill_link(k, ct_now() + 12, ct_now() + 70, 1, 30, 1);
      wait_running(1 << k, REJOIN_REQUIRED_CYCLES, took);
      check_rejoin(k, took, REJOIN_SPEC_CYCLES + 16, "a soft reset");
      expect_read(sector_address(k, SECTOR_CONTROL), 32'd1, '1, OKAY, "SECTOR_CONTROL after a soft reset");
      resume_sector(k, 1, 3);
    endtask

    task disable_sector(int k, int disabled_cycles);
      longint took;
      logic [31:0] status;
      link_active[k] = 0;
      wait_link_idle(k);
      wait_cycles(20);
      model.new_sector_epoch(k);
      write_ok(sector_address(k, SECTOR_CONTROL), 32'd0);
      fill_link(k, ct_now() + 12, ct_now() + disabled_cycles - 20, 1, 30, 1);
      wait_sector_state(k, 3, 400);
      read_ok(REG_STATUS, status);
      if (status[k]) fail($sformatf("STATUS shows disabled sector %0d running", k));
      expect_counters_in_reset(k);
      wait_link_idle(k);
      write_ok(sector_address(k, SECTOR_CONTROL), 32'd1);
      wait_running(1 << k, REJOIN_REQUIRED_CYCLES, took);
      check_rejoin(k, took, REJOIN_SPEC_CYCLES, "the enable");
      resume_sector(k, 1, 3);
    endtask

    // link_up low mid-single with the clock running, singles lost meanwhile
    task link_reset_running(int k, int down_cycles);
      single_event queued [$];
      longint took;
      drop_link(k, 2, longint'(down_cycles) * CCLK_PS, 0);
      delete_words_from(k, up_rise_edge[k] - 8);
      queued = planned[k];
      foreach (queued[i]) if (queued[i].last_edge >= up_rise_edge[k] - 8) model.mark_lost(queued[i]);
      next_free[k] = last_word_edge[k] + 1;
      fill_link_while_down(k, up_rise_edge[k] - 9);
      next_free[k] = up_rise_edge[k] + 1;
      wait_sector_state(k, 3, 400);
      expect_counters_in_reset(k);
      while (link_edge[k] < up_rise_edge[k]) @(negedge vif.cclk);
      wait_running(1 << k, REJOIN_REQUIRED_CYCLES, took);
      check_rejoin(k, took, REJOIN_SPEC_CYCLES, "link_up rose");
      resume_sector(k, 1, 3);
    endtask

    // A crystal read issued a number of cycles before link_up falls on an
    // idle link, whose clock stops 8 edges later. An answer that comes in
    // the last edges is still high when the clock stops, and stays so on
    // the sclk side until the reset sequence resets it. The read itself may
    // answer OKAY or SLVERR, but the sector's registers, read during the
    // drain, must answer with their own values.
    task command_before_stop(int k, int lead_cycles);
      longint drop_edge;
      longint drop_cycle;
      longint took;
      logic [1:0] response;
      model_settings st;
      st = model.settings;
      wait_link_idle(k);
      drop_edge = link_edge[k] + lead_cycles + 40;
      plan_link_stop(k, drop_edge, longint'(300) * CCLK_PS);
      drop_cycle = cycle_at(edge_time(k, drop_edge)) - offset_unwrapped - TIME_BASE;
      while (cycle < drop_cycle - lead_cycles) @(negedge vif.cclk);
      axi_write(sector_address(k, SECTOR_CRYSTAL_COMMAND), 32'd2, response);
      if (response !== OKAY && response !== SLVERR)
        fail($sformatf("crystal read %0d cycles before link %0d stops answered %0d", lead_cycles, k, response));
      expect_read(sector_address(k, SECTOR_PAIR_WINDOW), 32'(st.pair_window), '1, OKAY,
                  $sformatf("in the drain after a crystal read %0d cycles before the stop", lead_cycles));
      expect_read(sector_address(k, SECTOR_CONTROL), 32'd1, '1, OKAY,
                  $sformatf("in the drain after a crystal read %0d cycles before the stop", lead_cycles));
      wait_sector_state(k, 3, 600);
      while (link_edge[k] < up_rise_edge[k]) @(negedge vif.cclk);
      wait_running(1 << k, REJOIN_REQUIRED_CYCLES, took);
      check_rejoin(k, took, REJOIN_SPEC_CYCLES, "link_up rose");
    endtask

    task core_soft_reset();
      logic [31:0] data;
      logic [1:0] response;
      top_counts expected;
      model.core_reset_begin(ct_now());
      write_ok(REG_CONTROL, 32'd3);
      model.core_reset_end(ct_now());
      axi_read(REG_COUNT_TRIPLES, data, response);
      expected = model.counts(ct_now());
      if (response !== OKAY) fail("COUNT_TRIPLES right after a core soft reset: not OKAY");
      else if (!expected.triples.holds(data))
        fail($sformatf("COUNT_TRIPLES right after a core soft reset is %0d, expected %s", data, expected.triples.text()));
      expect_read(REG_CONTROL, 32'd1, '1, OKAY, "CONTROL after a core soft reset");
    endtask

    ////////////////////////////////////////////////////////////////////////
    // runs

    task run_workload();
      int run_cycles;
      longint traffic_start;
      longint accepted_total;
      longint first_time;
      longint last_time;
      real elapsed_us;
      logic [63:0] word;
      logic [1:0] response;
      logic [31:0] data;
      crystal_entry spare_entry;
      if (!$value$plusargs("cycles=%d", run_cycles)) run_cycles = 12000;
      watchdog_cycles = run_cycles + 60000;
      model = new;
      choose_settings(403, 797, -2048, 7, -256, 6);
      bring_up(16, 0, 1, 1);

      // core_time wraps a few thousand cycles into the traffic
      write_time_offset(20'(time_offset_register + 20'(1048576 - ((ct_now() + 3000) % 1048576))));

      event_per_mille = 60;
      share_511_per_mille = 480;
      reject_per_mille = 4;
      far_late_per_mille = 300;
      gap_per_mille = 0;
      for (int k = 0; k < 4; k++) begin
        measure_first_time[k] = -1;
        measure_last_time[k] = -1;
      end
      measure_on = 1;
      start_traffic();
      traffic_start = ct_now();

      // Crystal commands against the front end's lookups. The crystals in
      // use are written again with their own contents, and a crystal that no
      // single uses gets a gain of 0, so that a lookup that takes its word
      // by mistake turns into an energy reject.
      wait_cycles(run_cycles / 6);
      spare_entry = special_crystal(CRYSTAL_SPARE);
      spare_entry.gain = 0;
      for (int k = 0; k < 4; k++) write_crystal(k, CRYSTAL_SPARE, spare_entry);
      for (int i = 0; i < 64; i++) begin
        int k;
        int index;
        k = i % 4;
        index = regular_crystals[k][(i / 4) % regular_crystals[k].size()];
        if ((i / 4) % 2 == 0) write_crystal(k, CRYSTAL_SPARE, spare_entry);
        else write_crystal(k, index, model.crystal(k, index));
        if ((i / 4) % 3 == 1) begin
          read_crystal(k, CRYSTAL_SPARE, word, response);
          if (response !== OKAY || word !== spare_entry.word())
            fail($sformatf("crystal %0d of sector %0d read back 0x%016h (%0d) during traffic, expected 0x%016h",
                           CRYSTAL_SPARE, k, word, response, spare_entry.word()));
        end
      end

      wait_until_ct(traffic_start + run_cycles);
      planner_on = 0;
      for (int k = 0; k < 4; k++) link_active[k] = 0;
      for (int k = 0; k < 4; k++) wait_link_idle(k);
      measure_on = 0;
      wait_cycles(RELEASE_DELAY + 60);

      accepted_total = 0;
      for (int k = 0; k < 4; k++) begin
        read_ok(sector_address(k, SECTOR_COUNT_ACCEPTED), data);
        accepted_total += data;
      end
      first_time = measure_first_time[0];
      last_time = measure_last_time[0];
      for (int k = 1; k < 4; k++) begin
        if (measure_first_time[k] < first_time) first_time = measure_first_time[k];
        if (measure_last_time[k] > last_time) last_time = measure_last_time[k];
      end
      elapsed_us = real'(last_time - first_time) / 1.0e6;
      $display("FIGURE singles_per_us %0.2f", real'(accepted_total) / elapsed_us);
      note($sformatf("%0d singles accepted in %0.3f us", accepted_total, elapsed_us));

      check_all_counters("after the workload");
      start_drain(1);
      finish_drain();
      compare_histogram("workload drain");
      model.histogram_cleared();
    endtask

    task run_stop_sector2();
      longint base;
      longint took;
      logic [31:0] status;
      watchdog_cycles = 40000;
      model = new;
      choose_settings(477, 711, -1792, 7, -256, 6);
      bring_up(16, 1, 0, 0);

      // The partner in sector 2 arrives just before link 2 drops, and the
      // anchor is evaluated during sector 2's drain, which must still answer.
      void'(case_add(2, CRYSTAL_PARTNER, 100, KIND_511, 2, 950));
      void'(case_add(0, CRYSTAL_ANCHOR, 200, KIND_511, 30, 950));
      void'(case_add(1, CRYSTAL_PROMPT, 250, KIND_PROMPT, 30, 950));
      run_case(1, base);
      wait_link_idle(2);
      drop_link(2, 2, longint'(300) * CCLK_PS, 1);
      settle_case(base);
      expect_case("anchor on a partner of a dropped link", 950, 1, 0);
      while (link_edge[2] < up_rise_edge[2]) @(negedge vif.cclk);
      wait_running(4'b0100, REJOIN_REQUIRED_CYCLES, took);
      check_rejoin(2, took, REJOIN_SPEC_CYCLES, "link_up rose");
      resume_sector(2, 1, 38);

      event_per_mille = 60;
      share_511_per_mille = 500;
      reject_per_mille = 10;
      far_late_per_mille = 300;
      gap_per_mille = 0;
      start_traffic();
      wait_cycles(1200);
      for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
        drop_link(2, 1 + repeat_index, longint'(500 + 250 * repeat_index) * CCLK_PS, 1);
        wait_sector_state(2, 3, 500);
        read_ok(REG_STATUS, status);
        if (status[2]) fail("STATUS shows stopped sector 2 running");
        read_ok(sector_address(2, SECTOR_STATUS), status);
        if (status[4:3] !== 2'b00) fail($sformatf("SECTOR_STATUS of stopped sector 2 is 0x%0h", status));
        expect_counters_in_reset(2);
        begin
          logic [1:0] response;
          axi_write(sector_address(2, SECTOR_CRYSTAL_COMMAND), 32'd2, response);
          if (response !== SLVERR) fail($sformatf("crystal command with link 2 stopped answered %0d, expected SLVERR", response));
        end
        while (link_edge[2] < up_rise_edge[2]) @(negedge vif.cclk);
        wait_running(4'b0100, REJOIN_REQUIRED_CYCLES, took);
        check_rejoin(2, took, REJOIN_SPEC_CYCLES, "link_up rose");
        resume_sector(2, 1, 38);
        wait_cycles(1000);
      end
      stop_traffic();
      check_all_counters("after the stops of sector 2");
    endtask

    task run_stop_all();
      longint took;
      watchdog_cycles = 40000;
      model = new;
      choose_settings(451, 899, -2048, 7, -192, 5);
      bring_up(16, 0, 0, 0);
      event_per_mille = 60;
      share_511_per_mille = 500;
      reject_per_mille = 10;
      far_late_per_mille = 300;
      gap_per_mille = 40;
      start_traffic();
      wait_cycles(1200);
      planner_on = 0;
      for (int k = 0; k < 4; k++) drop_link(k, 1 + k % 3, longint'(400 + 150 * k) * CCLK_PS, 1);
      for (int k = 0; k < 4; k++) wait_sector_state(k, 3, 600);
      expect_read(REG_STATUS, 32'd0, 32'h0000_000F, OKAY, "STATUS with every link stopped");
      while (link_edge[3] < up_rise_edge[3]) @(negedge vif.cclk);
      wait_running(4'hF, REJOIN_REQUIRED_CYCLES, took);
      check_rejoin(3, took, REJOIN_SPEC_CYCLES, "the last link_up rose");
      planned_until = ct_now() + 20;
      for (int k = 0; k < 4; k++) begin
        for (int offset = SECTOR_COUNT_ACCEPTED; offset <= SECTOR_COUNT_FRAMING; offset += 4)
          expect_read(sector_address(k, offset), 32'd0, '1, OKAY, $sformatf("sector %0d counter after rejoin", k));
        link_active[k] = 1;
      end
      planner_on = 1;
      wait_cycles(2000);
      stop_traffic();
      check_all_counters("after every link stopped");

      // dense coincidences with the grid moved away, so that COUNT_OUTSIDE
      // passes 1,024 and its upper bits are read back
      model.settings.grid_x = 400;
      write_top_settings();
      event_per_mille = 300;
      start_traffic();
      wait_cycles(6000);
      stop_traffic();
      check_all_counters("after dense traffic outside the grid");
    endtask

    task run_resets();
      logic [1:0] response;
      watchdog_cycles = 60000;
      model = new;
      choose_settings(403, 797, -2048, 7, -256, 6);
      bring_up(16, 0, 1, 1);
      event_per_mille = 60;
      share_511_per_mille = 480;
      reject_per_mille = 10;
      far_late_per_mille = 300;
      gap_per_mille = 40;
      start_traffic();
      wait_cycles(800);
      note("sector 1 soft reset");
      soft_reset_sector(1);
      wait_cycles(800);
      note("sector 3 disabled and enabled");
      disable_sector(3, 500);
      wait_cycles(800);
      note("link 0 down with its clock running");
      link_reset_running(0, 300);
      wait_cycles(800);
      note("core soft reset");
      core_soft_reset();
      wait_cycles(1200);
      stop_traffic();
      check_all_counters("after the soft resets");
      start_drain(1);
      finish_drain();
      compare_histogram("drain after the soft resets");
      model.histogram_cleared();

      note("rst_n in traffic");
      start_traffic();
      wait_cycles(700);
      @(posedge vif.cclk);
      #(rng.range(1000, 8000));
      assert_reset();
      planner_on = 0;
      for (int k = 0; k < 4; k++) begin
        link_active[k] = 0;
        delete_words_from(k, link_edge[k] + 2);
        planned[k].delete();
        next_free[k] = link_edge[k] + 2;
        last_word_edge[k] = link_edge[k] + 1;
      end
      repeat (12) @(posedge vif.cclk);
      model = new;
      choose_settings(299, 603, -1536, 6, -256, 6);
      release_reset();
      axi_write(REG_LIFETIME_ORIGIN, 32'h0000_0777, response, 4'hF, 0, 0, 1);
      if (response !== OKAY) fail("first write after rst_n in traffic: not OKAY");
      expect_read(REG_LIFETIME_ORIGIN, 32'h0000_0777, '1, OKAY, "after rst_n in traffic");
      expect_read(REG_CONTROL, 32'd0, '1, OKAY, "CONTROL after rst_n");
      expect_read(REG_STATUS, 32'd0, '1, OKAY, "STATUS after rst_n");
      expect_read(sector_address(1, SECTOR_PAIR_WINDOW), 32'd0, '1, OKAY, "PAIR_WINDOW after rst_n");
      model_ready = 1;
      model.start_time(ct_now());
      write_top_settings();
      for (int k = 0; k < 4; k++) write_windows(k);
      enable_sectors(4'hF);
      program_crystals(12, 0);
      model.start_time(ct_now());
      for (int k = 0; k < 4; k++) check_sector_counters(k, "after rst_n");
      start_traffic();
      wait_cycles(1500);
      stop_traffic();
      check_all_counters("after rst_n in traffic");
    endtask

    // R1: one set of events sent with permuted lateness gives one triple each time
    task case_permuted_lateness();
      int orders [3][4];
      longint bases [3];
      orders = '{'{5, 12, 20, 30}, '{20, 5, 33, 10}, '{37, 25, 8, 3}};
      for (int copy = 0; copy < 3; copy++) begin
        void'(case_add(0, CRYSTAL_ANCHOR, 350, KIND_511, orders[copy][0], 100 + copy));
        void'(case_add(1, CRYSTAL_PROMPT, 500, KIND_PROMPT, orders[copy][1], 100 + copy));
        void'(case_add(2, CRYSTAL_PARTNER, 200, KIND_511, orders[copy][2], 100 + copy));
        void'(case_add(3, CRYSTAL_PROMPT_FAR, 600, KIND_PROMPT, orders[copy][3], 100 + copy));
        run_case(64, bases[copy]);
        settle_case(bases[copy]);
        expect_case($sformatf("R1 order %0d", copy), 100 + copy, 1, 1);
      end
      for (int copy = 1; copy < 3; copy++) begin
        longint seen_first;
        longint seen_here;
        seen_first = bases[0] + RELEASE_DELAY;
        seen_here = bases[copy] + RELEASE_DELAY;
        if (!observed.exists(seen_first) || !observed.exists(seen_here))
          fail("R1: a permuted copy sent no triple");
        else if (observed[seen_first] !== observed[seen_here])
          fail($sformatf("R1: permuted lateness changed the triple: %s against %s", triple_text(observed[seen_here]),
                         triple_text(observed[seen_first])));
      end
    endtask

    task run_review();
      longint base;
      model_settings st;
      watchdog_cycles = 40000;
      model = new;
      choose_settings(251, 299, -2048, 8, -128, 5);
      bring_up(16, 1, 0, 0);
      st = model.settings;

      case_permuted_lateness();

      // R2: an unrelated newer 511 keV single inside the prompt window
      void'(case_add(2, CRYSTAL_PARTNER, 100, KIND_511, 4, 200));
      void'(case_add(0, CRYSTAL_ANCHOR, 300, KIND_511, 8, 200));
      void'(case_add(0, random_crystal(0), 560, KIND_511, 14, 201));
      void'(case_add(1, CRYSTAL_PROMPT, 450, KIND_PROMPT, 35, 200));
      run_case(1, base);
      settle_case(base);
      expect_case("R2 true pair", 200, 1, 0);
      expect_case("R2 newer single", 201, 0);

      // R3: two triples on one release cycle, anchors in sectors 0 and 1
      void'(case_add(0, CRYSTAL_ANCHOR, 700, KIND_511, 6, 300));
      void'(case_add(2, CRYSTAL_PARTNER, 650, KIND_511, 9, 300));
      void'(case_add(1, CRYSTAL_PROMPT, 800, KIND_PROMPT, 12, 300));
      void'(case_add(1, CRYSTAL_ANCHOR, 150, KIND_511, 20, 301));
      void'(case_add(3, CRYSTAL_PARTNER, 100, KIND_511, 3, 301));
      void'(case_add(0, CRYSTAL_PROMPT_FAR, 40, KIND_PROMPT, 16, 301));
      run_case(1, base);
      settle_case(base);
      expect_case("R3 sector 0 anchor", 300, 1, 0);
      expect_case("R3 sector 1 anchor", 301, 1, 0);

      // three anchors of one sector on one tick, evaluated one per cycle
      for (int i = 0; i < 3; i++) begin
        void'(case_add(0, CRYSTAL_ANCHOR, 100 + 340 * i, KIND_511, 4 + 10 * i, 310 + i));
        void'(case_add(2, CRYSTAL_PARTNER, 60 + 340 * i, KIND_511, 6 + 10 * i, 310 + i));
        void'(case_add(1 + 2 * (i % 2), CRYSTAL_PROMPT, 120 + 340 * i, KIND_PROMPT, 8 + 10 * i, 310 + i));
      end
      run_case(1, base);
      settle_case(base);
      for (int i = 0; i < 3; i++) expect_case($sformatf("same tick anchor %0d", i), 310 + i, 1, 0);

      // R5: 39 cycles late is used, 42 is dropped; 16 early is used, 18 is dropped
      void'(case_add(0, CRYSTAL_ANCHOR, 300, KIND_511, 5, 400));
      void'(case_add(2, CRYSTAL_PARTNER, 250, KIND_511, 39, 400));
      void'(case_add(3, CRYSTAL_PROMPT, 350, KIND_PROMPT, 7, 400));
      run_case(1, base);
      settle_case(base);
      expect_case("R5 partner 39 late", 400, 1, 0);
      void'(case_add(0, CRYSTAL_ANCHOR, 300, KIND_511, 5, 401));
      void'(case_add(2, CRYSTAL_PARTNER, 250, KIND_511, 42, 401));
      void'(case_add(3, CRYSTAL_PROMPT, 350, KIND_PROMPT, 7, 401));
      run_case(1, base);
      settle_case(base);
      expect_case("R5 partner 42 late", 401, 0);
      void'(case_add(0, CRYSTAL_ANCHOR, 300, KIND_511, -16, 402));
      void'(case_add(2, CRYSTAL_PARTNER, 250, KIND_511, 6, 402));
      void'(case_add(1, CRYSTAL_PROMPT, 350, KIND_PROMPT, -10, 402));
      run_case(1, base);
      settle_case(base);
      expect_case("R5 anchor 16 early", 402, 1, 0);
      void'(case_add(0, CRYSTAL_ANCHOR, 300, KIND_511, -18, 403));
      void'(case_add(2, CRYSTAL_PARTNER, 250, KIND_511, 6, 403));
      void'(case_add(1, CRYSTAL_PROMPT, 350, KIND_PROMPT, 9, 403));
      run_case(1, base);
      settle_case(base);
      expect_case("R5 anchor 18 early", 403, 0);

      // a second pair candidate after the anchor: B 1000.0 ns and C 1001.0 ns
      // in sector 2, A 1000.5 ns in sector 0, one prompt; both triples flagged
      void'(case_add(2, CRYSTAL_PARTNER, 0, KIND_511, 6, 500));
      void'(case_add(0, CRYSTAL_ANCHOR, 51, KIND_511, 9, 501));
      void'(case_add(2, CRYSTAL_PARTNER, 102, KIND_511, 13, 502));
      void'(case_add(1, CRYSTAL_PROMPT, 80, KIND_PROMPT, 4, 503));
      run_case(1, base);
      settle_case(base);
      expect_case("B before A", 500, 0);
      expect_case("A anchored on B", 501, 1, 1);
      expect_case("C anchored on A", 502, 1, 1);

      // a prompt in the anchor's own sector, then in the partner's sector
      void'(case_add(1, CRYSTAL_ANCHOR, 400, KIND_511, 10, 510));
      void'(case_add(3, CRYSTAL_PARTNER, 330, KIND_511, 3, 510));
      void'(case_add(1, CRYSTAL_PROMPT, 520, KIND_PROMPT, 22, 510));
      run_case(1, base);
      settle_case(base);
      expect_case("prompt in the anchor's sector", 510, 1, 0);
      void'(case_add(3, CRYSTAL_ANCHOR, 400, KIND_511, 10, 511));
      void'(case_add(1, CRYSTAL_PARTNER, 330, KIND_511, 3, 511));
      void'(case_add(1, CRYSTAL_PROMPT, 380, KIND_PROMPT, 30, 511));
      run_case(1, base);
      settle_case(base);
      expect_case("prompt in the partner's sector", 511, 1, 0);

      // windows at their edges
      void'(case_add(0, CRYSTAL_ANCHOR, 300 + st.pair_window, KIND_511, 4, 520));
      void'(case_add(2, CRYSTAL_PARTNER, 300, KIND_511, 8, 520));
      void'(case_add(3, CRYSTAL_PROMPT, 300 + st.pair_window - st.prompt_window, KIND_PROMPT, 12, 520));
      run_case(1, base);
      settle_case(base);
      expect_case("pair and prompt at their window edges", 520, 1, 0);
      void'(case_add(0, CRYSTAL_ANCHOR, 300 + st.pair_window + 1, KIND_511, 4, 521));
      void'(case_add(2, CRYSTAL_PARTNER, 300, KIND_511, 8, 521));
      void'(case_add(3, CRYSTAL_PROMPT, 310, KIND_PROMPT, 12, 521));
      run_case(1, base);
      settle_case(base);
      expect_case("pair one unit outside its window", 521, 0);
      void'(case_add(2, CRYSTAL_ANCHOR, 400, KIND_511, 4, 522));
      void'(case_add(0, CRYSTAL_PARTNER, 390, KIND_511, 8, 522));
      void'(case_add(1, CRYSTAL_PROMPT, 400 + st.prompt_window + 1, KIND_PROMPT, 12, 522));
      void'(case_add(3, CRYSTAL_PROMPT, 400 - st.prompt_window - 1, KIND_PROMPT, 16, 522));
      run_case(1, base);
      settle_case(base);
      expect_case("prompts one unit outside their window", 522, 0);

      case_window_edges();
      case_pair_bound_depths();
      case_prompt_selection();
      case_energy_and_framing();
      case_window_max();
      case_expired_entry();

      for (int k = 0; k < 4; k++) check_sector_counters(k, "after the directed cases");
      check_top_counters("after the directed cases");
    endtask

    // Pair and prompt windows at their edges for every anchor sector, with
    // times that cross tick boundaries: on the edge, and one unit outside.
    // Three layouts of fillers move the entries through window positions.
    task case_window_edges();
      longint base;
      model_settings st;
      int offsets [4];
      st = model.settings;
      offsets = '{900, 37, 1013, 600};
      for (int layout = 0; layout < 3; layout++) begin
        for (int variant = 0; variant < 4; variant++) begin
          for (int s = 0; s < 4; s++) begin
            longint anchor_time;
            int label;
            int pair_edge;
            anchor_time = 16 * 1024 * s + 1024 + (offsets[s] + 301 * layout) % 1024;
            label = 1000 + 16 * layout + 4 * variant + s;
            pair_edge = (variant == 1) ? st.pair_window + 1 : st.pair_window;
            void'(case_add(s, CRYSTAL_ANCHOR, anchor_time, KIND_511, 4, label));
            void'(case_add((s + 2) % 4, CRYSTAL_PARTNER, anchor_time - pair_edge, KIND_511, 9, label));
            case (variant)
              0, 1: void'(case_add(s, CRYSTAL_PROMPT, anchor_time - st.prompt_window, KIND_PROMPT, 14, label));
              2: begin
                void'(case_add(s, CRYSTAL_PROMPT, anchor_time - st.prompt_window - 1, KIND_PROMPT, 14, label));
                void'(case_add((s + 1) % 4, CRYSTAL_PROMPT_FAR, anchor_time + st.prompt_window + 1, KIND_PROMPT, 6,
                               label));
              end
              default: void'(case_add((s + 3) % 4, CRYSTAL_PROMPT, anchor_time + st.prompt_window, KIND_PROMPT, 6,
                                      label));
            endcase
            for (int p = 0; p < 4; p++)
              case_fillers(p, anchor_time, (variant + s + p + layout) % 4, (variant + 2 * s + p + 2 * layout) % 4);
          end
          run_case(1, base);
          settle_case(base, 4 * 16 + 2);
          for (int s = 0; s < 4; s++)
            expect_case($sformatf("window edges %0d, layout %0d, anchor in sector %0d", variant, layout, s),
                        1000 + 16 * layout + 4 * variant + s, (variant == 0 || variant == 3) ? 1 : 0, 0);
        end
      end
    endtask

    // The partner on the lower bound of the pair window and one unit below
    // it, at depths 0 to 3 of the opposite sector's window. The bound's ten
    // fine bits are all zero in the first case and all one in the second, so
    // that any of them stuck at the other value moves the partner across the
    // edge. The anchors of the four sectors lie 64 ticks apart, so no single
    // of a later anchor's case has reached a window when a partner is compared.
    task case_pair_bound_depths();
      longint base;
      model_settings st;
      st = model.settings;
      for (int depth = 0; depth < 4; depth++) begin
        for (int outside = 0; outside < 2; outside++) begin
          for (int s = 0; s < 4; s++) begin
            longint bound;
            int label;
            bound = 64 * 1024 * s + 2 * 1024 - outside;
            label = 1100 + 8 * depth + 4 * outside + s;
            void'(case_add(s, CRYSTAL_ANCHOR, bound + st.pair_window, KIND_511, 4, label));
            void'(case_add((s + 2) % 4, CRYSTAL_PARTNER, bound - outside, KIND_511, 9, label));
            void'(case_add((s + 1) % 4, CRYSTAL_PROMPT, bound + st.pair_window + 100, KIND_PROMPT, 14, label));
            case_fillers((s + 2) % 4, bound + st.pair_window, 0, depth);
          end
          run_case(1, base);
          settle_case(base, 3 * 64 + 4);
          for (int s = 0; s < 4; s++)
            expect_case($sformatf("partner %s the pair window at depth %0d, anchor in sector %0d",
                                  outside ? "one unit below" : "on the edge of", depth, s),
                        1100 + 8 * depth + 4 * outside + s, outside ? 0 : 1, 0);
        end
      end
    endtask

    // Two prompts in one partition: its earliest one is the triple's prompt.
    // Every anchor sector against every partition, with fillers that move the
    // prompts through the window's positions.
    task case_prompt_selection();
      longint base;
      for (int s = 0; s < 4; s++) begin
        for (int p = 0; p < 4; p++) begin
          longint anchor_time;
          int label;
          anchor_time = 20 * 1024 * p + 1024 + 200 * s;
          label = 560 + 4 * s + p;
          void'(case_add(s, CRYSTAL_ANCHOR, anchor_time, KIND_511, 3, label, 38));
          void'(case_add((s + 2) % 4, CRYSTAL_PARTNER, anchor_time - 100, KIND_511, 3, label, 38));
          void'(case_add(p, CRYSTAL_PROMPT_FAR, anchor_time + 130, KIND_PROMPT, 3, label, 38));
          void'(case_add(p, CRYSTAL_PROMPT, anchor_time + 50, KIND_PROMPT, 3, label, 38));
          case_fillers(p, anchor_time, (3 * s + 5 * p) % 8, (s + 3 * p) % 4);
        end
        run_case(1, base);
        settle_case(base, 4 * 20 + 2);
        for (int p = 0; p < 4; p++)
          expect_case($sformatf("two prompts in sector %0d, anchor in sector %0d", p, s), 560 + 4 * s + p, 1, 1);
      end
    endtask

    // energy class edges, saturation, framing errors and word gaps
    task case_energy_and_framing();
      single_event s;
      longint edges [4];
      longint first;
      logic [15:0] words [4];
      model_settings st;
      crystal_entry entry;
      st = model.settings;
      for (int k = 0; k < 4; k++) wait_link_idle(k);

      // energies exactly on the class edges of a crystal with unit gain
      entry = model.crystal(1, CRYSTAL_PROMPT);
      for (int i = 0; i < 6; i++) begin
        int raw;
        case (i)
          0: raw = st.energy_511_low;
          1: raw = st.energy_511_high;
          2: raw = st.energy_511_high + 1;
          3: raw = st.energy_prompt_low;
          4: raw = st.energy_prompt_high;
          default: raw = st.energy_prompt_high + 1;
        endcase
        s = new_single(1, CRYSTAL_PROMPT, 0, KIND_511, 0);
        s.raw_energy = raw;
        first = frame_start(1) + 2;
        s.time_fine = (cycle_at(edge_time(1, first + 3)) - 6) * 1024 + 100 * i;
        commit_frame(s, first, 0);
      end

      // The energy saturates at 4095 keV. With the prompt window open to 4095,
      // a saturated product is a prompt, where a wrapped one would be rejected.
      for (int k = 0; k < 4; k++) wait_link_idle(k);
      wait_cycles(20);
      entry = new;
      entry.x = 100;
      entry.y = -380;
      entry.z = 0;
      entry.gain = 3000;
      entry.offset = 0;
      entry.spare = 0;
      write_crystal(3, CRYSTAL_SPARE, entry);
      st.energy_prompt_high = 4095;
      for (int k = 0; k < 4; k++) write_windows(k);
      for (int i = 0; i < 3; i++) begin
        s = new_single(3, CRYSTAL_SPARE, 0, KIND_PROMPT, 0);
        s.raw_energy = (i == 0) ? 4095 : (i == 1) ? 1432 : 1366;
        first = frame_start(3) + 2;
        s.time_fine = (cycle_at(edge_time(3, first + 3)) - 5) * 1024 + 300 * i;
        commit_frame(s, first, 0);
      end
      wait_link_idle(3);
      wait_cycles(20);
      st.energy_prompt_high = 1400;
      for (int k = 0; k < 4; k++) write_windows(k);

      // a new first word cuts a single short
      first = frame_start(0) + 2;
      s = random_single(0, cycle_at(edge_time(0, first + 3)), 4, 10);
      single_words(s, words);
      put_word(0, first, 1'b1, words[0]);
      put_word(0, first + 1, 1'b1, words[1]);
      model.add_framing(0);
      for (int i = 0; i < 4; i++) edges[i] = first + 2 + i;
      s = random_single(0, cycle_at(edge_time(0, first + 5)), 4, 10);
      commit_single(s, edges, 0);

      // a stray word with no single in progress
      first = frame_start(0) + 3;
      put_word(0, first, 1'b1, 16'h0123);
      model.add_framing(0);
      next_free[0] = first + 1;

      // a word after the fourth
      first = frame_start(2) + 2;
      s = random_single(2, cycle_at(edge_time(2, first + 3)), 4, 10);
      commit_frame(s, first, 0);
      put_word(2, first + 4, 1'b1, 16'h2345);
      model.add_framing(2);
      next_free[2] = first + 5;

      // gaps between words are allowed, and invalid words are ignored
      first = frame_start(3) + 2;
      for (int i = 0; i < 4; i++) edges[i] = first + 3 * i;
      s = random_single(3, cycle_at(edge_time(3, edges[3])), 4, 10);
      commit_single(s, edges, 0);
      put_word(3, first + 1, 1'b0, 16'h8001);
      put_word(3, first + 4, 1'b0, 16'h0fff);

      wait_cycles(200);
      for (int k = 0; k < 4; k++) wait_link_idle(k);
      wait_cycles(RELEASE_DELAY + 20);
    endtask

    // windows at their largest, with the prompt 4095 fine units after the
    // anchor and 39 cycles late, the tightest case of the evaluation delay
    task case_window_max();
      longint base;
      model_settings st;
      int pair_window;
      int prompt_window;
      st = model.settings;
      pair_window = st.pair_window;
      prompt_window = st.prompt_window;
      st.pair_window = 4095;
      st.prompt_window = 4095;
      for (int k = 0; k < 4; k++) write_windows(k);
      void'(case_add(2, CRYSTAL_PARTNER, 0, KIND_511, 39, 600));
      void'(case_add(0, CRYSTAL_ANCHOR, 4095, KIND_511, 12, 600));
      void'(case_add(1, CRYSTAL_PROMPT, 8190, KIND_PROMPT, 39, 600));
      run_case(1, base);
      settle_case(base, 12);
      expect_case("windows at 4095", 600, 1, 0);
      st.pair_window = pair_window;
      st.prompt_window = prompt_window;
      for (int k = 0; k < 4; k++) write_windows(k);
    endtask

    // a prompt ages past EXPIRE_AGE, then TIME_OFFSET moves core_time back so
    // that a pair would find it if the entry had not been cleared
    task case_expired_entry();
      longint base;
      longint again;
      void'(case_add(0, CRYSTAL_ANCHOR, 500, KIND_511, 6, 700));
      void'(case_add(2, CRYSTAL_PARTNER, 450, KIND_511, 10, 700));
      void'(case_add(1, CRYSTAL_PROMPT, 560, KIND_PROMPT, 4, 700));
      run_case(1, base);
      settle_case(base);
      expect_case("fresh prompt", 700, 1, 0);
      wait_until_ct(base + EXPIRE_AGE + 150);
      write_time_offset(time_offset_register - 20'd400);
      wait_cycles(30);
      if (ct_now() + 20 > base) fail("expiry case: core_time did not move back far enough");
      again = base;
      void'(case_add(0, CRYSTAL_ANCHOR, 500, KIND_511, 8, 701));
      void'(case_add(2, CRYSTAL_PARTNER, 450, KIND_511, 14, 701));
      void'(case_add(1, CRYSTAL_PROMPT, 5 * 1024 + 560, KIND_PROMPT, 12, 702));
      void'(case_add(3, CRYSTAL_ANCHOR, 5 * 1024 + 500, KIND_511, 8, 702));
      void'(case_add(1, CRYSTAL_PARTNER, 5 * 1024 + 450, KIND_511, 24, 702));
      if (!place_case(again, 1)) fail("expiry case: the repeated pair does not fit the links");
      case_clear();
      settle_case(again);
      expect_case("pair on an expired prompt", 701, 0);
      expect_case("fresh triple after the time moved back", 702, 1, 0);
    endtask

    // four anchors in one tick, one per sector, with the geometry of the
    // special crystals; every prompt offset is chosen for its bin
    function longint special_lifetime(int anchor_crystal, int partner_crystal, int prompt_crystal,
                                      longint dt_partner, longint dt_prompt, output int bin, output int voxel,
                                      output bit in_range);
      triple_record t;
      t = new;
      t.anchor = new;
      t.partner = new;
      t.prompt = new;
      t.anchor.time_fine = 1 << 20;
      t.partner.time_fine = t.anchor.time_fine + dt_partner;
      t.prompt.time_fine = t.anchor.time_fine + dt_prompt;
      t.anchor.x = model.crystal(0, anchor_crystal).x;
      t.anchor.y = model.crystal(0, anchor_crystal).y;
      t.anchor.z = model.crystal(0, anchor_crystal).z;
      t.partner.x = model.crystal(0, partner_crystal).x;
      t.partner.y = model.crystal(0, partner_crystal).y;
      t.partner.z = model.crystal(0, partner_crystal).z;
      t.prompt.x = model.crystal(0, prompt_crystal).x;
      t.prompt.y = model.crystal(0, prompt_crystal).y;
      t.prompt.z = model.crystal(0, prompt_crystal).z;
      emission(t, model.settings);
      bin = int'(t.bin);
      voxel = t.voxel;
      in_range = t.in_range;
      return t.lifetime;
    endfunction

    // prompt offset that puts a geometry's lifetime in the middle of a bin
    function int offset_for_bin(int anchor_crystal, int partner_crystal, int wanted_bin, output int voxel);
      int bin;
      bit in_range;
      longint lifetime;
      int offset;
      lifetime = special_lifetime(anchor_crystal, partner_crystal, CRYSTAL_PROMPT, -10, 0, bin, voxel, in_range);
      offset = int'(lifetime - model.settings.lifetime_origin) - (wanted_bin << model.settings.bin_shift)
               - (1 << model.settings.bin_shift) / 2;
      void'(special_lifetime(anchor_crystal, partner_crystal, CRYSTAL_PROMPT, -10, offset, bin, voxel, in_range));
      if (!in_range || bin != wanted_bin || offset > model.settings.prompt_window || -offset > model.settings.prompt_window)
        fail($sformatf("histogram case: no prompt offset puts crystals %0d and %0d in bin %0d", anchor_crystal,
                       partner_crystal, wanted_bin));
      return offset;
    endfunction

    task four_anchor_tick(int label, int anchor_crystals [4], int partner_crystals [4], int offsets [4]);
      longint base;
      for (int i = 0; i < 4; i++) begin
        int anchor_sector;
        anchor_sector = i;
        void'(case_add(anchor_sector, anchor_crystals[i], 256 * i + 40, KIND_511, 3 + 10 * (i / 2), label, 38));
        void'(case_add((anchor_sector + 2) % 4, partner_crystals[i], 256 * i + 30, KIND_511, 7 + 10 * (i / 2), label, 38));
        void'(case_add((anchor_sector + 1) % 4, CRYSTAL_PROMPT, 256 * i + 40 + offsets[i], KIND_PROMPT,
                       11 + 10 * (i / 2), label, 38));
      end
      run_case(1, base);
      settle_case(base);
      expect_case($sformatf("four anchors on one tick, case %0d", label), label, 4, 0);
    endtask

    task run_histogram();
      int anchors [4];
      int partners [4];
      int offsets [4];
      int voxel;
      int voxels [4];
      int point_offset;
      int point_word;
      int bin;
      bit in_range;
      longint lifetime;
      longint base;
      logic [31:0] data;
      watchdog_cycles = 90000;
      model = new;
      choose_settings(61, 123, 0, 3, -64, 4);
      bring_up(16, 1, 1, 1);

      // lifetime origin so that the point source lies in bin 20
      lifetime = special_lifetime(CRYSTAL_ANCHOR, CRYSTAL_PARTNER, CRYSTAL_PROMPT, -10, 0, bin, voxel, in_range);
      model.settings.lifetime_origin = int'(lifetime) - 20 * 8 - 4;
      write_ok(REG_LIFETIME_ORIGIN, {16'd0, 16'(model.settings.lifetime_origin)});
      point_offset = offset_for_bin(CRYSTAL_ANCHOR, CRYSTAL_PARTNER, 20, voxel);
      point_word = voxel * 8 + 5;

      // presets: the point source's word near saturation, and a few others
      preset_word(point_word, {16'd7, 16'd1000, 16'd65535, 16'(65535 - 40)});
      for (int i = 0; i < 6; i++) begin
        logic [63:0] pattern;
        pattern = rng.next();
        preset_word(rng.range(0, HIST_WORDS - 1), pattern & 64'h00FF_00FF_00FF_00FF);
      end

      // one bin, back to back from four anchors on one tick
      for (int i = 0; i < 4; i++) begin
        anchors[i] = CRYSTAL_ANCHOR;
        partners[i] = CRYSTAL_PARTNER;
        offsets[i] = point_offset;
      end
      four_anchor_tick(800, anchors, partners, offsets);

      // one word, lanes 3 to 0
      for (int i = 0; i < 4; i++) offsets[i] = offset_for_bin(CRYSTAL_ANCHOR, CRYSTAL_PARTNER, 23 - i, voxel);
      four_anchor_tick(801, anchors, partners, offsets);

      // one bank, four different words
      for (int i = 0; i < 4; i++) begin
        anchors[i] = (i == 0) ? CRYSTAL_ANCHOR : 502 + 2 * i;
        partners[i] = (i == 0) ? CRYSTAL_PARTNER : 503 + 2 * i;
        offsets[i] = offset_for_bin(anchors[i], partners[i], 21, voxels[i]);
      end
      for (int i = 0; i < 4; i++)
        for (int j = 0; j < i; j++)
          if (voxels[i] == voxels[j]) fail("histogram case: two geometries of the bank case share a voxel");
      four_anchor_tick(802, anchors, partners, offsets);

      // sustained point source into the saturating lane
      for (int i = 0; i < 48; i++) begin
        int anchor_sector;
        anchor_sector = i % 4;
        void'(case_add(anchor_sector, CRYSTAL_ANCHOR, 3 * 1024 * i + 40, KIND_511, 2, 803, 38));
        void'(case_add((anchor_sector + 2) % 4, CRYSTAL_PARTNER, 3 * 1024 * i + 30, KIND_511, 2, 803, 38));
        void'(case_add((anchor_sector + 1) % 4, CRYSTAL_PROMPT, 3 * 1024 * i + 40 + point_offset, KIND_PROMPT, 2, 803, 38));
      end
      run_case(1, base);
      settle_case(base, 3 * 48);
      expect_case("point source", 803, 48, 0);

      // drain without clear, with back-pressure; a second start is ignored
      drain_ready_per_mille = 600;
      start_drain(0);
      expect_read(REG_DRAIN, 32'd1, 32'h3, OKAY, "DRAIN while busy without clear");
      write_ok(REG_DRAIN, 32'd3);
      finish_drain();
      compare_histogram("drain without clear");
      expect_read(REG_DRAIN, 32'd0, 32'h1, OKAY, "DRAIN after the drain");
      drain_ready_per_mille = 1000;

      // increments against a clearing drain; both drains together hold every count
      event_per_mille = 50;
      share_511_per_mille = 500;
      reject_per_mille = 10;
      far_late_per_mille = 300;
      gap_per_mille = 0;
      start_traffic();
      wait_cycles(1200);
      start_drain(1);
      finish_drain();
      begin
        logic [63:0] first_drain [$];
        bit [63:0] low [HIST_WORDS];
        bit [63:0] high [HIST_WORDS];
        int wrong;
        first_drain = drain_words;
        wait_cycles(600);
        stop_traffic();
        start_drain(1);
        finish_drain();
        model.histogram_expected(low, high);
        wrong = 0;
        for (int w = 0; w < HIST_WORDS; w++) begin
          for (int lane = 0; lane < 4; lane++) begin
            longint sum;
            sum = first_drain[w][16 * lane +: 16] + drain_words[w][16 * lane +: 16];
            if (sum < low[w][16 * lane +: 16] || sum > high[w][16 * lane +: 16]) begin
              wrong++;
              if (wrong <= 5) fail($sformatf("drain against increments: bin %0d holds %0d over two drains, expected %0d",
                                             w * 4 + lane, sum, low[w][16 * lane +: 16]));
            end
          end
        end
        note($sformatf("two drains around %0d increments, %0d bins wrong", model.histogram_total(), wrong));
        model.histogram_cleared();
      end

      // nothing is counted while the histogram is disabled
      write_ok(REG_CONTROL, 32'd0);
      model.set_histogram_enable(ct_now(), 0);
      start_traffic();
      wait_cycles(800);
      stop_traffic();
      start_drain(0);
      finish_drain();
      compare_histogram("drain after traffic with the histogram disabled");
      check_all_counters("after the histogram cases");

      // idle with the histogram disabled
      idle_stretch(200);
    endtask

    // Beyond the budgets: three anchors a cycle overflow the emission queue,
    // and their increments, on eight words of one bank, overflow its queue.
    // Only the counters are checked there, then traffic checks exactly again.
    task run_limits();
      int anchors [8];
      int partners [8];
      int wanted_bins [8];
      int offsets [8];
      int voxel;
      int bin;
      bit in_range;
      longint lifetime;
      longint base;
      logic [31:0] queue_drops;
      logic [31:0] hist_drops;
      watchdog_cycles = 40000;
      model = new;
      choose_settings(62, 151, 0, 3, -64, 4);
      bring_up(16, 1, 1, 1);
      lifetime = special_lifetime(CRYSTAL_ANCHOR, CRYSTAL_PARTNER, CRYSTAL_PROMPT, -10, 0, bin, voxel, in_range);
      model.settings.lifetime_origin = int'(lifetime) - 13 * 8 - 4;
      write_ok(REG_LIFETIME_ORIGIN, {16'd0, 16'(model.settings.lifetime_origin)});
      for (int i = 0; i < 8; i++) begin
        anchors[i] = (i % 4 == 0) ? CRYSTAL_ANCHOR : 502 + 2 * (i % 4);
        partners[i] = (i % 4 == 0) ? CRYSTAL_PARTNER : 503 + 2 * (i % 4);
        wanted_bins[i] = (i < 4) ? 5 : 21;
        offsets[i] = offset_for_bin(anchors[i], partners[i], wanted_bins[i], voxel);
      end

      model.limit_begin(ct_now());
      for (int t = 0; t < 6; t++) begin
        for (int e = 0; e < 3; e++) begin
          int anchor_sector;
          int geometry;
          anchor_sector = (t + e) % 4;
          geometry = (3 * t + e) % 8;
          void'(case_add(anchor_sector, anchors[geometry], 1024 * t + 340 * e + 40, KIND_511, -14, 900, 38));
          void'(case_add((anchor_sector + 2) % 4, partners[geometry], 1024 * t + 340 * e + 30, KIND_511, -14, 900, 38));
          void'(case_add((anchor_sector + 1) % 4, CRYSTAL_PROMPT, 1024 * t + 340 * e + 40 + offsets[geometry], KIND_PROMPT,
                         -14, 900, 38));
        end
      end
      run_case(1, base);
      settle_case(base, 8);
      model.limit_close(ct_now());
      read_ok(REG_COUNT_QUEUE_DROP, queue_drops);
      read_ok(REG_COUNT_HIST_DROP, hist_drops);
      note($sformatf("queue drops %0d, histogram drops %0d", queue_drops, hist_drops));
      if (queue_drops == 0) fail("eighteen anchors in six cycles dropped nothing at the emission queue");
      if (hist_drops == 0) fail("a burst on eight words of one bank dropped no increment");
      check_all_counters("after the overload");

      event_per_mille = 60;
      share_511_per_mille = 500;
      reject_per_mille = 10;
      far_late_per_mille = 300;
      gap_per_mille = 0;
      start_traffic();
      wait_cycles(1500);
      stop_traffic();
      check_all_counters("after traffic behind the overload");
      start_drain(1);
      finish_drain();
      compare_histogram("drain after the overload");
    endtask

    ////////////////////////////////////////////////////////////////////////
    // deep windows

    // Prompts on one link, back to back and 14 cycles ahead of their tick.
    // Once core_time has moved back they lie above every single that
    // follows, so they fill the top of the window.
    function void send_fillers(int k, int count, output longint oldest, output longint newest);
      oldest = longint'(1) <<< 60;
      newest = 0;
      for (int i = 0; i < count; i++) begin
        single_event s;
        longint first;
        first = frame_start(k);
        s = new_single(k, random_crystal(k), (cycle_at(edge_time(k, first + 3)) + 14) * 1024 + rng.range(0, 1023),
                       KIND_PROMPT, 0);
        commit_frame(s, first, 0);
        if (s.tick() < oldest) oldest = s.tick();
        if (s.tick() > newest) newest = s.tick();
      end
    endfunction

    // A TIME_OFFSET write with every link idle around it, because the
    // window unit judges a single's lateness by core_time at the pop.
    task move_time_back(int cycles);
      for (int k = 0; k < 4; k++) wait_link_idle(k);
      wait_cycles(20);
      write_time_offset(time_offset_register - 20'(cycles));
    endtask

    // core_time back far enough that a case placed next lies some 40 ticks
    // below the fillers
    task move_below_fillers(longint fillers_oldest);
      for (int k = 0; k < 4; k++) wait_link_idle(k);
      wait_cycles(20);
      write_time_offset(time_offset_register - 20'(ct_now() - fillers_oldest + 130));
    endtask

    // Fifteen fillers hold the top of sector s's window, so the sector's
    // singles of the case enter it at depth 15 and below. Each takes part in
    // a triple, or would if the window lost or repeated it.
    task deep_sorting(int s, output longint fillers_newest);
      longint base;
      longint fillers_oldest;
      int partner_labels [6];
      int n;
      int o;
      int p;
      partner_labels = '{1601, 1801, 1901, 2001, 2101, 2301};
      n = (s + 1) % 4;
      o = (s + 2) % 4;
      p = (s + 3) % 4;
      send_fillers(s, 15, fillers_oldest, fillers_newest);
      move_below_fillers(fillers_oldest);

      // Sector s, five cycles apart and the oldest last, so that each
      // enters at the bottom: a prompt at depth 15, two anchors at 16 and 17
      // whose partner's check counts both, an anchor at 18, a prompt at 19,
      // an anchor at 20 and a prompt at 21. A prompt between the two anchors
      // then enters at 17 and moves the anchor at 20 to 21, and the last
      // anchor enters at 23, which fills the window.
      void'(case_add(s, CRYSTAL_PROMPT, 15 * 1024 + 300, KIND_PROMPT, -14, 0));
      void'(case_add(s, CRYSTAL_ANCHOR, 13488, KIND_511, -7, 1600));
      void'(case_add(s, CRYSTAL_ANCHOR, 13038, KIND_511, -1, 1700));
      void'(case_add(s, CRYSTAL_ANCHOR, 10540, KIND_511, 6, 1800));
      void'(case_add(s, CRYSTAL_PROMPT, 8592, KIND_PROMPT, 13, 0));
      void'(case_add(s, CRYSTAL_ANCHOR, 6644, KIND_511, 20, 2000));
      void'(case_add(s, CRYSTAL_PROMPT, 4296, KIND_PROMPT, 27, 0));
      void'(case_add(s, CRYSTAL_PROMPT_FAR, 13268, KIND_PROMPT, 24, 0));
      void'(case_add(s, CRYSTAL_ANCHOR, 3172, KIND_511, 38, 2300));

      // The prompt at 15 has an earlier 511 keV single in the opposite
      // sector, so it would anchor a triple if it were ever due. The
      // prompts at 19 and 21 serve anchors in the next and previous sector.
      void'(case_add(o, CRYSTAL_PARTNER, 15360, KIND_511, 2, 1500, 30));
      void'(case_add(o, CRYSTAL_PARTNER, 12988, KIND_511, 2, 1601, 30));
      void'(case_add(n, CRYSTAL_PROMPT, 13138, KIND_PROMPT, 2, 0, 30));
      void'(case_add(p, CRYSTAL_PROMPT, 13548, KIND_PROMPT, 2, 0, 30));
      void'(case_add(o, CRYSTAL_PARTNER, 10340, KIND_511, 2, 1801, 30));
      void'(case_add(n, CRYSTAL_PROMPT, 10620, KIND_PROMPT, 2, 0, 30));
      void'(case_add(n, CRYSTAL_ANCHOR, 8492, KIND_511, 2, 1900, 30));
      void'(case_add(p, CRYSTAL_PARTNER, 8242, KIND_511, 2, 1901, 30));
      void'(case_add(o, CRYSTAL_PARTNER, 6494, KIND_511, 2, 2001, 30));
      void'(case_add(p, CRYSTAL_PROMPT, 6554, KIND_PROMPT, 2, 0, 30));
      void'(case_add(p, CRYSTAL_ANCHOR, 4416, KIND_511, 2, 2100, 30));
      void'(case_add(n, CRYSTAL_PARTNER, 4116, KIND_511, 2, 2101, 30));
      void'(case_add(o, CRYSTAL_PARTNER, 3072, KIND_511, 2, 2301, 30));
      void'(case_add(n, CRYSTAL_PROMPT, 3222, KIND_PROMPT, 2, 0, 30));
      run_case(1, base);
      if (fillers_oldest <= base + 16) fail("stimulus: the fillers do not lie above the deep case");
      settle_case(base, 16);

      expect_case("prompt at depth 15", 1500, 0);
      expect_case("shared partner, anchor at depth 16", 1600, 1, 1);
      expect_case("shared partner, anchor at depth 17", 1700, 1, 1);
      expect_case("anchor entering at depth 18", 1800, 1, 0);
      expect_case("prompt at depth 19 for the next sector", 1900, 1, 0);
      expect_case("anchor moved from depth 20 to 21", 2000, 1, 0);
      expect_case("prompt at depth 21 for the previous sector", 2100, 1, 0);
      expect_case("anchor entering at depth 23", 2300, 1, 0);
      foreach (partner_labels[i]) expect_case("partner of a deep anchor", partner_labels[i], 0);
    endtask

    // Twelve fillers, then two pair candidates of the opposite sector's
    // anchor at depths 12 and 13, so that its pair count of two needs both.
    task deep_pair_count(int s, output longint fillers_newest);
      longint base;
      longint fillers_oldest;
      send_fillers(s, 12, fillers_oldest, fillers_newest);
      move_below_fillers(fillers_oldest);
      void'(case_add(s, CRYSTAL_PARTNER, 3472, KIND_511, 2, 2401, 30));
      void'(case_add(s, CRYSTAL_PARTNER, 3022, KIND_511, 2, 2402, 30));
      void'(case_add((s + 2) % 4, CRYSTAL_ANCHOR, 3572, KIND_511, 2, 2400, 30));
      void'(case_add((s + 1) % 4, CRYSTAL_PROMPT, 3642, KIND_PROMPT, 2, 0, 30));
      run_case(1, base);
      if (fillers_oldest <= base + 16) fail("stimulus: the fillers do not lie above the pair count case");
      settle_case(base, 4);
      expect_case("pair candidates at depths 12 and 13", 2400, 1, 1);
      expect_case("later pair candidate", 2401, 0);
      expect_case("earlier pair candidate", 2402, 0);
    endtask

    // Twice twelve fillers, each batch kept young by a move of core_time,
    // fill the window. Each of eighteen prompts after them finds it full and
    // pushes out the oldest of the 25 singles.
    task deep_evictions(int s);
      longint oldest;
      longint newest;
      for (int batch = 0; batch < 3; batch++) begin
        send_fillers(s, (batch < 2) ? 12 : 18, oldest, newest);
        if (batch < 2) move_time_back(100);
      end
      wait_link_idle(s);
      wait_cycles(20);
    endtask

    task run_deep();
      longint newest;
      watchdog_cycles = 40000;
      model = new;
      choose_settings(600, 200, -2048, 7, -256, 6);
      bring_up(8, 1, 0, 0);

      deep_sorting(0, newest);
      wait_until_ct(newest + EXPIRE_AGE + 5);
      deep_pair_count(1, newest);
      wait_until_ct(newest + EXPIRE_AGE + 5);
      deep_evictions(2);
      check_all_counters("after the deep windows");
    endtask

    task run_registers();
      logic [31:0] data;
      logic [1:0] response;
      logic [1:0] write_response;
      logic [63:0] word;
      logic [63:0] kept;
      crystal_entry entry;
      logic [11:0] unmapped [$];
      logic [11:0] address;
      logic [31:0] mask;
      watchdog_cycles = 50000;
      model = new;
      choose_settings(403, 797, -2048, 7, -256, 6);
      assert_reset();
      repeat (8) @(posedge vif.cclk);
      release_reset();

      // the first access follows the reset release at once
      axi_write(REG_TIME_OFFSET, 32'h0000_0000, response, 4'hF, 0, 0, 1);
      if (response !== OKAY) fail("first write after reset: not OKAY");
      model_ready = 1;
      model.start_time(ct_now());

      // reset values
      expect_read(REG_ID, 32'h4350_0001, '1, OKAY, "ID");
      for (int a = 'h004; a <= 'h030; a += 4) begin
        if (a != 'h008) expect_read(12'(a), 32'd0, '1, OKAY, "reset value");
      end
      expect_read(REG_STATUS, 32'd0, '1, OKAY, "STATUS after reset");
      for (int a = 'h040; a <= 'h058; a += 4) expect_read(12'(a), 32'd0, '1, OKAY, "counter after reset");
      wait_cycles(100);
      for (int k = 0; k < 4; k++) begin
        for (int offset = 'h00; offset <= 'h10; offset += 4)
          expect_read(sector_address(k, offset), 32'd0, '1, OKAY, "sector reset value");
        expect_read(sector_address(k, SECTOR_STATUS), 32'h0000_000B, '1, OKAY, "SECTOR_STATUS of a disabled sector");
        for (int offset = 'h40; offset <= 'h4C; offset += 4)
          expect_read(sector_address(k, offset), 32'd0, '1, OKAY, "crystal register reset value");
        expect_counters_in_reset(k);
      end

      // a clearing drain makes the histogram known
      start_drain(1);
      finish_drain();
      model.histogram_cleared();

      // read-back of every field, and fields only
      begin
        logic [11:0] addresses [$];
        logic [31:0] masks [$];
        addresses = '{REG_LIFETIME_ORIGIN, REG_BIN_SHIFT, REG_GRID_ORIGIN, REG_VOXEL_SHIFT, REG_HIST_ADDR,
                      REG_HIST_DATA_LO, REG_HIST_DATA_HI};
        masks = '{32'h0000_FFFF, 32'h0000_000F, 32'h3FFF_FFFF, 32'h0000_0007, 32'h0000_0FFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF};
        for (int k = 0; k < 4; k++) begin
          addresses.push_back(sector_address(k, SECTOR_ENERGY_511));
          masks.push_back(32'h0FFF_0FFF);
          addresses.push_back(sector_address(k, SECTOR_ENERGY_PROMPT));
          masks.push_back(32'h0FFF_0FFF);
          addresses.push_back(sector_address(k, SECTOR_PAIR_WINDOW));
          masks.push_back(32'h0000_0FFF);
          addresses.push_back(sector_address(k, SECTOR_PROMPT_WINDOW));
          masks.push_back(32'h0000_0FFF);
          addresses.push_back(sector_address(k, SECTOR_CRYSTAL_ADDR));
          masks.push_back(32'h0000_01FF);
          addresses.push_back(sector_address(k, SECTOR_CRYSTAL_DATA_LO));
          masks.push_back(32'hFFFF_FFFF);
          addresses.push_back(sector_address(k, SECTOR_CRYSTAL_DATA_HI));
          masks.push_back(32'hFFFF_FFFF);
        end
        foreach (addresses[i]) begin
          logic [31:0] pattern;
          pattern = (i % 2 == 0) ? 32'hFFFF_FFFF : rng.next();
          write_ok(addresses[i], pattern);
          expect_read(addresses[i], pattern & masks[i], '1, OKAY, "read-back");
          write_ok(addresses[i], ~pattern);
          expect_read(addresses[i], ~pattern & masks[i], '1, OKAY, "read-back");
        end
        write_ok(REG_CONTROL, 32'hFFFF_FFFD);
        expect_read(REG_CONTROL, 32'd5, '1, OKAY, "CONTROL read-back");
        write_ok(REG_CONTROL, 32'd0);
        write_time_offset(20'h5_A5A5);
        expect_read(REG_TIME_OFFSET, 32'h0005_A5A5, '1, OKAY, "TIME_OFFSET read-back");
        write_ok(REG_TIME_OFFSET, 32'hFFFF_FFFF);
        time_offset_register = 20'hF_FFFF;
        offset_unwrapped += longint'($signed(20'hF_FFFF - 20'h5_A5A5));
        expect_read(REG_TIME_OFFSET, 32'h000F_FFFF, '1, OKAY, "TIME_OFFSET read-back");
      end

      // read-only registers ignore writes, write-only registers read 0
      write_ok(REG_ID, 32'h0);
      expect_read(REG_ID, 32'h4350_0001, '1, OKAY, "ID after a write");
      write_ok(REG_COUNT_TRIPLES, 32'hFFFF);
      expect_read(REG_COUNT_TRIPLES, 32'd0, '1, OKAY, "COUNT_TRIPLES after a write");
      write_ok(REG_STATUS, 32'hF);
      expect_read(REG_STATUS, 32'd0, '1, OKAY, "STATUS after a write");
      expect_read(REG_HIST_PRESET, 32'd0, '1, OKAY, "HIST_PRESET");
      write_ok(sector_address(2, SECTOR_STATUS), 32'h1F);
      expect_read(sector_address(2, SECTOR_STATUS), 32'h0000_000B, '1, OKAY, "SECTOR_STATUS after a write");
      expect_read(sector_address(2, SECTOR_CRYSTAL_COMMAND), 32'd0, '1, OKAY, "CRYSTAL_COMMAND");

      // unmapped addresses
      unmapped = '{12'h034, 12'h038, 12'h03C, 12'h05C, 12'h0FC, 12'h118, 12'h11C, 12'h13C, 12'h150, 12'h1FC, 12'h23C,
                   12'h3F0, 12'h4FC, 12'h500, 12'h7A0, 12'hFFC};
      foreach (unmapped[i]) begin
        expect_read(unmapped[i], 32'd0, '1, DECERR, "unmapped");
        axi_write(unmapped[i], 32'hDEAD_BEEF, response);
        if (response !== DECERR) fail($sformatf("write to unmapped 0x%03h answered %0d, expected DECERR", unmapped[i], response));
      end
      expect_read(REG_STATUS, 32'd0, '1, OKAY, "STATUS after unmapped writes");
      expect_read(sector_address(0, SECTOR_CONTROL), 32'd0, '1, OKAY, "SECTOR_CONTROL after unmapped writes");

      // partial strobes write nothing
      write_ok(REG_BIN_SHIFT, 32'd5);
      write_ok(sector_address(1, SECTOR_PAIR_WINDOW), 32'h123);
      for (int strobe = 0; strobe < 15; strobe++) begin
        axi_write(REG_BIN_SHIFT, 32'd9, response, 4'(strobe));
        if (response !== SLVERR) fail($sformatf("write with strobe 0x%0h answered %0d, expected SLVERR", strobe, response));
      end
      axi_write(sector_address(1, SECTOR_PAIR_WINDOW), 32'h456, response, 4'h1);
      if (response !== SLVERR) fail("sector write with a partial strobe: not SLVERR");
      expect_read(REG_BIN_SHIFT, 32'd5, '1, OKAY, "BIN_SHIFT after partial writes");
      expect_read(sector_address(1, SECTOR_PAIR_WINDOW), 32'h123, '1, OKAY, "PAIR_WINDOW after a partial write");

      // write orders and response back-pressure
      for (int order = 0; order < 3; order++) begin
        axi_write(REG_HIST_ADDR, 32'(100 + order), response, 4'hF, order, order * 2);
        if (response !== OKAY) fail($sformatf("write in order %0d: not OKAY", order));
        axi_read(REG_HIST_ADDR, data, response, order * 3);
        if (response !== OKAY || data !== 32'(100 + order))
          fail($sformatf("write in order %0d read back 0x%0h (%0d)", order, data, response));
      end

      // a write and a read in one cycle: the write first
      axi_write_and_read(REG_HIST_DATA_LO, 32'hCAFE_0001, REG_HIST_DATA_LO, write_response, data, response);
      if (write_response !== OKAY || response !== OKAY || data !== 32'hCAFE_0001)
        fail($sformatf("write and read together: read 0x%08h (%0d, %0d), expected the new value", data, write_response,
                       response));
      axi_write_and_read(REG_HIST_DATA_HI, 32'hBEEF_0002, REG_HIST_DATA_LO, write_response, data, response);
      if (write_response !== OKAY || response !== OKAY || data !== 32'hCAFE_0001)
        fail("write and read of two registers together");
      expect_read(REG_HIST_DATA_HI, 32'hBEEF_0002, '1, OKAY, "after a write with a read");

      // crystal table write and read-back, in a running sector
      write_ok(REG_TIME_OFFSET, 32'd0);
      offset_unwrapped += longint'($signed(20'd0 - time_offset_register));
      time_offset_register = 0;
      for (int k = 0; k < 4; k++) write_windows(k);
      enable_sectors(4'hF);
      program_crystals(2, 0);
      expect_read(REG_STATUS, 32'h0000_000F, 32'h0000_001F, OKAY, "STATUS with every sector running");
      for (int k = 0; k < 4; k++)
        expect_read(sector_address(k, SECTOR_STATUS), 32'h0000_0018, '1, OKAY, "SECTOR_STATUS running");
      for (int k = 0; k < 4; k++) check_sector_counters(k, "running, no traffic");

      // read-only sector registers ignore writes, and start nothing
      for (int k = 0; k < 4; k++) begin
        write_ok(sector_address(k, SECTOR_STATUS), 32'hFFFF_FFFF);
        for (int offset = SECTOR_COUNT_ACCEPTED; offset <= SECTOR_COUNT_FRAMING; offset += 4)
          write_ok(sector_address(k, offset), 32'hFFFF_FFFF);
        expect_read(sector_address(k, SECTOR_STATUS), 32'h0000_0018, '1, OKAY, "SECTOR_STATUS after a write");
        check_sector_counters(k, "after writes to the counters");
      end
      expect_read(REG_STATUS, 32'h0000_000F, '1, OKAY, "STATUS after writes to sector registers");

      for (int k = 0; k < 4; k++) begin
        crystal_entry entries [3];
        int indices [3];
        indices = '{0, 77, 511};
        for (int i = 0; i < 3; i++) begin
          entries[i] = special_crystal(600);
          write_crystal(k, indices[i], entries[i]);
        end
        for (int i = 0; i < 3; i++) begin
          read_crystal(k, indices[i], word, response);
          if (response !== OKAY || word !== entries[i].word())
            fail($sformatf("crystal %0d of sector %0d read back 0x%016h (%0d), expected 0x%016h", indices[i], k, word,
                           response, entries[i].word()));
        end
      end

      // a crystal command while the link is down does nothing
      kept = model.crystal(3, 77).word();
      drop_link(3, 1, 600 * CCLK_PS, 1);
      wait_sector_state(3, 3, 600);
      expect_counters_in_reset(3);
      write_ok(sector_address(3, SECTOR_CRYSTAL_ADDR), 32'd77);
      write_ok(sector_address(3, SECTOR_CRYSTAL_DATA_LO), 32'h1111_2222);
      write_ok(sector_address(3, SECTOR_CRYSTAL_DATA_HI), 32'h3333_4444);
      axi_write(sector_address(3, SECTOR_CRYSTAL_COMMAND), 32'd1, response);
      if (response !== SLVERR) fail($sformatf("crystal write with link 3 down answered %0d, expected SLVERR", response));
      axi_write(sector_address(3, SECTOR_CRYSTAL_COMMAND), 32'd2, response);
      if (response !== SLVERR) fail($sformatf("crystal read with link 3 down answered %0d, expected SLVERR", response));
      expect_read(sector_address(3, SECTOR_CRYSTAL_DATA_LO), 32'h1111_2222, '1, OKAY, "crystal data after a refused read");
      while (link_edge[3] < up_rise_edge[3]) @(negedge vif.cclk);
      begin
        longint took;
        wait_running(4'b1000, REJOIN_REQUIRED_CYCLES, took);
      end
      read_crystal(3, 77, word, response);
      if (response !== OKAY || word !== kept)
        fail($sformatf("crystal 77 of sector 3 is 0x%016h after a refused write, expected 0x%016h", word, kept));

      // crystal reads against a clock stop, one cycle apart
      for (int lead = 6; lead <= 19; lead++) command_before_stop(3, lead);

      // a disabled sector's counters answer SLVERR, the others' do not
      write_ok(sector_address(1, SECTOR_CONTROL), 32'd0);
      wait_sector_state(1, 3, 600);
      expect_counters_in_reset(1);
      expect_read(sector_address(0, SECTOR_COUNT_ACCEPTED), 32'd0, '1, OKAY, "counter of a running sector");
      expect_read(REG_STATUS, 32'h0000_000D, 32'h0000_001F, OKAY, "STATUS with sector 1 disabled");

      // a preset shows in a drain
      preset_word(1234, 64'h0001_0002_0003_0004);
      start_drain(0);
      expect_read(REG_STATUS, 32'h0000_0010, 32'h0000_0010, OKAY, "STATUS[4] during a drain");
      finish_drain();
      compare_histogram("drain after a preset");
      expect_read(REG_STATUS, 32'h0000_0000, 32'h0000_0010, OKAY, "STATUS[4] after a drain");
      check_top_counters("after the register cases");
    endtask

    ////////////////////////////////////////////////////////////////////////
    // multiples left out of the histogram

    // A CONTROL write without a soft reset changes the register at the aclk
    // edge one aclk cycle before axi_bvalid rises.
    task write_control(logic [31:0] value);
      write_ok(REG_CONTROL, value);
      model.set_skip_multiple(bvalid_rise - 2, bvalid_rise - 2, value[2]);
      model.set_histogram_enable(ct_now(), value[0]);
    endtask

    // One triple of the special geometry, its prompt offset chosen for a bin,
    // and with a second prompt 6 fine units later when it is to be a multiple.
    // A triple on every tick takes about one single per tick from every link,
    // which is as fast as a link sends them, so the singles may come up to 14
    // cycles early as well as late.
    function void skip_triple(int label, int tick, int anchor_sector, int anchor_crystal, int partner_crystal,
                              int wanted_bin, bit multiple, output int voxel);
      int offset;
      offset = offset_for_bin(anchor_crystal, partner_crystal, wanted_bin, voxel);
      if (multiple && offset + 6 > model.settings.prompt_window)
        fail($sformatf("skip case: the second prompt for bin %0d lies outside the prompt window", wanted_bin));
      void'(case_add(anchor_sector, anchor_crystal, 1024 * tick + 40, KIND_511, -14, label, 38));
      void'(case_add((anchor_sector + 2) % 4, partner_crystal, 1024 * tick + 30, KIND_511, -14, label, 38));
      void'(case_add((anchor_sector + 1) % 4, CRYSTAL_PROMPT, 1024 * tick + 40 + offset, KIND_PROMPT, -14, label, 38));
      if (multiple)
        void'(case_add((anchor_sector + 3) % 4, CRYSTAL_PROMPT, 1024 * tick + 46 + offset, KIND_PROMPT, -14, label,
                       38));
    endfunction

    // Sixteen triples on consecutive ticks into the eight words of bank 3
    // that four geometries and bins 13 and 29 give. Two of every three are
    // multiples, so the bank's queue overflows only if they are histogrammed.
    task skip_bank_burst(int label);
      int anchors [4];
      int partners [4];
      int voxels [4];
      int voxel;
      longint base;
      anchors = '{CRYSTAL_ANCHOR, 504, 506, 508};
      partners = '{CRYSTAL_PARTNER, 505, 507, 509};
      for (int i = 0; i < 16; i++) begin
        skip_triple(label, i, i % 4, anchors[i % 4], partners[i % 4], (i % 8 < 4) ? 13 : 29, i % 3 != 0, voxel);
        if (i < 4) voxels[i] = voxel;
      end
      for (int i = 0; i < 4; i++)
        for (int j = 0; j < i; j++)
          if (voxels[i] == voxels[j]) fail("skip case: two geometries of the bank burst share a voxel");
      run_case(1, base);
      settle_case(base, 16);
      expect_case("bank burst", label, 16, 10);
    endtask

    // Ten multiples on consecutive ticks leave the emission unit in
    // consecutive cycles, each into its own bin and the banks in turn.
    // CONTROL is written so that the bit changes while they leave, and the
    // model decides each of them by the cycle in which it leaves. Each case
    // takes its own bins, so that an error in one cannot cancel one in another.
    task skip_in_flight(int label, logic [31:0] before_value, logic [31:0] value, int bin_offset, int shift);
      int wanted_bins [10];
      int voxel;
      int earlier;
      int later;
      longint base;
      longint call;
      longint latency;
      longint change;
      triple_record found [$];
      wanted_bins = '{8, 12, 16, 20, 24, 28, 9, 17, 21, 25};
      for (int i = 0; i < 10; i++)
        skip_triple(label, i, i % 4, CRYSTAL_ANCHOR, CRYSTAL_PARTNER, wanted_bins[i] + bin_offset, 1, voxel);
      run_case(1, base);

      // The current value again times the write, so that the bit changes
      // about when the sixth multiple leaves. It changes two cycles before
      // axi_bvalid rises.
      call = ct_now();
      write_control(before_value);
      latency = bvalid_rise - call;
      wait_until_ct(base + EVAL_DELAY + TRIPLE_PATH + 5 + shift + 2 - latency);
      write_control(value);
      change = bvalid_rise - 2;
      settle_case(base, 10);
      expect_case("multiples in flight", label, 10, 10);

      void'(model.count_labelled(label, found));
      earlier = 0;
      later = 0;
      foreach (found[i]) begin
        if (model.histogram_cycle(found[i]) < change) earlier++;
        else later++;
      end
      if (earlier < 2 || later < 2)
        fail($sformatf("skip case: CONTROL changed at core time %0d, with %0d multiples leaving before and %0d after",
                       change & 20'hFFFFF, earlier, later));
      note($sformatf("CONTROL 0x%0h to 0x%0h: %0d multiples left before the change and %0d from it on", before_value,
                     value, earlier, later));
    endtask

    // The core soft reset leaves CONTROL as it is written with it. Triples
    // in flight are optional, and the bit may change anywhere in the access.
    task soft_reset_control(logic [31:0] value);
      longint first;
      first = ct_now();
      model.core_reset_begin(first);
      write_ok(REG_CONTROL, value | 32'd2);
      model.core_reset_end(ct_now());
      model.set_skip_multiple(first, bvalid_rise, value[2]);
    endtask

    // rst_n in traffic; the links go quiet and the model starts anew
    task reset_in_traffic(int traffic_cycles);
      start_traffic();
      wait_cycles(traffic_cycles);
      @(posedge vif.cclk);
      #(rng.range(1000, 8000));
      assert_reset();
      planner_on = 0;
      for (int k = 0; k < 4; k++) begin
        link_active[k] = 0;
        delete_words_from(k, link_edge[k] + 2);
        planned[k].delete();
        next_free[k] = link_edge[k] + 2;
        last_word_edge[k] = link_edge[k] + 1;
      end
      repeat (12) @(posedge vif.cclk);
      model = new;
      choose_settings(403, 797, -2048, 7, -256, 6);
    endtask

    // configuration after rst_n, with a clearing drain alongside
    task configure_after_reset();
      model_ready = 1;
      model.start_time(ct_now());
      start_drain(1);
      write_top_settings();
      for (int k = 0; k < 4; k++) write_windows(k);
      enable_sectors(4'hF);
      program_crystals(8, 0);
      finish_drain();
      model.histogram_cleared();
      model.start_time(ct_now());
    endtask

    task traffic_and_drain(int traffic_cycles, string when);
      start_traffic();
      wait_cycles(traffic_cycles);
      stop_traffic();
      check_and_drain(when);
    endtask

    task check_and_drain(string when);
      top_counts expected;
      check_all_counters(when);
      expected = model.counts(ct_now());
      if (expected.multiple.low == 0) fail($sformatf("stimulus: no multiple %s", when));
      start_drain(1);
      finish_drain();
      compare_histogram({"drain ", when});
      model.histogram_cleared();
    endtask

    task run_skip_multiple();
      int bin;
      int voxel;
      bit in_range;
      longint lifetime;
      logic [31:0] drops;
      watchdog_cycles = 60000;
      model = new;
      choose_settings(61, 123, 0, 3, -64, 4);
      bring_up(16, 1, 1, 1);
      lifetime = special_lifetime(CRYSTAL_ANCHOR, CRYSTAL_PARTNER, CRYSTAL_PROMPT, -10, 0, bin, voxel, in_range);
      model.settings.lifetime_origin = int'(lifetime) - 20 * 8 - 4;
      write_ok(REG_LIFETIME_ORIGIN, {16'd0, 16'(model.settings.lifetime_origin)});
      event_per_mille = 60;
      share_511_per_mille = 500;
      reject_per_mille = 10;
      far_late_per_mille = 300;
      gap_per_mille = 0;

      // multiples sent and counted, not histogrammed, and never dropped
      write_control(32'd5);
      expect_read(REG_CONTROL, 32'd5, '1, OKAY, "CONTROL with multiples left out");
      start_traffic();
      wait_cycles(1500);
      stop_traffic();
      skip_bank_burst(850);
      check_and_drain("with multiples left out");

      // the same burst with multiples histogrammed overflows the bank's queue
      write_control(32'd1);
      model.limit_begin(ct_now());
      skip_bank_burst(851);
      model.limit_close(ct_now());
      read_ok(REG_COUNT_HIST_DROP, drops);
      if (drops == 0) fail("the bank burst with multiples histogrammed dropped no increment");
      note($sformatf("bank burst with multiples histogrammed: %0d increments dropped", drops));
      check_all_counters("after the bank bursts");

      // the bit written while multiples leave the emission unit, both ways
      skip_in_flight(852, 32'd1, 32'd5, 0, 0);
      skip_in_flight(853, 32'd5, 32'd1, 2, 1);
      check_all_counters("after writes in flight");
      start_drain(1);
      finish_drain();
      compare_histogram("drain after writes in flight");
    endtask

    task run_skip_resets();
      logic [1:0] response;
      watchdog_cycles = 120000;
      model = new;
      choose_settings(403, 797, -2048, 7, -256, 6);
      bring_up(16, 0, 1, 1);
      event_per_mille = 60;
      share_511_per_mille = 480;
      reject_per_mille = 10;
      far_late_per_mille = 300;
      gap_per_mille = 0;

      // the core soft reset keeps the bit
      write_control(32'd5);
      start_traffic();
      wait_cycles(600);
      soft_reset_control(32'd5);
      expect_read(REG_CONTROL, 32'd5, '1, OKAY, "CONTROL after a core soft reset");
      wait_cycles(600);

      // a CONTROL write in the first cycle after a core soft reset
      soft_reset_control(32'd5);
      axi_write(REG_CONTROL, 32'd1, response, 4'hF, 0, 0, 1);
      if (response !== OKAY) fail("CONTROL write right after a core soft reset: not OKAY");
      model.set_skip_multiple(bvalid_rise - 2, bvalid_rise - 2, 0);
      expect_read(REG_CONTROL, 32'd1, '1, OKAY, "CONTROL written right after a core soft reset");
      wait_cycles(600);
      stop_traffic();
      check_and_drain("around the core soft resets");

      // a CONTROL write in the first cycle after rst_n
      write_control(32'd5);
      reset_in_traffic(500);
      release_reset();
      axi_write(REG_CONTROL, 32'd5, response, 4'hF, 0, 0, 1);
      if (response !== OKAY) fail("CONTROL write right after rst_n: not OKAY");
      model.set_skip_multiple(bvalid_rise - 2, bvalid_rise - 2, 1);
      model.set_histogram_enable(ct_now(), 1);
      expect_read(REG_CONTROL, 32'd5, '1, OKAY, "CONTROL written right after rst_n");
      configure_after_reset();
      traffic_and_drain(800, "after rst_n with multiples left out");

      // rst_n clears the bit
      reset_in_traffic(500);
      release_reset();
      expect_read(REG_CONTROL, 32'd0, '1, OKAY, "CONTROL after rst_n");
      configure_after_reset();
      write_control(32'd1);
      traffic_and_drain(800, "after rst_n with multiples histogrammed");
    endtask

    ////////////////////////////////////////////////////////////////////////
    // main

    function new(virtual cp_bench_if bench_if);
      vif = bench_if;
        errors = 0;
        finished = 0;
        model = null;
        model_ready = 0;
        monitors_on = 0;
        watchdog_cycles = 100000;
        edge_number = 0;
        release_edge = -1;
        cycle = -100;
        time_r2 = 0;
        offset_unwrapped = 0;
        time_offset_register = '0;
        phase_now = 0;
        phase_prev = 0;
        phase_toggles = 0;
        reset_cycles = 0;
        bvalid_rise = 0;
        bvalid_high = 0;
        planner_on = 0;
        planned_until = 0;
        measure_on = 0;
        triples_checked = 0;
        drain_expected = 0;
        drain_ready_per_mille = 1000;
        drain_waiting = 0;
        drain_waiting_data = '0;
        ready_state = 64'h0F0F_1234_5678_9ABD;
        event_per_mille = 0;
        share_511_per_mille = 500;
        reject_per_mille = 0;
        far_late_per_mille = 0;
        gap_per_mille = 0;
        for (int k = 0; k < 4; k++) begin
          link_active[k] = 0;
          measure_first_time[k] = -1;
          measure_last_time[k] = -1;
        end
        axi_lock = new(1);
        reset_level = 1'b0;
        drain_ready = 1'b1;
        axi_awaddr = '0;
        axi_awvalid = 1'b0;
        axi_wdata = '0;
        axi_wstrb = '0;
        axi_wvalid = 1'b0;
        axi_bready = 1'b0;
        axi_araddr = '0;
        axi_arvalid = 1'b0;
        axi_rready = 1'b0;
    endfunction

    task run();
        if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        rng = new(longint'(seed) * 7919 + longint'(test_name.len()) * 104729 + longint'(test_name.getc(0)));
        start_timelines();
        fork
          watch();
          count_edges();
          planner();
          drive_ready();
          monitor();
        join_none
        monitors_on = 1;
        $display("run %s, seed %0d", test_name, seed);

        case (test_name)
          "workload": run_workload();
          "stop_sector2": run_stop_sector2();
          "stop_all": run_stop_all();
          "resets": run_resets();
          "review": run_review();
          "histogram": run_histogram();
          "registers": run_registers();
          "limits": run_limits();
          "deep": run_deep();
          "skip_multiple": run_skip_multiple();
          "skip_resets": run_skip_resets();
          default: fail($sformatf("unknown run %s", test_name));
        endcase
        wait_cycles(20);
        finish_run();
    endtask
  endclass

endpackage
