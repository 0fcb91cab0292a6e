// Unsigned division rounded down and clamped, a few quotient bits per stage.
// The first step only tests whether the quotient reaches the clamp value
// 2^QUOTIENT_BITS. Below it the remainder is narrower than the dividend, and
// restoring steps then find the quotient bits from the top. A zero divisor
// gives a zero quotient.
module divide_pipeline #(
  parameter int DIVIDEND_BITS = 21,
  parameter int DIVISOR_BITS = 11,
  parameter int QUOTIENT_BITS = 7,
  parameter int STEPS_PER_STAGE = 4,
  parameter int PAYLOAD_BITS = 1
) (
  input  logic clock,
  input  logic reset_n,
  input  logic valid_in,
  input  logic [DIVIDEND_BITS-1:0] dividend,
  input  logic [DIVISOR_BITS-1:0] divisor,
  input  logic [PAYLOAD_BITS-1:0] payload_in,
  output logic valid_out,
  output logic [QUOTIENT_BITS:0] quotient,
  output logic [PAYLOAD_BITS-1:0] payload_out
);

  // step 0 is the clamp test, step j > 0 gives quotient bit QUOTIENT_BITS - j
  localparam int STEPS = QUOTIENT_BITS + 1;
  localparam int STAGES = (STEPS + STEPS_PER_STAGE - 1) / STEPS_PER_STAGE;
  localparam int REMAINDER_BITS = DIVISOR_BITS + QUOTIENT_BITS;

  // stage boundaries, zero-extended from the stage registers; the last
  // boundary carries only the quotient
  /* verilator lint_off UNUSEDSIGNAL */
  logic [STAGES:0] valid;
  logic [STAGES:0] clamped;
  logic [STAGES:0] by_zero;
  logic [STAGES:0][DIVIDEND_BITS-1:0] remainder;
  logic [STAGES:0][DIVISOR_BITS-1:0] divider;
  logic [STAGES:0][QUOTIENT_BITS-1:0] partial;
  logic [STAGES:0][PAYLOAD_BITS-1:0] payload;

  assign valid[0] = valid_in;
  assign clamped[0] = 1'b0;
  assign by_zero[0] = 1'b0;
  assign remainder[0] = dividend;
  assign divider[0] = divisor;
  assign partial[0] = '0;
  assign payload[0] = payload_in;

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int FIRST = stage * STEPS_PER_STAGE;
    localparam int DONE = (FIRST + STEPS_PER_STAGE < STEPS) ? FIRST + STEPS_PER_STAGE : STEPS;
    localparam bit LAST = (DONE == STEPS);

    logic clamped_next;
    logic by_zero_next;
    logic [DIVIDEND_BITS-1:0] remainder_next;
    logic [QUOTIENT_BITS-1:0] partial_next;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [DIVIDEND_BITS-1:0] scaled;
    logic valid_q;
    logic [PAYLOAD_BITS-1:0] payload_q;

    always_comb begin
      clamped_next = clamped[stage];
      by_zero_next = by_zero[stage];
      remainder_next = remainder[stage];
      partial_next = partial[stage];
      scaled = '0;
      for (int step = FIRST; step < DONE; step++) begin
        scaled = DIVIDEND_BITS'(divider[stage]) << (QUOTIENT_BITS - step);
        if (step == 0) begin
          by_zero_next = (divider[stage] == '0);
          clamped_next = (remainder_next >= scaled);
          remainder_next = DIVIDEND_BITS'(remainder_next[REMAINDER_BITS-1:0]);
        end else begin
          if (remainder_next >= scaled) begin
            remainder_next = remainder_next - scaled;
            partial_next[QUOTIENT_BITS-step] = 1'b1;
          end
          remainder_next = remainder_next & DIVIDEND_BITS'((1 << (DIVISOR_BITS + QUOTIENT_BITS - step)) - 1);
        end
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
        payload_q <= '0;
      end else if (valid[stage]) begin
        payload_q <= payload[stage];
      end
    end

    assign valid[stage+1] = valid_q;
    assign payload[stage+1] = payload_q;

    if (LAST) begin : g_last
      logic [QUOTIENT_BITS:0] quotient_q;

      always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
          quotient_q <= '0;
        end else if (valid[stage]) begin
          if (by_zero_next) begin
            quotient_q <= '0;
          end else if (clamped_next) begin
            quotient_q <= {1'b1, {QUOTIENT_BITS{1'b0}}};
          end else begin
            quotient_q <= {1'b0, partial_next};
          end
        end
      end

      assign quotient = quotient_q;
      assign clamped[stage+1] = 1'b0;
      assign by_zero[stage+1] = 1'b0;
      assign remainder[stage+1] = '0;
      assign divider[stage+1] = '0;
      assign partial[stage+1] = '0;
    end else begin : g_more
      // before quotient bit k the remainder is below divisor * 2^(k+1)
      localparam int NEXT_BIT = QUOTIENT_BITS - DONE;
      localparam int KEPT_BITS = DIVISOR_BITS + NEXT_BIT + 1;

      logic clamped_q;
      logic by_zero_q;
      logic [KEPT_BITS-1:0] remainder_q;
      logic [DIVISOR_BITS-1:0] divider_q;
      logic [QUOTIENT_BITS-1:NEXT_BIT+1] partial_q;

      always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
          clamped_q <= 1'b0;
          by_zero_q <= 1'b0;
          remainder_q <= '0;
          divider_q <= '0;
          partial_q <= '0;
        end else if (valid[stage]) begin
          clamped_q <= clamped_next;
          by_zero_q <= by_zero_next;
          remainder_q <= remainder_next[KEPT_BITS-1:0];
          divider_q <= divider[stage];
          partial_q <= partial_next[QUOTIENT_BITS-1:NEXT_BIT+1];
        end
      end

      assign clamped[stage+1] = clamped_q;
      assign by_zero[stage+1] = by_zero_q;
      assign remainder[stage+1] = DIVIDEND_BITS'(remainder_q);
      assign divider[stage+1] = divider_q;
      assign partial[stage+1] = {partial_q, {NEXT_BIT + 1{1'b0}}};
    end
  end

  assign valid_out = valid[STAGES];
  assign payload_out = payload[STAGES];

endmodule
