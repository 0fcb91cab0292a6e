// Priority select of the oldest or the youngest matching entry
module window_select #(
  parameter int COUNT = 25,
  parameter int WIDTH = 61,
  parameter bit OLDEST = 1'b1
) (
  input  logic [COUNT-1:0] match,
  input  logic [COUNT-1:0][WIDTH-1:0] data,
  output logic [WIDTH-1:0] selected
);

  localparam int INDEX_BITS = $clog2(COUNT);

  logic [INDEX_BITS-1:0] index;

  // Entries are ordered youngest first, so the oldest match is the last
  // one found counting up and the youngest the last one counting down.
  always_comb begin
    index = '0;
    for (int position = 0; position < COUNT; position++) begin
      if (OLDEST && match[position]) begin
        index = INDEX_BITS'(position);
      end
      if (!OLDEST && match[COUNT - 1 - position]) begin
        index = INDEX_BITS'(COUNT - 1 - position);
      end
    end
  end

  assign selected = data[index];

endmodule
