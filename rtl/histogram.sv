// Histogram of 16,384 saturating bins in four banks, selected by bin[3:2].
// Each increment is registered and sent to its bank's queue. A drain reads
// every word in word order, up to two per read slot and four in flight, and
// sends them out through an output register backed by a one-word skid
// register, so drain_ready steers no internal decision. The banks, the drain
// and the preset run on a clock gate that is open while the histogram is
// enabled or has work left.
module histogram (
  input  logic clock,
  input  logic reset_n,
  input  logic test_mode,
  input  logic aclk_phase,
  input  logic hist_enable,

  // increments
  input  logic hist_valid,
  input  logic [13:0] hist_bin,
  input  logic hist_multiple,
  input  logic skip_multiple,
  output logic count_drop,

  // drain
  input  logic drain_start,
  input  logic drain_clear,
  output logic drain_busy,
  output logic [63:0] drain_data,
  output logic drain_valid,
  input  logic drain_ready,

  // preset
  input  logic preset_start,
  input  logic [11:0] preset_word,
  input  logic [63:0] preset_data,
  output logic preset_busy
);

  localparam int BANKS = 4;
  localparam int WORD_BITS = 12;

  logic bank_clock;
  logic bank_clock_enable;
  logic [BANKS-1:0] odd_cycle;

  logic request_valid;
  logic [13:0] request_bin;
  logic [BANKS-1:0] bank_request;

  logic preset_begin;
  logic preset_pending;
  logic [BANKS-1:0] bank_preset_request;

  logic drain_begin;
  logic [WORD_BITS:0] issue_word;
  logic [WORD_BITS:0] output_word;
  logic [WORD_BITS:0] drain_in_flight;
  logic [WORD_BITS:0] second_word;
  logic [1:0] first_bank;
  logic [1:0] second_bank;
  logic first_wanted;
  logic take_first;
  logic take_second;
  logic drain_space;
  logic drain_move;
  logic skid_valid;
  logic [63:0] skid_data;
  logic [1:0] output_bank;
  logic [BANKS-1:0] bank_drain_request;
  logic [BANKS-1:0] bank_drain_waiting;
  logic [BANKS-1:0][9:0] bank_drain_address;
  logic [BANKS-1:0] bank_drain_pop;

  logic [BANKS-1:0] bank_drop;
  logic [BANKS-1:0] bank_preset_accept;
  logic [BANKS-1:0] bank_preset_active;
  logic [BANKS-1:0] bank_drain_slot;
  logic [BANKS-1:0] bank_drain_full;
  logic [BANKS-1:0][63:0] bank_drain_word;
  logic [BANKS-1:0] bank_busy;

  // Control's start requests last a whole aclk cycle, so each is taken only
  // in the cclk cycle that begins with the aclk edge.
  assign preset_begin = preset_start & aclk_phase;
  assign drain_begin = drain_start & aclk_phase & ~drain_busy;

  // bank clock gate
  assign bank_clock_enable = hist_enable | request_valid | (|bank_busy) | preset_begin | preset_pending | drain_begin | drain_busy;

  clock_gate u_bank_clock_gate (
    .clock(clock),
    .enable(bank_clock_enable),
    .test_enable(test_mode),
    .gated_clock(bank_clock)
  );

  // free-running phase and drop count
  // Each bank has its own copy of the phase, because the banks sit in two
  // corners of the die and the phase enables most of their registers.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      odd_cycle <= '0;
      count_drop <= 1'b0;
    end else begin
      odd_cycle <= ~odd_cycle;
      count_drop <= |bank_drop;
    end
  end

  // increment input
  always_ff @(posedge bank_clock or negedge reset_n) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
      request_bin <= '0;
    end else begin
      request_valid <= hist_valid & hist_enable & ~(hist_multiple & skip_multiple);
      if (hist_valid) begin
        request_bin <= hist_bin;
      end
    end
  end

  // preset request
  always_ff @(posedge bank_clock or negedge reset_n) begin
    if (!reset_n) begin
      preset_pending <= 1'b0;
    end else if (preset_begin) begin
      preset_pending <= 1'b1;
    end else if (|bank_preset_accept) begin
      preset_pending <= 1'b0;
    end
  end

  assign preset_busy = preset_pending | (|bank_preset_active);

  // drain sequencer
  // Word w is read from bank w[1:0] only while fewer than four words are in
  // flight, so a bank's drain buffer is always empty when its next word
  // arrives. All banks have their read slot in the same cycle, so the next
  // two words are handed out together, and the second only with the first.
  assign drain_in_flight = issue_word - output_word;
  assign second_word = issue_word + 1'b1;
  assign first_bank = issue_word[1:0];
  assign second_bank = second_word[1:0];
  assign first_wanted = drain_busy & ~issue_word[WORD_BITS] & (drain_in_flight < (WORD_BITS + 1)'(BANKS));
  assign take_first = first_wanted & bank_drain_slot[first_bank];
  assign take_second = take_first & ~second_word[WORD_BITS] & (drain_in_flight < (WORD_BITS + 1)'(BANKS - 1)) & bank_drain_slot[second_bank];
  assign output_bank = output_word[1:0];
  assign drain_space = ~drain_valid | drain_ready;
  assign drain_move = drain_busy & ~output_word[WORD_BITS] & bank_drain_full[output_bank] & ~skid_valid;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_request[b] = request_valid & (request_bin[3:2] == b[1:0]);
      bank_preset_request[b] = preset_pending & (preset_word[1:0] == b[1:0]);
      bank_drain_request[b] = (take_first & (first_bank == b[1:0])) | (take_second & (second_bank == b[1:0]));
      bank_drain_waiting[b] = first_wanted & (first_bank == b[1:0]);
      bank_drain_address[b] = (first_bank == b[1:0]) ? issue_word[11:2] : second_word[11:2];
      bank_drain_pop[b] = drain_move & (output_bank == b[1:0]);
    end
  end

  always_ff @(posedge bank_clock or negedge reset_n) begin
    if (!reset_n) begin
      drain_busy <= 1'b0;
      issue_word <= '0;
      output_word <= '0;
    end else if (drain_begin) begin
      drain_busy <= 1'b1;
      issue_word <= '0;
      output_word <= '0;
    end else begin
      if (take_second) begin
        issue_word <= issue_word + (WORD_BITS + 1)'(2);
      end else if (take_first) begin
        issue_word <= issue_word + 1'b1;
      end
      if (drain_move) begin
        output_word <= output_word + 1'b1;
      end
      if (output_word[WORD_BITS] & ~skid_valid & drain_space) begin
        drain_busy <= 1'b0;
      end
    end
  end

  // drain port
  // A word goes to the skid register only while the port holds one that is
  // not taken, and the skid register empties first.
  always_ff @(posedge bank_clock or negedge reset_n) begin
    if (!reset_n) begin
      drain_valid <= 1'b0;
      drain_data <= '0;
      skid_valid <= 1'b0;
      skid_data <= '0;
    end else if (drain_space) begin
      skid_valid <= 1'b0;
      if (skid_valid) begin
        drain_valid <= 1'b1;
        drain_data <= skid_data;
      end else if (drain_move) begin
        drain_valid <= 1'b1;
        drain_data <= bank_drain_word[output_bank];
      end else begin
        drain_valid <= 1'b0;
      end
    end else if (drain_move) begin
      skid_valid <= 1'b1;
      skid_data <= bank_drain_word[output_bank];
    end
  end

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    histogram_bank u_bank (
      .clock(bank_clock),
      .reset_n(reset_n),
      .odd_cycle(odd_cycle[b]),
      .request_valid(bank_request[b]),
      .request_address({request_bin[13:5], request_bin[4]}),
      .request_lane(request_bin[1:0]),
      .request_drop(bank_drop[b]),
      .preset_request(bank_preset_request[b]),
      .preset_address(preset_word[11:2]),
      .preset_data(preset_data),
      .preset_accept(bank_preset_accept[b]),
      .preset_active(bank_preset_active[b]),
      .drain_request(bank_drain_request[b]),
      .drain_waiting(bank_drain_waiting[b]),
      .drain_address(bank_drain_address[b]),
      .drain_clear(drain_clear),
      .drain_slot(bank_drain_slot[b]),
      .drain_pop(bank_drain_pop[b]),
      .drain_full(bank_drain_full[b]),
      .drain_word(bank_drain_word[b]),
      .busy(bank_busy[b])
    );
  end

endmodule
