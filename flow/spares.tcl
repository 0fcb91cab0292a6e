# Spare cells for late metal-only fixes, placed after global placement so
# that their flops join the clock tree and the scan chains
source [file join [file dirname [info script]] common.tcl]
open_stage

set block [ord::get_db_block]

# registers of each clock, as the stitch stage sorts them, and a sample of
# every standard cell, which stands for the logic
set flops_of [dict create]
set logic {}
set sample_step [expr {max(1, [llength [$block getInsts]] / 12000)}]
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    continue
  }
  if {[incr index] % $sample_step == 0} {
    lappend logic [$inst getLocation]
  }
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set clocks [lsort -unique [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]]
  if {[llength $clocks] == 1} {
    dict lappend flops_of [lindex $clocks 0] [$inst getLocation]
  }
}

# The groups sit at the centres of k-means clusters of the logic. The first
# centres split the cells, sorted by x, into equal parts, so that the result
# does not depend on a random start.
proc nearest {point centres} {
  lassign $point x y
  set best 0
  set best_distance inf
  set index 0
  foreach centre $centres {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

# A flop goes into every few groups only, beside the register of its clock
# nearest to the group, so that it joins a leaf of the tree among registers.
# With a flop in each of the partition's 30 groups the tree builder
# rebalanced the whole tree (150 clock cells more) and the workload drew
# 0.7 mW more.
proc nearest_point {point points} {
  lassign [nearest $point $points] index distance
  return [list [lindex $points $index] $distance]
}

proc cluster_centres {points count} {
  set points [lsort -integer -index 0 $points]
  set per_part [expr {double([llength $points]) / $count}]
  set centres {}
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {int($part * $per_part)}]
    set last [expr {int(($part + 1) * $per_part) - 1}]
    set sum_x 0
    set sum_y 0
    foreach point [lrange $points $first $last] {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set size [expr {$last - $first + 1}]
    lappend centres [list [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
  }
  for {set round 0} {$round < 30} {incr round} {
    set sums [lrepeat $count {0 0 0}]
    foreach point $points {
      lassign $point x y
      set best [lindex [nearest $point $centres] 0]
      lassign [lindex $sums $best] sum_x sum_y size
      lset sums $best [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [expr {$size + 1}]]
    }
    set moved {}
    foreach centre $centres sum $sums {
      lassign $sum sum_x sum_y size
      if {$size == 0} {
        lappend moved $centre
      } else {
        lappend moved [list [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
      }
    }
    if {$moved eq $centres} {
      break
    }
    set centres $moved
  }
  return $centres
}

# net of a clock's root, a port or a cell's output pin
proc clock_root_net {root} {
  lassign $root kind name
  if {$kind eq "port"} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
  } else {
    set net [[[ord::get_db_block] findITerm $name] getNet]
  }
  if {$net eq "NULL"} {
    error "clock root $root has no net"
  }
  return $net
}

proc compare_points {a b} {
  if {[lindex $a 0] != [lindex $b 0]} {
    return [expr {[lindex $a 0] < [lindex $b 0] ? -1 : 1}]
  }
  return [expr {[lindex $a 1] - [lindex $b 1]}]
}

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "no cell $name"
  }
  return $found
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

proc place_at {inst point} {
  $inst setLocation [lindex $point 0] [lindex $point 1]
  $inst setPlacementStatus PLACED
}

set scan_enable [[$block findBTerm scan_en] getNet]

# Each input of a spare gate is tied low, at most eight to a tie cell for the
# fanout limit. The flop's reset is tied high, its clock taken from the
# clock's root, its scan enable from scan_en and its scan data left to the
# stitch stage.
set inputs_per_tie 8

# Each group's flop takes a clock whose registers lie in its cluster. The
# clusters go to the clocks in the order of their register counts, highest
# first, until each clock has its number of groups.
set total 0
foreach {clock groups} $spare_groups {
  incr total $groups
}
set centres [cluster_centres $logic $total]
set pairs {}
foreach {clock groups} $spare_groups {
  if {![dict exists $flops_of $clock]} {
    error "no registers on $clock for its spare groups"
  }
  set counts [lrepeat $total 0]
  foreach point [dict get $flops_of $clock] {
    set best [lindex [nearest $point $centres] 0]
    lset counts $best [expr {[lindex $counts $best] + 1}]
  }
  foreach count $counts cluster [lsearch -all $counts *] {
    lappend pairs [list $count $cluster $clock]
  }
}
set taken [dict create]
set centres_of [dict create]
set given [dict create]
foreach pair [lsort -integer -decreasing -index 0 [lsort -index 1 -integer $pairs]] {
  lassign $pair count cluster clock
  if {[dict exists $taken $cluster] || ([dict exists $given $clock] && [dict get $given $clock] >= [dict get $spare_groups $clock])} {
    continue
  }
  dict set taken $cluster $clock
  dict incr given $clock
  dict lappend centres_of $clock [lindex $centres $cluster]
}

set spare_count 0
set tie_count 0
set flop_points [dict create]
dict for {clock group_centres} $centres_of {
  set clock_net [clock_root_net [dict get $spare_clock_roots $clock]]
  set group 0
  foreach centre [lsort -command compare_points $group_centres] {
    set prefix [format "spare_%s_%02d" $clock $group]
    set tied {}
    set index 0
    foreach {cell count} $spare_group {
      for {set copy 0} {$copy < $count} {incr copy} {
        if {[string match sg13g2_sdf* $cell] && $group % $spare_flop_every != 0} {
          continue
        }
        set inst [odb::dbInst_create $block [master $cell] [format "%s_%02d" $prefix $index]]
        if {[$inst findITerm CLK] ne "NULL"} {
          set point [lindex [nearest_point $centre [dict get $flops_of $clock]] 0]
          place_at $inst $point
          dict lappend flop_points $clock $point
        } else {
          place_at $inst $centre
        }
        incr index
        incr spare_count
        foreach iterm [$inst getITerms] {
          set pin [[$iterm getMTerm] getName]
          if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] in {SIGNAL CLOCK}} {
            switch -- $pin {
              CLK { $iterm connect $clock_net }
              RESET_B { lappend tied_high $iterm }
              SCE { $iterm connect $scan_enable }
              SCD { }
              default { lappend tied $iterm }
            }
          }
        }
        if {[$inst findITerm CLK] eq "NULL"} {
          lappend kept $inst
        }
      }
    }
    set ties 0
    for {set first 0} {$first < [llength $tied]} {incr first $inputs_per_tie} {
      set tie [odb::dbInst_create $block [master sg13g2_tielo] "${prefix}_tie_low$ties"]
      place_at $tie $centre
      set net [new_net "${prefix}_low$ties"]
      [$tie findITerm L_LO] connect $net
      foreach iterm [lrange $tied $first [expr {$first + $inputs_per_tie - 1}]] {
        $iterm connect $net
      }
      lappend kept $tie
      $net setDoNotTouch 1
      incr ties
      incr tie_count
    }
    if {[info exists tied_high]} {
      set tie [odb::dbInst_create $block [master sg13g2_tiehi] "${prefix}_tie_high"]
      place_at $tie $centre
      set net [new_net "${prefix}_high"]
      [$tie findITerm L_HI] connect $net
      foreach iterm $tied_high {
        $iterm connect $net
      }
      lappend kept $tie
      $net setDoNotTouch 1
      incr tie_count
      unset tied_high
    }

    # Gates and ties are kept from sizing and removal. The flops stay free,
    # since the tree builder stops on a kept flop.
    foreach inst $kept {
      $inst setDoNotTouch 1
    }
    unset kept
    incr group
  }
}
global_connect

# Reach of the groups: every group holds every kind of spare, so the
# farthest standard cell from its nearest group bounds each kind's wire.
set farthest 0
set farthest_cell ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [string match spare_* [$inst getName]]} {
    continue
  }
  set distance [lindex [nearest [$inst getLocation] $centres] 1]
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_cell [$inst getName]
  }
}

# farthest register of each clock from a spare flop of that clock
set flop_reach [dict create]
dict for {clock points} $flop_points {
  set reach 0
  foreach point [dict get $flops_of $clock] {
    set reach [expr {max($reach, [lindex [nearest $point $points] 1])}]
  }
  dict set flop_reach $clock [microns $reach]
}

# The wire to the farthest cell at the slow corner, from the router's
# estimate of signal wires per micron: resistance, capacitance and the
# wire's own delay (0.38 RC for a distributed line).
set length [microns $farthest]
set resistance [expr {[rsz::wire_signal_resistance [sta::cmd_corner]] * 1e-6 * $length}]
set capacitance [expr {[rsz::wire_signal_capacitance [sta::cmd_corner]] * 1e-6 * $length}]
set out [open $report_dir/spares.rpt w]
puts $out "spare cells     $spare_count in [expr {[llength [join [dict values $centres_of]]]}] groups, $tie_count tie cells"
dict for {clock group_centres} $centres_of {
  puts $out [format "groups on %-5s %2d, farthest register of the clock %.1f um from its spare flop" \
    $clock [llength $group_centres] [dict get $flop_reach $clock]]
}
puts $out [format "farthest cell   %.1f um from a group (%s)" $length $farthest_cell]
puts $out [format "its wire        %.0f ohm, %.1f fF, %.1f ps of its own" $resistance [expr {$capacitance * 1e15}] \
  [expr {0.38 * $resistance * $capacitance * 1e12}]]
close $out
puts [read [open $report_dir/spares.rpt]]

save_stage
