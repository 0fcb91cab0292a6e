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
