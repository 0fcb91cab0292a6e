# The router's own commands and options, called by the stages from the
# clock tree on

# The tree builder spends skew on data paths unless a bound is given.
proc build_clock_trees {cluster_size max_skew} {
  clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $max_skew
}

# Nets of ports under case analysis, such as scan_en, keep all their loads
# unless asked for.
proc repair_limits {margin} {
  repair_design -case_ports -slew_margin $margin -cap_margin $margin
}

# setup, hold and limits on extracted wires, with the touched nets routed
# again
proc repair_routed {setup_margin hold_margin limit_margin rules route_options} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -design_args [list -slew_margin $limit_margin -cap_margin $limit_margin] \
    -extract_args [list -ext_model_file $rules] -route_args $route_options
}

# hold on extracted wires, setup kept to its margin, and the touched nets
# routed again
proc repair_routed_hold {setup_margin hold_margin rules route_options} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -skip_design \
    -extract_args [list -ext_model_file $rules] -route_args $route_options
}

proc mend_route {} {
  finish_route
}

# Opens and dead ends in the routed metal, and apart from them the rings,
# such as a wire that meets a partition's pin twice.
proc wiring_faults {} {
  with_output_to_variable text {
    set count [check_wiring -verbose]
  }
  puts -nonewline $text
  set rings [regexp -all -line {^Loop } $text]
  return [list [expr {$count - $rings}] $rings]
}

# The router times the inputs of a gate that switch together as one edge,
# which speeds early edges. The timing models are for the level above, whose
# timer takes each input alone, so they are written that way.
proc time_inputs_apart {} {
  set_joint_inputs 0
}

# Antenna repair on routed wires, to the kit's limits less a margin in
# percent, by diodes alone or with bridges too. Returns the number of nets
# found above that.
proc repair_routed_antennas {cell margin bridges} {
  set options [list -ratio_margin $margin]
  if {!$bridges} {
    lappend options -diode_only
  }
  with_output_to_variable text {
    repair_antennas $cell {*}$options
  }
  puts -nonewline $text
  if {![regexp {Found (\d+) antenna violations} $text -> count]} {
    error "the antenna repair gave no count of nets"
  }
  return $count
}

# Detailed route that adds no cell: antennas are cured by metal bridges
# alone, and no repeater is put in for timing. A metal-only ECO routes so.
proc route_without_cells {route_options} {
  detailed_route {*}$route_options -bridge_antennas -no_timing
}

# Antenna repair on routed wires by metal bridges alone, to the kit's
# limits less a margin in percent: no diode, repeater or load gate. Returns
# the number of nets found above that.
proc repair_antennas_by_bridges {cell margin} {
  with_output_to_variable text {
    repair_antennas $cell -ratio_margin $margin -jumper_only
  }
  puts -nonewline $text
  if {![regexp {Found (\d+) antenna violations} $text -> count]} {
    error "the antenna repair gave no count of nets"
  }
  return $count
}
