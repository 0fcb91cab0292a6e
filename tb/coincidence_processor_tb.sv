// Top of the coincidence processor's testbench
module coincidence_processor_tb;
  timeunit 1ps;
  timeprecision 1ps;

  import cp_bench_pkg::*;

  cp_bench_if pins ();
  coincidence_bench bench;

  // The inputs are driven here, from the bench's values, and not through the
  // virtual interface, because Verilator does not always propagate writes
  // made through a virtual interface into the design's logic.
  logic rst_n;
  logic [3:0] sclk;
  logic [15:0] link_data [4];
  logic [3:0] link_valid;
  logic [3:0] link_up;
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

  coincidence_processor dut (
    .cclk(pins.cclk),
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
    .triple_data(pins.triple_data),
    .triple_valid(pins.triple_valid),
    .drain_data(pins.drain_data),
    .drain_valid(pins.drain_valid),
    .drain_ready(drain_ready),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(pins.axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(pins.axi_wready),
    .axi_bresp(pins.axi_bresp),
    .axi_bvalid(pins.axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(pins.axi_arready),
    .axi_rdata(pins.axi_rdata),
    .axi_rresp(pins.axi_rresp),
    .axi_rvalid(pins.axi_rvalid),
    .axi_rready(axi_rready),
    .aclk_phase(pins.aclk_phase),
    .scan_in(20'd0),
    .scan_out(pins.scan_out),
    .scan_en(1'b0),
    .test_mode(1'b0)
  );

  // core clock
  initial begin
    pins.cclk = 1'b0;
    forever begin
      #5000;
      pins.cclk = ~pins.cclk;
    end
  end

  // reset, AXI and drain_ready change 1.5 ns after a cclk edge
  initial begin
    rst_n = 1'b0;
    pins.rst_n = 1'b0;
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
    forever begin
      @(posedge pins.cclk);
      #1500;
      if (bench != null) begin
        rst_n = bench.reset_level;
        pins.rst_n = bench.reset_level;
        drain_ready = bench.drain_ready;
        axi_awaddr = bench.axi_awaddr;
        axi_awvalid = bench.axi_awvalid;
        axi_wdata = bench.axi_wdata;
        axi_wstrb = bench.axi_wstrb;
        axi_wvalid = bench.axi_wvalid;
        axi_bready = bench.axi_bready;
        axi_araddr = bench.axi_araddr;
        axi_arvalid = bench.axi_arvalid;
        axi_rready = bench.axi_rready;
      end
    end
  end

  // each link's clock from its timeline, words for the next edge 1 ns after an edge
  task automatic run_link(int k);
    longint at_time;
    logic [17:0] pins_next;
    sclk[k] = 1'b0;
    link_valid[k] = 1'b0;
    link_data[k] = '0;
    link_up[k] = 1'b1;
    wait (bench != null);
    forever begin
      at_time = bench.next_edge_time(k);
      while (at_time < 0) begin
        @(posedge pins.cclk);
        at_time = bench.next_edge_time(k);
      end
      if (at_time > $time) #(at_time - $time);
      sclk[k] = 1'b1;
      bench.link_rose(k);
      #1000;
      pins_next = bench.link_word(k);
      link_up[k] = pins_next[17];
      link_valid[k] = pins_next[16];
      link_data[k] = pins_next[15:0];
      #4000;
      sclk[k] = 1'b0;
    end
  endtask

  initial begin
    fork
      run_link(0);
      run_link(1);
      run_link(2);
      run_link(3);
    join_none
  end

  initial begin
    bench = new(pins);
    bench.run();
  end

endmodule
