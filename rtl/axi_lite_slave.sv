// AXI4-Lite slave that serves one access at a time. Address, data and read
// address each have a holding register, so a write can arrive in either order.
// A complete write goes ahead of a waiting read, and a write without all four
// strobes is answered with SLVERR and never reaches the registers. The
// response waits for the register side, which may take many cycles.
module axi_lite_slave (
  input  logic clock,
  input  logic reset_n,

  // AXI4-Lite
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

  // register access
  output logic access_request,
  output logic access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_wdata,
  input  logic access_done,
  input  logic [1:0] access_response,
  input  logic [31:0] access_rdata
);

  localparam logic [1:0] RESPONSE_SLVERR = 2'd2;

  logic address_held;
  logic data_held;
  logic read_held;
  logic [11:0] write_address;
  logic [11:0] read_address;
  logic strobe_full;
  logic busy;

  logic address_taken;
  logic data_taken;
  logic read_taken;
  logic write_finish;
  logic read_finish;
  logic start_write;
  logic start_read;
  logic address_held_next;
  logic data_held_next;
  logic read_held_next;

  assign address_taken = axi_awvalid & axi_awready;
  assign data_taken = axi_wvalid & axi_wready;
  assign read_taken = axi_arvalid & axi_arready;
  assign write_finish = axi_bvalid & axi_bready;
  assign read_finish = axi_rvalid & axi_rready;

  assign start_write = ~busy & address_held & data_held;
  assign start_read = ~busy & ~start_write & read_held;

  assign address_held_next = (address_held | address_taken) & ~write_finish;
  assign data_held_next = (data_held | data_taken) & ~write_finish;
  assign read_held_next = (read_held | read_taken) & ~read_finish;

  // holding registers
  // The ready outputs are the inverse of the next holding state, and stay low
  // through reset and its first cycle.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      read_held <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      read_held <= read_held_next;
      axi_awready <= ~address_held_next;
      axi_wready <= ~data_held_next;
      axi_arready <= ~read_held_next;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_address <= '0;
      access_wdata <= '0;
      strobe_full <= 1'b0;
      read_address <= '0;
    end else begin
      if (address_taken) begin
        write_address <= axi_awaddr;
      end
      if (data_taken) begin
        access_wdata <= axi_wdata;
        strobe_full <= &axi_wstrb;
      end
      if (read_taken) begin
        read_address <= axi_araddr;
      end
    end
  end

  assign access_address = access_write ? write_address : read_address;

  // access and response
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      access_request <= 1'b0;
      access_write <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= '0;
      axi_rvalid <= 1'b0;
      axi_rresp <= '0;
      axi_rdata <= '0;
    end else begin
      access_request <= 1'b0;

      if (start_write) begin
        busy <= 1'b1;
        access_write <= 1'b1;
        if (strobe_full) begin
          access_request <= 1'b1;
        end else begin
          axi_bvalid <= 1'b1;
          axi_bresp <= RESPONSE_SLVERR;
        end
      end else if (start_read) begin
        busy <= 1'b1;
        access_write <= 1'b0;
        access_request <= 1'b1;
      end

      if (access_done && access_write) begin
        axi_bvalid <= 1'b1;
        axi_bresp <= access_response;
      end
      if (access_done && !access_write) begin
        axi_rvalid <= 1'b1;
        axi_rresp <= access_response;
        axi_rdata <= access_rdata;
      end

      if (write_finish) begin
        axi_bvalid <= 1'b0;
        busy <= 1'b0;
      end
      if (read_finish) begin
        axi_rvalid <= 1'b0;
        busy <= 1'b0;
      end
    end
  end

endmodule
