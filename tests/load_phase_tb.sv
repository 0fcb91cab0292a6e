// Drain and preset under a one-bank load, drops during a drain, and arrival phase on a fast link, at the top's ports
module load_phase_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam longint CCLK_PERIOD = 10_000;
  localparam longint CCLK_FIRST_RISE = 5_000;
  localparam int RESET_CYCLES = 8;

  // bounds, in cclk cycles from the write being taken; a drain without
  // presets ends within 16,500 cycles at any load
  localparam int PRESET_BOUND = 64;
  localparam int DRAIN_BOUND = 16_500;

  // load
  localparam int LOAD_LEAD = 1_000;
  localparam int LOAD_LATENESS = 20;
  localparam int LOAD_AFTER_DRAIN = 1_000;
  localparam int PRESET_LOAD = 10_000;
  localparam int SETTLE_CYCLES = 400;
  localparam int RESPONSE_PATIENCE = 30_000;
  localparam int WORDS = 4096;

  // top registers
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] LIFETIME_ORIGIN = 12'h010;
  localparam logic [11:0] BIN_SHIFT = 12'h014;
  localparam logic [11:0] GRID_ORIGIN = 12'h018;
  localparam logic [11:0] VOXEL_SHIFT = 12'h01C;
  localparam logic [11:0] DRAIN = 12'h020;
  localparam logic [11:0] HIST_ADDR = 12'h024;
  localparam logic [11:0] HIST_DATA_LO = 12'h028;
  localparam logic [11:0] HIST_DATA_HI = 12'h02C;
  localparam logic [11:0] HIST_PRESET = 12'h030;
  localparam logic [11:0] COUNT_TRIPLES = 12'h040;
  localparam logic [11:0] COUNT_SHARED = 12'h044;
  localparam logic [11:0] COUNT_LATE_TRIPLES = 12'h048;
  localparam logic [11:0] COUNT_QUEUE_DROP = 12'h04C;
  localparam logic [11:0] COUNT_HIST_DROP = 12'h050;
  localparam logic [11:0] COUNT_OUTSIDE = 12'h054;
  localparam logic [11:0] COUNT_MULTIPLE = 12'h058;

  // sector register offsets
  localparam logic [11:0] ENERGY_511 = 12'h000;
  localparam logic [11:0] ENERGY_PROMPT = 12'h004;
  localparam logic [11:0] PAIR_WINDOW = 12'h008;
  localparam logic [11:0] PROMPT_WINDOW = 12'h00C;
  localparam logic [11:0] SECTOR_CONTROL = 12'h010;
  localparam logic [11:0] COUNT_ACCEPTED = 12'h020;
  localparam logic [11:0] COUNT_LATE_SINGLES = 12'h024;
  localparam logic [11:0] COUNT_EARLY = 12'h028;
  localparam logic [11:0] CRYSTAL_ADDR = 12'h040;
  localparam logic [11:0] CRYSTAL_DATA_LO = 12'h044;
  localparam logic [11:0] CRYSTAL_DATA_HI = 12'h048;
  localparam logic [11:0] CRYSTAL_COMMAND = 12'h04C;

  localparam logic [1:0] OKAY = 2'd0;

  // energies in keV, with a gain of 1.0
  localparam int E511_LOW = 460;
  localparam int E511_HIGH = 562;
  localparam int EPROMPT_LOW = 1000;
  localparam int EPROMPT_HIGH = 1400;
  localparam int RAW_511 = 511;
  localparam int RAW_PROMPT = 1274;

  // voxel grid and bins
  localparam int GRID_LOW = -256;
  localparam int SHIFT_VOXEL = 6;
  localparam int ORIGIN_LIFETIME = -16384;
  localparam int SHIFT_BIN = 15;

  // preset
  localparam int PRESET_WORD = 8;
  localparam logic [63:0] PRESET_VALUE = 64'h0007_0008_0005_0006;

  logic cclk;
  logic rst_n;
  logic [3:0] sclk;
  logic [15:0] link_data [4];
  logic [3:0] link_valid;
  logic [3:0] link_up;
  logic [63:0] triple_data;
  logic triple_valid;
  logic [63:0] drain_data;
  logic drain_valid;
  logic drain_ready;
  logic [11:0] axi_awaddr;
  logic axi_awvalid;
  logic axi_awready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_wvalid;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_bready;
  logic [11:0] axi_araddr;
  logic axi_arvalid;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic axi_rready;
  logic aclk_phase;
  logic [cp_pkg::SCAN_CHAINS-1:0] scan_out;

  coincidence_processor dut (
    .cclk(cclk),
    .rst_n(rst_n),
    .sclk0(sclk[0]),
    .link0_data(link_data[0]),
    .link0_valid(link_valid[0]),
    .link0_up(link_up[0]),
    .sclk1(sclk[1]),
    .link1_data(link_data[1]),
    .link1_valid(link_valid[1]),
    .link1_up(link_up[1]),
    .sclk2(sclk[2]),
    .link2_data(link_data[2]),
    .link2_valid(link_valid[2]),
    .link2_up(link_up[2]),
    .sclk3(sclk[3]),
    .link3_data(link_data[3]),
    .link3_valid(link_valid[3]),
    .link3_up(link_up[3]),
    .triple_data(triple_data),
    .triple_valid(triple_valid),
    .drain_data(drain_data),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .aclk_phase(aclk_phase),
    .scan_in('0),
    .scan_out(scan_out),
    .scan_en(1'b0),
    .test_mode(1'b0)
  );

  string test_name;
  int errors;

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  // core clock and cycle count
  // Cycle m begins at the rising edge at CCLK_FIRST_RISE + m * CCLK_PERIOD.
  int cycle;
  int time_zero_cycle;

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

  function automatic int cycle_at(longint moment);
    return int'((moment - CCLK_FIRST_RISE) / CCLK_PERIOD);
  endfunction

  function automatic int phase_at(longint moment);
    return int'((moment - CCLK_FIRST_RISE) % CCLK_PERIOD);
  endfunction

  function automatic int core_time_of(int at_cycle);
    return at_cycle - time_zero_cycle;
  endfunction

  // links
  // Each sclk runs from its first edge on a fixed period. The word for edge n
  // is put on the pins 1 ns after edge n-1.
  longint sclk_period [4];
  longint sclk_first [4];
  bit clocks_set;
  longint edge_count [4];

  function automatic longint edge_time(int k, longint n);
    return sclk_first[k] + n * sclk_period[k];
  endfunction

  function automatic logic [15:0] link_word(int index, int crystal, int tick, int fine, int energy);
    case (index)
      0: return {1'b1, 6'd0, 9'(crystal)};
      1: return {1'b0, 15'(tick >> 5)};
      2: return {1'b0, 5'(tick), 10'(fine)};
      default: return {1'b0, 3'd0, 12'(energy)};
    endcase
  endfunction

  // words of directed singles, by link and edge
  logic [16:0] scheduled [longint];

  function automatic longint schedule_key(int k, longint n);
    return n * 4 + k;
  endfunction

  task automatic schedule_single(int k, longint w3_edge, int crystal, int tick, int fine, int energy);
    for (int index = 0; index < 4; index++) begin
      scheduled[schedule_key(k, w3_edge - 3 + index)] = {1'b1, link_word(index, crystal, tick, fine, energy)};
    end
  endtask

  // The load: each link sends one single every four edges, 511 keV singles on
  // links 0 and 2 and prompts on 1 and 3. Links 2 and 3 carry the ticks of
  // links 0 and 1 plus two, so the 511 keV singles of both links are two
  // ticks apart and every one anchors a triple. A single that has begun is
  // finished when the load stops.
  bit load_on;
  bit load_started;
  longint load_w0_edge [4];
  longint load_singles [4];
  int load_sent [4];
  int load_tick [4];
  int load_start_cycle;
  int load_delay;

  // Left-out singles and crystals are drawn from a hash of the seed, the link
  // and the single's number, so a run does not depend on the order in which
  // the links' processes call for words.
  localparam int MAX_CRYSTALS = 24;
  int leave_out;
  int unsigned load_seed;
  int crystal_count;

  function automatic int unsigned draw(int unsigned stream, int unsigned number);
    int unsigned value;
    value = load_seed * 32'h9E37_79B1 ^ stream * 32'h85EB_CA77 ^ number * 32'hC2B2_AE3D;
    value ^= value >> 15;
    value *= 32'h2C1B_3C6D;
    value ^= value >> 12;
    value *= 32'h297A_2D39;
    value ^= value >> 15;
    return value;
  endfunction

  // Only 511 keV singles are left out. A missing prompt could make a later
  // prompt the triple's latest single and give two triples one release cycle.
  function automatic bit left_out(int k, longint single);
    return k % 2 == 0 && draw(32'(k), 32'(single)) % 100 < 32'(leave_out);
  endfunction

  function automatic int load_crystal(int k, longint single);
    return int'(draw(32'(4 + k), 32'(single)) % 32'(crystal_count));
  endfunction

  function automatic logic [16:0] load_word(int k, longint n);
    longint step;
    longint single;
    int index;
    int tick;
    if (!load_started || n < load_w0_edge[k]) begin
      return '0;
    end
    step = n - load_w0_edge[k];
    single = step / 4;
    index = int'(step % 4);
    if (index == 0) begin
      if (!load_on) begin
        return '0;
      end
      load_singles[k] = single + 1;
      if (!left_out(k, single)) begin
        load_sent[k]++;
      end
    end else if (single >= load_singles[k]) begin
      return '0;
    end
    if (left_out(k, single)) begin
      return '0;
    end
    tick = load_tick[k] + 4 * int'(single);
    return {1'b1, link_word(index, load_crystal(k, single), tick, 0, (k % 2 == 0) ? RAW_511 : RAW_PROMPT)};
  endfunction

  function automatic logic [16:0] next_word(int k, longint n);
    longint key;
    key = schedule_key(k, n);
    if (scheduled.exists(key)) begin
      next_word = scheduled[key];
      scheduled.delete(key);
      return next_word;
    end
    return load_word(k, n);
  endfunction

  for (genvar k = 0; k < 4; k++) begin : link
    initial begin
      longint n;
      logic [16:0] word;
      sclk[k] = 1'b0;
      link_data[k] = '0;
      link_valid[k] = 1'b0;
      link_up[k] = 1'b1;
      edge_count[k] = 0;
      wait (clocks_set);
      for (n = 0; ; n++) begin
        if (edge_time(k, n) > $time) begin
          #(edge_time(k, n) - $time);
        end
        sclk[k] = 1'b1;
        edge_count[k] = n;
        #1000;
        word = next_word(k, n + 1);
        link_valid[k] = word[16];
        link_data[k] = word[15:0];
        #(sclk_period[k] / 2 - 1000);
        sclk[k] = 1'b0;
      end
    end
  end

  // AXI master on cclk
  // An aclk edge is a cclk rising edge that ends a cycle with aclk_phase low.
  // The slave's outputs are sampled at the falling edge before it, and the
  // master's inputs change 1.5 ns after it.
  event aclk_tick;
  int aclk_cycle;
  bit phase_low;
  logic sampled_awready;
  logic sampled_wready;
  logic sampled_bvalid;
  logic [1:0] sampled_bresp;
  logic sampled_arready;
  logic sampled_rvalid;
  logic [31:0] sampled_rdata;
  logic [1:0] sampled_rresp;

  always @(negedge cclk) begin
    phase_low = aclk_phase === 1'b0;
    sampled_awready = axi_awready;
    sampled_wready = axi_wready;
    sampled_bvalid = axi_bvalid;
    sampled_bresp = axi_bresp;
    sampled_arready = axi_arready;
    sampled_rvalid = axi_rvalid;
    sampled_rdata = axi_rdata;
    sampled_rresp = axi_rresp;
  end

  always @(posedge cclk) begin
    if (phase_low) begin
      phase_low = 1'b0;
      aclk_cycle = cycle;
      #1500;
      ->aclk_tick;
    end
  end

  initial begin
    axi_awaddr = '0;
    axi_awvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_araddr = '0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    drain_ready = 1'b1;
  end

  // A write is taken at the aclk edge of its later handshake. The wait for
  // the response gives up after patience cycles, leaving the handshake open.
  int write_taken_cycle;
  bit write_waiting;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input int patience,
                           output bit answered, output logic [1:0] response, output int taken, output int answer);
    bit address_done;
    bit data_done;
    int start;
    answered = 1'b0;
    response = 'x;
    taken = -1;
    answer = -1;
    @(aclk_tick);
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    start = cycle;
    while (!(address_done && data_done)) begin
      @(aclk_tick);
      if (!address_done && sampled_awready === 1'b1) begin
        address_done = 1'b1;
        axi_awvalid = 1'b0;
      end
      if (!data_done && sampled_wready === 1'b1) begin
        data_done = 1'b1;
        axi_wvalid = 1'b0;
      end
      if (cycle - start > patience) begin
        return;
      end
    end
    taken = aclk_cycle;
    write_taken_cycle = taken;
    write_waiting = 1'b1;
    axi_bready = 1'b1;
    do begin
      @(aclk_tick);
      if (sampled_bvalid === 1'b1) begin
        answered = 1'b1;
      end else if (cycle - taken > patience) begin
        return;
      end
    end while (!answered);
    axi_bready = 1'b0;
    write_waiting = 1'b0;
    response = sampled_bresp;
    answer = aclk_cycle;
  endtask

  task automatic axi_read(input logic [11:0] address, input int patience,
                          output bit answered, output logic [31:0] data, output logic [1:0] response,
                          output int answer);
    int start;
    answered = 1'b0;
    data = 'x;
    response = 'x;
    answer = -1;
    @(aclk_tick);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    start = cycle;
    do begin
      @(aclk_tick);
      if (cycle - start > patience) begin
        return;
      end
    end while (sampled_arready !== 1'b1);
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    do begin
      @(aclk_tick);
      if (sampled_rvalid === 1'b1) begin
        answered = 1'b1;
      end else if (cycle - start > patience) begin
        return;
      end
    end while (!answered);
    axi_rready = 1'b0;
    data = sampled_rdata;
    response = sampled_rresp;
    answer = aclk_cycle;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    bit answered;
    logic [1:0] response;
    int taken;
    int answer;
    axi_write(address, data, 2000, answered, response, taken, answer);
    if (!answered || response !== OKAY) begin
      fail($sformatf("write of %h to %03h: answered %0d, response %b", data, address, answered, response));
    end
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit answered;
    logic [1:0] response;
    int answer;
    axi_read(address, 2000, answered, data, response, answer);
    if (!answered || response !== OKAY) begin
      fail($sformatf("read of %03h: answered %0d, response %b", address, answered, response));
      data = '0;
    end
  endtask

  function automatic logic [11:0] sector_register(int k, logic [11:0] offset);
    return 12'h100 + 12'(k) * 12'h100 + offset;
  endfunction

  // set-up
  int crystal_position [4][3] = '{'{50, 50, 50}, '{0, 100, 0}, '{-50, -50, -50}, '{0, -100, 0}};
  int crystal_place [4][MAX_CRYSTALS][3];

  // Crystal 0 at the sector's position, or crystals within 30 mm of it on
  // each axis. These go three to each octant around the nearest voxel corner,
  // so the emission points, which lie on the partners' crystals, spread
  // evenly over eight voxels per sector.
  localparam int PLACE_RANGE = 30;

  task automatic place_crystals(input int count);
    int centre;
    int corner;
    int low;
    int high;
    crystal_count = count;
    for (int k = 0; k < 4; k++) begin
      for (int crystal = 0; crystal < count; crystal++) begin
        for (int axis = 0; axis < 3; axis++) begin
          centre = crystal_position[k][axis];
          crystal_place[k][crystal][axis] = centre;
          if (count == 1) begin
            continue;
          end
          corner = GRID_LOW + (((centre - GRID_LOW + (1 << (SHIFT_VOXEL - 1))) >> SHIFT_VOXEL) << SHIFT_VOXEL);
          if (crystal[axis]) begin
            low = corner;
            high = centre + PLACE_RANGE;
          end else begin
            low = centre - PLACE_RANGE;
            high = corner - 1;
          end
          crystal_place[k][crystal][axis] = low + int'(draw(32'(8 + k), 32'(3 * crystal + axis)) % 32'(high - low + 1));
        end
      end
    end
  endtask

  task automatic reset_block();
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge cclk);
    #1500;
    rst_n = 1'b1;
    // released after edge `cycle`, so edge cycle + 1 is the first to sample it high
    time_zero_cycle = cycle + 3;
    repeat (20) @(posedge cclk);
  endtask

  task automatic configure(input logic [3:0] sectors);
    logic [31:0] status;
    logic [63:0] crystal;
    int waited;
    write_register(LIFETIME_ORIGIN, 32'(16'(ORIGIN_LIFETIME)));
    write_register(BIN_SHIFT, 32'(SHIFT_BIN));
    write_register(GRID_ORIGIN, {2'd0, 10'(GRID_LOW), 10'(GRID_LOW), 10'(GRID_LOW)});
    write_register(VOXEL_SHIFT, 32'(SHIFT_VOXEL));
    for (int k = 0; k < 4; k++) begin
      if (sectors[k]) begin
        write_register(sector_register(k, ENERGY_511), {4'd0, 12'(E511_HIGH), 4'd0, 12'(E511_LOW)});
        write_register(sector_register(k, ENERGY_PROMPT), {4'd0, 12'(EPROMPT_HIGH), 4'd0, 12'(EPROMPT_LOW)});
        write_register(sector_register(k, PAIR_WINDOW), 32'd4095);
        write_register(sector_register(k, PROMPT_WINDOW), 32'd4095);
        write_register(sector_register(k, SECTOR_CONTROL), 32'd1);
      end
    end

    waited = 0;
    do begin
      read_register(STATUS, status);
      waited++;
      if (waited > 200) begin
        fail($sformatf("sectors %b not running, STATUS %h", sectors, status));
        break;
      end
    end while ((status[3:0] & sectors) != sectors);

    // crystals with no time offset and a gain of 1.0
    for (int k = 0; k < 4; k++) begin
      if (sectors[k]) begin
        for (int index = 0; index < crystal_count; index++) begin
          crystal = {12'd0, 12'd1024, 10'(crystal_place[k][index][0]), 10'(crystal_place[k][index][1]),
                     10'(crystal_place[k][index][2]), 10'd0};
          write_register(sector_register(k, CRYSTAL_DATA_LO), crystal[31:0]);
          write_register(sector_register(k, CRYSTAL_DATA_HI), crystal[63:32]);
          write_register(sector_register(k, CRYSTAL_ADDR), 32'(index));
          write_register(sector_register(k, CRYSTAL_COMMAND), 32'd1);
        end
      end
    end
    write_register(CONTROL, 32'd1);
  endtask

  task automatic clear_histogram();
    int taken;
    int last_word;
    int idle;
    run_drain(0, 32'd3, 3 * WORDS, taken, last_word, idle);
    if (idle < 0) begin
      fail("the clearing drain before the load did not end");
    end
  endtask

  // triples
  int triples_seen;
  int triples_in_range;
  int triples_multiple;
  int triple_release_errors;
  int triple_last_cycle;
  int triple_gap_two;
  int triple_gap_other;
  int triple_gap_first;
  int triple_words [int];
  int triple_cycles [$];
  bit counting_gaps;

  function automatic int voxel_axis(logic [9:0] point);
    return (int'(signed'(point)) - GRID_LOW) >>> SHIFT_VOXEL;
  endfunction

  always @(negedge cclk) begin
    int axis [3];
    int voxel;
    int word;
    if (triple_valid === 1'b1) begin
      triples_seen++;
      if (((core_time_of(cycle) - 96) & 63) != int'(triple_data[5:0])) begin
        triple_release_errors++;
        if (triple_release_errors <= 5) begin
          fail($sformatf("triple %h sent at core_time %0d, its tick bits give another release cycle",
                          triple_data, core_time_of(cycle)));
        end
      end
      if (triple_data[7]) begin
        triples_multiple++;
      end
      if (triple_data[12]) begin
        triples_in_range++;
        triple_cycles.push_back(cycle);
        axis[0] = voxel_axis(triple_data[47:38]);
        axis[1] = voxel_axis(triple_data[37:28]);
        axis[2] = voxel_axis(triple_data[27:18]);
        voxel = axis[2] * 64 + axis[1] * 8 + axis[0];
        word = voxel * 8 + int'(triple_data[17:15]);
        triple_words[word * 4 + int'(triple_data[14:13])]++;
      end
      if (counting_gaps) begin
        if (triple_last_cycle < 0) begin
          triple_gap_first = cycle;
        end else if (cycle - triple_last_cycle == 2) begin
          triple_gap_two++;
        end else begin
          triple_gap_other++;
        end
      end
      triple_last_cycle = cycle;
    end
  end

  // drain port
  // Drain 0 clears the memory, whose contents are unknown after power-up.
  localparam int DRAINS = 3;
  int drain_index;
  int drain_received [DRAINS];
  int drain_last_cycle [DRAINS];
  logic [63:0] drained [DRAINS][WORDS];

  always @(negedge cclk) begin
    if (drain_valid === 1'b1 && drain_ready === 1'b1) begin
      if (drain_index < 0 || drain_received[drain_index] >= WORDS) begin
        fail($sformatf("drain word %h without a drain", drain_data));
      end else begin
        if (drain_index > 0 && $isunknown(drain_data)) begin
          fail($sformatf("drain %0d word %0d is %h", drain_index, drain_received[drain_index], drain_data));
        end
        drained[drain_index][drain_received[drain_index]] = drain_data;
        drain_received[drain_index]++;
        drain_last_cycle[drain_index] = cycle;
      end
    end else if (drain_valid !== 1'b0 && rst_n === 1'b1 && cycle > time_zero_cycle) begin
      fail("drain_valid unknown");
    end
  end

  // load start and stop
  task automatic start_load();
    longint first_edge;
    int arrival;
    load_on = 1'b1;
    first_edge = edge_count[0] + 8 + load_delay;
    // link 2's w3 edges two cycles after link 0's; the prompt links by time
    for (int k = 0; k < 4; k++) begin
      load_w0_edge[k] = first_edge + ((k >= 2) ? 2 : 0);
      if (k % 2 == 1) begin
        load_w0_edge[k] = edge_count[k] + 2;
        while (edge_time(k, load_w0_edge[k]) < edge_time(k - 1, load_w0_edge[k - 1])) begin
          load_w0_edge[k]++;
        end
      end
      load_singles[k] = 0;
      load_sent[k] = 0;
    end
    arrival = core_time_of(cycle_at(edge_time(0, load_w0_edge[0] + 3)));
    for (int k = 0; k < 4; k++) begin
      load_tick[k] = arrival - LOAD_LATENESS + ((k >= 2) ? 2 : 0);
    end
    load_start_cycle = cycle_at(edge_time(0, load_w0_edge[0] + 3));
    load_started = 1'b1;
    $display("load: first single at core_time %0d, tick %0d", arrival, load_tick[0]);
    wait (cycle >= load_start_cycle);
  endtask

  task automatic stop_load();
    load_on = 1'b0;
    for (int k = 0; k < 4; k++) begin
      wait (edge_count[k] >= load_w0_edge[k] + 4 * load_singles[k]);
    end
    $display("load: stopped at cycle %0d, %0d, %0d, %0d, %0d singles on links 0 to 3",
             cycle - load_start_cycle, load_singles[0], load_singles[1], load_singles[2], load_singles[3]);
  endtask

  // the rate at the bank, from the triples' release cycles
  task automatic check_load_rate();
    $display("load: %0d triples a second cycle apart, %0d at other spacings, from cycle %0d", triple_gap_two,
             triple_gap_other, triple_gap_first - load_start_cycle);
    if (triple_gap_other != 0 || triple_gap_two < 100) begin
      fail("the load did not send a triple every second cycle");
    end
  endtask

  // counters
  logic [31:0] count [7];

  task automatic read_counters();
    for (int index = 0; index < 7; index++) begin
      read_register(COUNT_TRIPLES + 12'(4 * index), count[index]);
    end
    $display("counters: triples %0d, shared %0d, late %0d, queue drop %0d, hist drop %0d, outside %0d, multiple %0d",
             count[0], count[1], count[2], count[3], count[4], count[5], count[6]);
  endtask

  // A drain started by a write of value, followed to its end or to the bound.
  // Returns the cycles from the write being taken to the last word and to
  // the STATUS read that shows it idle, or -1.
  task automatic run_drain(input int index, input logic [31:0] value, input int bound,
                           output int taken, output int last_word, output int idle);
    bit answered;
    logic [1:0] response;
    int answer;
    logic [31:0] status;
    logic [1:0] read_response;
    int read_answer;
    drain_index = index;
    drain_received[index] = 0;
    last_word = -1;
    idle = -1;
    axi_write(DRAIN, value, 2000, answered, response, taken, answer);
    if (!answered || response !== OKAY) begin
      fail($sformatf("DRAIN write answered %0d response %b", answered, response));
      return;
    end
    read_register(STATUS, status);
    if (status[4] !== 1'b1 && drain_received[index] < WORDS) begin
      fail($sformatf("STATUS %h after the DRAIN write, drain busy expected", status));
    end
    while (drain_received[index] < WORDS && cycle - taken <= bound) begin
      @(posedge cclk);
    end
    if (drain_received[index] < WORDS) begin
      return;
    end
    last_word = drain_last_cycle[index] - taken;
    while (cycle - taken <= bound + 200) begin
      axi_read(STATUS, 2000, answered, status, read_response, read_answer);
      if (answered && status[4] === 1'b0) begin
        idle = read_answer - taken;
        return;
      end
    end
  endtask

  // a drain that the load held up, once the links have stopped
  task automatic finish_drain(input int index, input int taken, output int after_stop);
    after_stop = 0;
    while (drain_received[index] < WORDS && after_stop < RESPONSE_PATIENCE) begin
      @(posedge cclk);
      after_stop++;
    end
    if (drain_received[index] < WORDS) begin
      after_stop = -1;
      fail($sformatf("drain %0d: %0d words, %0d cycles after the links stopped", index, drain_received[index],
                     RESPONSE_PATIENCE));
    end else begin
      $display("drain %0d: last word %0d cycles after DRAIN, %0d after the links stopped", index,
               drain_last_cycle[index] - taken, after_stop);
    end
  endtask

  // Every increment is counted once in the drains, or dropped and counted.
  // The words that the load hits are known from the triples, and every
  // other word must drain as 0.
  task automatic check_accounts(input int last_drain, input int skip_word, input string what, output bit exact);
    longint drained_total;
    longint expected_total;
    int lanes_over;
    int value;
    int key;
    drained_total = 0;
    lanes_over = 0;
    foreach (triple_words[key]) begin
      $display("%s: word %0d lane %0d, %0d increments sent", what, key / 4, key % 4, triple_words[key]);
    end
    for (int word = 0; word < WORDS; word++) begin
      if (word == skip_word) begin
        continue;
      end
      for (int lane = 0; lane < 4; lane++) begin
        value = 0;
        for (int index = 1; index <= last_drain; index++) begin
          value += int'(drained[index][word][16 * lane +: 16]);
        end
        drained_total += value;
        key = word * 4 + lane;
        if (value > (triple_words.exists(key) ? triple_words[key] : 0)) begin
          lanes_over++;
          if (lanes_over <= 5) begin
            fail($sformatf("%s: word %0d lane %0d holds %0d, only %0d increments were sent", what, word, lane,
                           value, triple_words.exists(key) ? triple_words[key] : 0));
          end
        end
      end
    end
    expected_total = longint'(triples_in_range) - longint'(count[4]);
    $display("%s: %0d counts drained, %0d increments sent, %0d dropped", what, drained_total, triples_in_range,
             count[4]);
    exact = drained_total == expected_total && lanes_over == 0;
    if (drained_total != expected_total) begin
      fail($sformatf("%s: %0d counts drained where %0d increments less drops were made", what, drained_total,
                     expected_total));
    end

    // Triples that are not sent would be histogrammed in words the bench
    // can't see, so the load must send every one.
    if (count[0] != triples_seen) begin
      fail($sformatf("COUNT_TRIPLES %0d, %0d triples seen", count[0], triples_seen));
    end
    if (count[1] != 0 || count[2] != 0 || count[3] != 0 || count[5] != 0 || triples_in_range != triples_seen) begin
      fail("the load made triples that were not sent, dropped or out of range");
      exact = 1'b0;
    end
  endtask

  // drain test
  task automatic test_drain();
    int taken;
    int last_word;
    int idle;
    int after_stop;
    int second_taken;
    int second_last;
    int second_idle;
    bit met;
    bit exact;
    string outcome;
    reset_block();
    configure(4'b1111);
    clear_histogram();
    counting_gaps = 1'b1;
    start_load();
    wait (cycle >= load_start_cycle + LOAD_LEAD);

    run_drain(1, 32'd3, DRAIN_BOUND, taken, last_word, idle);
    met = last_word >= 0 && idle >= 0 && idle <= DRAIN_BOUND;
    $display("drain under load: %0d words, last word %0d cycles and STATUS[4] clear %0d cycles after DRAIN",
             drain_received[1], last_word, idle);
    if (met) begin
      outcome = $sformatf("last word %0d cycles and STATUS[4] clear %0d cycles after DRAIN", last_word, idle);
      repeat (LOAD_AFTER_DRAIN) @(posedge cclk);
    end else begin
      fail($sformatf("the drain under load did not end within %0d cycles: %0d of %0d words", DRAIN_BOUND,
                     drain_received[1], WORDS));
    end
    counting_gaps = 1'b0;
    check_load_rate();
    stop_load();
    if (!met) begin
      outcome = $sformatf("%0d words in %0d cycles", drain_received[1], DRAIN_BOUND);
      finish_drain(1, taken, after_stop);
      if (after_stop >= 0) begin
        outcome = {outcome, $sformatf(", last word %0d cycles after DRAIN, %0d after the links stopped",
                                      drain_last_cycle[1] - taken, after_stop)};
      end
    end
    repeat (SETTLE_CYCLES) @(posedge cclk);

    run_drain(2, 32'd3, DRAIN_BOUND, second_taken, second_last, second_idle);
    $display("second drain: last word %0d cycles, STATUS[4] clear %0d cycles after DRAIN", second_last, second_idle);
    if (second_idle < 0) begin
      fail("the second drain did not end");
    end
    read_counters();
    check_accounts(2, -1, "drains", exact);
    $display("SUMMARY drain under load: %s (bound %0d); COUNT_HIST_DROP %0d; %0d increments %s",
             outcome, DRAIN_BOUND, count[4], triples_in_range,
             exact ? "each in one drain or dropped" : "not accounted for");
  endtask

  // drops during a drain
  // The emission points lie on the partners' crystals, so with 24 crystals a
  // sector the requests spread over 16 words of bank 0 instead of merging
  // into two. An increment request reaches the bank 19 cycles before its
  // triple is sent, or up to two cycles more when a later prompt is chosen.
  localparam int REQUEST_LEAD = 19;
  bit expect_drops;

  function automatic int requests_between(int first, int last);
    int requests;
    requests = 0;
    foreach (triple_cycles[index]) begin
      if (triple_cycles[index] - REQUEST_LEAD > first && triple_cycles[index] - REQUEST_LEAD <= last) begin
        requests++;
      end
    end
    return requests;
  endfunction

  task automatic test_drops();
    int taken;
    int last_word;
    int idle;
    int after_stop;
    int drain_end;
    int second_taken;
    int second_last;
    int second_idle;
    int requests;
    int slots;
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    bit met;
    bit exact;
    string outcome;
    string share;
    place_crystals(MAX_CRYSTALS);
    reset_block();
    configure(4'b1111);
    clear_histogram();
    $display("drops: %0d%% of the 511 keV singles left out, seed %0d, %0d crystals a sector", leave_out, load_seed,
             crystal_count);
    start_load();
    wait (cycle >= load_start_cycle + LOAD_LEAD);

    read_register(COUNT_HIST_DROP, drops_before);
    run_drain(1, 32'd3, DRAIN_BOUND, taken, last_word, idle);
    met = last_word >= 0 && idle >= 0 && idle <= DRAIN_BOUND;
    $display("drain under load: %0d words, last word %0d cycles and STATUS[4] clear %0d cycles after DRAIN",
             drain_received[1], last_word, idle);
    if (met) begin
      read_register(COUNT_HIST_DROP, drops_after);
      drain_end = drain_last_cycle[1];
      outcome = $sformatf("last word %0d cycles and STATUS[4] clear %0d cycles after DRAIN", last_word, idle);
      repeat (LOAD_AFTER_DRAIN) @(posedge cclk);
    end else begin
      fail($sformatf("the drain under load did not end within %0d cycles: %0d of %0d words", DRAIN_BOUND,
                     drain_received[1], WORDS));
    end
    stop_load();
    $display("load: %0d, %0d, %0d, %0d singles sent on links 0 to 3", load_sent[0], load_sent[1], load_sent[2],
             load_sent[3]);
    if (!met) begin
      outcome = $sformatf("%0d words in %0d cycles", drain_received[1], DRAIN_BOUND);
      finish_drain(1, taken, after_stop);
      read_register(COUNT_HIST_DROP, drops_after);
      drain_end = (after_stop >= 0) ? drain_last_cycle[1] : cycle;
    end
    repeat (SETTLE_CYCLES) @(posedge cclk);

    run_drain(2, 32'd3, DRAIN_BOUND, second_taken, second_last, second_idle);
    if (second_idle < 0) begin
      fail("the second drain did not end");
    end
    read_counters();
    check_accounts(2, -1, "drops", exact);

    // bank 0 takes every increment, and has a read slot every second cycle
    requests = requests_between(taken, drain_end);
    slots = (drain_end - taken) / 2;
    share = $sformatf("%0d requests in %0d read slots of bank 0 (%0d%%)", requests, slots,
                      slots > 0 ? (100 * requests + slots / 2) / slots : 0);
    $display("drops: COUNT_HIST_DROP %0d before the drain, %0d at its end, %0d after the load; %s during the drain",
             drops_before, drops_after, count[4], share);
    if (drops_before != 0) begin
      fail($sformatf("%0d increments dropped before the drain", drops_before));
    end
    if (count[4] != drops_after) begin
      fail($sformatf("%0d increments dropped after the drain ended", count[4] - drops_after));
    end
    if (expect_drops && drops_after == drops_before) begin
      fail($sformatf("no increment dropped during the drain with %0d%% of the 511 keV singles left out", leave_out));
    end
    $display("SUMMARY %s", $sformatf({"drops, %0d%% of 511 keV singles left out (seed %0d): %s (bound %0d); ",
                                      "COUNT_HIST_DROP %0d before, %0d during, %0d after the drain; %s; ",
                                      "%0d increments %s"},
                                     leave_out, load_seed, outcome, DRAIN_BOUND, drops_before,
                                     drops_after - drops_before, count[4] - drops_after, share, triples_in_range,
                                     exact ? "each in one drain or dropped" : "not accounted for"));
  endtask

  // preset, with a read of STATUS issued as soon as the write is taken
  int preset_taken;
  int preset_answer;
  int status_answer;
  bit preset_answered;
  bit status_answered;
  bit preset_ended;
  logic [1:0] preset_response;
  logic [31:0] status_data;
  logic [1:0] status_response;

  task automatic start_preset(input logic [63:0] value, input int patience);
    write_register(HIST_ADDR, 32'(PRESET_WORD));
    write_register(HIST_DATA_LO, value[31:0]);
    write_register(HIST_DATA_HI, value[63:32]);
    preset_answered = 1'b0;
    status_answered = 1'b0;
    preset_ended = 1'b0;
    write_waiting = 1'b0;
    fork
      begin
        int answer;
        axi_write(HIST_PRESET, 32'd1, patience, preset_answered, preset_response, preset_taken, answer);
        preset_answer = answer;
        preset_ended = 1'b1;
      end
      begin
        int answer;
        wait (write_waiting || preset_ended);
        if (write_waiting) begin
          axi_read(STATUS, patience, status_answered, status_data, status_response, answer);
          status_answer = answer;
        end
      end
    join_none
    wait (write_waiting || preset_ended);
    if (!write_waiting) begin
      fail("the HIST_PRESET write was not taken");
    end
    preset_taken = write_taken_cycle;
  endtask

  task automatic wait_preset(input int until_cycle);
    while (cycle < until_cycle && !(preset_answered && status_answered)) begin
      @(posedge cclk);
    end
  endtask

  function automatic int preset_cycles();
    return preset_answered ? preset_answer - preset_taken : -1;
  endfunction

  function automatic int status_cycles();
    return status_answered ? status_answer - preset_taken : -1;
  endfunction

  // preset test
  task automatic test_preset();
    int load_stop;
    int drain_taken;
    int last_word;
    int idle;
    bit met;
    bit exact;
    string outcome;
    reset_block();
    configure(4'b1111);
    clear_histogram();

    // the same access without load, for reference
    start_preset(64'h0001_0002_0003_0004, 2000);
    wait_preset(cycle + 2000);
    wait fork;
    $display("preset without load: B %0d cycles, STATUS read %0d cycles after the write was taken", preset_cycles(),
             status_cycles());
    if (preset_cycles() < 0 || preset_cycles() > PRESET_BOUND || status_cycles() < 0
        || status_cycles() > PRESET_BOUND) begin
      fail("the preset without load was not answered within the bound");
    end

    counting_gaps = 1'b1;
    start_load();
    wait (cycle >= load_start_cycle + LOAD_LEAD);
    start_preset(PRESET_VALUE, RESPONSE_PATIENCE + PRESET_LOAD);
    wait_preset(preset_taken + PRESET_LOAD);
    met = preset_cycles() >= 0 && preset_cycles() <= PRESET_BOUND && status_cycles() >= 0
          && status_cycles() <= PRESET_BOUND;
    $display("preset under load: B %0d cycles, STATUS read %0d cycles after the write was taken (bound %0d)",
             preset_cycles(), status_cycles(), PRESET_BOUND);
    outcome = $sformatf("B %0d cycles, STATUS read %0d cycles after the write", preset_cycles(), status_cycles());
    if (met) begin
      repeat (LOAD_AFTER_DRAIN) @(posedge cclk);
    end else begin
      fail($sformatf("preset under load: B or STATUS read not answered within %0d cycles", PRESET_BOUND));
    end
    counting_gaps = 1'b0;
    check_load_rate();
    stop_load();
    load_stop = cycle;
    wait fork;
    if (!met) begin
      outcome = $sformatf("no B or STATUS read in %0d cycles under load; B %0d and STATUS read %0d cycles %s",
                          load_stop - preset_taken, preset_answered ? preset_answer - load_stop : -1,
                          status_answered ? status_answer - load_stop : -1, "after the links stopped");
      $display("preset: %s", outcome);
    end
    if (!preset_answered || preset_response !== OKAY || !status_answered || status_response !== OKAY) begin
      fail($sformatf("preset: B response %b, STATUS read response %b", preset_response, status_response));
    end
    repeat (SETTLE_CYCLES) @(posedge cclk);

    run_drain(1, 32'd1, DRAIN_BOUND, drain_taken, last_word, idle);
    if (idle < 0) begin
      fail("the drain after the load did not end");
    end
    if (drained[1][PRESET_WORD] !== PRESET_VALUE) begin
      fail($sformatf("word %0d drained as %h, preset to %h", PRESET_WORD, drained[1][PRESET_WORD], PRESET_VALUE));
    end
    read_counters();
    check_accounts(1, PRESET_WORD, "drain", exact);
    $display("SUMMARY preset under load: %s (bound %0d); word %0d drained as %h; %0d increments %s", outcome,
             PRESET_BOUND, PRESET_WORD, drained[1][PRESET_WORD], triples_in_range,
             exact ? "each drained or dropped" : "not accounted for");
  endtask

  // arrival phase
  // Prompts on link 0, each with its tick at a fixed distance from its
  // arrival cycle: trains of five back to back, and lone singles. On a link
  // at 9.999 ns the w3 edges of a train fall 18, 14, 10, 6 and 2 ps after a
  // cclk edge, at 10.001 ns 2, 6, 10, 14 and 18 ps after, and at 10.000 ns
  // all 2 ps after.
  localparam int ACCEPTED = 0;
  localparam int LATE = 1;
  localparam int EARLY = 2;
  string outcome_names [3] = '{"accepted", "late", "early"};

  int arrival_cases;
  int arrival_failures;
  string arrival_wrong;

  // the first edge of link 0 at or after n that falls offset ps after a cclk edge
  function automatic longint edge_at_phase(longint n, int offset);
    for (longint candidate = n; candidate < n + 20_000; candidate++) begin
      if (phase_at(edge_time(0, candidate)) == offset) begin
        return candidate;
      end
    end
    return -1;
  endfunction

  task automatic read_single_counts(output int counts [3]);
    logic [31:0] value;
    read_register(sector_register(0, COUNT_ACCEPTED), value);
    counts[ACCEPTED] = int'(value);
    read_register(sector_register(0, COUNT_LATE_SINGLES), value);
    counts[LATE] = int'(value);
    read_register(sector_register(0, COUNT_EARLY), value);
    counts[EARLY] = int'(value);
  endtask

  // Singles back to back whose w3 edges fall the given ps after a cclk edge,
  // each with its tick at offset from its arrival cycle.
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

    first = edge_count[0] + 40;
    do begin
      first = edge_at_phase(first + 1, phases[0]);
      wrong = 1'b0;
      foreach (phases[single]) begin
        wrong |= phase_at(edge_time(0, first + 4 * single)) != phases[single];
      end
    end while (wrong && first >= 0);
    if (first < 0) begin
      fail($sformatf("arrival %s: no edges at%p ps on link 0", name, phases));
      return;
    end

    phase_list = "";
    arrival_list = "";
    foreach (phases[single]) begin
      n = first + 4 * single;
      arrival = core_time_of(cycle_at(edge_time(0, n)));
      schedule_single(0, n, 0, arrival + offset, 0, RAW_PROMPT);
      phase_list = {phase_list, $sformatf(" %0d", before_edge ? CCLK_PERIOD - phases[single] : phases[single])};
      arrival_list = {arrival_list, $sformatf(" %0d", arrival)};
    end
    wait (edge_count[0] >= first + 4 * (phases.size() - 1));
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
             sclk_period[0], name, phase_list, before_edge ? "before" : "after", arrival_list, moved[ACCEPTED],
             moved[LATE], moved[EARLY], wrong ? $sformatf("expected %0d %s: FAIL", phases.size(), expected)
             : "as expected");
    if (wrong) begin
      arrival_failures++;
      arrival_wrong = {arrival_wrong, $sformatf("; %s at%s ps%s: %0d accepted, %0d late, %0d early", name, phase_list,
                                                before_edge ? " before" : "", moved[ACCEPTED], moved[LATE],
                                                moved[EARLY])};
      fail($sformatf("arrival %s at %0d ps: accepted %0d, late %0d, early %0d", name, sclk_period[0],
                     moved[ACCEPTED], moved[LATE], moved[EARLY]));
    end
  endtask

  function automatic string lateness_name(int offset);
    return (offset < 0) ? $sformatf("%0d late", -offset) : $sformatf("%0d early", offset);
  endfunction

  task automatic test_arrival();
    int train [$];
    int offsets [2] = '{-41, 16};
    int train_before [$];
    int bounds [4] = '{-41, -39, 16, 18};
    int bound_outcomes [4] = '{LATE, ACCEPTED, ACCEPTED, EARLY};
    int measured_exact;
    int measured_more;
    string before_note;
    reset_block();
    configure(4'b0001);
    arrival_cases = 0;
    arrival_failures = 0;
    arrival_wrong = "";

    case (sclk_period[0])
      9_999: train = '{18, 14, 10, 6, 2};
      10_001: train = '{2, 6, 10, 14, 18};
      default: train = '{2, 2, 2, 2, 2};
    endcase
    send_singles("41 late, train", -41, LATE, train);
    send_singles("16 early, train", 16, ACCEPTED, train);
    send_singles("39 late, train", -39, ACCEPTED, train);
    send_singles("17 early, train", 17, EARLY, train);

    // each phase of the train alone, where the phase moves
    if (sclk_period[0] != CCLK_PERIOD) begin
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
    if (sclk_period[0] == 10_001) begin
      train_before = '{9_983, 9_987, 9_991, 9_995, 9_999};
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
    $display("SUMMARY arrival on link 0 at %0d ps: %0d of %0d cases as the rules say%s%s", sclk_period[0],
             arrival_cases - arrival_failures, arrival_cases, arrival_wrong, before_note);
  endtask

  // run
  initial begin
    int period;
    errors = 0;
    drain_index = -1;
    triple_last_cycle = -1;
    triple_gap_first = -1;
    load_on = 1'b0;
    load_started = 1'b0;
    write_waiting = 1'b0;
    rst_n = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "drain";
    end
    // a delay of one edge moves every increment to the bank's other phase
    if (!$value$plusargs("load_delay=%d", load_delay)) begin
      load_delay = 0;
    end
    if (!$value$plusargs("leave_out=%d", leave_out)) begin
      leave_out = 0;
    end
    if (!$value$plusargs("load_seed=%d", load_seed)) begin
      load_seed = 1;
    end
    expect_drops = $test$plusargs("expect_drops");
    place_crystals(1);

    // sclk0 and sclk2 at 9.999 ns, sclk1 at 10.000 and sclk3 at 10.001, unless
    // an arrival run sets link 0's period
    sclk_period = '{9_999, 10_000, 9_999, 10_001};
    sclk_first = '{1_300, 2_600, 4_300, 3_900};
    if (test_name == "arrival") begin
      if (!$value$plusargs("period=%d", period)) begin
        period = 9_999;
      end
      sclk_period[0] = period;
      // At 10.000 ns every edge of link 0 falls 2 ps after a cclk edge.
      sclk_first[0] = (period == 10_000) ? CCLK_FIRST_RISE + 2 : 1_300;
    end
    clocks_set = 1'b1;

    case (test_name)
      "drain": test_drain();
      "drops": test_drops();
      "preset": test_preset();
      "arrival": test_arrival();
      default: fail({"no test ", test_name});
    endcase

    if (errors > 0) begin
      $display("LOAD PHASE FAIL %s: %0d errors", test_name, errors);
      $fatal(1, "LOAD PHASE FAIL");
    end
    $display("LOAD PHASE PASS %s", test_name);
    $finish;
  end

  // watchdog
  initial begin
    #(longint'(600_000) * CCLK_PERIOD);
    $display("LOAD PHASE FAIL %s: the run did not end", test_name);
    $fatal(1, "LOAD PHASE FAIL");
  end

endmodule
