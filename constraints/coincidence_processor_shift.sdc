# Coincidence processor top, scan shift mode

# every clock at 25 MHz
foreach sector {0 1 2 3} {
  create_clock -name sclk$sector -period 40.0 [get_ports sclk$sector]
  set_clock_uncertainty -setup 1.2 [get_clocks sclk$sector]
  set_clock_uncertainty -hold 0.05 [get_clocks sclk$sector]
}
create_clock -name cclk -period 40.0 [get_ports cclk]
set_clock_uncertainty -setup 1.2 [get_clocks cclk]
set_clock_uncertainty -hold 0.05 [get_clocks cclk]

# aclk
# test_mode holds the aclk gate open, so aclk follows cclk edge for edge.
create_generated_clock -name aclk -source [get_ports cclk] -divide_by 1 [get_pins u_clock_reset_control.u_aclk_gate.u_cell/GCLK]
set_clock_uncertainty -setup 1.2 [get_clocks aclk]
set_clock_uncertainty -hold 0.05 [get_clocks aclk]

# test inputs
# test_mode holds every reset off and opens every clock gate while shifting.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its chain input.
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] coincidence_processor_common.tcl]

# scan chains
foreach sector {0 1 2 3} {
  set chain [expr {5 * $sector}]
  set on_sclk [at_mean_arrival sclk$sector]
  set_input_delay {*}$on_sclk -max 10.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$on_sclk -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$on_sclk -max 10.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$on_sclk -min 0.0 [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$on_cclk -max 10.0 $scan_inputs_cclk
set_input_delay {*}$on_cclk -min 0.0 $scan_inputs_cclk
set_output_delay {*}$on_cclk -max 10.0 $scan_outputs_cclk
set_output_delay {*}$on_cclk -min 0.0 $scan_outputs_cclk
set_input_delay {*}$on_aclk -max 10.0 [get_ports {scan_in[20]}]
set_input_delay {*}$on_aclk -min 0.0 [get_ports {scan_in[20]}]
set_output_delay {*}$on_aclk -max 10.0 [get_ports {scan_out[20]}]
set_output_delay {*}$on_aclk -min 0.0 [get_ports {scan_out[20]}]
