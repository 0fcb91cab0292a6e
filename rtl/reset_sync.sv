// Reset synchronizer: asserts at once, releases after two edges of clock
module reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage1;
  logic stage2;
  logic clear_n;

  // in test mode the reset is held off, so shift never clears a chain
  assign clear_n = reset_in_n | test_mode;

  always_ff @(posedge clock or negedge clear_n) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign reset_out_n = stage2 | test_mode;

endmodule
