// Integer square root, rounded down, a few root bits per pipeline stage.
// Each step brings down two radicand bits and keeps the root if the trial
// subtraction does not go negative. Registers are cut to the bits that can
// be nonzero, because the remainder never exceeds twice the partial root.
module isqrt_pipeline #(
  parameter int ROOT_BITS = 11,
  parameter int BITS_PER_STAGE = 4,
  parameter int PAYLOAD_BITS = 1
) (
  input  logic clock,
  input  logic reset_n,
  input  logic valid_in,
  input  logic [2*ROOT_BITS-1:0] radicand,
  input  logic [PAYLOAD_BITS-1:0] payload_in,
  output logic valid_out,
  output logic [ROOT_BITS-1:0] root,
  output logic [PAYLOAD_BITS-1:0] payload_out
);

  localparam int STAGES = (ROOT_BITS + BITS_PER_STAGE - 1) / BITS_PER_STAGE;
  localparam int VALUE_BITS = 2 * ROOT_BITS;
  localparam int REMAINDER_BITS = ROOT_BITS + 2;

  // stage boundaries, zero-extended from the stage registers; the last
  // boundary has no remainder, and the top remainder bits fall away
  /* verilator lint_off UNUSEDSIGNAL */
  logic [STAGES:0] valid;
  logic [STAGES:0][VALUE_BITS-1:0] pending;
  logic [STAGES:0][REMAINDER_BITS-1:0] remainder;
  logic [STAGES:0][ROOT_BITS-1:0] partial;
  logic [STAGES:0][PAYLOAD_BITS-1:0] payload;

  assign valid[0] = valid_in;
  assign pending[0] = radicand;
  assign remainder[0] = '0;
  assign partial[0] = '0;
  assign payload[0] = payload_in;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int FIRST = stage * BITS_PER_STAGE;
    localparam int DONE = (FIRST + BITS_PER_STAGE < ROOT_BITS) ? FIRST + BITS_PER_STAGE : ROOT_BITS;
    localparam bit LAST = (DONE == ROOT_BITS);

    logic [VALUE_BITS-1:0] pending_next;
    logic [REMAINDER_BITS-1:0] remainder_next;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [ROOT_BITS-1:0] partial_next;
    logic [REMAINDER_BITS-1:0] shifted;
    logic [REMAINDER_BITS-1:0] trial;
    logic [DONE-1:0] partial_q;
    logic [PAYLOAD_BITS-1:0] payload_q;
    logic valid_q;

    always_comb begin
      pending_next = pending[stage];
      remainder_next = remainder[stage];
      partial_next = partial[stage];
      shifted = '0;
      trial = '0;
      for (int step = FIRST; step < DONE; step++) begin
        shifted = {remainder_next[REMAINDER_BITS-3:0], pending_next[VALUE_BITS-1 -: 2]};
        trial = {partial_next, 2'b01};
        pending_next = pending_next << 2;
        if (shifted >= trial) begin
          remainder_next = shifted - trial;
          partial_next = {partial_next[ROOT_BITS-2:0], 1'b1};
        end else begin
          remainder_next = shifted;
          partial_next = {partial_next[ROOT_BITS-2:0], 1'b0};
        end
        remainder_next = remainder_next & REMAINDER_BITS'((1 << (step + 2)) - 1);
      end
    end

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= valid[stage];
      end
    end

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        partial_q <= '0;
        payload_q <= '0;
      end else if (valid[stage]) begin
        partial_q <= partial_next[DONE-1:0];
        payload_q <= payload[stage];
      end
    end

    assign valid[stage+1] = valid_q;
    assign partial[stage+1] = ROOT_BITS'(partial_q);
    assign payload[stage+1] = payload_q;

    // remainder and unused radicand bits only while steps remain
    if (LAST) begin : g_last
      assign remainder[stage+1] = '0;
      assign pending[stage+1] = '0;
    end else begin : g_more
      logic [DONE:0] remainder_q;
      logic [VALUE_BITS-2*DONE-1:0] pending_q;

      always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
          remainder_q <= '0;
          pending_q <= '0;
        end else if (valid[stage]) begin
          remainder_q <= remainder_next[DONE:0];
          pending_q <= pending_next[VALUE_BITS-1 -: VALUE_BITS-2*DONE];
        end
      end

      assign remainder[stage+1] = REMAINDER_BITS'(remainder_q);
      assign pending[stage+1] = {pending_q, {2*DONE{1'b0}}};
    end
  end

  assign valid_out = valid[STAGES];
  assign root = partial[STAGES];
  assign payload_out = payload[STAGES];

endmodule
