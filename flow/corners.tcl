# Sessions with the slow and the fast corner, for the stages from the clock
# tree on: setup is repaired at the slow corner and hold at both. Also the
# checks of a routed level.
source $::env(ROUTE_HOOKS)

proc open_corners {{sdc ""}} {
  define_corners slow fast
  read_liberty -corner slow $::env(STDCELL_LIB)
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner slow $lib
  }
  read_liberty -corner fast $::env(FAST_STDCELL_LIB)
  foreach lib $::env(FAST_MACRO_LIBS) {
    read_liberty -corner fast $lib
  }
  read_db $::env(PREVIOUS)
  read_constraints $sdc
}

# Slack at each corner, and each clock's tree by the arrivals at its
# registers, midway between early and late as the port budgets count them.
# Clock gates, dividers and macros are left out of the spread.
proc report_corners {stage} {
  set out [open $::report_dir/${stage}_timing.rpt w]
  puts $out [format "%-8s %10s %10s %10s %10s" corner "setup ns" "tns ns" "hold ns" "tns ns"]
  foreach corner {slow fast} {
    puts $out [format "%-8s %10.3f %10.3f %10.3f %10.3f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  puts $out ""
  puts $out [format "%-8s %-8s %10s %10s %10s %10s" clock corner registers "least ns" "most ns" "spread ns"]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      set times [dict values $pins]
      set least [tcl::mathfunc::min {*}$times]
      set most [tcl::mathfunc::max {*}$times]
      puts $out [format "%-8s %-8s %10d %10.3f %10.3f %10.3f" $clock $corner [llength $times] \
        $least $most [expr {$most - $least}]]
    }
  }

  # macros' clock pins, early and late
  puts $out ""
  puts $out [format "%-44s %-8s %-8s %10s %10s" "macro clock pin" clock corner "early ns" "late ns"]
  foreach inst [macros_of *] {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {![sta::is_clock $pin]} {
        continue
      }
      foreach corner {slow fast} {
        with_output_to_variable text {
          report_arrival -scene $corner -digits 3 $pin
        }
        if {[regexp {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text -> clock early late]} {
          puts $out [format "%-44s %-8s %-8s %10.3f %10.3f" [get_full_name $pin] $clock $corner $early $late]
        }
      }
    }
  }
  close $out

  # latency with derates, and the skew that the timer reads on paths, which
  # counts the clock gates' pins too
  set out [open $::report_dir/${stage}_latency.rpt w]
  foreach corner {slow fast} {
    with_output_to_variable text {
      report_clock_latency -corner $corner -digits 3
      report_clock_skew -corner $corner -digits 3
    }
    puts $out "corner $corner\n$text"
  }
  close $out
  with_output_to_variable limits {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set out [open $::report_dir/${stage}_limits.rpt w]
  puts -nonewline $out $limits
  close $out
  return [regexp -all {\(VIOLATED\)} $limits]
}

# the point on the rows nearest to a point, for cells that go beside a pin
proc nearest_row_point {x y} {
  set best {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set row_x [expr {min(max($x, [$box xMin]), [$box xMax] - 1)}]
    set row_y [$box yMin]
    set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row_x $row_y]
    }
  }
  return [lrange $best 1 2]
}

# Markers of the router's own checker, counted from its report, since the
# command returns nothing.
proc router_violations {file} {
  drt::check_drc -output_file $file
  set in [open $file]
  set count [regexp -all -line {^violation type:} [read $in]]
  close $in
  return $count
}

# A diode protects only the gate beside it. The nearest input of a diode's
# net (a gate, a partition's pin or the level's port) and its distance in
# um, or an empty list.
proc nearest_input {diode} {
  set net [[$diode findITerm A] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set box [$diode getBBox]
  set diode_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set diode_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_cell} {
      lappend pins [$iterm getBBox] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$iterm getInst]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend pins [$bterm getBBox] [$bterm getName] NULL
    }
  }
  set nearest {}
  foreach {pin_box name inst} $pins {
    set dx [expr {max([$pin_box xMin] - $diode_x, $diode_x - [$pin_box xMax], 0)}]
    set dy [expr {max([$pin_box yMin] - $diode_y, $diode_y - [$pin_box yMax], 0)}]
    set distance [microns [expr {$dx + $dy}]]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $name $inst]
    }
  }
  return $nearest
}

proc diodes {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::antenna_cell} {
      lappend found $inst
    }
  }
  return $found
}

# A repair that buffers a net can leave a diode on the driver's side, away
# from the gate that it was placed for. Where the settings give diode_reach,
# such diodes are removed and their nets' wires taken up, so that the
# antenna repair that follows routes them again and gives them diodes where
# they are still needed. Ports' diodes stay, for the check to judge.
# Returns the number removed.
proc drop_stray_diodes {} {
  if {![info exists ::diode_reach]} {
    return 0
  }
  set dropped 0
  foreach diode [diodes] {
    if {[string match port_diode_* [$diode getName]]} {
      continue
    }
    set nearest [nearest_input $diode]
    if {$nearest ne "" && [lindex $nearest 0] <= $::diode_reach} {
      continue
    }
    set net [[$diode findITerm A] getNet]
    odb::dbInst_destroy $diode
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr dropped
  }
  puts "$dropped diodes away from their gates removed"
  return $dropped
}

# Where the settings give diode_reach, a diode farther than that from the
# nearest input of its net stops the stage.
proc check_diode_reach {stage} {
  if {![info exists ::diode_reach]} {
    return
  }
  set far {}
  set count 0
  set farthest 0.0
  foreach diode [diodes] {
    incr count
    set nearest [nearest_input $diode]
    if {$nearest eq ""} {
      lappend far "[$diode getName] serves no input"
      continue
    }
    lassign $nearest distance name
    set farthest [expr {max($farthest, $distance)}]
    if {$distance > $::diode_reach} {
      lappend far [format "%s %.1f um from %s" [$diode getName] $distance $name]
    }
  }
  set out [open $::report_dir/${stage}_diodes.rpt w]
  puts $out [format "diodes %d, farthest from its input %.1f um, limit %.1f um" $count $farthest $::diode_reach]
  foreach line $far {
    puts $out "  $line"
  }
  close $out
  if {[llength $far] > 0} {
    write_db $::build_dir/${stage}_diodes.odb
    error "[llength $far] diodes lie more than $::diode_reach um from the input they serve: [lrange $far 0 4]"
  }
}

# Gate inputs whose antenna ratio on any layer is above the kit's required
# ratio less a margin in percent, as {net iterm} pairs, from the antenna
# check's full report. Partitions' pins are left out: the top's own repair
# handles them.
proc antenna_pins_over {margin} {
  set file $::report_dir/antenna_pins.rpt
  check_antennas -verbose -report_file $file
  set in [open $file]
  set text [read $in]
  close $in
  set block [ord::get_db_block]
  set over [dict create]
  set net ""
  set pin ""
  set value ""
  foreach line [split $text \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
      continue
    }
    if {[regexp {area ratio:\s+([-\d.]+)} $line -> value]} {
      continue
    }
    if {[regexp {Required ratio:\s+([-\d.]+)} $line -> required] && $value ne ""} {
      if {$required > 0 && $value > $required * (1.0 - $margin / 100.0)} {
        dict set over $pin $net
      }
      set value ""
    }
  }
  set pairs {}
  dict for {pin net_name} $over {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      error "the antenna report names a pin $pin that the database lacks"
    }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lappend pairs [$block findNet $net_name] $iterm
  }
  return $pairs
}

# The rows and the spans that cells take in them, for cells put in beside a
# pin after placement: a dict of row segments and a dict of spans, both by
# the rows' y.
proc row_occupancy {} {
  set block [ord::get_db_block]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list $row [$row getOrient] [$box xMin] [$box xMax] [[$row getSite] getWidth]]
  }
  set spans [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[dict exists $rows [$box yMin]]} {
      dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  return [list $rows $spans]
}

# The site nearest to a point where a cell of the given width fits, in
# the fence of its group or outside every exclusive fence, within 40 um:
# {x y orient distance}, the distance from the cell's middle, or an empty
# list.
proc free_site_near {occupancy x y width group} {
  lassign $occupancy rows spans
  set reach [dbu 40]
  set fences {}
  foreach region [[ord::get_db_block] getRegions] {
    if {[$region getRegionType] ne "EXCLUSIVE" && ($group eq "NULL" || $region ne [$group getRegion])} {
      continue
    }
    set inside [expr {$group ne "NULL" && $region eq [$group getRegion]}]
    foreach box [$region getBoundaries] {
      lappend fences $inside [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set best {}
  dict for {row_y segments} $rows {
    if {abs($row_y - $y) > $reach} {
      continue
    }
    set used [lsort -integer -index 0 [expr {[dict exists $spans $row_y] ? [dict get $spans $row_y] : {}}]]
    foreach segment $segments {
      lassign $segment row orient x_min x_max site
      set edge $x_min
      foreach span [concat $used [list [list $x_max $x_max]]] {
        lassign $span left right
        set gap_left [expr {max($edge, $x_min)}]
        set gap_right [expr {min($left, $x_max)}]
        if {$gap_right - $gap_left >= $width} {
          set want [expr {min(max($x, $gap_left), $gap_right - $width)}]
          set cell_x [expr {$x_min + int(ceil(double($want - $x_min) / $site)) * $site}]
          if {$cell_x + $width > $gap_right} {
            set cell_x [expr {$x_min + int(floor(double($want - $x_min) / $site)) * $site}]
          }
          set allowed [expr {$cell_x >= $gap_left && $cell_x + $width <= $gap_right}]
          set in_own [expr {$group eq "NULL"}]
          foreach {inside box} $fences {
            lassign $box fx1 fy1 fx2 fy2
            set within [expr {$cell_x >= $fx1 && $cell_x + $width <= $fx2 && $row_y >= $fy1 && $row_y < $fy2}]
            set touches [expr {$cell_x < $fx2 && $cell_x + $width > $fx1 && $row_y >= $fy1 && $row_y < $fy2}]
            if {$inside && $within} {
              set in_own 1
            } elseif {!$inside && $touches} {
              set allowed 0
            }
          }
          set height [[$row getSite] getHeight]
          set distance [expr {abs($cell_x + $width / 2 - $x) + abs($row_y + $height / 2 - $y)}]
          if {$allowed && $in_own && ($best eq "" || $distance < [lindex $best 0])} {
            set best [list $distance $cell_x $row_y $orient]
          }
        }
        set edge [expr {max($edge, $right)}]
      }
    }
  }
  return [concat [lrange $best 1 end] [lindex $best 0]]
}

# A new diode on the free site nearest to a point, which the occupancy then
# counts. Returns the updated occupancy.
proc place_diode_near {occupancy diode x y} {
  set width [[$diode getMaster] getWidth]
  set site [free_site_near $occupancy $x $y $width [$diode getGroup]]
  if {$site eq ""} {
    error "no free site within 40 um of ([microns $x], [microns $y]) for [$diode getName]"
  }
  lassign $site cell_x cell_y orient
  $diode setOrient $orient
  $diode setLocation $cell_x $cell_y
  $diode setPlacementStatus PLACED
  lassign $occupancy rows spans
  dict lappend spans $cell_y [list $cell_x [expr {$cell_x + $width}]]
  return [list $rows $spans]
}

# A new diode on the free site nearest to any input of its net (a gate or
# the level's port), which the occupancy then counts. Returns the updated
# occupancy.
proc place_diode_by_inputs {occupancy diode} {
  set net [[$diode findITerm A] getNet]
  set width [[$diode getMaster] getWidth]
  set height [[$diode getMaster] getHeight]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $diode} {
      lappend pins [$iterm getBBox]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getBBox]
  }
  set best {}
  foreach box $pins {
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set site [free_site_near $occupancy $x $y $width [$diode getGroup]]
    if {$site eq ""} {
      continue
    }
    set centre_x [expr {[lindex $site 0] + $width / 2}]
    set centre_y [expr {[lindex $site 1] + $height / 2}]
    set dx [expr {max([$box xMin] - $centre_x, $centre_x - [$box xMax], 0)}]
    set dy [expr {max([$box yMin] - $centre_y, $centre_y - [$box yMax], 0)}]
    if {$best eq "" || $dx + $dy < [lindex $best 0]} {
      set best [list [expr {$dx + $dy}] $x $y]
    }
  }
  if {$best eq ""} {
    error "no free site within 40 um of an input of [$net getName] for [$diode getName]"
  }
  return [place_diode_near $occupancy $diode [lindex $best 1] [lindex $best 2]]
}

# Port diodes beyond diode_reach of their net's inputs, each on the free
# site nearest to the port or one of its net's gates. At the first load,
# which is often a hold buffer, legalization put 62 of 169 such diodes 21 to
# 59 um from the port and its buffer, and beside the port alone 7 of them
# stood 23 to 28 um away, among the AXI inputs' buffers. Where no free site
# lies within reach, the diode takes the site beside the port's buffer, and
# legalization moves the cells there aside while every port's diode is
# held. A buffer that is moved so can leave its own diode behind, so this
# is repeated, up to three times. Before routing only.
proc place_port_diodes {port_diodes} {
  set occupancy [row_occupancy]
  foreach diode $port_diodes {
    if {[$diode getPlacementStatus] ni {NONE UNPLACED} && [lindex [nearest_input $diode] 0] <= $::diode_reach} {
      continue
    }
    set occupancy [place_diode_by_inputs $occupancy $diode]
  }
  for {set pass 1} {$pass <= 3} {incr pass} {
    set forced 0
    foreach diode $port_diodes {
      if {[lindex [nearest_input $diode] 0] <= $::diode_reach} {
        continue
      }
      foreach iterm [[[$diode findITerm A] getNet] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $diode} {
          set box [$iterm getBBox]
          lassign [nearest_row_point [$box xMax] [$box yMin]] x y
          foreach row [[ord::get_db_block] getRows] {
            set row_box [$row getBBox]
            if {[$row_box yMin] == $y && $x >= [$row_box xMin] && $x < [$row_box xMax]} {
              set site [[$row getSite] getWidth]
              $diode setOrient [$row getOrient]
              $diode setLocation [expr {$x - ($x - [$row_box xMin]) % $site}] $y
            }
          }
          incr forced
          break
        }
      }
    }
    puts "pass $pass: $forced port diodes put beside their buffers, the cells there moved aside"
    if {$forced == 0} {
      break
    }
    foreach diode $port_diodes {
      $diode setPlacementStatus FIRM
    }
    detailed_placement
    foreach diode $port_diodes {
      $diode setPlacementStatus PLACED
    }
  }
}

proc port_diodes {} {
  set found {}
  foreach diode [diodes] {
    if {[string match port_diode_* [$diode getName]]} {
      lappend found $diode
    }
  }
  return $found
}

# A diode beside each gate input of the pairs, on the gate's net, on the
# free site nearest to the pin, and the nets' wires taken up for the
# router. Legalization with every other cell held put 5 of 58 such diodes
# 21 to 27 um from their gates, among the partition's output buffers. A
# fenced gate's diode joins the gate's group, so that it may stand in the
# fence: outside it, legalization moved diodes out of release 1.3's spine,
# up to 407 um away. A gate with no free site within diode_reach, or on a
# net at the fanout limit, gets no diode, and its net is left to the
# bridges. Within a global route's
# incremental session. Returns the new diodes.
proc place_diodes_beside {pairs} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::antenna_cell]
  set occupancy [row_occupancy]
  set new {}
  set crowded {}
  set loads [dict create]
  foreach {net iterm} $pairs {
    if {![dict exists $loads $net]} {
      dict set loads $net [llength [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]]
    }
    if {[dict get $loads $net] >= $::fanout_limit} {
      lappend crowded "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      continue
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set site [free_site_near $occupancy $x $y [$master getWidth] [[$iterm getInst] getGroup]]
    if {$site eq "" || [microns [lindex $site 3]] > $::diode_reach} {
      lappend crowded "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      continue
    }
    dict incr loads $net
    set diode [odb::dbInst_create $block $master routed_diode_[llength [diodes]]]
    lappend new $diode
    # The spare cells' tie nets are kept from timing repair, and the
    # database refuses a new load on them while they are, so the diode is
    # joined with the mark lifted.
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $kept
    set gate [$iterm getInst]
    if {[$gate getGroup] ne "NULL"} {
      [$gate getGroup] addInst $diode
    }
    set occupancy [place_diode_near $occupancy $diode $x $y]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "[llength $new] diodes placed beside their gates, [llength $crowded] gates on nets at the fanout\
    limit or without a free site within $::diode_reach um left to the bridges: [lrange $crowded 0 9]"
  global_connect
  return $new
}

# The top's gates on nets into at least least_blocks partitions whose ratio
# on a metal, as the router sums it, lies over limit_ratio: a list of net,
# gate and ratio. Nets at the fanout limit are left out, since a diode
# would break it. The router's report of each net is written to report.
proc partition_net_gates {least_blocks limit_ratio report} {
  set guarded {}
  foreach net [[ord::get_db_block] getNets] {
    set blocks 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} {
        incr blocks
      }
    }
    if {$blocks < $least_blocks || [llength [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]] >= $::fanout_limit} {
      continue
    }
    check_antennas -verbose -net [$net getName] -report_file $report
    set in [open $report]
    set pin ""
    set layer ""
    set worst [dict create]
    foreach line [split [read $in] \n] {
      if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
        continue
      }
      if {[regexp {^\s*Layer:\s+(\S+)} $line -> layer]} {
        continue
      }
      if {[string match Metal* $layer] && [regexp {Cumulative area ratio:\s+([-\d.]+)} $line -> ratio]} {
        if {![dict exists $worst $pin] || $ratio > [dict get $worst $pin]} {
          dict set worst $pin $ratio
        }
      }
    }
    close $in
    dict for {pin ratio} $worst {
      set reader [[ord::get_db_block] findInst [file dirname $pin]]
      if {$reader ne "NULL" && ![[$reader getMaster] isBlock] && $ratio > $limit_ratio} {
        lappend guarded $net $reader $ratio
      }
    }
  }
  return $guarded
}

# whether a diode of the pin's net stands within diode_reach of the pin
proc has_diode_within_reach {iterm} {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach other [[$iterm getNet] getITerms] {
    if {[[[$other getInst] getMaster] getName] ne $::antenna_cell} {
      continue
    }
    set diode [$other getBBox]
    set dx [expr {max([$diode xMin] - $x, $x - [$diode xMax], 0)}]
    set dy [expr {max([$diode yMin] - $y, $y - [$diode yMax], 0)}]
    if {[microns [expr {$dx + $dy}]] <= $::diode_reach} {
      return 1
    }
  }
  return 0
}

# Where the settings give empty_channel_rows, rows in the channels between
# partitions placed side by side, added once the level is filled so that
# they hold nothing. OpenROAD's check_placement, which sign-off runs, stops
# with a vector range error on a core where a band of row positions has no
# row at all, as the row top's partition row had. Returns the rows added.
proc add_channel_rows {} {
  set block [ord::get_db_block]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq $::partition_cell} {
      lappend partitions [list [[$inst getBBox] xMin] $inst]
    }
  }
  set partitions [lsort -integer -index 0 $partitions]
  set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [[$row getBBox] yMin] $row}]]
  lassign [lindex $rows 0] first_y first_row
  set site [$first_row getSite]
  set width [$site getWidth]
  set height [$site getHeight]
  set core_x [[$block getCoreArea] xMin]
  set first_orient [$first_row getOrient]
  set other_orient [expr {$first_orient eq "R0" ? "MX" : "R0"}]
  set added 0
  for {set k 0} {$k < [llength $partitions] - 1} {incr k} {
    set left [lindex $partitions $k 1]
    set right [lindex $partitions [expr {$k + 1}] 1]
    set start [expr {$core_x + (([[$left getBBox] xMax] - $core_x + $width - 1) / $width) * $width}]
    set sites [expr {([[$right getBBox] xMin] - $start) / $width}]
    if {$sites <= 0} {
      continue
    }
    set box [$left getBBox]
    for {set y [$box yMin]} {$y + $height <= [$box yMax]} {incr y $height} {
      if {($y - $first_y) % $height != 0} {
        error "the partitions' rows are not on the core's row grid at y = [microns $y] um"
      }
      set orient [expr {(($y - $first_y) / $height) % 2 == 0 ? $first_orient : $other_orient}]
      odb::dbRow_create $block channel_row_${k}_$added $site $start $y $orient HORIZONTAL $sites $width
      incr added
    }
  }
  puts "$added empty rows in the channels between partitions"
  return $added
}
