# Detailed route on the global route's guides, with timing
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
open_corners
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

lassign [split $signal_layers -] bottom_layer top_layer
set route_options [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
detailed_route -output_drc $report_dir/route_detail_drc.rpt {*}$route_options -verbose 1

# Extracted wires move hold at the SRAMs' inputs by several tens of ps
# against the global route's estimate, so setup, hold and the limits are
# repaired once more on them, and the touched nets routed again. The
# extraction is that of the slow corner, with its spread on capacitance as
# sign-off reads it, because setup is closed there.
set rules [scaled_extraction_rules $::env(EXTRACTION_RULES) [dict get $capacitance_scale slow] \
  $build_dir/extraction_slow.rules]
repair_routed $routed_setup_margin $routed_hold_margin $limit_margin $rules $route_options

# Hold is closed at the fast corner, whose wires sign-off reads with 0.88 of
# the nominal capacitance. On the slow corner's 1.12 the repair above read a
# histogram SRAM's data input 36 ps better than the fast corner does, so hold
# is repaired once more on the fast corner's extraction.
set fast_rules [scaled_extraction_rules $::env(EXTRACTION_RULES) [dict get $capacitance_scale fast] \
  $build_dir/extraction_fast.rules]
repair_routed_hold $routed_setup_margin $routed_hold_margin $fast_rules $route_options

# The router avoids antennas only up to the kit's limit. Nets above the
# limit less antenna_margin get diodes on their routed wires and are routed
# again, for up to three rounds. Bridges lift wire onto Metal5, where
# sign-off's antenna check, which gives the driver no credit, read 449.73
# of 200 on a top net, so they come last, once, for the nets that no diode
# mended.
for {set round 1} {$round <= 3} {incr round} {
  set found [repair_routed_antennas $antenna_cell $antenna_margin 0]
  puts "antenna round $round: $found nets over the margin"
  if {$found == 0} {
    break
  }
  global_connect
  detailed_route -output_drc $report_dir/route_detail_drc.rpt {*}$route_options -verbose 1
}
if {$found > 0} {
  set found [repair_routed_antennas $antenna_cell $antenna_margin 1]
  puts "antenna bridges: $found nets over the margin"
  global_connect
  detailed_route -output_drc $report_dir/route_detail_drc.rpt {*}$route_options -verbose 1
}

# A diode is a load, so on a net already at the library's fanout limit,
# such as a full clock leaf, it breaks the limit. Those diodes come out again
# and their nets are mended by metal bridges alone.
set crowded {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $antenna_cell} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads [llength [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]]
  if {$loads > $fanout_limit} {
    puts "[$inst getName] on [$net getName] would be load $loads, over the limit of $fanout_limit: removed"
    odb::dbInst_destroy $inst
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    lappend crowded $net
  }
}
if {[llength $crowded] > 0} {
  route_without_cells [list -output_drc $report_dir/route_detail_drc.rpt {*}$route_options -verbose 1]
}

# markers and faults of wiring that the route left
set violations [router_violations $report_dir/route_detail_drc.rpt]
lassign [wiring_faults] wiring rings
if {$violations + $wiring + $rings > 0} {
  mend_route
  set violations [router_violations $report_dir/route_detail_drc.rpt]
  lassign [wiring_faults] wiring rings
}
set antennas [check_antennas -report_file $report_dir/route_detail_antennas.rpt]

set out [open $report_dir/route_detail.rpt w]
puts $out "router violations  $violations"
puts $out "antenna violations $antennas"
puts $out "wiring faults      $wiring"
puts $out "rings of wire      $rings"
close $out

# The database is kept with faults too, for the report and a later repair,
# and the stage then stops.
save_stage
if {$violations + $antennas + $wiring > 0} {
  file copy -force $::env(RESULT) $build_dir/route_detail_faults.odb
  error "the route left $violations router violations, $antennas antenna violations and $wiring wiring faults"
}
