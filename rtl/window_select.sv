// Priority select of the oldest or the youngest matching entry, as a one-hot
// choice and an AND-OR of the entries; with no match it selects entry 0
module window_select #(
  parameter int COUNT = 25,
  parameter int WIDTH = 61,
  parameter bit OLDEST = 1'b1
) (
  input  logic [COUNT-1:0] match,
  input  logic [COUNT-1:0][WIDTH-1:0] data,
  output logic [WIDTH-1:0] selected
);

  logic [COUNT-1:0] chosen;
  logic [COUNT-1:0] seen_before;

  // Entries are ordered youngest first, so the oldest match is the one with
  // no match above it and the youngest the one with no match below it.
  always_comb begin
    for (int position = 0; position < COUNT; position++) begin
      if (OLDEST) begin
        seen_before[position] = (position == COUNT - 1) ? 1'b0 : |(match >> (position + 1));
      end else begin
        seen_before[position] = (position == 0) ? 1'b0 : |(match & ((COUNT'(1) << position) - COUNT'(1)));
      end
    end
  end

  always_comb begin
    chosen = match & ~seen_before;
    chosen[0] = OLDEST ? !seen_before[0] : (match[0] || !(|match));
  end

  always_comb begin
    selected = '0;
    for (int position = 0; position < COUNT; position++) begin
      selected = selected | (data[position] & {WIDTH{chosen[position]}});
    end
  end

endmodule
