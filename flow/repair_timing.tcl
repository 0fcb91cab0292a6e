# Repairs behind the clock tree: limits, the scan enable's buffer tree,
# setup at the slow corner and hold at both, then legal placement again
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
open_corners
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# Placement's own repair leaves chains of rebuffer cells, up to twenty in a
# row on the reset nets, which later repairs only add to. They are taken
# out by name, since remove_buffers without names strips every buffer,
# the clock trees too.
set chains {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match rebuffer* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    lappend chains [$inst getName]
  }
}
puts "[llength $chains] buffers of placement taken out"
if {[llength $chains] > 0} {
  remove_buffers {*}$chains
}

# A buffer on every port but the clocks and the constant ones, so that no
# port meets logic straight. scan_en and test_mode are held by case
# analysis in this mode, and their nets get buffer trees only when asked.
buffer_ports
repair_limits $limit_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Nothing drives an input port's net until the chip routes to the port,
# but the router counts a port as a driver and leaves these nets out of its
# antenna repair. On a level whose ports the chip joins, each input port's
# net gets a diode next to the port's buffer. The diodes come after the
# repairs, which otherwise hand a diode on to a new buffer's net with the
# other loads (scan_en's port net lost its diode so, and read 195.7 of 200
# on Metal5 by etch step).
if {$input_port_diodes} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster $antenna_cell]
  set diodes 0
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 0} {
      continue
    }
    set diode [odb::dbInst_create $block $diode_master port_diode_$diodes]
    if {[info exists diode_reach]} {
      lappend new_port_diodes $diode
    } else {
      lassign [[[lindex $loads 0] getInst] getLocation] x y
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
    }
    [$diode findITerm A] connect $net
    incr diodes
  }
  puts "$diodes input ports given a diode"
}
detailed_placement

# Where the settings give diode_reach, each port's diode goes beside the
# port or its buffer once the rest is legal.
if {[info exists new_port_diodes]} {
  place_port_diodes $new_port_diodes
}
global_connect
check_placement -verbose

estimate_parasitics -placement
report_corners repair_timing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $report_dir/repair_timing_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -corner fast > $report_dir/repair_timing_hold_paths.rpt
report_utilization $report_dir/repair_timing_utilization.rpt

check_diode_reach repair_timing

save_stage
