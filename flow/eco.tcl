# Metal-only functional ECO on a routed level. The patch's gates and
# registers are spare cells of the level, rewired: no cell is added,
# removed, moved or resized, and only the nets whose pins changed are routed
# again, below the top metals. Gates that the change leaves unread stay in
# place, and are named.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
open_corners
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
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

# Spares by kind. A gate is free while its output is open, a flop while its
# data pin is tied.
proc is_tie_net {net} {
  return [expr {$net ne "NULL" && [regexp {^spare_.*_(low|high)\d*$} [$net getName]]}]
}
set free [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match *_tie_* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[$inst findITerm D] ne "NULL"} {
    set available [is_tie_net [[$inst findITerm D] getNet]]
  } else {
    set available 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set available 0
      }
    }
  }
  if {$available} {
    dict lappend free $master $inst
  }
}
dict for {master insts} $free {
  puts $log "free spares $master [llength $insts]"
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_of {inst} {
  return [lsort -unique [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]]
}

# the nearest free spare of a kind to a point, taken from the free list
proc take_spare {master point {clock ""}} {
  if {![dict exists $::free $master]} {
    error "no free spare $master"
  }
  lassign $point x y
  set best ""
  set best_distance inf
  foreach inst [dict get $::free $master] {
    if {$clock ne "" && [clock_of $inst] ne $clock} {
      continue
    }
    lassign [centre_of $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no free spare $master on clock '$clock'"
  }
  set rest [dict get $::free $master]
  dict set ::free $master [lreplace $rest [lsearch -exact $rest $best] [lsearch -exact $rest $best]]
  return [list $best $best_distance]
}

# Nets by the patch's names. A patch net that the database lacks is new,
# but for a new register's output, which is the spare flop's own.
set alias [dict create]
set touched [dict create]
proc patch_net {name} {
  if {[dict exists $::alias $name]} {
    return [dict get $::alias $name]
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    if {![string match ${::prefix}_* $name]} {
      error "the patch names the net $name, which the database lacks"
    }
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
  }
  dict set ::alias $name $net
  return $net
}

# A net at the library's fanout limit gives a new load to another net of
# its buffer tree, one that carries the same signal through buffers alone
# and has a load to spare, the nearest to the pin.
proc input_loads {net} {
  return [llength [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]]
}

proc with_room {net iterm} {
  if {[input_loads $net] < $::fanout_limit || [string match ${::prefix}_* [$net getName]]} {
    return $net
  }
  lassign [centre_of [$iterm getInst]] x y
  set seen [list $net]
  set frontier [list $net]
  set best ""
  set best_distance inf
  for {set hop 0} {$hop < 6 && [llength $frontier] > 0} {incr hop} {
    set next {}
    foreach current $frontier {
      foreach term [$current getITerms] {
        set inst [$term getInst]
        if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL" || [lsearch -exact $seen $other_net] >= 0} {
            continue
          }
          lappend seen $other_net
          lappend next $other_net
          if {[input_loads $other_net] < $::fanout_limit} {
            lassign [centre_of $inst] buffer_x buffer_y
            set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
            if {$distance < $best_distance} {
              set best $other_net
              set best_distance $distance
            }
          }
        }
      }
    }
    set frontier $next
  }
  if {$best eq ""} {
    error "[$net getName] is at the fanout limit and no net of its buffer tree has room for [[$iterm getInst] getName]"
  }
  puts $::log "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] takes [$best getName], which carries [$net getName] with a load to spare"
  return $best
}

# Moves a pin to a net. The spares and their ties are kept from the
# repairs, so that mark is lifted for the edit and set again.
proc rewire {iterm net} {
  if {[$iterm isInputSignal]} {
    set net [with_room $net $iterm]
  }
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set old_kept [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_kept
    dict set ::touched [$old getName] $old
  }
  $iterm connect $net
  dict set ::touched [$net getName] $net
  $inst setDoNotTouch $kept
}

global_route -start_incremental

# New registers are spare flops on the clock of a register that shares the
# register's clock and reset in the patch (its sibling), nearest to it. The
# flop stays on its clock leaf and scan chain, and takes data and reset.
set used {}
set register_pins {}
foreach line $patch_lines {
  if {[lindex $line 0] ne "register"} {
    continue
  }
  lassign $line kind name master_name sibling_name connections
  set sibling [$block findInst $sibling_name]
  if {$sibling eq "NULL"} {
    error "$name: no register $sibling_name"
  }
  lassign [take_spare sg13g2_sdfrbpq_1 [centre_of $sibling] [clock_of $sibling]] spare distance
  lappend used $spare $name
  foreach connection $connections {
    lassign [split $connection =] pin net_name
    switch -- $pin {
      Q {
        dict set alias $net_name [[$spare findITerm Q] getNet]
        dict set touched [[[$spare findITerm Q] getNet] getName] [[$spare findITerm Q] getNet]
      }
      CLK { }
      default {
        lappend register_pins [$spare findITerm $pin] $net_name
      }
    }
  }
  puts $log [format "register %s on spare %s (%s), %.1f um from %s, on clock %s" $name [$spare getName] \
    [[$spare getMaster] getName] [microns $distance] $sibling_name [clock_of $spare]]
}

# Each gate of the patch takes the free spare of its kind nearest to the
# pins that it joins on nets that the layout already carries, or to the
# spares already taken for its neighbours.
set gate_lines [lmap line $patch_lines {expr {[lindex $line 0] eq "cell" ? $line : [continue]}}]
set placed [dict create]
for {set round 0} {$round < 20 && [dict size $placed] < [llength $gate_lines]} {incr round} {
  foreach line $gate_lines {
    lassign $line kind name master_name connections
    if {[dict exists $placed $name]} {
      continue
    }
    set xs {}
    set ys {}
    foreach connection $connections {
      set net_name [lindex [split $connection =] 1]
      if {[dict exists $alias $net_name]} {
        set net [dict get $alias $net_name]
      } else {
        set net [$block findNet $net_name]
      }
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[string match spare_* [[$iterm getInst] getName]]} {
          continue
        }
        lassign [centre_of [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
      }
    }
    foreach other [dict keys $placed] {
      set other_line [lsearch -inline -index 1 $gate_lines $other]
      foreach connection [lindex $other_line 3] {
        if {[lsearch -exact [lmap c $connections {lindex [split $c =] 1}] [lindex [split $connection =] 1]] >= 0} {
          lassign [centre_of [dict get $placed $other]] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set point [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    lassign [take_spare $master_name $point] spare distance
    dict set placed $name $spare
    lappend used $spare $name
    puts $log [format "gate %s (%s) on spare %s, %.1f um from the mean of its pins" $name $master_name \
      [$spare getName] [microns $distance]]
  }
}
if {[dict size $placed] < [llength $gate_lines]} {
  error "[expr {[llength $gate_lines] - [dict size $placed]}] gates of the patch join nothing that is placed"
}

set released {}

# Changed registers take their new data first, so that the old data nets
# have given up those loads before the spares join them. The gates that
# drove the old data stay, and are listed where nothing reads them any more.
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
  rewire $iterm [patch_net $net_name]
  lappend released $old
  puts $log "[$inst getName]/$pin from [$old getName] to $net_name"
}

# wiring of the taken spares
foreach line $gate_lines {
  lassign $line kind name master_name connections
  set spare [dict get $placed $name]
  foreach connection $connections {
    lassign [split $connection =] pin net_name
    set iterm [$spare findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[$spare getName] has no pin $pin"
    }
    rewire $iterm [patch_net $net_name]
  }
}
foreach {iterm net_name} $register_pins {
  rewire $iterm [patch_net $net_name]
}

# old data nets that nothing reads once the spares are wired; their
# drivers stay in place
foreach net [lsort -unique $released] {
  if {[input_loads $net] == 0} {
    puts $log "[$net getName] is read by nothing now; its driver stays"
  }
}

# The changed nets lose their wires and are routed anew, up to the highest
# signal layer. The router keeps every other wire, moving some aside where
# it must, and cures antennas with bridges of metal alone, so no cell is
# added.
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
lassign [split $signal_layers -] bottom_layer top_layer
route_without_cells [list -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1]

# antennas of the changed nets, held the flow's margin below the kit's ratios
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
# Changed nets over the margin are cured by bridges alone, the route is
# repeated, for up to three rounds.
for {set round 1} {$round <= 3} {incr round} {
  set over {}
  foreach net [dict values $touched] {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    lassign [antenna_share $net] share pin
    if {$share > 1.0 - $antenna_margin / 100.0} {
      lappend over [$net getName]
      puts $log [format "antenna round %d: %s at %.0f%% of the limit at %s" $round [$net getName] \
        [expr {100 * $share}] $pin]
    }
  }
  if {[llength $over] == 0} {
    break
  }
  repair_antennas_by_bridges $antenna_cell $antenna_margin
  route_without_cells [list -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1]
}

set highest 0.0
set highest_net ""
foreach net [dict values $touched] {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  lassign [antenna_share $net] share pin
  if {$share > 1.0 - $antenna_margin / 100.0} {
    error "[$net getName] is at [format %.0f [expr {100 * $share}]]% of the antenna limit at $pin"
  }
  if {$share > $highest} {
    set highest $share
    set highest_net "[$net getName] at $pin"
  }
}
puts $log [format "highest antenna share of a changed net: %.1f%% (%s)" [expr {100 * $highest}] $highest_net]

# The spare flops were on their chains already, so the chains are those of
# the start.
file copy -force $::env(ECO_SCAN_REPORT) $report_dir/scan_chains.rpt

# figures of the patch
puts $log "spares used    [expr {[llength $used] / 2}]"
foreach {spare name} $used {
  lassign [centre_of $spare] x y
  puts $log [format "  %-22s %-18s for %-40s at (%.1f, %.1f)" [$spare getName] [[$spare getMaster] getName] \
    $name [microns $x] [microns $y]]
}
puts $log "nets touched   [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  puts $log "  net $name"
}
close $log
save_stage
