# Sector partition, functional mode

# sclk, 100 MHz + 100 ppm
create_clock -name sclk -period 9.999 [get_ports sclk]
set_clock_uncertainty -setup 0.3 [get_clocks sclk]
set_clock_uncertainty -hold 0.05 [get_clocks sclk]

# cclk
create_clock -name cclk -period 10.0 [get_ports cclk]
set_clock_uncertainty -setup 0.3 [get_clocks cclk]
set_clock_uncertainty -hold 0.05 [get_clocks cclk]

# test inputs
# Scan is off in this mode: the resets and clock gates work as in use.
set_case_analysis 0 [get_ports test_mode]
# The scan flops take their functional data.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] sector_common.tcl]

# scan ports, unused in this mode
set_input_delay {*}$on_sclk -max 4.0 [get_ports {scan_in[0]}]
set_input_delay {*}$on_sclk -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$on_sclk -max 4.0 [get_ports {scan_out[0]}]
set_output_delay {*}$on_sclk -min 0.0 [get_ports {scan_out[0]}]
set_input_delay {*}$on_cclk -max 5.0 $scan_inputs_cclk
set_input_delay {*}$on_cclk -min 0.0 $scan_inputs_cclk
set_output_delay {*}$on_cclk -max 5.0 $scan_outputs_cclk
set_output_delay {*}$on_cclk -min 0.0 $scan_outputs_cclk
