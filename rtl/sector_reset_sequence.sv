// Sector reset sequence. A link drop, a disable or a soft reset takes the
// sector through block and drain, reset, hold and release, with the state
// codes that SECTOR_STATUS reports. The core side keeps running through the
// drain so that its accepted singles still serve the other sectors, then both
// sides are reset together and released sclk side first, core side last.
module sector_reset_sequence
  import cp_pkg::*;
(
  input  logic clock,
  input  logic reset_n,

  // causes
  input  logic link_up,
  input  logic enable,
  input  logic soft_reset,

  // reset states of both sides
  input  logic sclk_reset_n,
  input  logic core_reset_n,
  input  logic access_busy,

  output logic link_up_synced,
  output logic sclk_in_reset,
  output logic [2:0] state,
  output logic running,
  output logic core_reset_request,
  output logic sclk_reset_request,
  output logic core_clock_enable
);

  localparam logic [2:0] RUN = 3'd0;
  localparam logic [2:0] DRAIN = 3'd1;
  localparam logic [2:0] RESET = 3'd2;
  localparam logic [2:0] HOLD = 3'd3;
  localparam logic [2:0] RELEASE = 3'd4;

  localparam int DRAIN_CYCLES = EXPIRE_AGE + 16;
  localparam int HOLD_CYCLES = 16;

  logic sclk_out_of_reset;
  logic cause;
  logic [6:0] wait_count;

  // link state and sclk-side reset onto cclk
  sync_2ff u_link_up_sync (
    .clock(clock),
    .reset_n(reset_n),
    .data_in(link_up),
    .data_out(link_up_synced)
  );

  sync_2ff u_sclk_reset_sync (
    .clock(clock),
    .reset_n(reset_n),
    .data_in(sclk_reset_n),
    .data_out(sclk_out_of_reset)
  );

  assign sclk_in_reset = ~sclk_out_of_reset;
  assign cause = ~link_up_synced | ~enable | soft_reset;

  // The configuration reset leaves the sector disabled, so the machine
  // starts in hold with both sides in reset.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= HOLD;
      wait_count <= 7'(HOLD_CYCLES - 1);
      running <= 1'b0;
      core_reset_request <= 1'b1;
      sclk_reset_request <= 1'b1;
    end else begin
      case (state)
        RUN: begin
          if (cause) begin
            state <= DRAIN;
            wait_count <= 7'(DRAIN_CYCLES - 1);
            running <= 1'b0;
          end
        end

        // A crystal access in flight is let finish while the link is up,
        // because sclk still runs and the sclk side would drop its answer.
        DRAIN: begin
          if (wait_count != 0) begin
            wait_count <= wait_count - 1'b1;
          end else if (!access_busy || !link_up_synced) begin
            state <= RESET;
            core_reset_request <= 1'b1;
            sclk_reset_request <= 1'b1;
          end
        end

        RESET: begin
          if (sclk_in_reset) begin
            state <= HOLD;
            wait_count <= 7'(HOLD_CYCLES - 1);
          end
        end

        HOLD: begin
          if (soft_reset) begin
            wait_count <= 7'(HOLD_CYCLES - 1);
          end else if (wait_count != 0) begin
            wait_count <= wait_count - 1'b1;
          end else if (link_up_synced && enable) begin
            state <= RELEASE;
            sclk_reset_request <= 1'b0;
          end
        end

        RELEASE: begin
          if (cause) begin
            state <= RESET;
            core_reset_request <= 1'b1;
            sclk_reset_request <= 1'b1;
          end else if (core_reset_request && !sclk_in_reset) begin
            core_reset_request <= 1'b0;
          end else if (!core_reset_request && core_reset_n) begin
            state <= RUN;
            running <= 1'b1;
          end
        end

        default: begin
          state <= RESET;
          core_reset_request <= 1'b1;
          sclk_reset_request <= 1'b1;
        end
      endcase
    end
  end

  // core-side clock gate
  assign core_clock_enable = (state != HOLD) | enable;

endmodule
