// Crystal table port on the sector clock. A front-end lookup always takes
// the table, and a command from the register bus waits for a cycle without
// one. The sclk side of the register crossing also answers counter reads.
module sector_table (
  input  logic clock,
  input  logic reset_n,

  // front-end lookup
  input  logic lookup,
  input  logic [8:0] lookup_crystal,
  output logic [63:10] table_word,

  // commands from the register bus, held while access_request is high
  input  logic access_request,
  input  logic [1:0] access_operation,
  input  logic [1:0] access_counter,
  input  logic [8:0] crystal_address,
  input  logic [63:0] crystal_data,
  output logic access_acknowledge,
  output logic [63:0] access_result,

  // sclk-side counters
  input  logic [31:0] count_energy,
  input  logic [31:0] count_fifo_full,
  input  logic [31:0] count_framing
);

  localparam logic [1:0] TABLE_WRITE = 2'd1;
  localparam logic [1:0] COUNTER_READ = 2'd3;

  logic request_synced;
  logic serving;
  logic waiting;
  logic serve_counter;
  logic serve_table;

  logic table_enable_q;
  logic table_write_q;
  logic [8:0] table_address_q;
  logic [63:0] table_data_q;
  logic [63:0] table_read_data;

  logic lookup_issued;
  logic lookup_read;
  logic command_issued;
  logic command_read;
  logic [31:0] counter_value;

  sync_2ff u_request_sync (
    .clock(clock),
    .reset_n(reset_n),
    .data_in(access_request),
    .data_out(request_synced)
  );

  assign waiting = request_synced && !access_acknowledge && !serving;
  assign serve_counter = waiting && access_operation == COUNTER_READ;
  assign serve_table = waiting && access_operation != COUNTER_READ && !lookup;

  always_comb begin
    case (access_counter)
      2'd0: counter_value = count_energy;
      2'd1: counter_value = count_fifo_full;
      default: counter_value = count_framing;
    endcase
  end

  // table inputs, straight from registers
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      table_enable_q <= 1'b0;
      table_write_q <= 1'b0;
      table_address_q <= '0;
      table_data_q <= '0;
    end else begin
      table_enable_q <= lookup || serve_table;
      if (lookup) begin
        table_write_q <= 1'b0;
        table_address_q <= lookup_crystal;
      end else if (serve_table) begin
        table_write_q <= access_operation == TABLE_WRITE;
        table_address_q <= crystal_address;
        table_data_q <= crystal_data;
      end
    end
  end

  sram_crystal_table u_table (
    .clock(clock),
    .enable(table_enable_q),
    .write(table_write_q),
    .address(table_address_q),
    .write_data(table_data_q),
    .read_data(table_read_data)
  );

  // The table's output goes straight into a register, two edges after its
  // inputs were loaded.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      lookup_issued <= 1'b0;
      lookup_read <= 1'b0;
      command_issued <= 1'b0;
      command_read <= 1'b0;
      serving <= 1'b0;
      table_word <= '0;
    end else begin
      lookup_issued <= lookup;
      lookup_read <= lookup_issued;
      command_issued <= serve_table;
      command_read <= command_issued;
      if (serve_table) begin
        serving <= 1'b1;
      end else if (command_read) begin
        serving <= 1'b0;
      end
      if (lookup_read) begin
        table_word <= table_read_data[63:10];
      end
    end
  end

  // answer
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      access_acknowledge <= 1'b0;
      access_result <= '0;
    end else begin
      if (command_read) begin
        access_acknowledge <= 1'b1;
        if (access_operation != TABLE_WRITE) begin
          access_result <= table_read_data;
        end
      end else if (serve_counter) begin
        access_acknowledge <= 1'b1;
        access_result <= {32'd0, counter_value};
      end else if (!request_synced) begin
        access_acknowledge <= 1'b0;
      end
    end
  end

endmodule
