# Sector partition, scan shift mode

# every clock at 25 MHz
create_clock -name sclk -period 40.0 [get_ports sclk]
set_clock_uncertainty -setup 1.2 [get_clocks sclk]
set_clock_uncertainty -hold 0.05 [get_clocks sclk]
create_clock -name cclk -period 40.0 [get_ports cclk]
set_clock_uncertainty -setup 1.2 [get_clocks cclk]
set_clock_uncertainty -hold 0.05 [get_clocks cclk]

# test inputs
# test_mode holds every reset off and opens every clock gate while shifting.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its chain input.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] sector_common.tcl]

# scan chains
set_input_delay {*}$on_sclk -max 10.0 [get_ports {scan_in[0]}]
set_input_delay {*}$on_sclk -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$on_sclk -max 10.0 [get_ports {scan_out[0]}]
set_output_delay {*}$on_sclk -min 0.0 [get_ports {scan_out[0]}]
set_input_delay {*}$on_cclk -max 10.0 $scan_inputs_cclk
set_input_delay {*}$on_cclk -min 0.0 $scan_inputs_cclk
set_output_delay {*}$on_cclk -max 10.0 $scan_outputs_cclk
set_output_delay {*}$on_cclk -min 0.0 $scan_outputs_cclk
