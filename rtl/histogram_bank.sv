// One histogram bank: a queue of four increment requests in front of a
// read-modify-write pipeline on a 1024x64 SRAM. The SRAM inputs present a read
// in even cycles and a write in odd cycles, so every two cycles a word is read,
// captured, incremented into the write-data register and written back. A new
// request for a queued word is merged into its entry, and when the word just
// read is still being written we take the write-data register in place of the
// stale memory output. Presets and drain reads use the same pipeline. They
// take a read slot that the queue leaves empty, and while one waits the
// slots alternate between it and the queue, so it waits at most one
// increment.
module histogram_bank (
  input  logic clock,
  input  logic reset_n,
  input  logic odd_cycle,

  // increments
  input  logic request_valid,
  input  logic [9:0] request_address,
  input  logic [1:0] request_lane,
  output logic request_drop,

  // preset
  input  logic preset_request,
  input  logic [9:0] preset_address,
  input  logic [63:0] preset_data,
  output logic preset_accept,
  output logic preset_active,

  // drain
  input  logic drain_request,
  input  logic drain_waiting,
  input  logic [9:0] drain_address,
  input  logic drain_clear,
  output logic drain_slot,
  input  logic drain_pop,
  output logic drain_full,
  output logic [63:0] drain_word,

  output logic busy
);

  localparam int QUEUE_DEPTH = 4;
  localparam int LANES = 4;
  localparam int LANE_BITS = 16;
  localparam int COUNT_BITS = 3;
  localparam int ADDRESS_BITS = 10;

  typedef enum logic [1:0] {
    OPERATION_INCREMENT,
    OPERATION_PRESET,
    OPERATION_DRAIN
  } operation_t;

  // queue, entry 0 is the oldest
  logic [QUEUE_DEPTH-1:0] entry_valid;
  logic [QUEUE_DEPTH-1:0][ADDRESS_BITS-1:0] entry_address;
  logic [QUEUE_DEPTH-1:0][LANES-1:0][COUNT_BITS-1:0] entry_count;

  logic [QUEUE_DEPTH-1:0] next_valid;
  logic [QUEUE_DEPTH-1:0][ADDRESS_BITS-1:0] next_address;
  logic [QUEUE_DEPTH-1:0][LANES-1:0][COUNT_BITS-1:0] next_count;
  logic [QUEUE_DEPTH-1:0] merge_match;
  logic [$clog2(QUEUE_DEPTH)-1:0] merge_index;
  logic [$clog2(QUEUE_DEPTH)-1:0] append_index;
  logic merging;
  logic appending;

  // issue
  logic waiting;
  logic turn;
  logic yield_slot;
  logic free_slot;
  logic issue_increment;
  logic issue_preset;
  logic issue_drain;
  logic issue;
  operation_t operation;
  logic [ADDRESS_BITS-1:0] operation_address;

  // pipeline
  logic sram_enable;
  logic sram_write;
  logic [ADDRESS_BITS-1:0] sram_address;
  logic [63:0] write_data;
  logic [63:0] sram_read_data;
  logic [63:0] read_word;

  logic issued_valid;
  operation_t issued_operation;
  logic [ADDRESS_BITS-1:0] issued_address;
  logic [LANES-1:0][COUNT_BITS-1:0] issued_count;

  logic captured_valid;
  logic captured_forward;
  operation_t captured_operation;
  logic [ADDRESS_BITS-1:0] captured_address;
  logic [LANES-1:0][COUNT_BITS-1:0] captured_count;

  logic written_valid;
  logic [ADDRESS_BITS-1:0] written_address;

  logic forward;
  logic write_enable;
  logic drain_load;
  logic [63:0] current_word;
  logic [63:0] incremented_word;
  logic [63:0] updated_word;
  logic [LANES-1:0][LANE_BITS:0] lane_sum;

  // read slot
  // A preset goes before a drain read. Either takes a slot that the queue
  // leaves empty, and the slot after an increment that was issued while it
  // waited, so that a steady stream of increments can't hold it off.
  assign waiting = preset_request | drain_waiting;
  assign yield_slot = turn & waiting;
  assign free_slot = odd_cycle & (~entry_valid[0] | yield_slot);
  assign issue_increment = odd_cycle & entry_valid[0] & ~yield_slot;
  assign issue_preset = free_slot & preset_request;
  assign drain_slot = free_slot & ~preset_request;
  assign issue_drain = drain_slot & drain_request;
  assign issue = issue_increment | issue_preset | issue_drain;
  assign preset_accept = issue_preset;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      turn <= 1'b0;
    end else if (issue_preset | issue_drain) begin
      turn <= 1'b0;
    end else if (issue_increment & waiting) begin
      turn <= 1'b1;
    end
  end

  always_comb begin
    if (entry_valid[0] & ~yield_slot) begin
      operation = OPERATION_INCREMENT;
      operation_address = entry_address[0];
    end else if (preset_request) begin
      operation = OPERATION_PRESET;
      operation_address = preset_address;
    end else begin
      operation = OPERATION_DRAIN;
      operation_address = drain_address;
    end
  end

  // merge candidates
  // The head is no candidate while it is being issued, because its counts
  // are already on their way into the pipeline.
  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      merge_match[i] = entry_valid[i] & (entry_address[i] == request_address) & (entry_count[i][request_lane] != '1);
    end
    merge_match[0] = merge_match[0] & ~issue_increment;
    merge_index = '0;
    for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
      if (merge_match[i]) begin
        merge_index = i[$clog2(QUEUE_DEPTH)-1:0];
      end
    end
  end

  assign merging = request_valid & (|merge_match);

  // queue update: merge, shift out the issued head, append
  always_comb begin
    next_valid = entry_valid;
    next_address = entry_address;
    next_count = entry_count;

    if (merging) begin
      next_count[merge_index][request_lane] = entry_count[merge_index][request_lane] + 1'b1;
    end

    if (issue_increment) begin
      for (int i = 0; i < QUEUE_DEPTH - 1; i++) begin
        next_valid[i] = next_valid[i+1];
        next_address[i] = next_address[i+1];
        next_count[i] = next_count[i+1];
      end
      next_valid[QUEUE_DEPTH-1] = 1'b0;
    end

    append_index = '0;
    for (int i = QUEUE_DEPTH - 1; i >= 0; i--) begin
      if (!next_valid[i]) begin
        append_index = i[$clog2(QUEUE_DEPTH)-1:0];
      end
    end

    appending = request_valid & ~merging & ~next_valid[QUEUE_DEPTH-1];
    request_drop = request_valid & ~merging & next_valid[QUEUE_DEPTH-1];

    if (appending) begin
      next_valid[append_index] = 1'b1;
      next_address[append_index] = request_address;
      next_count[append_index] = '0;
      next_count[append_index][request_lane] = 3'd1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      entry_valid <= '0;
      entry_address <= '0;
      entry_count <= '0;
    end else begin
      entry_valid <= next_valid;
      entry_address <= next_address;
      entry_count <= next_count;
    end
  end

  // modify
  // The issued op reads the memory before the write held in the written
  // registers lands, so the forward is decided now, a cycle ahead of its use.
  assign forward = written_valid & (written_address == issued_address);
  assign current_word = captured_forward ? write_data : read_word;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_sum[lane] = {1'b0, current_word[lane*LANE_BITS +: LANE_BITS]} + (LANE_BITS + 1)'(captured_count[lane]);
      incremented_word[lane*LANE_BITS +: LANE_BITS] = lane_sum[lane][LANE_BITS] ? '1 : lane_sum[lane][LANE_BITS-1:0];
    end
  end

  always_comb begin
    case (captured_operation)
      OPERATION_PRESET: updated_word = preset_data;
      OPERATION_DRAIN: updated_word = '0;
      default: updated_word = incremented_word;
    endcase
  end

  assign write_enable = captured_valid & ((captured_operation != OPERATION_DRAIN) | drain_clear);
  assign drain_load = ~odd_cycle & captured_valid & (captured_operation == OPERATION_DRAIN);

  // pipeline registers
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_address <= '0;
      write_data <= '0;
      issued_valid <= 1'b0;
      issued_operation <= OPERATION_INCREMENT;
      issued_address <= '0;
      issued_count <= '0;
      captured_valid <= 1'b0;
      captured_forward <= 1'b0;
      captured_operation <= OPERATION_INCREMENT;
      captured_address <= '0;
      captured_count <= '0;
      written_valid <= 1'b0;
      written_address <= '0;
    end else if (odd_cycle) begin
      sram_enable <= issue_increment | issue_drain;
      sram_write <= 1'b0;
      sram_address <= operation_address;
      issued_valid <= issue;
      issued_operation <= operation;
      issued_address <= operation_address;
      issued_count <= entry_count[0];
      captured_valid <= issued_valid;
      captured_forward <= forward;
      captured_operation <= issued_operation;
      captured_address <= issued_address;
      captured_count <= issued_count;
    end else begin
      sram_enable <= write_enable;
      sram_write <= 1'b1;
      sram_address <= captured_address;
      written_valid <= write_enable;
      written_address <= captured_address;
      if (captured_valid) begin
        write_data <= updated_word;
      end
    end
  end

  // The macro output is taken every cycle, so no logic sits in front of the
  // register. Only the copy taken after a read edge is used.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_word <= '0;
    end else begin
      read_word <= sram_read_data;
    end
  end

  // drain buffer
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      drain_full <= 1'b0;
      drain_word <= '0;
    end else if (drain_load) begin
      drain_full <= 1'b1;
      drain_word <= current_word;
    end else if (drain_pop) begin
      drain_full <= 1'b0;
    end
  end

  assign preset_active = (issued_valid & (issued_operation == OPERATION_PRESET)) | (captured_valid & (captured_operation == OPERATION_PRESET));
  assign busy = (|entry_valid) | issued_valid | captured_valid;

  sram_hist_bank u_sram (
    .clock(clock),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(write_data),
    .read_data(sram_read_data)
  );

endmodule
