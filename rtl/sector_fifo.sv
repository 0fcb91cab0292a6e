// Sector FIFO, 256 singles in two 256x32 memories, written on sclk and read
// on the gated cclk. Gray-coded pointers cross through two-flop
// synchronizers. The read side pops whenever a single is waiting, because
// the window unit takes one single every cycle.
module sector_fifo (
  // write side
  input  logic write_clock,
  input  logic write_reset_n,
  input  logic push,
  input  logic [63:0] push_data,
  output logic full,

  // read side
  input  logic read_clock,
  input  logic read_reset_n,
  output logic [63:0] single,
  output logic single_valid,
  output logic single_load,
  output logic [1:0] single_load_tag
);

  logic [8:0] write_count;
  logic [8:0] write_gray;
  logic [8:0] write_gray_synced;
  logic write_enable_q;
  logic [7:0] write_address_q;
  logic [63:0] write_data_q;

  logic [8:0] read_count;
  logic [8:0] read_gray;
  logic [8:0] read_gray_synced;
  logic read_enable_q;
  logic [7:0] read_address_q;
  logic read_done;
  logic [63:0] read_data;
  logic empty;

  function automatic logic [8:0] gray(input logic [8:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // write pointer
  sync_2ff #(.WIDTH(9)) u_read_pointer_sync (
    .clock(write_clock),
    .reset_n(write_reset_n),
    .data_in(read_gray),
    .data_out(read_gray_synced)
  );

  assign full = gray(write_count) == {~read_gray_synced[8:7], read_gray_synced[6:0]};

  // The Gray pointer moves on the edge that writes the memory, so the read
  // side can never see a single before it is written.
  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_count <= '0;
      write_gray <= '0;
      write_enable_q <= 1'b0;
      write_address_q <= '0;
      write_data_q <= '0;
    end else begin
      write_enable_q <= push;
      write_gray <= gray(write_count);
      if (push) begin
        write_count <= write_count + 1'b1;
        write_address_q <= write_count[7:0];
        write_data_q <= push_data;
      end
    end
  end

  // read pointer
  sync_2ff #(.WIDTH(9)) u_write_pointer_sync (
    .clock(read_clock),
    .reset_n(read_reset_n),
    .data_in(write_gray),
    .data_out(write_gray_synced)
  );

  assign empty = gray(read_count) == write_gray_synced;

  // The read pointer is published on the edge that reads the memory, so the
  // write side can never overwrite a single before it is read.
  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_count <= '0;
      read_gray <= '0;
      read_enable_q <= 1'b0;
      read_address_q <= '0;
      read_done <= 1'b0;
      single_valid <= 1'b0;
      single <= '0;
    end else begin
      read_enable_q <= !empty;
      read_gray <= gray(read_count);
      read_done <= read_enable_q;
      single_valid <= read_done;
      if (!empty) begin
        read_count <= read_count + 1'b1;
        read_address_q <= read_count[7:0];
      end
      if (read_done) begin
        single <= read_data;
      end
    end
  end

  // the tag of the single that the next edge loads
  assign single_load = read_done;
  assign single_load_tag = read_data[1:0];

  // memories
  sram_fifo_half u_low (
    .write_clock(write_clock),
    .write_enable(write_enable_q),
    .write_address(write_address_q),
    .write_data(write_data_q[31:0]),
    .read_clock(read_clock),
    .read_enable(read_enable_q),
    .read_address(read_address_q),
    .read_data(read_data[31:0])
  );

  sram_fifo_half u_high (
    .write_clock(write_clock),
    .write_enable(write_enable_q),
    .write_address(write_address_q),
    .write_data(write_data_q[63:32]),
    .read_clock(read_clock),
    .read_enable(read_enable_q),
    .read_address(read_address_q),
    .read_data(read_data[63:32])
  );

endmodule
