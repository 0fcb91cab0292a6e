`timescale 1ns/1ps

// Self-checking testbench of one sector partition, driven at its own ports
module sector_tb;
  import sector_tb_pkg::*;

  // register offsets, in words
  localparam int ENERGY_511 = 6'h00;
  localparam int ENERGY_PROMPT = 6'h01;
  localparam int PAIR_WINDOW = 6'h02;
  localparam int PROMPT_WINDOW = 6'h03;
  localparam int SECTOR_CONTROL = 6'h04;
  localparam int SECTOR_STATUS = 6'h05;
  localparam int COUNT_FIRST = 6'h08;
  localparam int CRYSTAL_ADDR = 6'h10;
  localparam int CRYSTAL_DATA_LO = 6'h11;
  localparam int CRYSTAL_DATA_HI = 6'h12;
  localparam int CRYSTAL_COMMAND = 6'h13;

  // energy windows of every run, keV
  localparam int E511_LOW = 460;
  localparam int E511_HIGH = 562;
  localparam int EPROMPT_LOW = 1000;
  localparam int EPROMPT_HIGH = 1400;

  // link jobs
  localparam int JOB_SINGLE = 0;
  localparam int JOB_IDLE = 1;
  localparam int JOB_WORD = 2;
  localparam int JOB_PARTIAL = 3;
  localparam int JOB_DROP = 4;
  localparam int JOB_UP = 5;

  // how a single's time is chosen
  localparam int TIME_LATENESS = 0;
  localparam int TIME_SAME = 1;
  localparam int TIME_SAME_TICK = 2;

  localparam int HISTORY = 1 << 20;

  // ports
  logic sclk;
  logic [15:0] link_data;
  logic link_valid;
  logic link_up;
  logic cclk;
  logic rst_n;
  logic [19:0] core_time;
  logic [1:0] sector_id;
  logic [63:0] next_due_data;
  logic next_due_valid;
  logic [63:0] opposite_due_data;
  logic opposite_due_valid;
  logic [63:0] previous_due_data;
  logic previous_due_valid;
  logic [29:0] partner_time;
  logic partner_valid;
  logic cfg_request;
  logic cfg_write;
  logic [5:0] cfg_address;
  logic [31:0] cfg_wdata;
  logic [63:0] due_data;
  logic due_valid;
  logic [1:0] own_prompt_count;
  logic [63:0] own_prompt_entry;
  logic [1:0] next_prompt_count;
  logic [63:0] next_prompt_entry;
  logic [1:0] opposite_prompt_count;
  logic [63:0] opposite_prompt_entry;
  logic [1:0] previous_prompt_count;
  logic [63:0] previous_prompt_entry;
  logic [1:0] opposite_pair_count;
  logic opposite_pair_found;
  logic [63:0] opposite_pair_entry;
  logic [1:0] partner_count;
  logic cfg_done;
  logic cfg_error;
  logic [31:0] cfg_rdata;
  logic running;
  logic [4:0] scan_in;
  logic [4:0] scan_out;
  logic scan_en;
  logic test_mode;

  sector dut (
    .sclk(sclk),
    .link_data(link_data),
    .link_valid(link_valid),
    .link_up(link_up),
    .cclk(cclk),
    .rst_n(rst_n),
    .core_time(core_time),
    .sector_id(sector_id),
    .next_due_data(next_due_data),
    .next_due_valid(next_due_valid),
    .opposite_due_data(opposite_due_data),
    .opposite_due_valid(opposite_due_valid),
    .previous_due_data(previous_due_data),
    .previous_due_valid(previous_due_valid),
    .partner_time(partner_time),
    .partner_valid(partner_valid),
    .cfg_request(cfg_request),
    .cfg_write(cfg_write),
    .cfg_address(cfg_address),
    .cfg_wdata(cfg_wdata),
    .due_data(due_data),
    .due_valid(due_valid),
    .own_prompt_count(own_prompt_count),
    .own_prompt_entry(own_prompt_entry),
    .next_prompt_count(next_prompt_count),
    .next_prompt_entry(next_prompt_entry),
    .opposite_prompt_count(opposite_prompt_count),
    .opposite_prompt_entry(opposite_prompt_entry),
    .previous_prompt_count(previous_prompt_count),
    .previous_prompt_entry(previous_prompt_entry),
    .opposite_pair_count(opposite_pair_count),
    .opposite_pair_found(opposite_pair_found),
    .opposite_pair_entry(opposite_pair_entry),
    .partner_count(partner_count),
    .cfg_done(cfg_done),
    .cfg_error(cfg_error),
    .cfg_rdata(cfg_rdata),
    .running(running),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // run settings
  string test_name;
  int seed;
  longint cclk_period_ps;
  longint cclk_start_ps;
  longint sclk_period_ps;
  random_source draw;
  window_model model;

  // clocks
  int cycle;
  bit sclk_hold;
  bit sclk_stopped;
  longint sclk_restart_ps;

  initial begin : core_clock
    cycle = -1;
    cclk = 1'b0;
    #2;
    forever begin
      cclk = 1'b1;
      cycle = cycle + 1;
      #(real'(cclk_period_ps / 2) / 1000.0);
      cclk = 1'b0;
      #(real'(cclk_period_ps - cclk_period_ps / 2) / 1000.0);
    end
  end

  // The link clock runs on its own period and phase, and stops low when
  // asked, to restart after a delay with a new phase.
  initial begin : link_clock
    sclk = 1'b0;
    sclk_stopped = 1'b0;
    #1;
    #(real'(sclk_restart_ps) / 1000.0);
    forever begin
      if (sclk_hold) begin
        sclk_stopped = 1'b1;
        wait (!sclk_hold);
        #(real'(sclk_restart_ps) / 1000.0);
        sclk_stopped = 1'b0;
      end
      sclk = 1'b1;
      #(real'(sclk_period_ps / 2) / 1000.0);
      sclk = 1'b0;
      #(real'(sclk_period_ps - sclk_period_ps / 2) / 1000.0);
    end
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  // the cclk cycle that contains a moment
  function automatic int cycle_at(longint moment_ps);
    return int'((moment_ps - cclk_start_ps) / cclk_period_ps);
  endfunction

  // failure
  task automatic fail(input string message);
    $display("BENCH FAIL cycle %0d (core_time %05h): %s", cycle, cycle >= 0 ? model.time_of(cycle) : 0, message);
    $finish;
  endtask

  // crystal table as written
  logic [63:0] table_word [512];
  bit table_written [512];
  int used_crystals[$];
  int spare_next;

  // link jobs and the link's state as the front end sees it
  typedef struct {
    int kind;
    int crystal;
    int energy;
    int time_mode;
    int lateness;
    int gaps;
    int count;
    logic [15:0] word;
    bit band;
  } job_t;

  job_t jobs[$];
  logic [16:0] slots[$];
  bit link_busy;
  bit in_single;
  bit last_valid;
  logic [29:0] last_time;
  int singles_sent;
  int singles_accepted;
  int singles_late;
  int singles_early;
  int singles_rejected;
  int framing_sent;
  int waits_ambiguous;
  logic [29:0] remembered_times[$];
  bit remember_times;
  bit step_pending;
  int idle_left;
  int drop_left;
  int drop_cycle;
  longint edge_ps;

  // energy in keV and its class (1 511 keV, 0 prompt, -1 neither)
  function automatic int energy_class(int raw, int crystal, output int energy);
    int gain;
    int product;
    gain = int'(table_word[crystal][51:40]);
    product = (raw * gain) >>> 10;
    energy = product > 4095 ? 4095 : product;
    if (energy >= E511_LOW && energy <= E511_HIGH) begin
      return 1;
    end
    if (energy >= EPROMPT_LOW && energy <= EPROMPT_HIGH) begin
      return 0;
    end
    return -1;
  endfunction

  // raw energy for a wanted class, from the crystal's gain
  function automatic int raw_for(int wanted, int crystal);
    int gain;
    int target;
    int raw;
    int energy;
    gain = int'(table_word[crystal][51:40]);
    for (int attempt = 0; attempt < 8; attempt++) begin
      if (wanted == 1) begin
        target = draw.chance(15) ? (draw.chance(50) ? E511_LOW : E511_HIGH) : draw.range(E511_LOW, E511_HIGH);
      end else if (wanted == 0) begin
        target = draw.chance(15) ? (draw.chance(50) ? EPROMPT_LOW : EPROMPT_HIGH) : draw.range(EPROMPT_LOW, EPROMPT_HIGH);
      end else begin
        case (draw.below(4))
          0: target = E511_LOW - draw.range(1, 100);
          1: target = E511_HIGH + draw.range(1, 300);
          2: target = EPROMPT_HIGH + draw.range(1, 500);
          default: target = 5000;
        endcase
      end
      raw = (target * 1024 + gain - 1) / gain + (draw.chance(30) ? draw.range(-1, 1) : 0);
      if (raw < 0) begin
        raw = 0;
      end
      if (raw > 4095) begin
        raw = 4095;
      end
      if (energy_class(raw, crystal, energy) == wanted) begin
        return raw;
      end
    end
    return raw;
  endfunction

  // the front end's single for a corrected time
  function automatic logic [63:0] single_data(logic [29:0] time_value, bit is_511, int crystal);
    return {time_value, is_511, table_word[crystal][39:10], sector_id, 1'b0};
  endfunction

  // Plans a single at this sclk edge: its words, arrival and time. Returns
  // 0 when it must wait, because its insertion would leave open whether an
  // entry is pushed out.
  function automatic bit plan_single(job_t job);
    int length;
    longint arrival_ps;
    int arrival;
    int arrival_time;
    int lateness;
    int tick;
    int fine;
    logic [29:0] time_value;
    logic [29:0] raw_time;
    int offset;
    int energy;
    int class_of;
    int fate;
    int victim;
    int gap_list[3];
    logic [15:0] words[4];

    for (int index = 0; index < 3; index++) begin
      gap_list[index] = 0;
    end
    for (int index = 0; index < job.gaps; index++) begin
      gap_list[draw.below(3)]++;
    end
    length = 4 + gap_list[0] + gap_list[1] + gap_list[2];
    arrival_ps = edge_ps + longint'(length) * sclk_period_ps;
    arrival = cycle_at(arrival_ps);
    arrival_time = model.time_of(arrival);

    fine = draw.below(1024);
    tick = arrival_time - job.lateness;
    if (job.time_mode != TIME_LATENESS && last_valid) begin
      tick = int'(last_time[29:10]);
    end
    time_value = {20'(tick), 10'(fine)};
    if (job.time_mode == TIME_SAME && last_valid) begin
      time_value = last_time;
    end
    lateness = signed_ticks(arrival_time - int'(time_value[29:10]));
    if (!job.band) begin
      if (lateness == LATE_LIMIT) begin
        time_value[29:10] = time_value[29:10] + 20'd2;
      end else if (lateness == -(EARLY_LIMIT + 1)) begin
        time_value[29:10] = time_value[29:10] - 20'd1;
      end else if (job.time_mode != TIME_LATENESS && (lateness > LATE_LIMIT || lateness < -EARLY_LIMIT)) begin
        time_value[29:10] = 20'((arrival_time - draw.range(0, 30)) & 20'hFFFFF);
      end
    end
    lateness = signed_ticks(arrival_time - int'(time_value[29:10]));

    class_of = energy_class(job.energy, job.crystal, energy);
    if (class_of >= 0 && lateness <= LATE_LIMIT && lateness >= -EARLY_LIMIT - 1) begin
      if (model.insertion_outcome(arrival, time_value, victim) < 0) begin
        waits_ambiguous++;
        return 0;
      end
    end

    offset = int'($signed(table_word[job.crystal][63:52]));
    raw_time = time_value - 30'(offset);
    words[0] = {1'b1, 6'(draw.below(64)), 9'(job.crystal)};
    words[1] = {1'b0, raw_time[29:15]};
    words[2] = {1'b0, raw_time[14:10], raw_time[9:0]};
    words[3] = {1'b0, 3'(draw.below(8)), 12'(job.energy)};
    for (int index = 0; index < 4; index++) begin
      slots.push_back({1'b1, words[index]});
      if (index < 3) begin
        for (int gap = 0; gap < gap_list[index]; gap++) begin
          slots.push_back({1'b0, 16'(draw.below(65536))});
        end
      end
    end

    if (in_single) begin
      model.count_event(COUNTER_FRAMING, cycle_at(edge_ps), cycle_at(edge_ps) + 4);
      framing_sent++;
    end
    singles_sent++;
    last_valid = 1'b1;
    last_time = time_value;
    if (class_of < 0) begin
      singles_rejected++;
      model.count_event(COUNTER_ENERGY, arrival, arrival + 5);
    end else begin
      fate = model.arrive(arrival, time_value, class_of == 1, single_data(time_value, class_of == 1, job.crystal));

      if (fate == FATE_ACCEPTED) begin
        singles_accepted++;
        if (remember_times) begin
          remembered_times.push_back(time_value);
        end
      end else if (fate == FATE_LATE) begin
        singles_late++;
      end else if (fate == FATE_EARLY) begin
        singles_early++;
      end
    end
    in_single = 1'b0;
    return 1;
  endfunction

  // link driver: words change 1 ns after an sclk edge

  initial begin : link_driver
    job_t job;
    link_data = '0;
    link_valid = 1'b0;
    link_up = 1'b0;
    link_busy = 1'b0;
    in_single = 1'b0;
    idle_left = 0;
    drop_left = -1;
    forever begin
      @(posedge sclk);
      edge_ps = now_ps();
      #1;
      link_valid = 1'b0;
      if (drop_left > 0) begin
        drop_left--;
        link_valid = draw.chance(60);
        link_data = 16'(draw.below(65536));
        if (drop_left == 0) begin
          sclk_hold = 1'b1;
          drop_left = -1;
        end
        continue;
      end
      if (slots.size() == 0 && idle_left == 0 && jobs.size() > 0 && !(jobs[0].kind == JOB_SINGLE && step_pending)) begin
        job = jobs[0];
        case (job.kind)
          JOB_SINGLE: begin
            if (plan_single(job)) begin
              void'(jobs.pop_front());
            end
          end
          JOB_IDLE: begin
            idle_left = job.count;
            void'(jobs.pop_front());
          end
          JOB_WORD: begin
            slots.push_back({1'b1, job.word});
            if (!in_single && !job.word[15]) begin
              model.count_event(COUNTER_FRAMING, cycle_at(edge_ps), cycle_at(edge_ps) + 4);
              framing_sent++;
            end
            void'(jobs.pop_front());
          end
          JOB_PARTIAL: begin
            slots.push_back({1'b1, 1'b1, 6'd0, 9'(job.crystal)});
            for (int index = 1; index < job.count; index++) begin
              slots.push_back({1'b1, 1'b0, 15'(draw.below(32768))});
            end
            if (in_single) begin
              model.count_event(COUNTER_FRAMING, cycle_at(edge_ps), cycle_at(edge_ps) + 4);
              framing_sent++;
            end
            in_single = 1'b1;
            void'(jobs.pop_front());
          end
          JOB_DROP: begin
            link_up = 1'b0;
            drop_cycle = cycle_at(edge_ps);
            in_single = 1'b0;
            drop_left = job.count;
            void'(jobs.pop_front());
          end
          JOB_UP: begin
            link_up = 1'b1;
            in_single = 1'b0;
            void'(jobs.pop_front());
          end
          default: void'(jobs.pop_front());
        endcase
      end
      if (drop_left > 0) begin
        continue;
      end
      if (slots.size() > 0) begin
        link_valid = slots[0][16];
        link_data = slots[0][15:0];
        void'(slots.pop_front());
      end else if (idle_left > 0) begin
        idle_left--;
        link_data = 16'(draw.below(65536));
      end
      link_busy = slots.size() > 0 || idle_left > 0 || jobs.size() > 0;
    end
  end

  // register bus, one access at a time
  bit cfg_lock;
  bit cfg_job;
  bit cfg_job_write;
  int cfg_job_address;
  logic [31:0] cfg_job_data;
  bit cfg_outstanding;
  int cfg_asked;
  int cfg_answered;
  logic [31:0] cfg_result;
  bit cfg_result_error;
  int cfg_idle;
  int cfg_gap;

  task automatic register_access(input bit write, input int address, input logic [31:0] data,
                                 output logic [31:0] read_data, output bit error,
                                 output int asked, output int answered);
    while (cfg_lock) begin
      @(negedge cclk);
    end
    cfg_lock = 1'b1;
    cfg_job_write = write;
    cfg_job_address = address;
    cfg_job_data = data;
    cfg_job = 1'b1;
    while (cfg_job) begin
      @(negedge cclk);
    end
    read_data = cfg_result;
    error = cfg_result_error;
    asked = cfg_asked;
    answered = cfg_answered;
    cfg_lock = 1'b0;
  endtask

  task automatic write_register(input int address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    int asked;
    int answered;
    register_access(1'b1, address, data, read_data, error, asked, answered);
    if (error) begin
      fail($sformatf("write of %h to register %0h answered an error", data, address * 4));
    end
  endtask

  task automatic expect_register(input int address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] read_data;
    bit error;
    int asked;
    int answered;
    register_access(1'b0, address, 32'd0, read_data, error, asked, answered);
    if (error || ((read_data ^ expected) & mask) != 0) begin
      fail($sformatf("register %0h read %h error %0d, expected %h under %h", address * 4, read_data, error,
                     expected, mask));
    end
  endtask

  // an access that must be refused, reading 0
  task automatic expect_refused(input bit write, input int address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    int asked;
    int answered;
    register_access(write, address, data, read_data, error, asked, answered);
    if (!error || read_data != 0) begin
      fail($sformatf("access to register %0h answered error %0d data %h, expected SLVERR", address * 4,
                     error, read_data));
    end
  endtask

  string counter_names[7] = '{"COUNT_ACCEPTED", "COUNT_LATE", "COUNT_EARLY", "COUNT_EVICTED",
                              "COUNT_ENERGY", "COUNT_FIFO_FULL", "COUNT_FRAMING"};

  task automatic check_counter(input int counter);
    logic [31:0] read_data;
    bit error;
    int asked;
    int answered;
    int low;
    int high;
    register_access(1'b0, COUNT_FIRST + counter, 32'd0, read_data,
                    error, asked, answered);
    model.counter_range(counter, asked, answered, low, high);
    if (error || int'(read_data) < low || int'(read_data) > high) begin
      fail($sformatf("%s read %0d error %0d, expected %0d to %0d", counter_names[counter], read_data, error,
                     low, high));
    end
  endtask

  task automatic check_counters();
    for (int counter = 0; counter < 7; counter++) begin
      check_counter(counter);
    end
  endtask

  task automatic write_crystal(input int crystal, input logic [63:0] word);
    write_register(CRYSTAL_DATA_LO, word[31:0]);
    write_register(CRYSTAL_DATA_HI, word[63:32]);
    write_register(CRYSTAL_ADDR, 32'(crystal));
    write_register(CRYSTAL_COMMAND, 32'd1);
    table_word[crystal] = word;
    table_written[crystal] = 1'b1;
  endtask

  task automatic check_crystal(input int crystal);
    write_register(CRYSTAL_ADDR, 32'(crystal));
    write_register(CRYSTAL_COMMAND, 32'd2);
    expect_register(CRYSTAL_DATA_LO, table_word[crystal][31:0], 32'hFFFF_FFFF);
    expect_register(CRYSTAL_DATA_HI, table_word[crystal][63:32], 32'hFFFF_FFFF);
  endtask

  function automatic logic [63:0] random_crystal_word();
    logic [63:0] word;
    word[63:52] = 12'(draw.range(-1800, 1800));
    word[51:40] = 12'(draw.range(800, 1300));
    word[39:30] = 10'(draw.below(1024));
    word[29:20] = 10'(draw.below(1024));
    word[19:10] = 10'(draw.below(1024));
    word[9:0] = 10'(draw.below(1024));
    return word;
  endfunction

  // peers' due singles and partner queries, by cycle
  logic [63:0] peer_data [3][16];
  bit peer_valid [3][16];
  logic [29:0] query_time [16];
  bit query_valid [16];
  logic [63:0] own_due_data [16];
  bit own_due_valid [16];
  int peer_percent;
  int query_percent;
  int edge_percent;
  logic [29:0] old_times[$];
  int old_time_percent;

  // stepping core_time back, as a TIME_OFFSET write at the top does
  int step_back;
  int steps_done;

  bit checking;
  bit expect_running;
  int results_checked;

  // a time near an entry of the window, often at the edge of a window
  function automatic logic [29:0] probe_time(int window, bit want_511);
    int pick;
    int offset;
    logic [29:0] base;
    int candidates[$];
    pick = old_times.size() > 0 ? draw.below(old_times.size()) : 0;
    if (old_times.size() > 0 && draw.chance(old_time_percent) &&
        model.age(cycle, old_times[pick][29:10]) < 200 && model.age(cycle, old_times[pick][29:10]) > -200) begin
      base = old_times[pick];
    end else begin
      foreach (model.entries[index]) begin
        if (model.entries[index].is_511 == want_511 && model.presence(index, cycle) != 0) begin
          candidates.push_back(index);
        end
      end
      if (candidates.size() == 0 || draw.chance(10)) begin
        base = {20'((model.time_of(cycle) - draw.range(40, 80)) & 20'hFFFFF), 10'(draw.below(1024))};
      end else begin
        base = model.entries[candidates[draw.below(candidates.size())]].time_value;
      end
    end
    pick = draw.below(100);
    if (pick < edge_percent) begin
      offset = (draw.chance(50) ? window : -window) + (draw.chance(50) ? 0 : (draw.chance(50) ? 1 : -1));
    end else if (pick < edge_percent + 10) begin
      offset = 0;
    end else begin
      offset = draw.range(-window - 300, window + 300);
    end
    return base + 30'(offset);
  endfunction

  function automatic logic [63:0] peer_single(int lane);
    logic [29:0] time_value;
    logic [1:0] sector;
    int window;
    window = (lane == 1 && draw.chance(60)) ? model.pair_window : model.prompt_window;
    time_value = probe_time(window, lane == 1 ? draw.chance(70) : draw.chance(30));
    sector = sector_id + 2'(lane + 1);
    return {time_value, 1'b1, 30'(draw.below(1 << 30)), sector, 1'b0};
  endfunction

  // results of every lane against the window's contents two cycles earlier
  task automatic check_results(int now);
    string expected;
    int compare;
    int due_slot;
    int peer_slot;
    logic [63:0] single;
    compare = now - 2;
    due_slot = (now - RESULT_LATENCY) & 15;
    peer_slot = (now - RESULT_LATENCY + 1) & 15;

    single = own_due_data[due_slot];
    if (!model.lane_possible(LANE_OWN, compare, compare, single[63:34], single[2:1], own_due_valid[due_slot],
                             own_prompt_count, 1'b0, own_prompt_entry, expected)) begin
      fail($sformatf("own prompt lane for %h: seen count %0d entry %h, expected %s%s", single,
                     own_prompt_count, own_prompt_entry, expected, model.describe(single[63:34], compare)));
    end

    single = peer_data[0][peer_slot];
    if (!model.lane_possible(LANE_NEXT, compare, compare, single[63:34], single[2:1], peer_valid[0][peer_slot],
                             next_prompt_count, 1'b0, next_prompt_entry, expected)) begin
      fail($sformatf("next prompt lane for %h: seen count %0d entry %h, expected %s%s", single,
                     next_prompt_count, next_prompt_entry, expected, model.describe(single[63:34], compare)));
    end

    single = peer_data[1][peer_slot];
    if (!model.lane_possible(LANE_OPPOSITE, compare, compare, single[63:34], single[2:1], peer_valid[1][peer_slot],
                             opposite_prompt_count, 1'b0, opposite_prompt_entry, expected)) begin
      fail($sformatf("opposite prompt lane for %h: seen count %0d entry %h, expected %s%s", single,
                     opposite_prompt_count, opposite_prompt_entry, expected, model.describe(single[63:34], compare)));
    end
    if (!model.lane_possible(LANE_PAIR, compare, compare, single[63:34], single[2:1], peer_valid[1][peer_slot],
                             opposite_pair_count, opposite_pair_found, opposite_pair_entry, expected)) begin
      fail($sformatf("pair lane for %h: seen count %0d found %0d entry %h, expected %s%s", single,
                     opposite_pair_count, opposite_pair_found, opposite_pair_entry, expected,
                     model.describe(single[63:34], compare)));
    end

    single = peer_data[2][peer_slot];
    if (!model.lane_possible(LANE_PREVIOUS, compare, compare, single[63:34], single[2:1], peer_valid[2][peer_slot],
                             previous_prompt_count, 1'b0, previous_prompt_entry, expected)) begin
      fail($sformatf("previous prompt lane for %h: seen count %0d entry %h, expected %s%s", single,
                     previous_prompt_count, previous_prompt_entry, expected, model.describe(single[63:34], compare)));
    end

    // the partner query's compare cycle is not stated, only its latency
    peer_slot = (now - PARTNER_LATENCY) & 15;
    if (!model.lane_possible(LANE_PARTNER, now - PARTNER_LATENCY, now - 1, query_time[peer_slot], 2'd0,
                             query_valid[peer_slot], partner_count, 1'b0, 64'd0, expected)) begin
      fail($sformatf("partner count for %h: seen %0d, expected %s%s", query_time[peer_slot], partner_count,
                     expected, model.describe(query_time[peer_slot], now - 2)));
    end
    results_checked++;
  endtask

  // everything that happens in one cclk cycle, at its falling edge
  initial begin : cycle_work
    int now;
    int due;
    int slot;
    logic [63:0] expected_due;
    rst_n = 1'b1;
    core_time = '0;
    next_due_data = '0;
    next_due_valid = 1'b0;
    opposite_due_data = '0;
    opposite_due_valid = 1'b0;
    previous_due_data = '0;
    previous_due_valid = 1'b0;
    partner_time = '0;
    partner_valid = 1'b0;
    cfg_request = 1'b0;
    cfg_write = 1'b0;
    cfg_address = '0;
    cfg_wdata = '0;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    cfg_outstanding = 1'b0;
    cfg_idle = 0;
    cfg_gap = 4;
    for (int index = 0; index < 16; index++) begin
      own_due_valid[index] = 1'b0;
      own_due_data[index] = '0;
      query_valid[index] = 1'b0;
      query_time[index] = '0;
      for (int lane = 0; lane < 3; lane++) begin
        peer_valid[lane][index] = 1'b0;
        peer_data[lane][index] = '0;
      end
    end
    wait (model != null);
    forever begin
      @(negedge cclk);
      now = cycle;

      // outputs of this cycle
      due = model.step(now);
      slot = now & 15;
      own_due_valid[slot] = due >= 0;
      own_due_data[slot] = due >= 0 ? model.entries[due].data : 64'd0;
      if (checking) begin
        if (due_valid !== (due >= 0) || (due >= 0 && due_data !== model.entries[due].data)) begin
          expected_due = due >= 0 ? model.entries[due].data : 64'd0;
          fail($sformatf("due single: seen valid %0d data %h, expected valid %0d data %h", due_valid, due_data,
                         due >= 0, expected_due));
        end
        check_results(now);
        if (expect_running && running !== 1'b1) begin
          fail("running fell while the sector was expected to run");
        end
      end
      if (model.ambiguity != "") begin
        fail({"stimulus left a result open: ", model.ambiguity});
      end

      // register bus answer
      if (cfg_done === 1'b1) begin
        if (!cfg_outstanding) begin
          fail("cfg_done without an access in progress");
        end
        cfg_outstanding = 1'b0;
        cfg_result = cfg_rdata;
        cfg_result_error = cfg_error;
        cfg_answered = now;
        cfg_job = 1'b0;
        cfg_idle = 0;
        cfg_gap = draw.chance(30) ? 0 : draw.range(3, 9);
      end else if (cfg_done !== 1'b0 && now > 4) begin
        fail("cfg_done unknown");
      end
      if (cfg_outstanding && now - cfg_asked > 600) begin
        fail($sformatf("register access to %0h never answered", cfg_job_address * 4));
      end
      model.prune(now);

      // core_time of the next cycle
      if (step_back != 0 && model.step_allowed(now + 1)) begin
        model.time_at[now + 1] = (model.time_at[now] + 1 - step_back) & 20'hFFFFF;
        step_back = 0;
        steps_done++;
      end else begin
        model.time_at[now + 1] = (model.time_at[now] + 1) & 20'hFFFFF;
      end
      model.time_known = now + 1;

      // inputs sampled at the end of this cycle
      core_time = now > 0 ? 20'(model.time_at[now - 1]) : 20'(model.time_at[0]);
      for (int lane = 0; lane < 3; lane++) begin
        peer_valid[lane][slot] = checking && draw.chance(peer_percent);
        peer_data[lane][slot] = peer_valid[lane][slot] ? peer_single(lane) : 64'(draw.next());
      end
      next_due_valid = peer_valid[0][slot];
      next_due_data = peer_data[0][slot];
      opposite_due_valid = peer_valid[1][slot];
      opposite_due_data = peer_data[1][slot];
      previous_due_valid = peer_valid[2][slot];
      previous_due_data = peer_data[2][slot];
      query_valid[slot] = checking && draw.chance(query_percent);
      query_time[slot] = query_valid[slot] ? probe_time(model.pair_window, 1'b1) : 30'(draw.next());
      partner_valid = query_valid[slot];
      partner_time = query_time[slot];

      cfg_request = 1'b0;
      cfg_idle++;
      if (cfg_job && !cfg_outstanding && cfg_idle > cfg_gap) begin
        cfg_request = 1'b1;
        cfg_write = cfg_job_write;
        cfg_address = 6'(cfg_job_address);
        cfg_wdata = cfg_job_write ? cfg_job_data : 32'(draw.next());
        cfg_outstanding = 1'b1;
        cfg_asked = now;
      end else begin
        cfg_write = draw.chance(50);
        cfg_address = 6'(draw.below(64));
        cfg_wdata = 32'(draw.next());
      end
    end
  end

  // waits and link jobs
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge cclk);
  endtask

  task automatic wait_link_idle();
    while (link_busy || jobs.size() > 0 || slots.size() > 0) begin
      @(negedge cclk);
    end
  endtask

  // link idle, and every single through the window unit and evaluated
  task automatic wait_quiet(input int extra);
    wait_link_idle();
    wait_cycles(WINDOW_LAST + 2);
    while (model.pending_count() > 0) begin
      @(negedge cclk);
    end
    wait_cycles(extra);
  endtask

  task automatic add_job(input job_t job);
    jobs.push_back(job);
  endtask

  function automatic job_t single_job(int lateness, int prompt_percent, int reject_percent);
    job_t job;
    int wanted;
    job.kind = JOB_SINGLE;
    job.crystal = used_crystals[draw.below(used_crystals.size())];
    wanted = draw.chance(reject_percent) ? -1 : (draw.chance(prompt_percent) ? 0 : 1);
    job.energy = raw_for(wanted, job.crystal);
    job.time_mode = TIME_LATENESS;
    job.lateness = lateness;
    job.gaps = 0;
    job.count = 0;
    job.word = '0;
    job.band = 1'b0;
    return job;
  endfunction

  function automatic job_t idle_job(int count);
    job_t job;
    job.kind = JOB_IDLE;
    job.crystal = 0;
    job.energy = 0;
    job.time_mode = TIME_LATENESS;
    job.lateness = 0;
    job.gaps = 0;
    job.count = count;
    job.word = '0;
    job.band = 1'b0;
    return job;
  endfunction

  // traffic at the peak rate, with clusters of one tick and equal keys
  task automatic send_traffic(input int singles, input int late_low, input int late_high, input int prompt_percent,
                              input int reject_percent, input int gap_percent);
    job_t job;
    for (int index = 0; index < singles; index++) begin
      while (jobs.size() > 6) begin
        @(negedge cclk);
      end
      job = single_job(draw.range(late_low, late_high), prompt_percent, reject_percent);
      case (draw.below(20))
        0, 1, 2: job.time_mode = TIME_SAME_TICK;
        3: job.time_mode = TIME_SAME;
        default: ;
      endcase
      if (draw.chance(gap_percent)) begin
        job.gaps = draw.range(1, 5);
      end
      add_job(job);
      if (draw.chance(gap_percent)) begin
        add_job(idle_job(draw.range(1, 12)));
      end
    end
  endtask

  // stray words and cut singles, each a framing error
  task automatic send_framing_errors(input int count);
    job_t job;
    for (int index = 0; index < count; index++) begin
      job = idle_job(0);
      if (draw.chance(50)) begin
        job.kind = JOB_WORD;
        job.word = {1'b0, 15'(draw.below(32768))};
        add_job(job);
      end else begin
        job.kind = JOB_PARTIAL;
        job.count = draw.range(1, 3);
        job.crystal = used_crystals[0];
        add_job(job);
        add_job(single_job(draw.range(0, 30), 30, 0));
      end
    end
  endtask

  // start-up: reset, registers, enable, crystal table
  task automatic bring_up(input int pair, input int prompt);
    logic [63:0] word;
    job_t job;
    int crystal;
    checking = 1'b0;
    expect_running = 1'b0;
    job = idle_job(70);
    add_job(job);
    job.kind = JOB_UP;
    add_job(job);
    #1 rst_n = 1'b0;
    wait_cycles(12);
    rst_n = 1'b1;
    checking = 1'b1;
    wait_cycles(8);
    wait_link_idle();
    wait_cycles(4);

    // reset values, with the sector disabled and held in reset
    expect_register(ENERGY_511, 32'd0, 32'hFFFF_FFFF);
    expect_register(ENERGY_PROMPT, 32'd0, 32'hFFFF_FFFF);
    expect_register(PAIR_WINDOW, 32'd0, 32'hFFFF_FFFF);
    expect_register(PROMPT_WINDOW, 32'd0, 32'hFFFF_FFFF);
    expect_register(SECTOR_CONTROL, 32'd0, 32'hFFFF_FFFF);
    expect_register(SECTOR_STATUS, 32'h0B, 32'hFFFF_FFFF);
    for (int counter = 0; counter < 7; counter++) begin
      expect_refused(1'b0, COUNT_FIRST + counter, 32'd0);
    end
    expect_refused(1'b1, CRYSTAL_COMMAND, 32'd1);

    // fields only
    write_register(ENERGY_511, 32'hFFFF_FFFF);
    expect_register(ENERGY_511, 32'h0FFF_0FFF, 32'hFFFF_FFFF);
    write_register(ENERGY_511, {4'd0, 12'(E511_HIGH), 4'd0, 12'(E511_LOW)});
    write_register(ENERGY_PROMPT, {4'd0, 12'(EPROMPT_HIGH), 4'd0, 12'(EPROMPT_LOW)});
    write_register(PAIR_WINDOW, 32'hFFFF_F000 | 32'(pair));
    write_register(PROMPT_WINDOW, 32'(prompt));
    expect_register(ENERGY_511, {4'd0, 12'(E511_HIGH), 4'd0, 12'(E511_LOW)}, 32'hFFFF_FFFF);
    expect_register(ENERGY_PROMPT, {4'd0, 12'(EPROMPT_HIGH), 4'd0, 12'(EPROMPT_LOW)}, 32'hFFFF_FFFF);
    expect_register(PAIR_WINDOW, 32'(pair), 32'hFFFF_FFFF);
    expect_register(PROMPT_WINDOW, 32'(prompt), 32'hFFFF_FFFF);
    model.pair_window = pair;
    model.prompt_window = prompt;

    write_register(SECTOR_CONTROL, 32'd1);
    for (int wait_count = 0; running !== 1'b1; wait_count++) begin
      if (wait_count > 300) begin
        fail("sector did not start after it was enabled");
      end
      @(negedge cclk);
    end
    expect_running = 1'b1;
    expect_register(SECTOR_CONTROL, 32'd1, 32'hFFFF_FFFF);
    expect_register(SECTOR_STATUS, 32'h18, 32'hFFFF_FFFF);
    check_counters();

    // crystals of the traffic, and two spares read back
    used_crystals.delete();
    while (used_crystals.size() < 20) begin
      crystal = draw.below(256);
      if (!table_written[crystal]) begin
        word = random_crystal_word();
        write_crystal(crystal, word);
        used_crystals.push_back(crystal);
      end
    end
    check_crystal(used_crystals[0]);
    check_crystal(used_crystals[7]);
    spare_next = 256;
  endtask

  // Register traffic beside the link: counter reads, status, an energy
  // window, and crystal commands on spare crystals against the lookups.
  bit background;

  initial begin : register_traffic
    int crystal;
    wait (model != null);
    forever begin
      wait (background);
      wait_cycles(draw.range(20, 120));
      if (!background) begin
        continue;
      end
      case (draw.below(6))
        0: check_counter(draw.below(7));
        1: expect_register(SECTOR_STATUS, 32'h18, 32'hFFFF_FFFF);
        2: expect_register(ENERGY_511, {4'd0, 12'(E511_HIGH), 4'd0, 12'(E511_LOW)}, 32'hFFFF_FFFF);
        3, 4: begin
          crystal = spare_next;
          spare_next = spare_next == 511 ? 256 : spare_next + 1;
          write_crystal(crystal, random_crystal_word());
        end
        default: begin
          crystal = 256 + draw.below(256);
          if (table_written[crystal]) begin
            check_crystal(crystal);
          end else begin
            check_crystal(used_crystals[draw.below(used_crystals.size())]);
          end
        end
      endcase
    end
  end

  task automatic set_windows(input int pair, input int prompt);
    int keep_peer;
    int keep_query;
    keep_peer = peer_percent;
    keep_query = query_percent;
    wait_quiet(8);
    peer_percent = 0;
    query_percent = 0;
    wait_cycles(6);
    write_register(PAIR_WINDOW, 32'(pair));
    write_register(PROMPT_WINDOW, 32'(prompt));
    model.pair_window = pair;
    model.prompt_window = prompt;
    wait_cycles(6);
    peer_percent = keep_peer;
    query_percent = keep_query;
  endtask

  task automatic directed_lateness();
    int values[10] = '{39, 41, -16, -18, 38, 42, -15, -19, 120, -60};
    job_t job;
    foreach (values[index]) begin
      job = single_job(values[index], 40, 0);
      job.band = 1'b1;
      add_job(job);
      add_job(idle_job(draw.range(0, 6)));
    end
  endtask

  // random traffic at the peak rate
  task automatic run_traffic();
    bring_up(draw.range(1500, 3500), draw.range(800, 2500));
    peer_percent = 45;
    query_percent = 40;
    edge_percent = 20;
    background = 1'b1;
    send_traffic(700, -16, 38, 35, 4, 5);
    directed_lateness();
    send_framing_errors(4);
    send_traffic(500, 0, 38, 50, 4, 10);

    // widest and narrowest windows
    set_windows(4095, 4095);
    send_traffic(500, -16, 38, 40, 4, 5);
    set_windows(0, 0);
    send_traffic(250, -16, 38, 40, 0, 0);
    set_windows(draw.range(1, 64), draw.range(1, 64));
    send_traffic(250, -16, 38, 40, 0, 0);
    set_windows(4095, 1200);
    send_traffic(600, -16, 38, 35, 4, 5);

    background = 1'b0;
    wait_quiet(120);
    check_counters();
  endtask

  // Bursts of early singles, each followed by a step of core_time back,
  // keep many entries live and young. The singles of a last burst are older
  // than most of them, so they are sorted in deep and push entries out of a
  // full window.
  task automatic young_burst(input int singles, input int late_low, input int late_high, input int back);
    for (int index = 0; index < singles; index++) begin
      add_job(single_job(draw.range(late_low, late_high), 40, 0));
    end
    wait_link_idle();
    wait_cycles(WINDOW_LAST + 6);
    step_back = back;
    step_pending = 1'b1;
    while (step_back != 0) begin
      @(negedge cclk);
    end
    step_pending = 1'b0;
  endtask

  task automatic run_deep();
    job_t job;
    bring_up(draw.range(2500, 4095), draw.range(1500, 4095));
    peer_percent = 50;
    query_percent = 50;
    edge_percent = 15;
    for (int round = 0; round < 10; round++) begin
      young_burst(15, -16, -10, draw.range(70, 90));
      young_burst(12, -16, 10, draw.range(30, 60));
      for (int index = 0; index < 16; index++) begin
        job = single_job(draw.range(-16, 39), 40, 0);
        if (draw.chance(10)) begin
          job.time_mode = TIME_SAME;
        end
        add_job(job);
      end
      wait_quiet(100);
      check_counter(COUNTER_EVICTED);
    end
    check_counters();

    // peak traffic again after the window emptied
    send_traffic(300, -16, 38, 35, 0, 0);
    wait_quiet(120);
    check_counters();
  endtask

  // A link drop in the middle of a single with the clock stopped, a drain
  // that still serves the peers, a hold in which the sector refuses
  // counters and crystal commands, and a restart on the other link period.
  // Steps of core_time back keep the last entries young until the reset,
  // so that only the reset can clear them.
  task automatic run_restart();
    job_t job;
    int stop_cycle;
    int hold_cycle;
    int rejoin;
    int oldest;
    logic [31:0] status;
    bit error;
    int asked;
    int answered;
    int pair;
    int prompt;
    pair = draw.range(2000, 4095);
    prompt = draw.range(1000, 3000);
    bring_up(pair, prompt);
    peer_percent = 40;
    query_percent = 40;
    edge_percent = 20;
    background = 1'b1;
    send_traffic(500, -16, 38, 40, 3, 5);
    background = 1'b0;
    wait_quiet(100);
    while (cfg_lock) begin
      @(negedge cclk);
    end

    // prompts only, so that nothing is pending when the sector is reset
    remember_times = 1'b1;
    for (int index = 0; index < 8; index++) begin
      add_job(single_job(draw.range(-16, 0), 100, 0));
    end
    wait_link_idle();
    remember_times = 1'b0;

    // drop: the link stays idle 16 edges, then cuts a single after two words
    add_job(idle_job(16));
    job = idle_job(0);
    job.kind = JOB_PARTIAL;
    job.count = 2;
    job.crystal = used_crystals[1];
    add_job(job);
    job.kind = JOB_DROP;
    job.count = 8;
    expect_running = 1'b0;
    add_job(job);
    wait (sclk_stopped);
    stop_cycle = cycle;
    model.clear(drop_cycle + EXPIRE_AGE + 10, NEVER);
    wait_cycles(4);
    if (running !== 1'b0) begin
      fail("running still high after the link dropped");
    end
    step_back = 80;
    while (step_back != 0) begin
      @(negedge cclk);
    end

    // drain, then reset and hold
    expect_register(SECTOR_STATUS, 32'h01, 32'hFFFF_FFF7);
    while (1) begin
      register_access(1'b0, SECTOR_STATUS, 32'd0, status, error, asked, answered);
      if (status[2:0] == 3'd3) begin
        break;
      end
      if (status[2:0] != 3'd1 && status[2:0] != 3'd2) begin
        fail($sformatf("SECTOR_STATUS %h during the drop", status));
      end
      if (cycle > stop_cycle + 2000) begin
        fail("sector never reached hold");
      end
    end
    hold_cycle = cycle;
    model.clear(drop_cycle + EXPIRE_AGE + 10, hold_cycle);
    $display("sector in hold %0d cycles after link_up fell", hold_cycle - drop_cycle);
    expect_register(SECTOR_STATUS, 32'h03, 32'hFFFF_FFFF);
    for (int counter = 0; counter < 7; counter++) begin
      expect_refused(1'b0, COUNT_FIRST + counter, 32'd0);
    end
    expect_refused(1'b1, CRYSTAL_COMMAND, 32'd2);
    expect_refused(1'b1, CRYSTAL_COMMAND, 32'd1);
    expect_register(PAIR_WINDOW, 32'(pair), 32'hFFFF_FFFF);
    expect_register(PROMPT_WINDOW, 32'(prompt), 32'hFFFF_FFFF);
    write_register(SECTOR_CONTROL, 32'd3);
    expect_register(SECTOR_CONTROL, 32'd1, 32'hFFFF_FFFF);
    expect_register(SECTOR_STATUS, 32'h03, 32'hFFFF_FFFF);

    // core_time back again, so that the cleared prompts would still be
    // live after the rejoin
    oldest = 0;
    foreach (remembered_times[index]) begin
      if (model.age(cycle, remembered_times[index][29:10]) > oldest) begin
        oldest = model.age(cycle, remembered_times[index][29:10]);
      end
    end
    step_back = oldest + 60;
    while (step_back != 0) begin
      @(negedge cclk);
    end
    old_times = remembered_times;

    // restart on the other period with a new phase, link_up after 64 edges
    sclk_period_ps = sclk_period_ps == 64'd9999 ? 64'd10001 : 64'd9999;
    sclk_restart_ps = 64'(draw.range(1000, 30000));
    sclk_hold = 1'b0;
    wait (!sclk_stopped);
    add_job(idle_job(64));
    job.kind = JOB_UP;
    add_job(job);
    wait_link_idle();
    rejoin = 0;
    while (running !== 1'b1) begin
      @(negedge cclk);
      rejoin++;
      if (rejoin > 106 + 10 + 6 + 6) begin
        fail($sformatf("sector not running %0d cycles after link_up rose", rejoin));
      end
    end
    expect_running = 1'b1;
    $display("sector rejoined %0d cycles after link_up rose", rejoin);

    // probes aimed at the cleared prompts, then counters and traffic
    old_time_percent = 70;
    check_counters();
    expect_register(SECTOR_STATUS, 32'h18, 32'hFFFF_FFFF);
    expect_register(PAIR_WINDOW, 32'(pair), 32'hFFFF_FFFF);
    check_crystal(used_crystals[2]);
    old_time_percent = 0;
    add_job(idle_job(8));
    background = 1'b1;
    send_traffic(400, -16, 38, 40, 3, 5);
    send_framing_errors(3);
    send_traffic(200, -16, 38, 40, 3, 5);
    background = 1'b0;
    wait_quiet(120);
    check_counters();
  endtask

  // watchdog
  initial begin : watchdog
    #(600_000);
    $display("BENCH FAIL watchdog: the run did not finish");
    $finish;
  end

  task automatic report();
    $display("singles sent %0d: accepted %0d, late %0d, early %0d, energy rejects %0d, framing errors %0d",
             singles_sent, singles_accepted, singles_late, singles_early, singles_rejected, framing_sent);
    $display("due singles %0d, result cycles %0d, lanes %0d (%0d with open entries), core_time steps %0d",
             model.dues_checked, results_checked, model.lanes_checked, model.lanes_uncertain, steps_done);
    $display("most entries %0d, entries pushed out %0d, equal keys %0d, pending entries below a near-full window %0d, waits %0d",
             model.most_present, model.evictions(), model.equal_keys, model.pending_deep, waits_ambiguous);
    $write("insertion depth:");
    for (int index = 0; index <= WINDOW_DEPTH; index++) begin
      $write(" %0d:%0d/%0d", index, model.insert_histogram[index], model.prompt_histogram[index]);
    end
    $write("\n");
    $display("pair counts 0/1/2: %0d/%0d/%0d (both sides %0d), partner counts 0/1/2: %0d/%0d/%0d, prompt counts 0/1/2: %0d/%0d/%0d",
             model.pair_histogram[0], model.pair_histogram[1], model.pair_histogram[2], model.pair_both_sides,
             model.partner_histogram[0], model.partner_histogram[1], model.partner_histogram[2],
             model.prompt_count_histogram[0], model.prompt_count_histogram[1], model.prompt_count_histogram[2]);
  endtask

  // run selection
  initial begin : main
    real period;
    int sector;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "traffic";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 10.0;
    end
    draw = new(seed + test_name.len() * 7919 + int'(test_name[0]) * 104729);
    cclk_period_ps = longint'(period * 1000.0 + 0.5);
    cclk_start_ps = 2000;
    sclk_period_ps = draw.chance(50) ? 64'd9999 : 64'd10001;
    sclk_restart_ps = 64'(draw.range(0, 9999));
    sclk_hold = 1'b0;
    case (test_name)
      "deep": sector = 1;
      "restart": sector = 2;
      default: sector = draw.chance(50) ? 0 : 3;
    endcase
    if ($value$plusargs("sector=%d", sector)) begin
    end
    sector_id = 2'(sector);
    for (int index = 0; index < 512; index++) begin
      table_word[index] = '0;
      table_written[index] = 1'b0;
    end
    step_back = 0;
    steps_done = 0;
    step_pending = 1'b0;
    background = 1'b0;
    cfg_lock = 1'b0;
    cfg_job = 1'b0;
    peer_percent = 0;
    query_percent = 0;
    edge_percent = 0;
    old_time_percent = 0;
    remember_times = 1'b0;
    last_valid = 1'b0;
    singles_sent = 0;
    singles_accepted = 0;
    singles_late = 0;
    singles_early = 0;
    singles_rejected = 0;
    framing_sent = 0;
    waits_ambiguous = 0;
    results_checked = 0;
    checking = 1'b0;
    expect_running = 1'b0;
    model = new(sector_id, HISTORY);
    model.time_at[0] = draw.chance(30) ? 20'hFFFFF - draw.range(500, 3000) : draw.below(1 << 20);
    model.time_known = 0;
    $display("run %s, seed %0d, sector %0d, sclk %0d ps, core_time from %05h", test_name, seed, sector_id,
             sclk_period_ps, model.time_at[0]);

    case (test_name)
      "traffic": run_traffic();
      "deep": run_deep();
      "restart": run_restart();
      default: fail({"no run named ", test_name});
    endcase
    report();
    $display("BENCH PASS");
    $finish;
  end

endmodule
