# Coincidence processor top: ports, derates and crossings of both modes

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set on_cclk [at_mean_arrival cclk]
set on_aclk [at_mean_arrival aclk]

# links, west edge, each on its own sector clock
foreach sector {0 1 2 3} {
  set link_inputs [get_ports "link${sector}_data* link${sector}_valid link${sector}_up"]
  set on_sclk [at_mean_arrival sclk$sector]
  set_input_delay {*}$on_sclk -max 4.0 $link_inputs
  set_input_delay {*}$on_sclk -min 0.0 $link_inputs
}

# triples and histogram drain, east edge
set_output_delay {*}$on_cclk -max 4.5 [get_ports {triple_* drain_data* drain_valid}]
set_output_delay {*}$on_cclk -min 0.0 [get_ports {triple_* drain_data* drain_valid}]
set_input_delay {*}$on_cclk -max 4.5 [get_ports drain_ready]
set_input_delay {*}$on_cclk -min 0.0 [get_ports drain_ready]

# aclk phase, north edge
set_output_delay {*}$on_cclk -max 4.5 [get_ports aclk_phase]
set_output_delay {*}$on_cclk -min 0.0 [get_ports aclk_phase]

# The block reset is released on a cclk edge and is timed for recovery and
# removal at the first flop of each reset synchronizer.
set_input_delay {*}$on_cclk -max 4.5 [get_ports rst_n]
set_input_delay {*}$on_cclk -min 0.0 [get_ports rst_n]

# AXI4-Lite, north edge
set axi_inputs [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid}]
set_input_delay {*}$on_aclk -max 10.0 $axi_inputs
set_input_delay {*}$on_aclk -min 0.0 $axi_inputs
set_output_delay {*}$on_aclk -max 10.0 $axi_outputs
set_output_delay {*}$on_aclk -min 0.0 $axi_outputs

# Scan ports by the clock of their chain. Sector k's chains are on bits 5k
# to 5k+4, the first of them on sclk<k>, and the top's own on bits 20 to 31,
# the first of them on aclk.
set scan_inputs_cclk [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[21] scan_in[22] scan_in[23] scan_in[24] scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29] scan_in[30] scan_in[31]}]
set scan_outputs_cclk [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[21] scan_out[22] scan_out[23] scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28] scan_out[29] scan_out[30] scan_out[31]}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# sector clocks and cclk
# Each partition's timing view checks link_up against cclk, at the
# synchronizer of the reset sequence. The clocks are asynchronous, so this
# path gets the crossing bound of the partition itself.
foreach sector {0 1 2 3} {
  set_max_delay 8.0 -ignore_clock_latency -from [get_clocks sclk$sector] -to [get_clocks cclk]
  # No hold relation exists between the two asynchronous clocks.
  set_false_path -hold -from [get_clocks sclk$sector] -to [get_clocks cclk]
}
