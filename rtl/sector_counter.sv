// Wrapping event counter
module sector_counter #(
  parameter int WIDTH = 32
) (
  input  logic clock,
  input  logic reset_n,
  input  logic increment,
  output logic [WIDTH-1:0] count
);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      count <= '0;
    end else if (increment) begin
      count <= count + 1'b1;
    end
  end

endmodule
