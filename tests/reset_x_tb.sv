// Four-state reset check of the top: no control output unknown after reset
module reset_x_tb;
  timeunit 1ps;
  timeprecision 1ps;

  // The check runs from the first cclk edge that samples rst_n high for
  // 2,000 cycles, which spans the partitions' reset sequences.
  localparam int RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 2000;
  localparam int READ_START_CYCLE = 20;
  localparam int MAX_REPORTS = 20;
  localparam logic [31:0] ID_VALUE = 32'h4350_0001;
  localparam logic [1:0] OKAY = 2'd0;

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
  logic [cp_pkg::SCAN_CHAINS-1:0] scan_in;
  logic [cp_pkg::SCAN_CHAINS-1:0] scan_out;
  logic scan_en;
  logic test_mode;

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
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // clocks
  initial begin
    cclk = 1'b0;
    forever #5000 cclk = ~cclk;
  end

  // Each sclk runs at 9.999 ns from its own phase, as 4,999 ps high and
  // 5,000 ps low because the time step is one picosecond.
  for (genvar k = 0; k < 4; k++) begin : g_sclk
    initial begin
      sclk[k] = 1'b0;
      #(1300 * (k + 1));
      forever begin
        sclk[k] = 1'b1;
        #4999;
        sclk[k] = 1'b0;
        #5000;
      end
    end
  end

  // idle inputs
  initial begin
    for (int k = 0; k < 4; k++) begin
      link_data[k] = '0;
    end
    link_valid = '0;
    link_up = '1;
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
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
  end

  // unknown outputs
  int unknown_values;
  int read_errors;
  bit checking;
  int checked_cycles;

  function automatic void report(string what);
    unknown_values++;
    if (unknown_values <= MAX_REPORTS) begin
      $error("cycle %0d after reset: %s is unknown", checked_cycles, what);
    end
  endfunction

  always @(negedge cclk) begin
    if (checking) begin
      if ($isunknown(axi_awready)) report("axi_awready");
      if ($isunknown(axi_wready)) report("axi_wready");
      if ($isunknown(axi_bvalid)) report("axi_bvalid");
      if ($isunknown(axi_arready)) report("axi_arready");
      if ($isunknown(axi_rvalid)) report("axi_rvalid");
      if ($isunknown(triple_valid)) report("triple_valid");
      if ($isunknown(drain_valid)) report("drain_valid");
      if ($isunknown(aclk_phase)) report("aclk_phase");
      if (axi_bvalid === 1'b1 && $isunknown(axi_bresp)) report("axi_bresp with axi_bvalid");
      if (axi_rvalid === 1'b1 && $isunknown(axi_rresp)) report("axi_rresp with axi_rvalid");
      if (axi_rvalid === 1'b1 && $isunknown(axi_rdata)) report("axi_rdata with axi_rvalid");
      if (triple_valid === 1'b1 && $isunknown(triple_data)) report("triple_data with triple_valid");
      if (drain_valid === 1'b1 && $isunknown(drain_data)) report("drain_data with drain_valid");
      checked_cycles++;
    end
  end

  // AXI master on cclk
  // An aclk rising edge is the cclk edge that ends a cycle in which
  // aclk_phase is low. The task samples the slave's outputs just before
  // that edge and returns 1 ns after it.
  logic sampled_arready;
  logic sampled_rvalid;
  logic [31:0] sampled_rdata;
  logic [1:0] sampled_rresp;

  task automatic aclk_step(output bit ok);
    int guard;
    guard = 0;
    ok = 1'b0;
    do begin
      @(negedge cclk);
      guard++;
      if (guard > 8) begin
        return;
      end
    end while (aclk_phase !== 1'b0);
    sampled_arready = axi_arready;
    sampled_rvalid = axi_rvalid;
    sampled_rdata = axi_rdata;
    sampled_rresp = axi_rresp;
    @(posedge cclk);
    #1000;
    ok = 1'b1;
  endtask

  task automatic read_id(output bit done, output logic [31:0] data, output logic [1:0] response);
    bit ok;
    int steps;
    done = 1'b0;
    data = 'x;
    response = 'x;
    aclk_step(ok);
    if (!ok) return;
    axi_araddr = 12'h000;
    axi_arvalid = 1'b1;
    steps = 0;
    do begin
      aclk_step(ok);
      steps++;
      if (!ok || steps > 50) return;
    end while (sampled_arready !== 1'b1);
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    steps = 0;
    do begin
      aclk_step(ok);
      steps++;
      if (!ok || steps > 50) return;
    end while (sampled_rvalid !== 1'b1);
    axi_rready = 1'b0;
    data = sampled_rdata;
    response = sampled_rresp;
    done = 1'b1;
  endtask

  // reset, read and verdict
  initial begin
    bit read_done;
    logic [31:0] id_data;
    logic [1:0] id_response;

    unknown_values = 0;
    read_errors = 0;
    checking = 1'b0;
    checked_cycles = 0;
    rst_n = 1'bx;
    #1000;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge cclk);

    // released just after an edge, so the next edge is the first to sample it high
    #2000;
    rst_n = 1'b1;
    @(posedge cclk);
    checking = 1'b1;

    repeat (READ_START_CYCLE) @(posedge cclk);
    read_id(read_done, id_data, id_response);
    if (!read_done) begin
      read_errors++;
      $error("the read of ID got no answer: aclk_phase %b, axi_arready %b, axi_rvalid %b",
             aclk_phase, axi_arready, axi_rvalid);
    end else if (id_data !== ID_VALUE || id_response !== OKAY) begin
      read_errors++;
      $error("ID read 32'h%08h with response %b, expected 32'h%08h with OKAY", id_data, id_response, ID_VALUE);
    end else begin
      $display("ID read 32'h%08h with OKAY", id_data);
    end

    wait (checked_cycles >= CHECK_CYCLES);
    checking = 1'b0;
    $display("%0d cycles checked after reset, %0d unknown values", checked_cycles, unknown_values);
    if (unknown_values > 0 || read_errors > 0) begin
      $fatal(1, "RESET X CHECK FAIL");
    end
    $display("RESET X CHECK PASS");
    $finish;
  end

  // watchdog
  initial begin
    #((RESET_CYCLES + CHECK_CYCLES + 200) * 10000);
    $fatal(1, "RESET X CHECK FAIL: the run did not finish");
  end

endmodule
