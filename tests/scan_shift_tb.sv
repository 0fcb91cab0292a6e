// Scan shift check of a level's netlist
module scan_shift_tb;
  timeunit 1ps;
  timeprecision 1ps;

`ifdef TOP_LEVEL
  localparam int CHAINS = 32;
  localparam int CLOCKS = 5;
`else
  localparam int CHAINS = 5;
  localparam int CLOCKS = 2;
`endif

  // Clock 0 is cclk and clock 1 + k is sclk k. All run at 25 MHz, each sclk
  // at its own phase.
  localparam int PERIOD = 40_000;
  localparam int PHASE_STEP = 7_000;

  // Shift schedule in cycles. Zeros flush the unknown start state, the one
  // marker then tells the chain's length, and the pattern is longer than any
  // chain may be.
  localparam int CHAIN_LIMIT = 1000;
  localparam int MARKER_CYCLE = 1024;
  localparam int PATTERN_START = 2048;
  localparam int PATTERN_BITS = 1200;
  localparam int SHIFT_CYCLES = PATTERN_START + PATTERN_BITS + CHAIN_LIMIT + 16;
  localparam int MAX_REPORTS = 5;

  logic [CLOCKS-1:0] clock;
  logic rst_n;
  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

`ifdef TOP_LEVEL
  coincidence_processor dut (
    .cclk(clock[0]),
    .rst_n(rst_n),
    .sclk0(clock[1]),
    .link0_data('0),
    .link0_valid(1'b0),
    .link0_up(1'b0),
    .sclk1(clock[2]),
    .link1_data('0),
    .link1_valid(1'b0),
    .link1_up(1'b0),
    .sclk2(clock[3]),
    .link2_data('0),
    .link2_valid(1'b0),
    .link2_up(1'b0),
    .sclk3(clock[4]),
    .link3_data('0),
    .link3_valid(1'b0),
    .link3_up(1'b0),
    .triple_data(),
    .triple_valid(),
    .drain_data(),
    .drain_valid(),
    .drain_ready(1'b0),
    .axi_awaddr('0),
    .axi_awvalid(1'b0),
    .axi_awready(),
    .axi_wdata('0),
    .axi_wstrb('0),
    .axi_wvalid(1'b0),
    .axi_wready(),
    .axi_bresp(),
    .axi_bvalid(),
    .axi_bready(1'b0),
    .axi_araddr('0),
    .axi_arvalid(1'b0),
    .axi_arready(),
    .axi_rdata(),
    .axi_rresp(),
    .axi_rvalid(),
    .axi_rready(1'b0),
    .aclk_phase(),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );
`else
  sector dut (
    .sclk(clock[1]),
    .link_data('0),
    .link_valid(1'b0),
    .link_up(1'b0),
    .cclk(clock[0]),
    .rst_n(rst_n),
    .core_time('0),
    .sector_id('0),
    .next_due_data('0),
    .next_due_valid(1'b0),
    .opposite_due_data('0),
    .opposite_due_valid(1'b0),
    .previous_due_data('0),
    .previous_due_valid(1'b0),
    .partner_time('0),
    .partner_valid(1'b0),
    .cfg_request(1'b0),
    .cfg_write(1'b0),
    .cfg_address('0),
    .cfg_wdata('0),
    .due_data(),
    .due_valid(),
    .own_prompt_count(),
    .own_prompt_entry(),
    .next_prompt_count(),
    .next_prompt_entry(),
    .opposite_prompt_count(),
    .opposite_prompt_entry(),
    .previous_prompt_count(),
    .previous_prompt_entry(),
    .opposite_pair_count(),
    .opposite_pair_found(),
    .opposite_pair_entry(),
    .partner_count(),
    .cfg_done(),
    .cfg_error(),
    .cfg_rdata(),
    .running(),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );
`endif

  // chain table from the plusargs
  string clock_name [CHAINS];
  int chain_clock [CHAINS];
  int report_length [CHAINS];
  int setup_errors;
  logic configured;

  function automatic int clock_index(string name);
    if (name == "cclk" || name == "aclk") begin
      return 0;
    end
    if (name == "sclk") begin
      return 1;
    end
    for (int k = 0; k < CLOCKS - 1; k++) begin
      if (name == $sformatf("sclk%0d", k)) begin
        return 1 + k;
      end
    end
    return -1;
  endfunction

  // The pattern bits are a hash of chain and cycle, so that every chain
  // carries its own sequence and two swapped chains fail.
  function automatic logic stimulus(int chain, int cycle);
    logic [31:0] mix;
    if (cycle == MARKER_CYCLE) begin
      return 1'b1;
    end
    if (cycle < PATTERN_START || cycle >= PATTERN_START + PATTERN_BITS) begin
      return 1'b0;
    end
    mix = (cycle * 32'h9e37_79b1) ^ ((chain + 1) * 32'h85eb_ca77);
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h2c1b_3c6d;
    mix = mix ^ (mix >> 12);
    return mix[16];
  endfunction

  // The reset port stays asserted, so a reset that test_mode fails to hold
  // off clears its chain and fails the check.
  initial begin
    setup_errors = 0;
    configured = 1'b0;
    rst_n = 1'b0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("clock_%0d=%%s", c), clock_name[c])) begin
        clock_name[c] = "none";
      end
      if (!$value$plusargs($sformatf("length_%0d=%%d", c), report_length[c])) begin
        report_length[c] = 0;
      end
      chain_clock[c] = clock_index(clock_name[c]);
      if (chain_clock[c] < 0 || report_length[c] < 1 || report_length[c] > CHAIN_LIMIT) begin
        setup_errors++;
        $error("chain %0d: clock '%s' and length %0d from the plusargs are not usable",
               c, clock_name[c], report_length[c]);
      end
    end
    if (setup_errors > 0) begin
      $fatal(1, "SCAN SHIFT FAIL: chain table incomplete");
    end
    configured = 1'b1;
  end

  // clock generation
  for (genvar k = 0; k < CLOCKS; k++) begin : g_clock
    initial begin
      clock[k] = 1'b0;
      #(PHASE_STEP * k);
      forever begin
        #(PERIOD / 2);
        clock[k] = 1'b1;
        #(PERIOD / 2);
        clock[k] = 1'b0;
      end
    end
  end

  // Shift on each clock. Each chain is read and driven on the falling edge
  // of its own clock, after the rising edge has moved it by one.
  logic observed [CHAINS][SHIFT_CYCLES + 1];
  logic [CLOCKS-1:0] shifted;

  for (genvar k = 0; k < CLOCKS; k++) begin : g_shift
    initial begin
      shifted[k] = 1'b0;
      wait (configured);
      for (int cycle = 1; cycle <= SHIFT_CYCLES; cycle++) begin
        @(posedge clock[k]);
        @(negedge clock[k]);
        for (int c = 0; c < CHAINS; c++) begin
          if (chain_clock[c] == k) begin
            observed[c][cycle] = scan_out[c];
            scan_in[c] = stimulus(c, cycle);
          end
        end
      end
      shifted[k] = 1'b1;
    end
  end

  // After rising edge n the last flop of a chain of length L holds bit n - L.
  initial begin
    int failed;
    int length;
    int mismatches;
    int first_mismatch;
    string result;
    failed = 0;
    wait (&shifted);

    for (int c = 0; c < CHAINS; c++) begin
      length = 0;
      for (int cycle = MARKER_CYCLE + 1; cycle <= SHIFT_CYCLES; cycle++) begin
        if (observed[c][cycle] === 1'b1) begin
          length = cycle - MARKER_CYCLE;
          break;
        end
      end

      mismatches = 0;
      first_mismatch = 0;
      if (length > 0) begin
        for (int cycle = length; cycle <= SHIFT_CYCLES; cycle++) begin
          if (observed[c][cycle] !== stimulus(c, cycle - length)) begin
            if (mismatches < MAX_REPORTS) begin
              $display("  chain %0d cycle %0d: scan_out %b, expected %b", c, cycle,
                       observed[c][cycle], stimulus(c, cycle - length));
            end
            if (mismatches == 0) begin
              first_mismatch = cycle;
            end
            mismatches++;
          end
        end
      end

      if (length == 0) begin
        result = $sformatf("FAIL (no marker left the chain, scan_out %b at the end)",
                           observed[c][SHIFT_CYCLES]);
      end else if (mismatches > 0) begin
        result = $sformatf("FAIL (%0d bits wrong from cycle %0d)", mismatches, first_mismatch);
      end else if (length != report_length[c]) begin
        result = "FAIL (length differs from the flow's count)";
      end else begin
        result = "PASS";
      end
      if (result != "PASS") begin
        failed++;
      end
      $display("chain %2d  %s%s  length %4d  flow %4d  %s", c, clock_name[c],
               clock_name[c].len() < 5 ? " " : "", length, report_length[c], result);
    end

    if (failed > 0) begin
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles each", CHAINS, SHIFT_CYCLES);
    $finish;
  end

  // watchdog
  initial begin
    #(longint'(SHIFT_CYCLES + 10) * PERIOD + PHASE_STEP * CLOCKS);
    $fatal(1, "SCAN SHIFT FAIL: the shift did not finish");
  end

endmodule
