// Coincidence processor top: four sector partitions, triple assembler,
// emission-time unit, release store, histogram and control.
module coincidence_processor
  import cp_pkg::*;
(
  // north: core clock and reset
  input  logic cclk,
  input  logic rst_n,

  // west: sector links
  input  logic sclk0,
  input  logic [15:0] link0_data,
  input  logic link0_valid,
  input  logic link0_up,
  input  logic sclk1,
  input  logic [15:0] link1_data,
  input  logic link1_valid,
  input  logic link1_up,
  input  logic sclk2,
  input  logic [15:0] link2_data,
  input  logic link2_valid,
  input  logic link2_up,
  input  logic sclk3,
  input  logic [15:0] link3_data,
  input  logic link3_valid,
  input  logic link3_up,

  // east: triples and histogram drain
  output logic [TRIPLE_BITS-1:0] triple_data,
  output logic triple_valid,
  output logic [63:0] drain_data,
  output logic drain_valid,
  input  logic drain_ready,

  // north: AXI4-Lite on aclk
  input  logic [11:0] axi_awaddr,
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  input  logic axi_wvalid,
  output logic axi_wready,
  output logic [1:0] axi_bresp,
  output logic axi_bvalid,
  input  logic axi_bready,
  input  logic [11:0] axi_araddr,
  input  logic axi_arvalid,
  output logic axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic aclk_phase,

  // south: scan
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic scan_en,
  input  logic test_mode
);

  localparam int COUNTERS = 7;

  // clocks and resets
  logic aclk;
  logic time_reset_n;
  logic core_reset_n;
  logic control_reset_n;
  logic [TICK_BITS-1:0] core_time;

  // control settings
  logic core_soft_reset;
  logic hist_enable;
  logic hist_skip_multiple;
  logic [TICK_BITS-1:0] time_offset;
  logic [15:0] lifetime_origin;
  logic [3:0] bin_shift;
  logic [29:0] grid_origin;
  logic [2:0] voxel_shift;

  // partitions
  logic [TICK_BITS-1:0] partition_time;
  logic [3:0][SINGLE_BITS-1:0] due_data;
  logic [3:0] due_valid;
  logic [3:0][SINGLE_BITS-1:0] peer_due_data;
  logic [3:0] peer_due_valid;
  logic [3:0][1:0] own_prompt_count;
  logic [3:0][SINGLE_BITS-1:0] own_prompt_entry;
  logic [3:0][1:0] next_prompt_count;
  logic [3:0][SINGLE_BITS-1:0] next_prompt_entry;
  logic [3:0][1:0] opposite_prompt_count;
  logic [3:0][SINGLE_BITS-1:0] opposite_prompt_entry;
  logic [3:0][1:0] previous_prompt_count;
  logic [3:0][SINGLE_BITS-1:0] previous_prompt_entry;
  logic [3:0][1:0] opposite_pair_count;
  logic [3:0] opposite_pair_found;
  logic [3:0][SINGLE_BITS-1:0] opposite_pair_entry;
  logic [3:0] partition_partner_valid;
  logic [3:0][TIME_BITS-1:0] partition_partner_time;
  logic [3:0][1:0] partition_partner_count;
  logic [3:0] partition_cfg_request;
  logic partition_cfg_write;
  logic [5:0] partition_cfg_address;
  logic [31:0] partition_cfg_wdata;
  logic [3:0] partition_cfg_done;
  logic [3:0] partition_cfg_error;
  logic [3:0][31:0] partition_cfg_rdata;
  logic [3:0] partition_running;

  // triple pipeline
  logic [3:0] anchor_valid;
  logic [3:0][SINGLE_BITS-1:0] anchor_data;
  logic [3:0] pair_found;
  logic [3:0][1:0] pair_count;
  logic [3:0][SINGLE_BITS-1:0] pair_entry;
  logic [3:0][3:0][1:0] prompt_count;
  logic [3:0][3:0][SINGLE_BITS-1:0] prompt_entry;
  logic [3:0] partner_valid;
  logic [3:0][TIME_BITS-1:0] partner_time;
  logic [3:0][1:0] partner_count;
  logic hist_valid;
  logic [13:0] hist_bin;
  logic hist_multiple;
  logic count_triple;
  logic count_shared;
  logic count_late;
  logic count_queue_drop;
  logic count_outside;
  logic count_multiple;

  // histogram
  logic count_hist_drop;
  logic drain_start;
  logic drain_clear;
  logic drain_busy;
  logic [11:0] hist_address;
  logic [63:0] hist_data;
  logic preset_start;
  logic preset_busy;

  // control
  logic access_request;
  logic access_write;
  logic [11:0] access_address;
  logic [31:0] access_wdata;
  logic access_done;
  logic [1:0] access_response;
  logic [31:0] access_rdata;
  logic [COUNTERS-1:0][31:0] count;
  logic sector_access;
  logic [1:0] sector_select;
  logic [5:0] sector_offset;
  logic sector_busy;
  logic sector_error;
  logic [31:0] sector_rdata;
  logic [3:0] cfg_request;
  logic cfg_write;
  logic [5:0] cfg_address;
  logic [31:0] cfg_wdata;
  logic [3:0] cfg_done;
  logic [3:0] cfg_error;
  logic [3:0][31:0] cfg_rdata;
  logic [3:0] running;

  clock_reset_control u_clock_reset_control (
    .cclk(cclk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .core_soft_reset(core_soft_reset),
    .time_offset(time_offset),
    .aclk(aclk),
    .aclk_phase(aclk_phase),
    .time_reset_n(time_reset_n),
    .core_reset_n(core_reset_n),
    .control_reset_n(control_reset_n),
    .core_time(core_time)
  );

  // partitions
  sector u_sector0 (
    .sclk(sclk0),
    .link_data(link0_data),
    .link_valid(link0_valid),
    .link_up(link0_up),
    .cclk(cclk),
    .rst_n(rst_n),
    .core_time(partition_time),
    .sector_id(2'd0),
    .next_due_data(peer_due_data[1]),
    .next_due_valid(peer_due_valid[1]),
    .opposite_due_data(peer_due_data[2]),
    .opposite_due_valid(peer_due_valid[2]),
    .previous_due_data(peer_due_data[3]),
    .previous_due_valid(peer_due_valid[3]),
    .partner_time(partition_partner_time[0]),
    .partner_valid(partition_partner_valid[0]),
    .cfg_request(partition_cfg_request[0]),
    .cfg_write(partition_cfg_write),
    .cfg_address(partition_cfg_address),
    .cfg_wdata(partition_cfg_wdata),
    .due_data(due_data[0]),
    .due_valid(due_valid[0]),
    .own_prompt_count(own_prompt_count[0]),
    .own_prompt_entry(own_prompt_entry[0]),
    .next_prompt_count(next_prompt_count[0]),
    .next_prompt_entry(next_prompt_entry[0]),
    .opposite_prompt_count(opposite_prompt_count[0]),
    .opposite_prompt_entry(opposite_prompt_entry[0]),
    .previous_prompt_count(previous_prompt_count[0]),
    .previous_prompt_entry(previous_prompt_entry[0]),
    .opposite_pair_count(opposite_pair_count[0]),
    .opposite_pair_found(opposite_pair_found[0]),
    .opposite_pair_entry(opposite_pair_entry[0]),
    .partner_count(partition_partner_count[0]),
    .cfg_done(partition_cfg_done[0]),
    .cfg_error(partition_cfg_error[0]),
    .cfg_rdata(partition_cfg_rdata[0]),
    .running(partition_running[0]),
    .scan_in(scan_in[0*SECTOR_SCAN_CHAINS +: SECTOR_SCAN_CHAINS]),
    .scan_out(scan_out[0*SECTOR_SCAN_CHAINS +: SECTOR_SCAN_CHAINS]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  sector u_sector1 (
    .sclk(sclk1),
    .link_data(link1_data),
    .link_valid(link1_valid),
    .link_up(link1_up),
    .cclk(cclk),
    .rst_n(rst_n),
    .core_time(partition_time),
    .sector_id(2'd1),
    .next_due_data(peer_due_data[2]),
    .next_due_valid(peer_due_valid[2]),
    .opposite_due_data(peer_due_data[3]),
    .opposite_due_valid(peer_due_valid[3]),
    .previous_due_data(peer_due_data[0]),
    .previous_due_valid(peer_due_valid[0]),
    .partner_time(partition_partner_time[1]),
    .partner_valid(partition_partner_valid[1]),
    .cfg_request(partition_cfg_request[1]),
    .cfg_write(partition_cfg_write),
    .cfg_address(partition_cfg_address),
    .cfg_wdata(partition_cfg_wdata),
    .due_data(due_data[1]),
    .due_valid(due_valid[1]),
    .own_prompt_count(own_prompt_count[1]),
    .own_prompt_entry(own_prompt_entry[1]),
    .next_prompt_count(next_prompt_count[1]),
    .next_prompt_entry(next_prompt_entry[1]),
    .opposite_prompt_count(opposite_prompt_count[1]),
    .opposite_prompt_entry(opposite_prompt_entry[1]),
    .previous_prompt_count(previous_prompt_count[1]),
    .previous_prompt_entry(previous_prompt_entry[1]),
    .opposite_pair_count(opposite_pair_count[1]),
    .opposite_pair_found(opposite_pair_found[1]),
    .opposite_pair_entry(opposite_pair_entry[1]),
    .partner_count(partition_partner_count[1]),
    .cfg_done(partition_cfg_done[1]),
    .cfg_error(partition_cfg_error[1]),
    .cfg_rdata(partition_cfg_rdata[1]),
    .running(partition_running[1]),
    .scan_in(scan_in[1*SECTOR_SCAN_CHAINS +: SECTOR_SCAN_CHAINS]),
    .scan_out(scan_out[1*SECTOR_SCAN_CHAINS +: SECTOR_SCAN_CHAINS]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  sector u_sector2 (
    .sclk(sclk2),
    .link_data(link2_data),
    .link_valid(link2_valid),
    .link_up(link2_up),
    .cclk(cclk),
    .rst_n(rst_n),
    .core_time(partition_time),
    .sector_id(2'd2),
    .next_due_data(peer_due_data[3]),
    .next_due_valid(peer_due_valid[3]),
    .opposite_due_data(peer_due_data[0]),
    .opposite_due_valid(peer_due_valid[0]),
    .previous_due_data(peer_due_data[1]),
    .previous_due_valid(peer_due_valid[1]),
    .partner_time(partition_partner_time[2]),
    .partner_valid(partition_partner_valid[2]),
    .cfg_request(partition_cfg_request[2]),
    .cfg_write(partition_cfg_write),
    .cfg_address(partition_cfg_address),
    .cfg_wdata(partition_cfg_wdata),
    .due_data(due_data[2]),
    .due_valid(due_valid[2]),
    .own_prompt_count(own_prompt_count[2]),
    .own_prompt_entry(own_prompt_entry[2]),
    .next_prompt_count(next_prompt_count[2]),
    .next_prompt_entry(next_prompt_entry[2]),
    .opposite_prompt_count(opposite_prompt_count[2]),
    .opposite_prompt_entry(opposite_prompt_entry[2]),
    .previous_prompt_count(previous_prompt_count[2]),
    .previous_prompt_entry(previous_prompt_entry[2]),
    .opposite_pair_count(opposite_pair_count[2]),
    .opposite_pair_found(opposite_pair_found[2]),
    .opposite_pair_entry(opposite_pair_entry[2]),
    .partner_count(partition_partner_count[2]),
    .cfg_done(partition_cfg_done[2]),
    .cfg_error(partition_cfg_error[2]),
    .cfg_rdata(partition_cfg_rdata[2]),
    .running(partition_running[2]),
    .scan_in(scan_in[2*SECTOR_SCAN_CHAINS +: SECTOR_SCAN_CHAINS]),
    .scan_out(scan_out[2*SECTOR_SCAN_CHAINS +: SECTOR_SCAN_CHAINS]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  sector u_sector3 (
    .sclk(sclk3),
    .link_data(link3_data),
    .link_valid(link3_valid),
    .link_up(link3_up),
    .cclk(cclk),
    .rst_n(rst_n),
    .core_time(partition_time),
    .sector_id(2'd3),
    .next_due_data(peer_due_data[0]),
    .next_due_valid(peer_due_valid[0]),
    .opposite_due_data(peer_due_data[1]),
    .opposite_due_valid(peer_due_valid[1]),
    .previous_due_data(peer_due_data[2]),
    .previous_due_valid(peer_due_valid[2]),
    .partner_time(partition_partner_time[3]),
    .partner_valid(partition_partner_valid[3]),
    .cfg_request(partition_cfg_request[3]),
    .cfg_write(partition_cfg_write),
    .cfg_address(partition_cfg_address),
    .cfg_wdata(partition_cfg_wdata),
    .due_data(due_data[3]),
    .due_valid(due_valid[3]),
    .own_prompt_count(own_prompt_count[3]),
    .own_prompt_entry(own_prompt_entry[3]),
    .next_prompt_count(next_prompt_count[3]),
    .next_prompt_entry(next_prompt_entry[3]),
    .opposite_prompt_count(opposite_prompt_count[3]),
    .opposite_prompt_entry(opposite_prompt_entry[3]),
    .previous_prompt_count(previous_prompt_count[3]),
    .previous_prompt_entry(previous_prompt_entry[3]),
    .opposite_pair_count(opposite_pair_count[3]),
    .opposite_pair_found(opposite_pair_found[3]),
    .opposite_pair_entry(opposite_pair_entry[3]),
    .partner_count(partition_partner_count[3]),
    .cfg_done(partition_cfg_done[3]),
    .cfg_error(partition_cfg_error[3]),
    .cfg_rdata(partition_cfg_rdata[3]),
    .running(partition_running[3]),
    .scan_in(scan_in[3*SECTOR_SCAN_CHAINS +: SECTOR_SCAN_CHAINS]),
    .scan_out(scan_out[3*SECTOR_SCAN_CHAINS +: SECTOR_SCAN_CHAINS]),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // The top's own chains are stitched in the flow.
  assign scan_out[SCAN_CHAINS-1:4*SECTOR_SCAN_CHAINS] = '0;

  spine u_spine (
    .clock(cclk),
    .time_reset_n(time_reset_n),
    .core_reset_n(core_reset_n),
    .control_reset_n(control_reset_n),
    .core_time(core_time),
    .partition_time(partition_time),
    .due_data(due_data),
    .due_valid(due_valid),
    .peer_due_data(peer_due_data),
    .peer_due_valid(peer_due_valid),
    .anchor_data(anchor_data),
    .anchor_valid(anchor_valid),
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
    .pair_found(pair_found),
    .pair_count(pair_count),
    .pair_entry(pair_entry),
    .prompt_count(prompt_count),
    .prompt_entry(prompt_entry),
    .partner_valid(partner_valid),
    .partner_time(partner_time),
    .partner_count(partner_count),
    .partition_partner_valid(partition_partner_valid),
    .partition_partner_time(partition_partner_time),
    .partition_partner_count(partition_partner_count),
    .cfg_request(cfg_request),
    .cfg_write(cfg_write),
    .cfg_address(cfg_address),
    .cfg_wdata(cfg_wdata),
    .cfg_done(cfg_done),
    .cfg_error(cfg_error),
    .cfg_rdata(cfg_rdata),
    .partition_cfg_request(partition_cfg_request),
    .partition_cfg_write(partition_cfg_write),
    .partition_cfg_address(partition_cfg_address),
    .partition_cfg_wdata(partition_cfg_wdata),
    .partition_cfg_done(partition_cfg_done),
    .partition_cfg_error(partition_cfg_error),
    .partition_cfg_rdata(partition_cfg_rdata),
    .partition_running(partition_running),
    .running(running)
  );

  // triples
  triple_pipeline u_triple_pipeline (
    .clock(cclk),
    .reset_n(core_reset_n),
    .core_time(core_time),
    .anchor_valid(anchor_valid),
    .anchor_data(anchor_data),
    .pair_found(pair_found),
    .pair_count(pair_count),
    .pair_entry(pair_entry),
    .prompt_count(prompt_count),
    .prompt_entry(prompt_entry),
    .partner_valid(partner_valid),
    .partner_time(partner_time),
    .partner_count(partner_count),
    .lifetime_origin(lifetime_origin),
    .bin_shift(bin_shift),
    .grid_origin(grid_origin),
    .voxel_shift(voxel_shift),
    .triple_data(triple_data),
    .triple_valid(triple_valid),
    .hist_valid(hist_valid),
    .hist_bin(hist_bin),
    .hist_multiple(hist_multiple),
    .count_triple(count_triple),
    .count_shared(count_shared),
    .count_late(count_late),
    .count_queue_drop(count_queue_drop),
    .count_outside(count_outside),
    .count_multiple(count_multiple)
  );

  histogram u_histogram (
    .clock(cclk),
    .reset_n(core_reset_n),
    .test_mode(test_mode),
    .aclk_phase(aclk_phase),
    .hist_enable(hist_enable),
    .hist_valid(hist_valid),
    .hist_bin(hist_bin),
    .hist_multiple(hist_multiple),
    .skip_multiple(hist_skip_multiple),
    .count_drop(count_hist_drop),
    .drain_start(drain_start),
    .drain_clear(drain_clear),
    .drain_busy(drain_busy),
    .drain_data(drain_data),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .preset_start(preset_start),
    .preset_word(hist_address),
    .preset_data(hist_data),
    .preset_busy(preset_busy)
  );

  // counters, in register order
  event_counters #(
    .COUNTERS(COUNTERS)
  ) u_event_counters (
    .clock(cclk),
    .reset_n(core_reset_n),
    .event_pulse({count_multiple, count_outside, count_hist_drop, count_queue_drop, count_late, count_shared, count_triple}),
    .count(count)
  );

  // control
  axi_lite_slave u_axi_lite_slave (
    .clock(aclk),
    .reset_n(control_reset_n),
    .axi_awaddr(axi_awaddr),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_araddr(axi_araddr),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_response(access_response),
    .access_rdata(access_rdata)
  );

  control_registers #(
    .COUNTERS(COUNTERS)
  ) u_control_registers (
    .clock(aclk),
    .reset_n(control_reset_n),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_response(access_response),
    .access_rdata(access_rdata),
    .core_reset_n(core_reset_n),
    .core_soft_reset(core_soft_reset),
    .hist_enable(hist_enable),
    .hist_skip_multiple(hist_skip_multiple),
    .time_offset(time_offset),
    .lifetime_origin(lifetime_origin),
    .bin_shift(bin_shift),
    .grid_origin(grid_origin),
    .voxel_shift(voxel_shift),
    .count(count),
    .sector_running(running),
    .drain_start(drain_start),
    .drain_clear(drain_clear),
    .drain_busy(drain_busy),
    .hist_address(hist_address),
    .hist_data(hist_data),
    .preset_start(preset_start),
    .preset_busy(preset_busy),
    .sector_access(sector_access),
    .sector_select(sector_select),
    .sector_offset(sector_offset),
    .sector_busy(sector_busy),
    .sector_error(sector_error),
    .sector_rdata(sector_rdata)
  );

  register_bus_bridge u_register_bus_bridge (
    .clock(cclk),
    .reset_n(control_reset_n),
    .aclk_phase(aclk_phase),
    .access(sector_access),
    .access_write(access_write),
    .access_sector(sector_select),
    .access_offset(sector_offset),
    .access_wdata(access_wdata),
    .busy(sector_busy),
    .error(sector_error),
    .rdata(sector_rdata),
    .cfg_request(cfg_request),
    .cfg_write(cfg_write),
    .cfg_address(cfg_address),
    .cfg_wdata(cfg_wdata),
    .cfg_done(cfg_done),
    .cfg_error(cfg_error),
    .cfg_rdata(cfg_rdata)
  );

endmodule
