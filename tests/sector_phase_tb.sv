// Arrival phase on a fast link, at the ports of one sector partition
module sector_phase_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam longint CCLK_PERIOD = 10_000;
  localparam longint CCLK_FIRST_RISE = 5_000;

  // register offsets, in words
  localparam logic [5:0] ENERGY_511 = 6'h00;
  localparam logic [5:0] ENERGY_PROMPT = 6'h01;
  localparam logic [5:0] PAIR_WINDOW = 6'h02;
  localparam logic [5:0] PROMPT_WINDOW = 6'h03;
  localparam logic [5:0] SECTOR_CONTROL = 6'h04;
  localparam logic [5:0] COUNT_ACCEPTED = 6'h08;
  localparam logic [5:0] COUNT_LATE = 6'h09;
  localparam logic [5:0] COUNT_EARLY = 6'h0A;
  localparam logic [5:0] CRYSTAL_ADDR = 6'h10;
  localparam logic [5:0] CRYSTAL_DATA_LO = 6'h11;
  localparam logic [5:0] CRYSTAL_DATA_HI = 6'h12;
  localparam logic [5:0] CRYSTAL_COMMAND = 6'h13;

  localparam int E511_LOW = 460;
  localparam int E511_HIGH = 562;
  localparam int EPROMPT_LOW = 1000;
  localparam int EPROMPT_HIGH = 1400;
  localparam int RAW_PROMPT = 1274;

  logic sclk;
  logic [15:0] link_data;
  logic link_valid;
  logic link_up;
  logic cclk;
  logic rst_n;
  logic [19:0] core_time;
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
  logic cfg_request;
  logic cfg_write;
  logic [5:0] cfg_address;
  logic [31:0] cfg_wdata;
  logic cfg_done;
  logic cfg_error;
  logic [31:0] cfg_rdata;
  logic running;
  logic [cp_pkg::SECTOR_SCAN_CHAINS-1:0] scan_out;

  sector dut (
    .sclk(sclk),
    .link_data(link_data),
    .link_valid(link_valid),
    .link_up(link_up),
    .cclk(cclk),
    .rst_n(rst_n),
    .core_time(core_time),
    .sector_id(2'd0),
    .next_due_data(64'd0),
    .next_due_valid(1'b0),
    .opposite_due_data(64'd0),
    .opposite_due_valid(1'b0),
    .previous_due_data(64'd0),
    .previous_due_valid(1'b0),
    .partner_time(30'd0),
    .partner_valid(1'b0),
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
    .scan_in('0),
    .scan_out(scan_out),
    .scan_en(1'b0),
    .test_mode(1'b0)
  );

  int errors;

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  // core clock
  // The top's core_time is the cycle number here. The pin shows it one cycle
  // late, as the spine register does, and changes at the falling edge.
  int cycle;

  initial begin
    cycle = -1;
    cclk = 1'b0;
    forever begin
      #(CCLK_PERIOD / 2);
      if (!cclk) begin
        cycle++;
      end
      cclk = ~cclk;
    end
  end

  always @(negedge cclk) begin
    core_time = 20'(cycle - 1);
  end

  function automatic int cycle_at(longint moment);
    return int'((moment - CCLK_FIRST_RISE) / CCLK_PERIOD);
  endfunction

  function automatic int phase_at(longint moment);
    return int'((moment - CCLK_FIRST_RISE) % CCLK_PERIOD);
  endfunction

  // link
  longint sclk_period;
  longint sclk_first;
  bit clock_set;
  longint edge_count;
  logic [16:0] scheduled [longint];

  function automatic longint edge_time(longint n);
    return sclk_first + n * sclk_period;
  endfunction

  function automatic logic [15:0] link_word(int index, int crystal, int tick, int fine, int energy);
    case (index)
      0: return {1'b1, 6'd0, 9'(crystal)};
      1: return {1'b0, 15'(tick >> 5)};
      2: return {1'b0, 5'(tick), 10'(fine)};
      default: return {1'b0, 3'd0, 12'(energy)};
    endcase
  endfunction

  task automatic schedule_single(longint w3_edge, int crystal, int tick, int fine, int energy);
    for (int index = 0; index < 4; index++) begin
      scheduled[w3_edge - 3 + index] = {1'b1, link_word(index, crystal, tick, fine, energy)};
    end
  endtask

  initial begin
    logic [16:0] word;
    sclk = 1'b0;
    link_data = '0;
    link_valid = 1'b0;
    link_up = 1'b1;
    edge_count = 0;
    wait (clock_set);
    for (longint n = 0; ; n++) begin
      if (edge_time(n) > $time) begin
        #(edge_time(n) - $time);
      end
      sclk = 1'b1;
      edge_count = n;
      #1000;
      word = scheduled.exists(n + 1) ? scheduled[n + 1] : '0;
      scheduled.delete(n + 1);
      link_valid = word[16];
      link_data = word[15:0];
      #(sclk_period / 2 - 1000);
      sclk = 1'b0;
    end
  end

  // register bus
  initial begin
    cfg_request = 1'b0;
    cfg_write = 1'b0;
    cfg_address = '0;
    cfg_wdata = '0;
  end

  task automatic register_access(input bit write, input logic [5:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output bit error);
    int waited;
    @(negedge cclk);
    cfg_request = 1'b1;
    cfg_write = write;
    cfg_address = address;
    cfg_wdata = data;
    @(negedge cclk);
    cfg_request = 1'b0;
    waited = 0;
    while (cfg_done !== 1'b1) begin
      @(negedge cclk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("register %02h never answered", address * 4));
        read_data = '0;
        error = 1'b1;
        return;
      end
    end
    read_data = cfg_rdata;
    error = cfg_error;
  endtask

  task automatic write_register(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    register_access(1'b1, address, data, read_data, error);
    if (error) begin
      fail($sformatf("write of %h to register %02h answered an error", data, address * 4));
    end
  endtask

  task automatic read_register(input logic [5:0] address, output logic [31:0] data);
    bit error;
    register_access(1'b0, address, 32'd0, data, error);
    if (error) begin
      fail($sformatf("read of register %02h answered an error", address * 4));
    end
  endtask

  // set-up
  task automatic bring_up();
    logic [63:0] crystal;
    int waited;
    rst_n = 1'b0;
    repeat (10) @(posedge cclk);
    #1500;
    rst_n = 1'b1;
    repeat (20) @(posedge cclk);
    write_register(ENERGY_511, {4'd0, 12'(E511_HIGH), 4'd0, 12'(E511_LOW)});
    write_register(ENERGY_PROMPT, {4'd0, 12'(EPROMPT_HIGH), 4'd0, 12'(EPROMPT_LOW)});
    write_register(PAIR_WINDOW, 32'd4095);
    write_register(PROMPT_WINDOW, 32'd4095);
    write_register(SECTOR_CONTROL, 32'd1);
    waited = 0;
    while (running !== 1'b1) begin
      @(negedge cclk);
      waited++;
      if (waited > 500) begin
        fail("the sector did not start after it was enabled");
        break;
      end
    end
    crystal = {12'd0, 12'd1024, 10'd50, 10'd50, 10'd50, 10'd0};
    write_register(CRYSTAL_DATA_LO, crystal[31:0]);
    write_register(CRYSTAL_DATA_HI, crystal[63:32]);
    write_register(CRYSTAL_ADDR, 32'd0);
    write_register(CRYSTAL_COMMAND, 32'd1);
    repeat (20) @(posedge cclk);
  endtask

  // arrival phase, as in the top's bench
  localparam int ACCEPTED = 0;
  localparam int LATE = 1;
  localparam int EARLY = 2;
  string outcome_names [3] = '{"accepted", "late", "early"};
  int arrival_cases;
  int arrival_failures;
  string arrival_wrong;

  function automatic longint edge_at_phase(longint n, int offset);
    for (longint candidate = n; candidate < n + 20_000; candidate++) begin
      if (phase_at(edge_time(candidate)) == offset) begin
        return candidate;
      end
    end
    return -1;
  endfunction

  task automatic read_single_counts(output int counts [3]);
    logic [31:0] value;
    read_register(COUNT_ACCEPTED, value);
    counts[ACCEPTED] = int'(value);
    read_register(COUNT_LATE, value);
    counts[LATE] = int'(value);
    read_register(COUNT_EARLY, value);
    counts[EARLY] = int'(value);
  endtask

  // Phases from half a period on are shown as the ps before the next cclk
  // edge. A case that may go two ways names the second outcome in either.
  int arrival_moved [3];

  task automatic send_singles(input string name, input int offset, input int outcome, input int phases [$],
                              input int either = -1);
    int counts_before [3];
    int counts_after [3];
    int moved [3];
    longint first;
    longint n;
    int arrival;
    int allowed;
    bit before_edge;
    string phase_list;
    string arrival_list;
    string expected;
    bit wrong;
    read_single_counts(counts_before);
    before_edge = phases[0] >= CCLK_PERIOD / 2;

    first = edge_count + 40;
    do begin
      first = edge_at_phase(first + 1, phases[0]);
      wrong = 1'b0;
      foreach (phases[single]) begin
        wrong |= phase_at(edge_time(first + 4 * single)) != phases[single];
      end
    end while (wrong && first >= 0);
    if (first < 0) begin
      fail($sformatf("arrival %s: no edges at%p ps", name, phases));
      return;
    end

    phase_list = "";
    arrival_list = "";
    foreach (phases[single]) begin
      n = first + 4 * single;
      arrival = cycle_at(edge_time(n));
      schedule_single(n, 0, arrival + offset, 0, RAW_PROMPT);
      phase_list = {phase_list, $sformatf(" %0d", before_edge ? CCLK_PERIOD - phases[single] : phases[single])};
      arrival_list = {arrival_list, $sformatf(" %0d", arrival)};
    end
    wait (edge_count >= first + 4 * (phases.size() - 1));
    repeat (60) @(posedge cclk);
    read_single_counts(counts_after);

    allowed = 0;
    for (int index = 0; index < 3; index++) begin
      moved[index] = counts_after[index] - counts_before[index];
      arrival_moved[index] = moved[index];
      if (index == outcome || index == either) begin
        allowed += moved[index];
      end
    end
    wrong = allowed != phases.size() || moved[ACCEPTED] + moved[LATE] + moved[EARLY] != phases.size();
    expected = outcome_names[outcome];
    if (either >= 0) begin
      expected = {expected, " or ", outcome_names[either]};
    end
    arrival_cases++;
    $display("arrival %0d ps, %s, w3 edges%s ps %s a cclk edge, core_time%s: %0d accepted, %0d late, %0d early, %s",
             sclk_period, name, phase_list, before_edge ? "before" : "after", arrival_list, moved[ACCEPTED],
             moved[LATE], moved[EARLY], wrong ? $sformatf("expected %0d %s: FAIL", phases.size(), expected)
             : "as expected");
    if (wrong) begin
      arrival_failures++;
      arrival_wrong = {arrival_wrong, $sformatf("; %s at%s ps%s: %0d accepted, %0d late, %0d early", name, phase_list,
                                                before_edge ? " before" : "", moved[ACCEPTED], moved[LATE],
                                                moved[EARLY])};
      fail($sformatf("arrival %s at %0d ps: accepted %0d, late %0d, early %0d", name, sclk_period,
                     moved[ACCEPTED], moved[LATE], moved[EARLY]));
    end
  endtask

  function automatic string lateness_name(int offset);
    return (offset < 0) ? $sformatf("%0d late", -offset) : $sformatf("%0d early", offset);
  endfunction

  // run
  initial begin
    int period;
    int train [$];
    int offsets [2] = '{-41, 16};
    int train_before [$];
    int bounds [4];
    int bound_outcomes [4];
    int measured_exact;
    int measured_more;
    string before_note;
    errors = 0;
    arrival_cases = 0;
    arrival_failures = 0;
    arrival_wrong = "";
    rst_n = 1'b0;
    if (!$value$plusargs("period=%d", period)) begin
      period = 9_999;
    end
    sclk_period = period;
    // At 10.000 ns every edge falls 2 ps after a cclk edge.
    sclk_first = (period == 10_000) ? CCLK_FIRST_RISE + 2 : 1_300;
    clock_set = 1'b1;

    bring_up();
    case (period)
      9_999: train = '{18, 14, 10, 6, 2};
      10_001: train = '{2, 6, 10, 14, 18};
      default: train = '{2, 2, 2, 2, 2};
    endcase
    send_singles("41 late, train", -41, LATE, train);
    send_singles("16 early, train", 16, ACCEPTED, train);
    send_singles("39 late, train", -39, ACCEPTED, train);
    send_singles("17 early, train", 17, EARLY, train);
    if (period != CCLK_PERIOD) begin
      foreach (offsets[index]) begin
        foreach (train[single]) begin
          send_singles($sformatf("%0d %s, alone", offsets[index] < 0 ? -offsets[index] : offsets[index],
                                 offsets[index] < 0 ? "late" : "early"),
                       offsets[index], offsets[index] < 0 ? LATE : ACCEPTED, '{train[single]});
        end
      end
    end

    // Just before a cclk edge on the link at 10.001 ns, 17 to 1 ps before it
    // in a train and 4, 3 and 2 ps alone. Singles 39 and 41 late, and 16 and
    // 18 early, hold the measured lateness to the true one or one more.
    // Those 40 late and 17 early show which of the two it is.
    before_note = "";
    if (period == 10_001) begin
      train_before = '{9_983, 9_987, 9_991, 9_995, 9_999};
      bounds = '{-41, -39, 16, 18};
      bound_outcomes = '{LATE, ACCEPTED, ACCEPTED, EARLY};
      foreach (bounds[index]) begin
        send_singles($sformatf("%s, train", lateness_name(bounds[index])), bounds[index], bound_outcomes[index],
                     train_before);
      end
      foreach (bounds[index]) begin
        for (int phase = 9_996; phase <= 9_998; phase++) begin
          send_singles($sformatf("%s, alone", lateness_name(bounds[index])), bounds[index], bound_outcomes[index],
                       '{phase});
        end
      end
      send_singles("40 late, train", -40, ACCEPTED, train_before, LATE);
      measured_exact = arrival_moved[ACCEPTED];
      measured_more = arrival_moved[LATE];
      send_singles("17 early, train", 17, EARLY, train_before, ACCEPTED);
      measured_exact += arrival_moved[EARLY];
      measured_more += arrival_moved[ACCEPTED];
      before_note = $sformatf({"; before a cclk edge, 40 late and 17 early measured exactly %0d times, ",
                               "one more %0d times"}, measured_exact, measured_more);
    end
    $display("SUMMARY arrival on the partition's link at %0d ps: %0d of %0d cases as the rules say%s%s", period,
             arrival_cases - arrival_failures, arrival_cases, arrival_wrong, before_note);

    if (errors > 0) begin
      $display("SECTOR PHASE FAIL: %0d errors", errors);
      $fatal(1, "SECTOR PHASE FAIL");
    end
    $display("SECTOR PHASE PASS");
    $finish;
  end

  // watchdog
  initial begin
    #(longint'(600_000) * CCLK_PERIOD);
    $display("SECTOR PHASE FAIL: the run did not end");
    $fatal(1, "SECTOR PHASE FAIL");
  end

endmodule
