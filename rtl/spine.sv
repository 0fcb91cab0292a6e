// Boundary registers between the four partitions and the top's units. A due
// single on a partition's due_data in cycle c is on its peers' pins in c+1,
// and its results leave the partitions in c + RESULT_LATENCY. The results are
// captured here and regrouped by anchor sector, and the due single is delayed
// to meet them, so the triple pipeline gets both in c + RESULT_LATENCY + 1.
module spine
  import cp_pkg::*;
(
  input  logic clock,
  input  logic time_reset_n,
  input  logic core_reset_n,
  input  logic control_reset_n,

  // core time
  input  logic [TICK_BITS-1:0] core_time,
  output logic [TICK_BITS-1:0] partition_time,

  // due singles, by sector
  input  logic [3:0][SINGLE_BITS-1:0] due_data,
  input  logic [3:0] due_valid,
  output logic [3:0][SINGLE_BITS-1:0] peer_due_data,
  output logic [3:0] peer_due_valid,
  output logic [3:0][SINGLE_BITS-1:0] anchor_data,
  output logic [3:0] anchor_valid,

  // match results, by partition
  input  logic [3:0][1:0] own_prompt_count,
  input  logic [3:0][SINGLE_BITS-1:0] own_prompt_entry,
  input  logic [3:0][1:0] next_prompt_count,
  input  logic [3:0][SINGLE_BITS-1:0] next_prompt_entry,
  input  logic [3:0][1:0] opposite_prompt_count,
  input  logic [3:0][SINGLE_BITS-1:0] opposite_prompt_entry,
  input  logic [3:0][1:0] previous_prompt_count,
  input  logic [3:0][SINGLE_BITS-1:0] previous_prompt_entry,
  input  logic [3:0][1:0] opposite_pair_count,
  input  logic [3:0] opposite_pair_found,
  input  logic [3:0][SINGLE_BITS-1:0] opposite_pair_entry,

  // match results, by anchor sector (prompts also by partition)
  output logic [3:0] pair_found,
  output logic [3:0][1:0] pair_count,
  output logic [3:0][SINGLE_BITS-1:0] pair_entry,
  output logic [3:0][3:0][1:0] prompt_count,
  output logic [3:0][3:0][SINGLE_BITS-1:0] prompt_entry,

  // partner check, by anchor sector
  input  logic [3:0] partner_valid,
  input  logic [3:0][TIME_BITS-1:0] partner_time,
  output logic [3:0][1:0] partner_count,
  output logic [3:0] partition_partner_valid,
  output logic [3:0][TIME_BITS-1:0] partition_partner_time,
  input  logic [3:0][1:0] partition_partner_count,

  // register buses
  input  logic [3:0] cfg_request,
  input  logic cfg_write,
  input  logic [5:0] cfg_address,
  input  logic [31:0] cfg_wdata,
  output logic [3:0] cfg_done,
  output logic [3:0] cfg_error,
  output logic [3:0][31:0] cfg_rdata,
  output logic [3:0] partition_cfg_request,
  output logic partition_cfg_write,
  output logic [5:0] partition_cfg_address,
  output logic [31:0] partition_cfg_wdata,
  input  logic [3:0] partition_cfg_done,
  input  logic [3:0] partition_cfg_error,
  input  logic [3:0][31:0] partition_cfg_rdata,

  // status
  input  logic [3:0] partition_running,
  output logic [3:0] running
);

  localparam int ANCHOR_STAGES = RESULT_LATENCY;

  logic [ANCHOR_STAGES-1:0][3:0][SINGLE_BITS-1:0] anchor_delay_data;
  logic [ANCHOR_STAGES-1:0][3:0] anchor_delay_valid;

  logic [3:0][1:0] own_prompt_count_q;
  logic [3:0][SINGLE_BITS-1:0] own_prompt_entry_q;
  logic [3:0][1:0] next_prompt_count_q;
  logic [3:0][SINGLE_BITS-1:0] next_prompt_entry_q;
  logic [3:0][1:0] opposite_prompt_count_q;
  logic [3:0][SINGLE_BITS-1:0] opposite_prompt_entry_q;
  logic [3:0][1:0] previous_prompt_count_q;
  logic [3:0][SINGLE_BITS-1:0] previous_prompt_entry_q;
  logic [3:0][1:0] opposite_pair_count_q;
  logic [3:0] opposite_pair_found_q;
  logic [3:0][SINGLE_BITS-1:0] opposite_pair_entry_q;

  // core time copy
  // The partitions compensate the lag of this register, so it must stay
  // exactly one stage.
  always_ff @(posedge clock or negedge time_reset_n) begin
    if (!time_reset_n) begin
      partition_time <= '0;
    end else begin
      partition_time <= core_time;
    end
  end

  // due singles to the peers and the anchor delay
  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      peer_due_data <= '0;
      peer_due_valid <= '0;
      anchor_delay_data <= '0;
      anchor_delay_valid <= '0;
    end else begin
      peer_due_data <= due_data;
      peer_due_valid <= due_valid;
      anchor_delay_data[0] <= peer_due_data;
      anchor_delay_valid[0] <= peer_due_valid;
      for (int stage = 1; stage < ANCHOR_STAGES; stage++) begin
        anchor_delay_data[stage] <= anchor_delay_data[stage-1];
        anchor_delay_valid[stage] <= anchor_delay_valid[stage-1];
      end
    end
  end

  assign anchor_data = anchor_delay_data[ANCHOR_STAGES-1];
  assign anchor_valid = anchor_delay_valid[ANCHOR_STAGES-1];

  // match result capture
  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      own_prompt_count_q <= '0;
      own_prompt_entry_q <= '0;
      next_prompt_count_q <= '0;
      next_prompt_entry_q <= '0;
      opposite_prompt_count_q <= '0;
      opposite_prompt_entry_q <= '0;
      previous_prompt_count_q <= '0;
      previous_prompt_entry_q <= '0;
      opposite_pair_count_q <= '0;
      opposite_pair_found_q <= '0;
      opposite_pair_entry_q <= '0;
    end else begin
      own_prompt_count_q <= own_prompt_count;
      own_prompt_entry_q <= own_prompt_entry;
      next_prompt_count_q <= next_prompt_count;
      next_prompt_entry_q <= next_prompt_entry;
      opposite_prompt_count_q <= opposite_prompt_count;
      opposite_prompt_entry_q <= opposite_prompt_entry;
      previous_prompt_count_q <= previous_prompt_count;
      previous_prompt_entry_q <= previous_prompt_entry;
      opposite_pair_count_q <= opposite_pair_count;
      opposite_pair_found_q <= opposite_pair_found;
      opposite_pair_entry_q <= opposite_pair_entry;
    end
  end

  // regroup by anchor sector s
  // Partition s-1 answers for s as its next sector, s+2 as its opposite and
  // s+1 as its previous.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      pair_found[s] = opposite_pair_found_q[(s + 2) % 4];
      pair_count[s] = opposite_pair_count_q[(s + 2) % 4];
      pair_entry[s] = opposite_pair_entry_q[(s + 2) % 4];
      prompt_count[s][s] = own_prompt_count_q[s];
      prompt_entry[s][s] = own_prompt_entry_q[s];
      prompt_count[s][(s + 3) % 4] = next_prompt_count_q[(s + 3) % 4];
      prompt_entry[s][(s + 3) % 4] = next_prompt_entry_q[(s + 3) % 4];
      prompt_count[s][(s + 2) % 4] = opposite_prompt_count_q[(s + 2) % 4];
      prompt_entry[s][(s + 2) % 4] = opposite_prompt_entry_q[(s + 2) % 4];
      prompt_count[s][(s + 1) % 4] = previous_prompt_count_q[(s + 1) % 4];
      prompt_entry[s][(s + 1) % 4] = previous_prompt_entry_q[(s + 1) % 4];
    end
  end

  // partner check
  always_ff @(posedge clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      partition_partner_valid <= '0;
      partition_partner_time <= '0;
      partner_count <= '0;
    end else begin
      partition_partner_valid <= partner_valid;
      partition_partner_time <= partner_time;
      partner_count <= partition_partner_count;
    end
  end

  // register buses and status
  always_ff @(posedge clock or negedge control_reset_n) begin
    if (!control_reset_n) begin
      partition_cfg_request <= '0;
      partition_cfg_write <= 1'b0;
      partition_cfg_address <= '0;
      partition_cfg_wdata <= '0;
      cfg_done <= '0;
      cfg_error <= '0;
      cfg_rdata <= '0;
      running <= '0;
    end else begin
      partition_cfg_request <= cfg_request;
      partition_cfg_write <= cfg_write;
      partition_cfg_address <= cfg_address;
      partition_cfg_wdata <= cfg_wdata;
      cfg_done <= partition_cfg_done;
      cfg_error <= partition_cfg_error;
      cfg_rdata <= partition_cfg_rdata;
      running <= partition_running;
    end
  end

endmodule
