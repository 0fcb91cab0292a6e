# Global route, timing repair on its wires and antenna repair
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
open_corners
set_dont_use $dont_use_cells

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# An overflow that the tracks cannot carry stops the stage here.
global_route -congestion_report_file $report_dir/route_global_congestion.rpt -verbose

# Setup reads worse on global routes than on the placement. What the
# repair changes is routed again in the same session.
estimate_parasitics -global_routing
report_corners route_global_before_repair
global_route -start_incremental
repair_design -slew_margin $limit_margin -cap_margin $limit_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
if {[info exists diode_reach]} {
  place_port_diodes [port_diodes]
}
global_route -end_incremental -congestion_report_file $report_dir/route_global_congestion.rpt

# antennas: diodes on global routes, bridges later in detailed routing
repair_antennas $antenna_cell -ratio_margin $antenna_margin
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $report_dir/route_global_antennas.rpt]
puts "$antennas nets break the antenna rules after the repair"

estimate_parasitics -global_routing
report_corners route_global
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $report_dir/route_global_paths.rpt
report_utilization $report_dir/route_global_utilization.rpt

check_diode_reach route_global

save_stage
