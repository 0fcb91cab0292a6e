// Sector partition: front end, crystal table and FIFO on the sector clock,
// window unit and reset sequence on cclk. Hardened once and placed four times.
module sector
  import cp_pkg::*;
(
  // west: link
  input  logic sclk,
  input  logic [15:0] link_data,
  input  logic link_valid,
  input  logic link_up,

  // core clock, reset, time
  input  logic cclk,
  input  logic rst_n,
  input  logic [TICK_BITS-1:0] core_time,
  input  logic [1:0] sector_id,

  // due singles of the peers
  input  logic [SINGLE_BITS-1:0] next_due_data,
  input  logic next_due_valid,
  input  logic [SINGLE_BITS-1:0] opposite_due_data,
  input  logic opposite_due_valid,
  input  logic [SINGLE_BITS-1:0] previous_due_data,
  input  logic previous_due_valid,

  // partner check
  input  logic [TIME_BITS-1:0] partner_time,
  input  logic partner_valid,

  // register bus
  input  logic cfg_request,
  input  logic cfg_write,
  input  logic [5:0] cfg_address,
  input  logic [31:0] cfg_wdata,

  // own due single
  output logic [SINGLE_BITS-1:0] due_data,
  output logic due_valid,

  // match results
  output logic [1:0] own_prompt_count,
  output logic [SINGLE_BITS-1:0] own_prompt_entry,
  output logic [1:0] next_prompt_count,
  output logic [SINGLE_BITS-1:0] next_prompt_entry,
  output logic [1:0] opposite_prompt_count,
  output logic [SINGLE_BITS-1:0] opposite_prompt_entry,
  output logic [1:0] previous_prompt_count,
  output logic [SINGLE_BITS-1:0] previous_prompt_entry,
  output logic [1:0] opposite_pair_count,
  output logic opposite_pair_found,
  output logic [SINGLE_BITS-1:0] opposite_pair_entry,
  output logic [1:0] partner_count,

  // register bus answer
  output logic cfg_done,
  output logic cfg_error,
  output logic [31:0] cfg_rdata,
  output logic running,

  // scan
  input  logic [SECTOR_SCAN_CHAINS-1:0] scan_in,
  output logic [SECTOR_SCAN_CHAINS-1:0] scan_out,
  input  logic scan_en,
  input  logic test_mode
);

  logic config_reset_n;
  logic core_reset_n;
  logic sclk_reset_n;
  logic core_reset_request;
  logic sclk_reset_request;
  logic core_reset_in_n;
  logic sclk_reset_in_n;
  logic core_clock;
  logic core_clock_enable;

  logic link_up_synced;
  logic sclk_in_reset;
  logic [2:0] sequence_state;

  logic [11:0] energy_511_low;
  logic [11:0] energy_511_high;
  logic [11:0] energy_prompt_low;
  logic [11:0] energy_prompt_high;
  logic [11:0] pair_window;
  logic [11:0] prompt_window;
  logic enable;
  logic soft_reset;

  logic access_request;
  logic [1:0] access_operation;
  logic [1:0] access_counter;
  logic [8:0] crystal_address;
  logic [63:0] crystal_data;
  logic access_acknowledge;
  logic [63:0] access_result;
  logic access_busy;

  logic lookup;
  logic [8:0] lookup_crystal;
  logic [63:10] table_word;
  logic push;
  logic [SINGLE_BITS-1:0] push_data;
  logic fifo_full;
  logic [SINGLE_BITS-1:0] single;
  logic single_valid;
  logic single_load;
  logic [1:0] single_load_tag;
  logic [1:0] arrival_gray;
  logic [2:0] arrival_offset;

  logic [31:0] count_accepted;
  logic [31:0] count_late;
  logic [31:0] count_early;
  logic [31:0] count_evicted;
  logic [31:0] count_energy;
  logic [31:0] count_fifo_full;
  logic [31:0] count_framing;

  // resets
  assign core_reset_in_n = rst_n & ~core_reset_request;
  // The sclk side takes its reset only from the reset sequence, whose
  // request is set at once by the configuration reset (so rst_n still
  // asserts it asynchronously, with sclk stopped too) and is released from
  // a cclk flop inside the partition, close to the synchronizer.
  assign sclk_reset_in_n = ~sclk_reset_request;

  reset_sync u_config_reset (
    .clock(cclk),
    .reset_in_n(rst_n),
    .test_mode(test_mode),
    .reset_out_n(config_reset_n)
  );

  reset_sync u_core_reset (
    .clock(cclk),
    .reset_in_n(core_reset_in_n),
    .test_mode(test_mode),
    .reset_out_n(core_reset_n)
  );

  // asserted at once, also while sclk is stopped
  reset_sync u_sclk_reset (
    .clock(sclk),
    .reset_in_n(sclk_reset_in_n),
    .test_mode(test_mode),
    .reset_out_n(sclk_reset_n)
  );

  // core-side clock
  clock_gate u_core_clock_gate (
    .clock(cclk),
    .enable(core_clock_enable),
    .test_enable(test_mode),
    .gated_clock(core_clock)
  );

  // control on the ungated cclk
  sector_reset_sequence u_reset_sequence (
    .clock(cclk),
    .reset_n(config_reset_n),
    .link_up(link_up),
    .enable(enable),
    .soft_reset(soft_reset),
    .sclk_reset_n(sclk_reset_n),
    .core_reset_n(core_reset_n),
    .access_busy(access_busy),
    .link_up_synced(link_up_synced),
    .sclk_in_reset(sclk_in_reset),
    .state(sequence_state),
    .running(running),
    .core_reset_request(core_reset_request),
    .sclk_reset_request(sclk_reset_request),
    .core_clock_enable(core_clock_enable)
  );

  sector_registers u_registers (
    .clock(cclk),
    .reset_n(config_reset_n),
    .test_mode(test_mode),
    .cfg_request(cfg_request),
    .cfg_write(cfg_write),
    .cfg_address(cfg_address),
    .cfg_wdata(cfg_wdata),
    .cfg_done(cfg_done),
    .cfg_error(cfg_error),
    .cfg_rdata(cfg_rdata),
    .energy_511_low(energy_511_low),
    .energy_511_high(energy_511_high),
    .energy_prompt_low(energy_prompt_low),
    .energy_prompt_high(energy_prompt_high),
    .pair_window(pair_window),
    .prompt_window(prompt_window),
    .enable(enable),
    .soft_reset(soft_reset),
    .sequence_state(sequence_state),
    .link_up(link_up_synced),
    .running(running),
    .core_in_reset(~core_reset_n),
    .sclk_in_reset(sclk_in_reset),
    .count_accepted(count_accepted),
    .count_late(count_late),
    .count_early(count_early),
    .count_evicted(count_evicted),
    .access_request(access_request),
    .access_operation(access_operation),
    .access_counter(access_counter),
    .crystal_address(crystal_address),
    .crystal_data(crystal_data),
    .access_acknowledge(access_acknowledge),
    .access_result(access_result),
    .access_busy(access_busy)
  );

  // sclk side
  sector_front_end u_front_end (
    .clock(sclk),
    .reset_n(sclk_reset_n),
    .link_data(link_data),
    .link_valid(link_valid),
    .link_up(link_up),
    .permit(running),
    .energy_511_low(energy_511_low),
    .energy_511_high(energy_511_high),
    .energy_prompt_low(energy_prompt_low),
    .energy_prompt_high(energy_prompt_high),
    .lookup(lookup),
    .lookup_crystal(lookup_crystal),
    .table_word(table_word),
    .push(push),
    .push_data(push_data),
    .fifo_full(fifo_full),
    .arrival_gray(arrival_gray),
    .count_energy(count_energy),
    .count_fifo_full(count_fifo_full),
    .count_framing(count_framing)
  );

  sector_table u_table (
    .clock(sclk),
    .reset_n(sclk_reset_n),
    .lookup(lookup),
    .lookup_crystal(lookup_crystal),
    .table_word(table_word),
    .access_request(access_request),
    .access_operation(access_operation),
    .access_counter(access_counter),
    .crystal_address(crystal_address),
    .crystal_data(crystal_data),
    .access_acknowledge(access_acknowledge),
    .access_result(access_result),
    .count_energy(count_energy),
    .count_fifo_full(count_fifo_full),
    .count_framing(count_framing)
  );

  sector_fifo u_fifo (
    .write_clock(sclk),
    .write_reset_n(sclk_reset_n),
    .push(push),
    .push_data(push_data),
    .full(fifo_full),
    .read_clock(core_clock),
    .read_reset_n(core_reset_n),
    .single(single),
    .single_valid(single_valid),
    .single_load(single_load),
    .single_load_tag(single_load_tag)
  );

  // core side
  arrival_stamps u_arrival_stamps (
    .clock(core_clock),
    .reset_n(core_reset_n),
    .core_time(core_time),
    .arrival_gray(arrival_gray),
    .single_load(single_load),
    .single_load_tag(single_load_tag),
    .arrival_offset(arrival_offset)
  );

  window_unit u_window (
    .clock(core_clock),
    .reset_n(core_reset_n),
    .test_enable(test_mode),
    .core_time(core_time),
    .sector_id(sector_id),
    .pair_window(pair_window),
    .prompt_window(prompt_window),
    .single(single),
    .single_valid(single_valid),
    .arrival_offset(arrival_offset),
    .next_due_data(next_due_data),
    .next_due_valid(next_due_valid),
    .opposite_due_data(opposite_due_data),
    .opposite_due_valid(opposite_due_valid),
    .previous_due_data(previous_due_data),
    .previous_due_valid(previous_due_valid),
    .partner_time(partner_time),
    .partner_valid(partner_valid),
    .due_data(due_data),
    .due_valid(due_valid),
    .own_prompt_count(own_prompt_count),
    .own_prompt_entry(own_prompt_entry),
    .next_prompt_count(next_prompt_count),
    .next_prompt_entry(next_prompt_entry),
    .opposite_prompt_count(opposite_prompt_count),
    .opposite_prompt_entry(opposite_prompt_entry),
    .previous_prompt_count(previous_prompt_count),
    .previous_prompt_entry(previous_prompt_entry),
    .opposite_pair_count(opposite_pair_count),
    .opposite_pair_found(opposite_pair_found),
    .opposite_pair_entry(opposite_pair_entry),
    .partner_count(partner_count),
    .count_accepted(count_accepted),
    .count_late(count_late),
    .count_early(count_early),
    .count_evicted(count_evicted)
  );

  // The flow stitches the scan chains, so they are tied off here.
  assign scan_out = '0;

endmodule
