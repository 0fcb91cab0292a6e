# Sector partition: ports, derates and crossings of both modes

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set on_sclk [at_mean_arrival sclk]
set on_cclk [at_mean_arrival cclk]

# Link, west edge. These count from sclk at the pin, not at the registers:
# the top passes the link straight through, so the partition itself makes
# up its sclk insertion on the hold side, in rows beside its link pins.
set link_inputs [get_ports {link_data* link_valid link_up}]
set_input_delay -clock sclk -max 4.0 $link_inputs
set_input_delay -clock sclk -min 0.0 $link_inputs

# Ports towards the top, east edge. The top registers every one of them as
# well, so 5 ns on each side of the boundary leaves the top's spine half the
# cclk period between its register and ours.
set core_inputs [get_ports {core_time* sector_id* next_due_* opposite_due_* previous_due_* partner_time* partner_valid cfg_request cfg_write cfg_address* cfg_wdata*}]
set core_outputs [get_ports {due_data* due_valid *_prompt_count* *_prompt_entry* opposite_pair_* partner_count* cfg_done cfg_error cfg_rdata* running}]
set_input_delay {*}$on_cclk -max 5.0 $core_inputs
set_input_delay {*}$on_cclk -min 0.0 $core_inputs
set_output_delay {*}$on_cclk -max 5.0 $core_outputs
set_output_delay {*}$on_cclk -min 0.0 $core_outputs

# The block reset is released on a cclk edge and is timed for recovery and
# removal at the first flop of each reset synchronizer. Its 6 ns are the
# top's 4.5 ns and the route down the spine, which no register breaks.
set_input_delay {*}$on_cclk -max 6.0 [get_ports rst_n]
set_input_delay {*}$on_cclk -min 0.0 [get_ports rst_n]

# scan ports by the clock of their chain, chain 0 on sclk and the rest on cclk
set scan_inputs_cclk [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set scan_outputs_cclk [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# sclk and cclk
# sclk comes from the link receiver and is asynchronous to cclk. Paths from
# sclk to cclk are Gray pointers, synchronized levels and data held under a
# handshake, bounded to 8 ns so that each settles within one period.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks sclk] -to [get_clocks cclk]
# The same bound from cclk to sclk, which also holds the energy windows and
# the resets at the sclk side's reset synchronizer.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks cclk] -to [get_clocks sclk]
# No hold relation exists between the two asynchronous clocks.
set_false_path -hold -from [get_clocks sclk] -to [get_clocks cclk]
# No hold relation exists between the two asynchronous clocks.
set_false_path -hold -from [get_clocks cclk] -to [get_clocks sclk]
