// Arrival stamps of the singles on the core side. The front end's arrival
// count crosses in Gray code, and each step is stamped with the low bits of
// the cycle in which its sclk edge fell. When the FIFO loads a single, its
// tag selects the stamp, and the offset from the nominal arrival delay goes
// to the window unit's acceptance limits.
module arrival_stamps
  import cp_pkg::*;
(
  input  logic clock,
  input  logic reset_n,
  input  logic [TICK_BITS-1:0] core_time,
  input  logic [1:0] arrival_gray,
  input  logic single_load,
  input  logic [1:0] single_load_tag,
  output logic [2:0] arrival_offset
);

  localparam int SLOTS = 4;

  // In cycle c the pin copy of core_time is c - 1 and time_q is c - 2. A
  // count step whose sclk edge fell in cycle a leaves the synchronizer in
  // cycle a + 2, where time_q is a. A single loaded while time_q is t is
  // judged in cycle t + 3, and the window unit's limits assume that this
  // is ARRIVAL_DELAY (9) cycles after its arrival, so the offset is
  // t + 3 - a - 9. A single is judged 8 to 11 cycles after its arrival, so
  // three bits of time are enough.
  localparam logic [2:0] OFFSET_BIAS = 3'd6;

  logic [2:0] time_q;
  logic [1:0] arrival_synced;
  logic [1:0] arrival_seen;
  logic [SLOTS-1:0][2:0] stamp;

  sync_2ff #(.WIDTH(2)) u_arrival_sync (
    .clock(clock),
    .reset_n(reset_n),
    .data_in(arrival_gray),
    .data_out(arrival_synced)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      time_q <= '0;
      arrival_seen <= '0;
      stamp <= '0;
    end else begin
      time_q <= core_time[2:0];
      arrival_seen <= arrival_synced;
      if (arrival_synced != arrival_seen) begin
        stamp[arrival_synced] <= time_q;
      end
    end
  end

  assign arrival_offset = single_load ? time_q - stamp[single_load_tag] - OFFSET_BIAS : 3'd0;

endmodule
