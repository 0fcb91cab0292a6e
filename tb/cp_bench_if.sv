// Clock, reset and outputs of the coincidence processor, as the testbench sees them
interface cp_bench_if;
  timeunit 1ps;
  timeprecision 1ps;

  logic cclk;
  logic rst_n;
  logic [63:0] triple_data;
  logic triple_valid;
  logic [63:0] drain_data;
  logic drain_valid;
  logic axi_awready;
  logic axi_wready;
  logic [1:0] axi_bresp;
  logic axi_bvalid;
  logic axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;
  logic axi_rvalid;
  logic aclk_phase;
  logic [19:0] scan_out;

endinterface
