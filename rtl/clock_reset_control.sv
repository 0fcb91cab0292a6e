// aclk gate and phase, the top's reset synchronizers and core_time
module clock_reset_control
  import cp_pkg::*;
(
  input  logic cclk,
  input  logic rst_n,
  input  logic test_mode,
  input  logic core_soft_reset,
  input  logic [TICK_BITS-1:0] time_offset,
  output logic aclk,
  output logic aclk_phase,
  output logic time_reset_n,
  output logic core_reset_n,
  output logic control_reset_n,
  output logic [TICK_BITS-1:0] core_time
);

  logic core_reset_in_n;
  logic aclk_enable;
  logic [TICK_BITS-1:0] elapsed;

  // reset synchronizers
  reset_sync u_time_reset (
    .clock(cclk),
    .reset_in_n(rst_n),
    .test_mode(test_mode),
    .reset_out_n(time_reset_n)
  );

  assign core_reset_in_n = rst_n & ~core_soft_reset;

  reset_sync u_core_reset (
    .clock(cclk),
    .reset_in_n(core_reset_in_n),
    .test_mode(test_mode),
    .reset_out_n(core_reset_n)
  );

  reset_sync u_control_reset (
    .clock(aclk),
    .reset_in_n(rst_n),
    .test_mode(test_mode),
    .reset_out_n(control_reset_n)
  );

  // aclk phase
  // The phase comes out of reset high, which keeps the gate shut until core
  // time starts, so aclk never pulses at the full cclk rate.
  always_ff @(posedge cclk or negedge time_reset_n) begin
    if (!time_reset_n) begin
      aclk_phase <= 1'b1;
    end else begin
      aclk_phase <= ~aclk_phase;
    end
  end

  assign aclk_enable = ~aclk_phase;

  clock_gate u_aclk_gate (
    .clock(cclk),
    .enable(aclk_enable),
    .test_enable(test_mode),
    .gated_clock(aclk)
  );

  // core time
  // The synchronizer lets these flops go after edge R+1, so core_time takes
  // the offset at edge R+2 and an offset write shows one edge after it lands.
  always_ff @(posedge cclk or negedge time_reset_n) begin
    if (!time_reset_n) begin
      elapsed <= '0;
      core_time <= '0;
    end else begin
      elapsed <= elapsed + 1'b1;
      core_time <= elapsed + time_offset;
    end
  end

endmodule
