# Coincidence processor top, functional mode

# sector clocks, 100 MHz + 100 ppm, each reaching only its own partition
foreach sector {0 1 2 3} {
  create_clock -name sclk$sector -period 9.999 [get_ports sclk$sector]
  set_clock_uncertainty -setup 0.3 [get_clocks sclk$sector]
  set_clock_uncertainty -hold 0.05 [get_clocks sclk$sector]
}

# cclk
create_clock -name cclk -period 10.0 [get_ports cclk]
set_clock_uncertainty -setup 0.3 [get_clocks cclk]
set_clock_uncertainty -hold 0.05 [get_clocks cclk]

# aclk
# The aclk gate on cclk opens every other cycle, so aclk rises at cclk edges
# 1, 5, 9 and so on and is high for one cclk half period.
create_generated_clock -name aclk -source [get_ports cclk] -edges {1 2 5} [get_pins u_clock_reset_control.u_aclk_gate.u_cell/GCLK]
set_clock_uncertainty -setup 0.6 [get_clocks aclk]
set_clock_uncertainty -hold 0.05 [get_clocks aclk]

# test inputs
# Scan is off in this mode: the resets and clock gates work as in use.
set_case_analysis 0 [get_ports test_mode]
# The scan flops take their functional data.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] coincidence_processor_common.tcl]

# scan ports, unused in this mode
foreach sector {0 1 2 3} {
  set chain [expr {5 * $sector}]
  set on_sclk [at_mean_arrival sclk$sector]
  set_input_delay {*}$on_sclk -max 4.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$on_sclk -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$on_sclk -max 4.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$on_sclk -min 0.0 [get_ports "scan_out\[$chain\]"]
}
# The chains of the northern partition run about 2.5 mm to the south edge,
# so the cclk chains get the 4 ns of the sclk ones and of the partition
# rather than the 4.5 ns of the functional ports.
set_input_delay {*}$on_cclk -max 4.0 $scan_inputs_cclk
set_input_delay {*}$on_cclk -min 0.0 $scan_inputs_cclk
set_output_delay {*}$on_cclk -max 4.0 $scan_outputs_cclk
set_output_delay {*}$on_cclk -min 0.0 $scan_outputs_cclk
set_input_delay {*}$on_aclk -max 10.0 [get_ports {scan_in[20]}]
set_input_delay {*}$on_aclk -min 0.0 [get_ports {scan_in[20]}]
set_output_delay {*}$on_aclk -max 10.0 [get_ports {scan_out[20]}]
set_output_delay {*}$on_aclk -min 0.0 [get_ports {scan_out[20]}]
