// Sector register access from control (aclk) to the partitions' register buses (cclk)
module register_bus_bridge (
  input  logic clock,
  input  logic reset_n,
  input  logic aclk_phase,

  // access from control, held for one aclk cycle
  input  logic access,
  input  logic access_write,
  input  logic [1:0] access_sector,
  input  logic [5:0] access_offset,
  input  logic [31:0] access_wdata,
  output logic busy,
  output logic error,
  output logic [31:0] rdata,

  // register buses, registered in the spine
  output logic [3:0] cfg_request,
  output logic cfg_write,
  output logic [5:0] cfg_address,
  output logic [31:0] cfg_wdata,
  input  logic [3:0] cfg_done,
  input  logic [3:0] cfg_error,
  input  logic [3:0][31:0] cfg_rdata
);

  logic issue;
  logic done;

  // The access lasts two cclk cycles and is issued in the first, so the
  // partition sees exactly one request.
  assign issue = access & aclk_phase;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      cfg_request[k] = issue & (access_sector == k[1:0]);
    end
  end

  assign cfg_write = access_write;
  assign cfg_address = access_offset;
  assign cfg_wdata = access_wdata;

  // The answer is a one-cycle pulse that may fall between aclk edges, so it
  // is held here until control has seen it.
  assign done = busy & cfg_done[access_sector];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      error <= 1'b0;
      rdata <= '0;
    end else if (issue) begin
      busy <= 1'b1;
    end else if (done) begin
      busy <= 1'b0;
      error <= cfg_error[access_sector];
      rdata <= cfg_rdata[access_sector];
    end
  end

endmodule
