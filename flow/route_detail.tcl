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

# Flat timing counts the cclk ports' budgets from the mean clock arrival
# over every register of the block, the partitions' included, which this
# session cannot see. On the row top that mean came 0.084 ns earlier at the
# fast corner than the one here (r22), and drain_ready read +0.010 ns of
# hold flat. Where the settings give port_hold_allowance, the listed cclk
# inputs are repaired with their minimum delay lowered by it.
if {[info exists port_hold_allowance]} {
  lassign $port_hold_allowance allowance ports
  set_input_delay -min [expr {-$allowance}] {*}[at_mean_arrival cclk] -add_delay [get_ports $ports]
}

# Where the settings give diode_reach, the ports' diodes are held in place
# through the repair. Legalizing its hold buffers once moved
# axi_araddr[9]'s diode 151 um from its port, to 28.7 um from its buffer's
# input (r23).
set held_diodes [expr {[info exists diode_reach] ? [port_diodes] : {}}]
foreach diode $held_diodes {
  $diode setPlacementStatus FIRM
}
repair_routed_hold $routed_setup_margin $routed_hold_margin $fast_rules $route_options
foreach diode $held_diodes {
  $diode setPlacementStatus PLACED
}

# Diodes that the repairs above left away from their gates are taken out
# where the settings ask for it, and their nets routed again.
if {[info exists diode_reach]} {
  global_route -start_incremental
  set dropped [drop_stray_diodes]
  global_route -end_incremental
  if {$dropped > 0} {
    detailed_route -output_drc $report_dir/route_detail_drc.rpt {*}$route_options -verbose 1
  }
}

# Where the settings give diode_reach, the top's gates on nets into
# partitions (below) get their diodes first, so that the antenna rounds
# that follow judge the nets routed again with them: a diode's net routed
# after the rounds left another gate of it at 193.4 by etch step on Metal2,
# with the diode joined only from Metal3. Nets into one partition or SRAM
# count as well, since on the row top a band register's scan input on a net
# into sector 1 read 194.2 on Metal3. Up to three rounds, each for the
# gates over the margin with no diode of their net within reach; highest
# ratios first, and no net over the fanout limit (place_diodes_beside).
if {[info exists diode_reach]} {
  set limit_ratio [expr {200.0 * (1.0 - $antenna_margin / 100.0)}]
  for {set round 1} {$round <= 3} {incr round} {
    set guarded [partition_net_gates 1 $limit_ratio $report_dir/route_detail_partition_net.rpt]
    set pairs {}
    foreach {net reader ratio} [join [lsort -real -decreasing -index 2 [lmap {net reader ratio} $guarded {list $net $reader $ratio}]]] {
      foreach iterm [$reader getITerms] {
        if {[$iterm getNet] eq $net && [$iterm isInputSignal] && ![has_diode_within_reach $iterm]} {
          lappend pairs $net $iterm
          break
        }
      }
    }
    if {[llength $pairs] == 0} {
      break
    }
    global_route -start_incremental
    set diodes [place_diodes_beside $pairs]
    global_route -end_incremental
    detailed_route -output_drc $report_dir/route_detail_drc.rpt {*}$route_options -verbose 1
    puts "nets into macros, round $round: [llength $diodes] gates got a diode"
    if {[llength $diodes] == 0} {
      break
    }
  }
}

# The router avoids antennas only up to the kit's limit. Nets above the
# limit less antenna_margin get diodes on their routed wires and are routed
# again, for up to three rounds. Bridges lift wire onto Metal5, where
# sign-off's antenna check, which gives the driver no credit, read 449.73
# of 200 on a top net, so they come last, once, for the nets that no diode
# mended. Where the settings give diode_reach, the diodes are our own, one
# beside each gate input over the margin, since the router's repair placed
# some of its diodes up to 259 um from any gate of their nets; a round that
# places none ends the rounds.
for {set round 1} {$round <= 3} {incr round} {
  if {[info exists diode_reach]} {
    set pairs [antenna_pins_over $antenna_margin]
    set found [expr {[llength $pairs] / 2}]
    puts "antenna round $round: $found gate inputs over the margin"
    if {$found == 0} {
      break
    }
    global_route -start_incremental
    set placed [place_diodes_beside $pairs]
    global_route -end_incremental
    if {[llength $placed] == 0} {
      break
    }
  } else {
    set found [repair_routed_antennas $antenna_cell $antenna_margin 0]
    puts "antenna round $round: $found nets over the margin"
    if {$found == 0} {
      break
    }
    global_connect
  }
  detailed_route -output_drc $report_dir/route_detail_drc.rpt {*}$route_options -verbose 1
}
if {$found > 0} {
  if {[info exists diode_reach]} {
    set found [repair_antennas_by_bridges $antenna_cell $antenna_margin]
  } else {
    set found [repair_routed_antennas $antenna_cell $antenna_margin 1]
  }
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

# A net into two or more partitions runs through their pins, and the
# router joins its wire through a pin's shape, which sign-off's antenna
# check does not. A gate of the top on such a net can then lose its
# driver's diffusion there: one such buffer input read 203.9 of 200 on
# Metal5 at sign-off while the router counted it protected. Each gate of the
# top on these nets whose ratio on a metal, as the router sums it, lies over
# the margin gets a diode beside it. Where the settings give diode_reach,
# this comes before the antenna rounds (above).
set limit_ratio [expr {200.0 * (1.0 - $antenna_margin / 100.0)}]
if {![info exists diode_reach]} {
  set guarded [partition_net_gates 2 $limit_ratio $report_dir/route_detail_partition_net.rpt]
}
if {![info exists diode_reach] && [llength $guarded] > 0} {
  global_route -start_incremental
  set diodes {}
  set full {}
  foreach {net reader ratio} $guarded {
    # Several gates of one net each get a diode, and each diode is a load,
    # so the diodes stop at the fanout limit.
    set loads [llength [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]]
    if {$loads >= $fanout_limit} {
      lappend full [$reader getName]
      continue
    }
    set diode [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $antenna_cell] \
      partition_net_diode_[llength $diodes]]
    lappend diodes $diode
    [$diode findITerm A] connect $net
    set box [$reader getBBox]
    lassign [nearest_row_point [$box xMax] [$box yMin]] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $diodes $inst] < 0} {
      lappend held $inst
    }
  }
  foreach inst $held {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $report_dir/route_detail_drc.rpt {*}$route_options -verbose 1
  puts "[llength $diodes] gates of the top on nets into two or more partitions got a diode,\
    [llength $full] on nets at the fanout limit did not: $full"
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
set stray [catch {check_diode_reach route_detail} message]
if {$violations + $antennas + $wiring > 0 || $stray} {
  file copy -force $::env(RESULT) $build_dir/route_detail_faults.odb
  if {$stray} {
    error $message
  }
  error "the route left $violations router violations, $antennas antenna violations and $wiring wiring faults"
}
