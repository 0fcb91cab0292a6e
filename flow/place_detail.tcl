# Detailed placement, and the placed level's figures: utilization, slack and
# congestion from a global route
source [file join [file dirname [info script]] common.tcl]
open_stage

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

detailed_placement
improve_placement
global_connect

check_placement -verbose
check_macros
check_supplies

# timing on wires estimated from the placement
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $report_dir/place_detail_slack.rpt
report_tns -digits 3 >> $report_dir/place_detail_slack.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $report_dir/place_detail_paths.rpt
report_utilization $report_dir/place_detail_utilization.rpt

# Congestion from a global route, which is kept out of the database: the
# clock tree and repairs come before the real one.
with_output_to_variable routing {
  global_route -allow_congestion -verbose -congestion_report_file $report_dir/congestion.rpt
}
set out [open $report_dir/global_route.rpt w]
puts $out $routing
close $out
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $report_dir/global_route_slack.rpt
report_tns -digits 3 >> $report_dir/global_route_slack.rpt
report_checks -path_delay max -format full_clock_expanded > $report_dir/global_route_paths.rpt

# DEF for the picture and for the early sign-off
write_def $build_dir/place_detail.def
save_stage
