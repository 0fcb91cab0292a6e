// The top's 32-bit event counters, in the order of their register addresses
module event_counters #(
  parameter int COUNTERS = 7
) (
  input  logic clock,
  input  logic reset_n,
  input  logic [COUNTERS-1:0] event_pulse,
  output logic [COUNTERS-1:0][31:0] count
);

  logic [COUNTERS-1:0] event_seen;

  // The pulses come from across the die, so they are registered before the
  // increment.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      event_seen <= '0;
      count <= '0;
    end else begin
      event_seen <= event_pulse;
      for (int i = 0; i < COUNTERS; i++) begin
        if (event_seen[i]) begin
          count[i] <= count[i] + 1'b1;
        end
      end
    end
  end

endmodule
