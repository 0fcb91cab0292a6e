// Coincidence processor top: four sector partitions, triple assembler,
// emission-time unit, release store, histogram and control.
module coincidence_processor
  import cp_pkg::*;
(
  // north: core clock and reset
  input  logic cclk,
  input  logic rst_n,

  // west: sector links
  input  logic sclk0,
  input  logic [15:0] link0_data,
  input  logic link0_valid,
  input  logic link0_up,
  input  logic sclk1,
  input  logic [15:0] link1_data,
  input  logic link1_valid,
  input  logic link1_up,
  input  logic sclk2,
  input  logic [15:0] link2_data,
  input  logic link2_valid,
  input  logic link2_up,
  input  logic sclk3,
  input  logic [15:0] link3_data,
  input  logic link3_valid,
  input  logic link3_up,

  // east: triples and histogram drain
  output logic [TRIPLE_BITS-1:0] triple_data,
  output logic triple_valid,
  output logic [63:0] drain_data,
  output logic drain_valid,
  input  logic drain_ready,

  // north: AXI4-Lite on aclk
  input  logic [11:0] axi_awaddr,
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  input  logic axi_wvalid,
  output logic axi_wready,
  output logic [1:0] axi_bresp,
  output logic axi_bvalid,
  input  logic axi_bready,
  input  logic [11:0] axi_araddr,
  input  logic axi_arvalid,
  output logic axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic aclk_phase,

  // south: scan
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic scan_en,
  input  logic test_mode
);

endmodule
