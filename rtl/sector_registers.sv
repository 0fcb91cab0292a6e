// Sector registers behind the register bus. Simple registers answer two
// cycles after the request. Reads of the sclk-side counters and crystal
// table commands go to the sclk side through a four-phase request and
// acknowledge crossing, and answer once it completes or the sclk side is
// found in reset.
module sector_registers (
  input  logic clock,
  input  logic reset_n,
  input  logic test_mode,

  // register bus
  input  logic cfg_request,
  input  logic cfg_write,
  input  logic [5:0] cfg_address,
  input  logic [31:0] cfg_wdata,
  output logic cfg_done,
  output logic cfg_error,
  output logic [31:0] cfg_rdata,

  // configuration
  output logic [11:0] energy_511_low,
  output logic [11:0] energy_511_high,
  output logic [11:0] energy_prompt_low,
  output logic [11:0] energy_prompt_high,
  output logic [11:0] pair_window,
  output logic [11:0] prompt_window,
  output logic enable,
  output logic soft_reset,

  // status
  input  logic [2:0] sequence_state,
  input  logic link_up,
  input  logic running,
  input  logic core_in_reset,
  input  logic sclk_in_reset,

  // core-side counters
  input  logic [31:0] count_accepted,
  input  logic [31:0] count_late,
  input  logic [31:0] count_early,
  input  logic [31:0] count_evicted,

  // sclk-side access
  output logic access_request,
  output logic [1:0] access_operation,
  output logic [1:0] access_counter,
  output logic [8:0] crystal_address,
  output logic [63:0] crystal_data,
  input  logic access_acknowledge,
  input  logic [63:0] access_result,
  output logic access_busy
);

  // register offsets, in words
  localparam logic [5:0] ENERGY_511 = 6'h00;
  localparam logic [5:0] ENERGY_PROMPT = 6'h01;
  localparam logic [5:0] PAIR_WINDOW = 6'h02;
  localparam logic [5:0] PROMPT_WINDOW = 6'h03;
  localparam logic [5:0] SECTOR_CONTROL = 6'h04;
  localparam logic [5:0] SECTOR_STATUS = 6'h05;
  localparam logic [5:0] COUNT_ACCEPTED = 6'h08;
  localparam logic [5:0] COUNT_LATE = 6'h09;
  localparam logic [5:0] COUNT_EARLY = 6'h0A;
  localparam logic [5:0] COUNT_EVICTED = 6'h0B;
  localparam logic [5:0] COUNT_ENERGY = 6'h0C;
  localparam logic [5:0] COUNT_FIFO_FULL = 6'h0D;
  localparam logic [5:0] COUNT_FRAMING = 6'h0E;
  localparam logic [5:0] CRYSTAL_ADDR = 6'h10;
  localparam logic [5:0] CRYSTAL_DATA_LO = 6'h11;
  localparam logic [5:0] CRYSTAL_DATA_HI = 6'h12;
  localparam logic [5:0] CRYSTAL_COMMAND = 6'h13;

  // operations on the sclk side; table codes equal the CRYSTAL_COMMAND values
  localparam logic [1:0] TABLE_WRITE = 2'd1;
  localparam logic [1:0] TABLE_READ = 2'd2;
  localparam logic [1:0] COUNTER_READ = 2'd3;

  // reset sequence states in which the sclk side is or goes into reset
  localparam logic [2:0] SEQUENCE_RESET = 3'd2;
  localparam logic [2:0] SEQUENCE_HOLD = 3'd3;

  localparam logic [1:0] ACCESS_IDLE = 2'd0;
  localparam logic [1:0] ACCESS_WAIT = 2'd1;
  localparam logic [1:0] ACCESS_REQUEST = 2'd2;

  logic request_q;
  logic write_q;
  logic [5:0] address_q;
  logic [31:0] wdata_q;

  logic acknowledge_synced;
  logic [1:0] access_state;
  logic access_refused;
  logic is_core_counter;
  logic is_sclk_counter_read;
  logic is_command;
  logic starts_access;
  logic [31:0] read_value;
  logic config_clock_enable;
  logic config_clock;
  logic reset_clocking;

  // bus inputs
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      request_q <= 1'b0;
      write_q <= 1'b0;
      address_q <= '0;
      wdata_q <= '0;
    end else begin
      request_q <= cfg_request;
      if (cfg_request) begin
        write_q <= cfg_write;
        address_q <= cfg_address;
        wdata_q <= cfg_wdata;
      end
    end
  end

  // decode
  assign is_core_counter = address_q inside {COUNT_ACCEPTED, COUNT_LATE, COUNT_EARLY, COUNT_EVICTED};
  assign is_sclk_counter_read = !write_q && (address_q inside {COUNT_ENERGY, COUNT_FIFO_FULL, COUNT_FRAMING});
  assign is_command = write_q && (address_q == CRYSTAL_COMMAND) && (wdata_q == 32'd1 || wdata_q == 32'd2);
  assign starts_access = request_q && (is_sclk_counter_read || is_command);

  // A stopped link counts as an sclk side in reset. So do the reset and
  // hold states, in which the sclk-side reset may not have been seen yet.
  assign access_refused = sclk_in_reset || !link_up || sequence_state == SEQUENCE_RESET || sequence_state == SEQUENCE_HOLD;

  // read data of the simple registers
  always_comb begin
    case (address_q)
      ENERGY_511: read_value = {4'd0, energy_511_high, 4'd0, energy_511_low};
      ENERGY_PROMPT: read_value = {4'd0, energy_prompt_high, 4'd0, energy_prompt_low};
      PAIR_WINDOW: read_value = {20'd0, pair_window};
      PROMPT_WINDOW: read_value = {20'd0, prompt_window};
      SECTOR_CONTROL: read_value = {31'd0, enable};
      SECTOR_STATUS: read_value = {27'd0, running, link_up, sequence_state};
      COUNT_ACCEPTED: read_value = count_accepted;
      COUNT_LATE: read_value = count_late;
      COUNT_EARLY: read_value = count_early;
      COUNT_EVICTED: read_value = count_evicted;
      CRYSTAL_ADDR: read_value = {23'd0, crystal_address};
      CRYSTAL_DATA_LO: read_value = crystal_data[31:0];
      CRYSTAL_DATA_HI: read_value = crystal_data[63:32];
      default: read_value = 32'd0;
    endcase
  end

  // The configuration and the crystal data change only in the cycle after
  // a request or when a table read is answered, so their clock runs only
  // then. They are most of the partition's flops on the free-running cclk.
  // The clock also runs while the reset is asserted and for a cycle after,
  // so that these registers take their reset values in a gate-level
  // simulation that starts every flop at random, where a reset that is low
  // from the start acts only at a clock edge.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reset_clocking <= 1'b1;
    end else begin
      reset_clocking <= 1'b0;
    end
  end

  assign config_clock_enable = reset_clocking || request_q || access_state == ACCESS_REQUEST;

  clock_gate u_config_clock_gate (
    .clock(clock),
    .enable(config_clock_enable),
    .test_enable(test_mode),
    .gated_clock(config_clock)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      soft_reset <= 1'b0;
    end else begin
      soft_reset <= request_q && write_q && address_q == SECTOR_CONTROL && wdata_q[1];
    end
  end

  // configuration registers
  always_ff @(posedge config_clock or negedge reset_n) begin
    if (!reset_n) begin
      energy_511_low <= '0;
      energy_511_high <= '0;
      energy_prompt_low <= '0;
      energy_prompt_high <= '0;
      pair_window <= '0;
      prompt_window <= '0;
      enable <= 1'b0;
      crystal_address <= '0;
    end else begin
      if (request_q && write_q) begin
        case (address_q)
          ENERGY_511: begin
            energy_511_low <= wdata_q[11:0];
            energy_511_high <= wdata_q[27:16];
          end
          ENERGY_PROMPT: begin
            energy_prompt_low <= wdata_q[11:0];
            energy_prompt_high <= wdata_q[27:16];
          end
          PAIR_WINDOW: pair_window <= wdata_q[11:0];
          PROMPT_WINDOW: prompt_window <= wdata_q[11:0];
          SECTOR_CONTROL: enable <= wdata_q[0];
          CRYSTAL_ADDR: crystal_address <= wdata_q[8:0];
          default: ;
        endcase
      end
    end
  end

  // crossing to the sclk side
  sync_2ff u_acknowledge_sync (
    .clock(clock),
    .reset_n(reset_n),
    .data_in(access_acknowledge),
    .data_out(acknowledge_synced)
  );

  // The request rises only once the previous acknowledge has fallen, and
  // the operands stay unchanged while it is high.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      access_state <= ACCESS_IDLE;
      access_request <= 1'b0;
      access_operation <= TABLE_WRITE;
      access_counter <= '0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          if (starts_access && !access_refused) begin
            access_state <= ACCESS_WAIT;
            access_operation <= is_command ? wdata_q[1:0] : COUNTER_READ;
            access_counter <= address_q[1:0];
          end
        end

        ACCESS_WAIT: begin
          if (access_refused) begin
            access_state <= ACCESS_IDLE;
          end else if (!acknowledge_synced) begin
            access_state <= ACCESS_REQUEST;
            access_request <= 1'b1;
          end
        end

        ACCESS_REQUEST: begin
          if (acknowledge_synced || sclk_in_reset) begin
            access_state <= ACCESS_IDLE;
            access_request <= 1'b0;
          end
        end

        default: begin
          access_state <= ACCESS_IDLE;
          access_request <= 1'b0;
        end
      endcase
    end
  end

  assign access_busy = access_state != ACCESS_IDLE;

  // crystal data, written by the bus or by a table read
  always_ff @(posedge config_clock or negedge reset_n) begin
    if (!reset_n) begin
      crystal_data <= '0;
    end else if (access_state == ACCESS_REQUEST && acknowledge_synced && access_operation == TABLE_READ) begin
      crystal_data <= access_result;
    end else if (request_q && write_q && address_q == CRYSTAL_DATA_LO) begin
      crystal_data[31:0] <= wdata_q;
    end else if (request_q && write_q && address_q == CRYSTAL_DATA_HI) begin
      crystal_data[63:32] <= wdata_q;
    end
  end

  // answer
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      cfg_done <= 1'b0;
      cfg_error <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_done <= 1'b0;
      cfg_error <= 1'b0;
      cfg_rdata <= '0;
      if (request_q && !starts_access) begin
        cfg_done <= 1'b1;
        if (!write_q && is_core_counter && core_in_reset) begin
          cfg_error <= 1'b1;
        end else if (!write_q) begin
          cfg_rdata <= read_value;
        end
      end else if (starts_access && access_refused && access_state == ACCESS_IDLE) begin
        cfg_done <= 1'b1;
        cfg_error <= 1'b1;
      end else if (access_state == ACCESS_WAIT && access_refused) begin
        cfg_done <= 1'b1;
        cfg_error <= 1'b1;
      end else if (access_state == ACCESS_REQUEST && acknowledge_synced) begin
        cfg_done <= 1'b1;
        if (access_operation == COUNTER_READ) begin
          cfg_rdata <= access_result[31:0];
        end
      end else if (access_state == ACCESS_REQUEST && sclk_in_reset) begin
        cfg_done <= 1'b1;
        cfg_error <= 1'b1;
      end
    end
  end

endmodule
