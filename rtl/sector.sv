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

endmodule
