// The top's register map on aclk. Most accesses are answered in the next
// cycle. A sector register, a histogram preset and a core soft reset start a
// request toward the cclk side and answer once it has finished, so the
// response always follows the effect. Addresses that hold no register answer
// DECERR, and registers whose logic is in reset answer SLVERR.
module control_registers
  import cp_pkg::*;
#(
  parameter int COUNTERS = 7
) (
  input  logic clock,
  input  logic reset_n,

  // access from the AXI slave
  input  logic access_request,
  input  logic access_write,
  input  logic [11:0] access_address,
  input  logic [31:0] access_wdata,
  output logic access_done,
  output logic [1:0] access_response,
  output logic [31:0] access_rdata,

  // core
  input  logic core_reset_n,
  output logic core_soft_reset,
  output logic hist_enable,
  output logic hist_skip_multiple,
  output logic [TICK_BITS-1:0] time_offset,
  output logic [15:0] lifetime_origin,
  output logic [3:0] bin_shift,
  output logic [29:0] grid_origin,
  output logic [2:0] voxel_shift,
  input  logic [COUNTERS-1:0][31:0] count,
  input  logic [3:0] sector_running,

  // histogram drain and preset
  output logic drain_start,
  output logic drain_clear,
  input  logic drain_busy,
  output logic [11:0] hist_address,
  output logic [63:0] hist_data,
  output logic preset_start,
  input  logic preset_busy,

  // sector registers
  output logic sector_access,
  output logic [1:0] sector_select,
  output logic [5:0] sector_offset,
  input  logic sector_busy,
  input  logic sector_error,
  input  logic [31:0] sector_rdata
);

  localparam logic [1:0] RESPONSE_OKAY = 2'd0;
  localparam logic [1:0] RESPONSE_SLVERR = 2'd2;
  localparam logic [1:0] RESPONSE_DECERR = 2'd3;
  localparam logic [31:0] ID_VALUE = 32'h4350_0001;

  // word addresses of the top registers
  localparam logic [5:0] ADDRESS_ID = 6'h00;
  localparam logic [5:0] ADDRESS_CONTROL = 6'h01;
  localparam logic [5:0] ADDRESS_STATUS = 6'h02;
  localparam logic [5:0] ADDRESS_TIME_OFFSET = 6'h03;
  localparam logic [5:0] ADDRESS_LIFETIME_ORIGIN = 6'h04;
  localparam logic [5:0] ADDRESS_BIN_SHIFT = 6'h05;
  localparam logic [5:0] ADDRESS_GRID_ORIGIN = 6'h06;
  localparam logic [5:0] ADDRESS_VOXEL_SHIFT = 6'h07;
  localparam logic [5:0] ADDRESS_DRAIN = 6'h08;
  localparam logic [5:0] ADDRESS_HIST_ADDR = 6'h09;
  localparam logic [5:0] ADDRESS_HIST_DATA_LO = 6'h0A;
  localparam logic [5:0] ADDRESS_HIST_DATA_HI = 6'h0B;
  localparam logic [5:0] ADDRESS_HIST_PRESET = 6'h0C;
  localparam logic [5:0] ADDRESS_FIRST_COUNT = 6'h10;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_SECTOR,
    STATE_PRESET,
    STATE_SOFT_RESET
  } state_t;

  state_t state;

  logic top_region;
  logic sector_region;
  logic sector_mapped;
  logic [5:0] word;
  logic counter_address;
  logic [2:0] counter_index;
  logic write_control;
  logic write_drain;
  logic write_preset;
  logic soft_reset_request;
  logic drain_request;
  logic preset_request;
  logic top_mapped;
  logic top_error;
  logic [31:0] top_rdata;

  // decode
  assign word = access_address[7:2];
  assign top_region = access_address[11:8] == 4'h0;
  assign sector_region = (access_address[11:8] >= 4'h1) & (access_address[11:8] <= 4'h4);
  assign sector_select = 2'(access_address[11:8] - 4'h1);
  assign sector_offset = word;
  assign counter_index = 3'(word - ADDRESS_FIRST_COUNT);
  assign counter_address = (word >= ADDRESS_FIRST_COUNT) & (word < ADDRESS_FIRST_COUNT + 6'(COUNTERS));

  // Sector offsets 0x00-0x14, 0x20-0x38 and 0x40-0x4C hold registers. The
  // partition answers only SLVERR, so the holes are answered here.
  always_comb begin
    case (word) inside
      [6'h00:6'h05],
      [6'h08:6'h0E],
      [6'h10:6'h13]: sector_mapped = 1'b1;
      default: sector_mapped = 1'b0;
    endcase
  end

  // top register reads
  always_comb begin
    top_mapped = 1'b1;
    top_error = 1'b0;
    top_rdata = '0;
    if (counter_address) begin
      top_error = ~access_write & ~core_reset_n;
      for (int i = 0; i < COUNTERS; i++) begin
        if (core_reset_n && counter_index == 3'(i)) begin
          top_rdata = count[i];
        end
      end
    end else begin
      case (word)
        ADDRESS_ID: top_rdata = ID_VALUE;
        ADDRESS_CONTROL: top_rdata = {29'd0, hist_skip_multiple, 1'b0, hist_enable};
        ADDRESS_STATUS: top_rdata = {27'd0, drain_busy, sector_running};
        ADDRESS_TIME_OFFSET: top_rdata = 32'(time_offset);
        ADDRESS_LIFETIME_ORIGIN: top_rdata = 32'(lifetime_origin);
        ADDRESS_BIN_SHIFT: top_rdata = 32'(bin_shift);
        ADDRESS_GRID_ORIGIN: top_rdata = 32'(grid_origin);
        ADDRESS_VOXEL_SHIFT: top_rdata = 32'(voxel_shift);
        ADDRESS_DRAIN: top_rdata = {30'd0, drain_clear, drain_busy};
        ADDRESS_HIST_ADDR: top_rdata = 32'(hist_address);
        ADDRESS_HIST_DATA_LO: top_rdata = hist_data[31:0];
        ADDRESS_HIST_DATA_HI: top_rdata = hist_data[63:32];
        ADDRESS_HIST_PRESET: top_rdata = '0;
        default: top_mapped = 1'b0;
      endcase
    end
  end

  // writes that start work on the cclk side
  assign write_control = access_request & access_write & top_region & (word == ADDRESS_CONTROL);
  assign write_drain = access_request & access_write & top_region & (word == ADDRESS_DRAIN);
  assign write_preset = access_request & access_write & top_region & (word == ADDRESS_HIST_PRESET);
  assign soft_reset_request = write_control & access_wdata[1];
  assign drain_request = write_drain & access_wdata[0];
  assign preset_request = write_preset & access_wdata[0];

  // registers
  // A drain write is ignored as a whole while a drain runs, so the clear bit
  // of the running drain never changes under it.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      hist_enable <= 1'b0;
      hist_skip_multiple <= 1'b0;
      time_offset <= '0;
      lifetime_origin <= '0;
      bin_shift <= '0;
      grid_origin <= '0;
      voxel_shift <= '0;
      drain_clear <= 1'b0;
      hist_address <= '0;
      hist_data <= '0;
    end else if (access_request && access_write && top_region) begin
      case (word)
        ADDRESS_CONTROL: begin
          hist_enable <= access_wdata[0];
          hist_skip_multiple <= access_wdata[2];
        end
        ADDRESS_TIME_OFFSET: time_offset <= access_wdata[TICK_BITS-1:0];
        ADDRESS_LIFETIME_ORIGIN: lifetime_origin <= access_wdata[15:0];
        ADDRESS_BIN_SHIFT: bin_shift <= access_wdata[3:0];
        ADDRESS_GRID_ORIGIN: grid_origin <= access_wdata[29:0];
        ADDRESS_VOXEL_SHIFT: voxel_shift <= access_wdata[2:0];
        ADDRESS_DRAIN: begin
          if (!drain_busy && (core_reset_n || !access_wdata[0])) begin
            drain_clear <= access_wdata[1];
          end
        end
        ADDRESS_HIST_ADDR: hist_address <= access_wdata[11:0];
        ADDRESS_HIST_DATA_LO: hist_data[31:0] <= access_wdata;
        ADDRESS_HIST_DATA_HI: hist_data[63:32] <= access_wdata;
        default: ;
      endcase
    end
  end

  // access sequence
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      access_done <= 1'b0;
      access_response <= RESPONSE_OKAY;
      access_rdata <= '0;
      core_soft_reset <= 1'b0;
      drain_start <= 1'b0;
      preset_start <= 1'b0;
      sector_access <= 1'b0;
    end else begin
      access_done <= 1'b0;
      core_soft_reset <= 1'b0;
      drain_start <= 1'b0;
      preset_start <= 1'b0;
      sector_access <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (access_request) begin
            access_rdata <= '0;
            if (sector_region && sector_mapped) begin
              sector_access <= 1'b1;
              state <= STATE_SECTOR;
            end else if (!top_region || !top_mapped) begin
              access_done <= 1'b1;
              access_response <= RESPONSE_DECERR;
            end else if ((drain_request || preset_request) && !core_reset_n) begin
              access_done <= 1'b1;
              access_response <= RESPONSE_SLVERR;
            end else if (soft_reset_request) begin
              core_soft_reset <= 1'b1;
              state <= STATE_SOFT_RESET;
            end else if (preset_request) begin
              preset_start <= 1'b1;
              state <= STATE_PRESET;
            end else begin
              drain_start <= drain_request & ~drain_busy;
              access_done <= 1'b1;
              access_response <= top_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
              access_rdata <= access_write ? '0 : top_rdata;
            end
          end
        end

        // The request is one aclk cycle long, and the busy flags of the cclk
        // side are set within it, so they are judged only once it has ended.
        STATE_SECTOR: begin
          if (!sector_access && !sector_busy) begin
            access_done <= 1'b1;
            access_response <= sector_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
            access_rdata <= (access_write || sector_error) ? '0 : sector_rdata;
            state <= STATE_IDLE;
          end
        end

        STATE_PRESET: begin
          if (!preset_start && !preset_busy) begin
            access_done <= 1'b1;
            access_response <= RESPONSE_OKAY;
            state <= STATE_IDLE;
          end
        end

        STATE_SOFT_RESET: begin
          if (!core_soft_reset && core_reset_n) begin
            access_done <= 1'b1;
            access_response <= RESPONSE_OKAY;
            state <= STATE_IDLE;
          end
        end

        default: state <= STATE_IDLE;
      endcase
    end
  end

endmodule
