// Queue that takes up to one entry per lane each cycle, in lane order, and
// gives one entry per cycle. The entries of one cycle get consecutive
// places, so they land in different banks (the low index bits), and each
// bank needs one write port only. Lanes that find no room are refused, and
// a pop in the same cycle frees its entry for the pushes.
module merge_queue #(
  parameter int LANE_BITS = 2,
  parameter int INDEX_BITS = 3,
  parameter int WIDTH = 1
) (
  input  logic clock,
  input  logic reset_n,
  input  logic [(1<<LANE_BITS)-1:0] push,
  input  logic [(1<<LANE_BITS)-1:0][WIDTH-1:0] push_data,
  output logic [(1<<LANE_BITS)-1:0] accepted,
  input  logic pop,
  output logic head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int LANES = 1 << LANE_BITS;
  localparam int DEPTH = 1 << INDEX_BITS;
  localparam int ROWS = DEPTH / LANES;

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;
  logic [INDEX_BITS:0] count;
  logic take;
  logic [INDEX_BITS:0] room;
  logic [LANES-1:0][INDEX_BITS-1:0] place;
  logic [INDEX_BITS:0] accepted_count;

  assign head_valid = (count != '0);
  assign head_data = entry[head];
  assign take = pop & head_valid;
  assign room = (INDEX_BITS + 1)'(DEPTH) - count + (INDEX_BITS + 1)'(take);

  // lane order: each accepted lane takes the next place after the tail
  always_comb begin
    accepted_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      place[lane] = tail + accepted_count[INDEX_BITS-1:0];
      accepted[lane] = push[lane] & (accepted_count < room);
      accepted_count = accepted_count + (INDEX_BITS + 1)'(accepted[lane]);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      head <= head + INDEX_BITS'(take);
      tail <= tail + accepted_count[INDEX_BITS-1:0];
      count <= count - (INDEX_BITS + 1)'(take) + accepted_count;
    end
  end

  for (genvar bank = 0; bank < LANES; bank++) begin : g_bank
    logic write;
    logic [INDEX_BITS-1:0] write_place;
    logic [WIDTH-1:0] write_data;

    always_comb begin
      write = 1'b0;
      write_place = '0;
      write_data = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (accepted[lane] && place[lane][LANE_BITS-1:0] == LANE_BITS'(bank)) begin
          write = 1'b1;
          write_place = place[lane];
          write_data = push_data[lane];
        end
      end
    end

    for (genvar row = 0; row < ROWS; row++) begin : g_row
      localparam int INDEX = row * LANES + bank;

      always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
          entry[INDEX] <= '0;
        end else if (write && write_place == INDEX_BITS'(INDEX)) begin
          entry[INDEX] <= write_data;
        end
      end
    end
  end

endmodule
