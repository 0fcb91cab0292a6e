# Functional ECO on a routed level. The patch's cells and registers go into
# free sites beside the pins that they join, the changed registers take
# their new data, and the nets that changed are routed again. Every cell of
# the start database stays where it is, but for dead gates that the change
# leaves, which are removed and named.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
open_corners
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(ECO_PREFIX)
set log [open $report_dir/eco.rpt w]

# the patch: register, cell and connect lines
set patch_lines {}
set in [open $::env(ECO_PATCH)]
foreach line [split [read $in] \n] {
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  lappend patch_lines [split $line \t]
}
close $in

proc patch_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    if {![string match ${::prefix}_* $name] && ![dict exists $::new_registers $name]} {
      error "the patch names the net $name, which the database lacks"
    }
    set net [odb::dbNet_create [ord::get_db_block] $name]
    lappend ::new_nets $net
  }
  return $net
}

proc master_of {name} {
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name in the libraries"
  }
  return $master
}

proc connect_pins {inst connections} {
  foreach connection $connections {
    lassign [split $connection =] pin net_name
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[$inst getName] has no pin $pin"
    }
    $iterm connect [patch_net $net_name]
  }
}

# Fill makes room for the new cells and is put back by the finish stage.
remove_fillers
global_route -start_incremental

# New registers are scan flops and join the chain of a register beside
# them: the chain runs through the new flop into that register.
set scan_equivalents {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set new_registers {}
foreach line $patch_lines {
  if {[lindex $line 0] eq "register"} {
    dict set new_registers [lindex $line 1] 1
    foreach connection [lindex $line 4] {
      lassign [split $connection =] pin net_name
      if {$pin eq "Q"} {
        dict set new_registers $net_name 1
      }
    }
  }
}
set new_insts {}
set new_nets {}
foreach line $patch_lines {
  if {[lindex $line 0] ne "register"} {
    continue
  }
  lassign $line kind name master_name neighbour connections
  if {![dict exists $scan_equivalents $master_name]} {
    error "$name: no scan flop for $master_name"
  }
  set inst [odb::dbInst_create $block [master_of [dict get $scan_equivalents $master_name]] $name]
  lappend new_insts $inst
  connect_pins $inst $connections
  set next [$block findInst $neighbour]
  if {$next eq "NULL" || [[$next findITerm SCD] getNet] eq "NULL"} {
    error "$name: $neighbour is no scan flop on a chain"
  }
  set chain_net [[$next findITerm SCD] getNet]
  [$inst findITerm SCD] connect $chain_net
  [$inst findITerm SCE] connect [[$next findITerm SCE] getNet]
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect [[$inst findITerm Q] getNet]
  puts $log "register $name ([[$inst getMaster] getName]) on the chain ahead of $neighbour, after the driver of [$chain_net getName]"
}

# cells of the cones
foreach line $patch_lines {
  if {[lindex $line 0] ne "cell"} {
    continue
  }
  lassign $line kind name master_name connections
  set inst [odb::dbInst_create $block [master_of $master_name] $name]
  lappend new_insts $inst
  connect_pins $inst $connections
}

# changed registers take their new data
set released {}
foreach line $patch_lines {
  if {[lindex $line 0] ne "connect"} {
    continue
  }
  lassign $line kind name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "the patch changes $name, which the database lacks"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net $net_name]
  lappend released $old
  puts $log "register $name: $pin from [$old getName] to $net_name"
}

# Dead gates: a net that nothing reads any more loses its driver, and so
# on up the cone. Antenna diodes on such a net go with it.
set removed {}
while {[llength $released] > 0} {
  set net [lindex $released 0]
  set released [lrange $released 1 end]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set drivers {}
  set readers 0
  set diodes {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } elseif {[$master getName] eq $antenna_cell} {
      lappend diodes [$iterm getInst]
    } else {
      incr readers
    }
  }
  if {$readers > 0 || [llength $drivers] != 1} {
    continue
  }
  set driver [lindex $drivers 0]
  set master [$driver getMaster]
  if {[$master isBlock] || [$driver findITerm CLK] ne "NULL" || [$driver findITerm GATE] ne "NULL"} {
    continue
  }
  foreach iterm [$driver getITerms] {
    set input_net [$iterm getNet]
    if {$input_net ne "NULL" && [$iterm isInputSignal]} {
      lappend released $input_net
    }
  }
  foreach inst [concat $diodes [list $driver]] {
    puts $log "removed [$inst getName] ([[$inst getMaster] getName]), dead behind [$net getName]"
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

# A new cell starts at the mean of the pins that it joins on the start
# database's nets. Cells that join only new nets follow their neighbours.
proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed_at {}
for {set round 0} {$round < 10} {incr round} {
  foreach inst $new_insts {
    if {[dict exists $placed_at $inst]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[lsearch -exact $new_insts $other_inst] < 0} {
          lassign [pin_centre $other] x y
        } elseif {[dict exists $placed_at $other_inst]} {
          lassign [dict get $placed_at $other_inst] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      dict set placed_at $inst [list $x $y]
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $placed_at $inst]} {
    error "[$inst getName] joins nothing that is placed"
  }
  lassign [nearest_row_point {*}[dict get $placed_at $inst]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Only the new cells move to legal sites: the others are locked around the
# legalization and placed again after it.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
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
check_placement -verbose
foreach inst $new_insts {
  set box [$inst getBBox]
  lassign [dict get $placed_at $inst] x y
  puts $log [format "placed %-60s %-18s at (%.2f, %.2f), %.2f um from its start" [$inst getName] \
    [[$inst getMaster] getName] [microns [$box xMin]] [microns [$box yMin]] \
    [microns [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]]]
}

# Nets that changed lose their wires and are routed anew; the router keeps
# the other wires, moving some aside where it must.
set touched {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }
}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1

# Antennas of the changed nets, held a margin below the kit's ratios as in
# the global route's repair. A net over that margin gets a diode beside the
# pin that reads the highest share of its limit, and the route is repeated.
proc antenna_share {net} {
  set file $::report_dir/eco_antenna_net.rpt
  check_antennas -verbose -net [$net getName] -report_file $file
  set in [open $file]
  set text [read $in]
  close $in
  set worst 0.0
  set worst_pin ""
  set pin ""
  set value ""
  foreach line [split $text \n] {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[regexp {area ratio:\s+([-\d.]+)} $line -> value]} {
      continue
    }
    if {[regexp {Required ratio:\s+([-\d.]+)} $line -> required] && $value ne ""} {
      if {$required > 0 && $value / $required > $worst} {
        set worst [expr {$value / $required}]
        set worst_pin $pin
      }
      set value ""
    }
  }
  return [list $worst $worst_pin]
}

set diodes {}
for {set round 1} {$round <= 3} {incr round} {
  set over {}
  foreach net $touched {
    lassign [antenna_share $net] share pin
    if {$share > 1.0 - $antenna_margin / 100.0} {
      lappend over $net $pin $share
    }
  }
  if {[llength $over] == 0} {
    break
  }
  global_route -start_incremental
  foreach {net pin share} $over {
    set reader [$block findInst [file dirname $pin]]
    set diode [odb::dbInst_create $block [master_of $antenna_cell] ${prefix}_antenna_[llength $diodes]]
    lappend diodes $diode
    lappend new_insts $diode
    [$diode findITerm A] connect $net
    set box [$reader getBBox]
    lassign [nearest_row_point [$box xMax] [$box yMin]] x y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts $log [format "diode [$diode getName] on [$net getName] beside $pin, at %.0f%% of the antenna limit" \
      [expr {100 * $share}]]
  }
  set round_held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $diodes $inst] < 0} {
      lappend round_held $inst
    }
  }
  foreach inst $round_held {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $round_held {
    $inst setPlacementStatus PLACED
  }
  global_connect
  global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
  detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
}
set highest 0.0
foreach net $touched {
  lassign [antenna_share $net] share pin
  if {$share > 1.0 - $antenna_margin / 100.0} {
    error "[$net getName] is still at [format %.0f [expr {100 * $share}]]% of the antenna limit at $pin"
  }
  if {$share > $highest} {
    set highest $share
    set highest_net "[$net getName] at $pin"
  }
}
puts $log [format "highest antenna share of a changed net: %.1f%% (%s)" [expr {100 * $highest}] $highest_net]

# Chain lengths for the scan shift check: each new register's chain is
# followed from its output to its scan_out port, through buffers and
# lockup latches, and counts one flop more than in the start's report.
proc next_on_chain {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set following {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          return [list flop $inst]
        }
        set outputs [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}]
        set inputs [lmap term [$inst getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
        set master [[$inst getMaster] getName]
        if {[llength $outputs] == 1 && ([llength $inputs] == 1 || [string match sg13g2_dllrq* $master])} {
          lappend following [[lindex $outputs 0] getNet]
        }
      }
    }
    set nets $following
  }
  return {}
}
set chain_lengths {}
set in [open $::env(ECO_SCAN_REPORT)]
set scan_report [split [string trim [read $in]] \n]
close $in
foreach line [lrange $scan_report 1 end] {
  dict set chain_lengths [lindex $line 0] [lindex $line 2]
}
foreach line $patch_lines {
  if {[lindex $line 0] ne "register"} {
    continue
  }
  set net [[[$block findInst [lindex $line 1]] findITerm Q] getNet]
  set port ""
  for {set hop 0} {$hop < 5000} {incr hop} {
    lassign [next_on_chain $net] kind object
    if {$kind eq "port"} {
      set port $object
      break
    }
    if {$kind ne "flop"} {
      error "the chain of [lindex $line 1] ends at [$net getName] before a scan output"
    }
    set net [[$object findITerm Q] getNet]
  }
  if {![regexp {^scan_out\[(\d+)\]$} $port -> chain] || ![dict exists $chain_lengths $chain]} {
    error "the chain of [lindex $line 1] ends at $port, which the start's report does not list"
  }
  dict incr chain_lengths $chain
  puts $log "register [lindex $line 1] on chain $chain, now [dict get $chain_lengths $chain] flops"
}
set out [open $report_dir/scan_chains.rpt w]
puts $out [lindex $scan_report 0]
foreach line [lrange $scan_report 1 end] {
  regexp {^(\S+\s+\S+)(\s+)(\d+)(.*)$} $line -> head space count tail
  set count [dict get $chain_lengths [lindex $line 0]]
  puts $out "$head[format %*d [expr {[string length $space] + [string length $count]}] $count]$tail"
}
close $out

# figures of the patch
puts $log "cells added    [llength $new_insts], [llength $diodes] of them diodes"
puts $log "cells removed  [llength $removed]"
puts $log "nets touched   [llength $touched]"
foreach net $touched {
  puts $log "  net [$net getName]"
}
close $log
set ::eco_nets $touched
save_stage
