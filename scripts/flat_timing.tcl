# Flat timing of the top with its partitions, one mode and one corner

set mode $::env(MODE)
set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set results [open $::env(RESULTS) w]

proc result {passed text} {
  puts $::results "[expr {$passed ? "PASS" : "FAIL"}]  $text"
  flush $::results
}

proc ns {value} {
  return [format %.3f $value]
}

# libraries and netlists
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)

set partitions [get_cells -filter "ref_name == $::env(PARTITION)" *]
if {[llength $partitions] == 0} {
  error "$::env(TOP) holds no instance of $::env(PARTITION)"
}
set partition_names [lmap part $partitions {get_full_name $part}]

# Parasitics. A nominal extraction is read with the corner's spread on wire
# capacitance, applied through the file's unit as the finish stage does.
proc corner_spef {file scale name} {
  if {$scale == 1} {
    return $file
  }
  set in [open $file]
  set text [read $in]
  close $in
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
    error "$file gives its capacitance in another unit than 1 PF, so it cannot be scaled by $scale"
  }
  set scaled $::report_dir/$name.spef
  set out [open $scaled w]
  puts -nonewline $out $text
  close $out
  return $scaled
}

set top_spef [corner_spef $::env(TOP_SPEF) $::env(TOP_CAPACITANCE_SCALE) top]
set partition_spef [corner_spef $::env(PARTITION_SPEF) $::env(PARTITION_CAPACITANCE_SCALE) partition]
read_spef $top_spef
foreach name $partition_names {
  read_spef -path $name $partition_spef
}
foreach file [list $top_spef $partition_spef] {
  if {[string match $report_dir/* $file]} {
    file delete $file
  }
}

# Every driver with a load must be annotated. Unused SRAM outputs drive
# nets without loads or wires, which the extraction leaves out.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unloaded 0
set bare {}
foreach line [split $annotation \n] {
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    set net [get_nets -of_objects [get_pins $name]]
    if {[llength [get_pins -of_objects $net -filter {direction == input}]] == 0} {
      incr unloaded
    } else {
      lappend bare $name
    }
  }
}
if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
  lappend bare "partially annotated drivers"
}
result [expr {[llength $bare] == 0}] "parasitics $mode $corner: [llength $bare] drivers with loads and\
  without parasitics, $unloaded without loads left out[expr {[llength $bare] ? " ([join [lrange $bare 0 2] {, }])" : ""}]"

# Constraints, read as sign-off reads them, with the clocks propagated
# through the built trees. A name that matches nothing fails the session.
set ::clock_tree_built 1
with_output_to_variable messages {
  read_sdc $::env(SDC_FILE)
  read_sdc $::env(CROSSINGS_SDC)
}
puts -nonewline $messages
set misses [regexp -all -line -inline {^.*(?:not found|does nothing).*$} $messages]
if {[llength $misses] > 0} {
  error "constraints of $::env(SDC_FILE) or $::env(CROSSINGS_SDC) match nothing: [join $misses {; }]"
}
set_propagated_clock [all_clocks]

# worst slack of each path group, as {group {slack endpoint}}
proc worst_by_group {side} {
  with_output_to_variable text {
    report_checks -path_delay $side -group_path_count 1 -endpoint_path_count 1 -format end -digits 3
  }
  set worst {}
  set group ""
  foreach line [split $text \n] {
    if {[regexp {^(?:max|min)_delay/(?:setup|hold) group (.+)$} $line -> group]} {
      continue
    }
    if {$group ne "" && [regexp {^(\S+) \(.*\)\s+\S+\s+\S+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)} $line -> endpoint slack]} {
      dict set worst $group [list $slack $endpoint]
      set group ""
    }
  }
  return $worst
}

# every endpoint of a path group, by name
proc group_endpoints {side group} {
  with_output_to_variable text {
    report_checks -path_delay $side -path_group $group -group_path_count 10000000 \
      -endpoint_path_count 1 -format end -digits 3
  }
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+) \(.*\)\s+\S+\s+\S+\s+-?[\d.]+ \((?:MET|VIOLATED)\)} $line -> endpoint]} {
      dict set found $endpoint 1
    }
  }
  return $found
}

# Setup, hold, recovery and removal. Hold is held to the release's goal
# of 30 ps in hand, as the partitions' hold inside the whole block reads a
# few picoseconds worse than alone.
set hold_goal [expr {[info exists ::env(HOLD_GOAL)] ? $::env(HOLD_GOAL) : 0.030}]
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {net} \
  -digits 3 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields {net} \
  -digits 3 > $report_dir/hold.rpt
foreach {side data_check reset_check} {max setup recovery min hold removal} {
  set groups [worst_by_group $side]
  if {[dict size $groups] == 0} {
    error "no timed path on the $side side in $mode at $corner"
  }
  set data {}
  set reset {}
  dict for {group worst} $groups {
    if {$group eq "asynchronous"} {
      set reset [list {*}$worst $group]
    } elseif {$data eq "" || [lindex $worst 0] < [lindex $data 0]} {
      set data [list {*}$worst $group]
    }
  }
  lassign $data slack endpoint group
  if {$data_check eq "hold"} {
    result [expr {$slack >= $hold_goal}] \
      "$data_check $mode $corner: worst slack [ns $slack] ns at $endpoint ($group), goal [ns $hold_goal] ns"
  } else {
    result [expr {$slack >= 0}] "$data_check $mode $corner: worst slack [ns $slack] ns at $endpoint ($group)"
  }
  if {$reset ne ""} {
    lassign $reset slack endpoint
    result [expr {$slack >= 0}] "$reset_check $mode $corner: worst slack [ns $slack] ns at $endpoint"
  } else {
    result 1 "$reset_check $mode $corner: no asynchronous pin is timed in this mode"
  }
}

# Every asynchronous set or clear pin has its recovery and removal checks,
# unless it is held at a constant (tied off, or by test_mode in shift). A
# reset that comes from another clock keeps only its recovery bound, since
# the crossing has no hold relation, and its synchronizer takes the release.
set recovery [group_endpoints max asynchronous]
set removal [group_endpoints min asynchronous]
set timed 0
set held 0
set crossing {}
set open {}
foreach pin [all_registers -async_pins] {
  set name [get_full_name $pin]
  if {[dict exists $recovery $name] && [dict exists $removal $name]} {
    incr timed
    continue
  }
  with_output_to_variable value {
    report_constant $pin
  }
  if {[regexp {^\S+\s+[01]\M} [string trim $value]]} {
    incr held
    continue
  }
  if {[dict exists $recovery $name]} {
    with_output_to_variable path {
      report_checks -path_delay max -to $pin -format full
    }
    if {[regexp {Startpoint: .*clocked by (\S+)\)} $path -> launch]
        && [regexp {check against \S+ clock (\S+)\)} $path -> capture] && $launch ne $capture} {
      dict incr crossing "$launch to $capture"
      continue
    }
  }
  lappend open $name
}
set crossings [join [lmap {clocks count} $crossing {string cat "$count from $clocks"}] {, }]
result [expr {[llength $open] == 0}] "reset pins $mode $corner: $timed timed for recovery and removal,\
  [tcl::mathop::+ 0 {*}[dict values $crossing]] for recovery alone across clocks[expr {$crossings ne "" ? " ($crossings)" : ""}],\
  $held held constant, [llength $open] neither[expr {[llength $open] ? " ([join [lrange $open 0 2] {, }])" : ""}]"

# paths through the partitions' ports
set boundary [get_pins -of_objects $partitions]
foreach {side check} {max {setup and recovery} min {hold and removal}} {
  with_output_to_variable text {
    report_checks -path_delay $side -through $boundary -group_path_count 5 -endpoint_path_count 1 \
      -format summary -digits 3
  }
  set out [open $report_dir/boundary_$side.rpt w]
  puts $out $text
  close $out
  set paths {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+) \([^)]*\)\s+(\S+) \([^)]*\)\s+(-?[\d.]+)$} $line -> start end slack]} {
      lappend paths [list $slack $start $end]
    }
  }
  if {[llength $paths] == 0} {
    result 0 "boundary $check $mode $corner: no timed path crosses the partitions' ports"
    continue
  }
  lassign [lindex [lsort -real -index 0 $paths] 0] slack start end
  result [expr {$slack >= 0}] "boundary $check $mode $corner: worst slack [ns $slack] ns from $start to $end"
  report_checks -path_delay $side -through $boundary -format full_clock_expanded -fields {net} \
    -digits 3 >> $report_dir/boundary_$side.rpt
}

# Clock trees of the functional clocks, through both levels. A register's
# arrival is midway between its early and late arrival, as the port budgets
# take it, and the skew is the spread of these over the domain. Insertion
# delay is the latest late arrival. SRAMs and clock gates are no sinks.
if {$mode eq "func"} {
  set skew_limit 0.7
  set insertion_limits {cclk 5.1 aclk 5.1 sclk* 4.6}

  with_output_to_variable text {
    report_clock_properties
  }
  set rise_time {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[\d.]+\s+(-?[\d.]+)\s+-?[\d.]+} $line -> clock rise]} {
      dict set rise_time $clock $rise
    }
  }

  set arrivals {}
  set out [open $report_dir/clock_arrivals.rpt w]
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro] || [get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
      continue
    }
    if {[llength [get_pins -of_objects $cell -filter {direction == output && is_clock}]] > 0} {
      continue
    }
    with_output_to_variable text {
      report_arrival -digits 4 $pin
    }
    foreach {-> clock early late} [regexp -all -inline {\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $text] {
      set rise [dict get $rise_time $clock]
      set early [expr {$early - $rise}]
      set late [expr {$late - $rise}]
      dict lappend arrivals $clock [list [expr {($early + $late) / 2}] $late [get_full_name $pin]]
      puts $out [format "%-8s %8.4f %8.4f %s" $clock $early $late [get_full_name $pin]]
    }
  }
  close $out

  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set insertion_limit ""
    dict for {pattern limit} $insertion_limits {
      if {[string match $pattern $clock]} {
        set insertion_limit $limit
        break
      }
    }
    if {$insertion_limit eq ""} {
      result 0 "clock $clock $corner: no insertion delay limit for this clock"
      continue
    }
    if {![dict exists $arrivals $clock]} {
      result 0 "clock $clock $corner: reaches no register"
      continue
    }
    set sinks [dict get $arrivals $clock]
    set by_middle [lsort -real -index 0 $sinks]
    lassign [lindex $by_middle 0] least first_late first
    lassign [lindex $by_middle end] most last_late last
    set skew [expr {$most - $least}]
    result [expr {$skew <= $skew_limit}] "skew $clock $corner: [ns $skew] ns over [llength $sinks] registers,\
      [ns $least] ns at $first to [ns $most] ns at $last (limit $skew_limit)"
    lassign [lindex [lsort -real -index 1 $sinks] end] middle latest pin
    result [expr {$latest <= $insertion_limit}] "insertion delay $clock $corner: [ns $latest] ns at $pin\
      (limit $insertion_limit)"
  }
}

puts $results "# end of $mode $corner"
close $results
