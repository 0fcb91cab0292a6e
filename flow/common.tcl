# Shared by every stage: libraries, databases, constraints and the checks
# that stop a stage

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir

set_thread_count $::env(THREADS)
source [file join [file dirname [info script]] $level settings.tcl]

proc read_libraries {} {
  read_liberty $::env(STDCELL_LIB)
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
}

# The SDC is read so that any name in it that matches nothing stops the
# stage, since the timer only warns of such names.
proc read_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(SDC_FILE)
  }
  with_output_to_variable messages {
    read_sdc $sdc
  }
  puts -nonewline $messages
  set misses [regexp -all -line -inline {^.*(?:not found|does nothing).*$} $messages]
  if {[llength $misses] > 0} {
    error "constraints of $sdc match nothing: [join $misses {; }]"
  }
  source $::env(RC_SETTINGS)
}

# netlist for the first stage, the previous database for the others
proc open_stage {{sdc ""}} {
  read_libraries
  if {$::env(PREVIOUS) eq ""} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(STDCELL_LEF)
    foreach lef $::env(MACRO_LEFS) {
      read_lef $lef
    }
    read_verilog $::env(NETLIST)
    link_design $::level
  } else {
    read_db $::env(PREVIOUS)
  }
  read_constraints $sdc
}

proc save_stage {} {
  write_db $::env(RESULT)
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# instances of block masters, such as SRAMs and partitions, by master name
proc macros_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $pattern [$master getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc compare_rows {a b} {
  return [expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}]
}

# areas of standard cells and of macros in square microns
proc design_areas {} {
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![$master isFiller]} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# Unclocked registers, unconstrained endpoints, ports without a delay and
# loops stop the stage. Between the scan swap and the stitch the scan data
# pins are open, and these endpoints can be let through.
proc check_constraints {{open_scan_data 0}} {
  with_output_to_variable messages {
    check_setup -verbose
  }
  puts -nonewline $messages
  set gaps {}
  set heading ""
  foreach line [concat [split $messages \n] [list "Warning: There are none."]] {
    if {[regexp {^Warning: There (?:is|are) } $line]} {
      if {$heading ne "" && ([llength $items] > 0 || !$listed)} {
        lappend gaps "$heading ([llength $items] of them)"
      }
      set heading $line
      set items {}
      set listed 0
    } elseif {$heading ne "" && [string match " *" $line] && [string trim $line] ne ""} {
      set listed 1
      set item [string trim $line]
      if {!($open_scan_data && [string match */SCD $item])} {
        lappend items $item
      }
    }
  }
  if {[llength $gaps] > 0} {
    error "the constraints leave parts of $::level untimed: [join $gaps {; }]"
  }
  with_output_to_variable paths {
    report_checks -unconstrained -format end -group_path_count 20
  }
  puts -nonewline $paths
}

# Each macro must be fixed inside the core, on the manufacturing grid and
# clear of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
  set core [$block getCoreArea]
  set boxes {}
  set faults {}
  foreach inst [macros_of *] {
    set name [$inst getName]
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    foreach {x y} [$inst getOrigin] {}
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name is off the manufacturing grid"
    }
    foreach {other other_corners} $boxes {
      lassign $other_corners x1 y1 x2 y2
      if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $corners
  }
  if {[llength $faults] > 0} {
    error "illegal macros: [join $faults {; }]"
  }
  puts "[expr {[llength $boxes] / 2}] macros fixed, inside the core, on the grid and apart"
}

# Every supply pin of every instance must be on a supply net, and each
# supply net must be one connected grid.
proc check_supplies {args} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] supply pins unconnected, such as [lrange $faults 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
}

# Share of each area that its cells fill: the core, the level's own part of
# it outside any partitions, and each fenced region.
proc report_utilization {file} {
  set block [ord::get_db_block]
  set out [open $file w]
  set core [$block getCoreArea]
  set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
  lassign [design_areas] cells macros
  set partitions 0.0
  foreach inst [macros_of *] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
      set partitions [expr {$partitions + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
    }
  }
  set own_area [expr {$core_area - $partitions}]
  set own_used [expr {$cells + $macros - $partitions}]
  puts $out [format "%-24s %12s %12s %8s" area "um2" "used um2" "use %"]
  puts $out [format "%-24s %12.0f %12.0f %8.1f" core $core_area [expr {$cells + $macros}] \
    [expr {100.0 * ($cells + $macros) / $core_area}]]
  if {$partitions > 0} {
    puts $out [format "%-24s %12.0f %12.0f %8.1f" "core less partitions" $own_area $own_used \
      [expr {100.0 * $own_used / $own_area}]]
  }
  foreach region [$block getRegions] {
    set area 0.0
    foreach box [$region getBoundaries] {
      set area [expr {$area + [microns [$box getDX]] * [microns [$box getDY]]}]
    }
    set used 0.0
    set count 0
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        set master [$inst getMaster]
        set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        incr count
      }
    }
    puts $out [format "%-24s %12.0f %12.0f %8.1f   %d cells" [$region getName] $area $used \
      [expr {100.0 * $used / max($area, 1.0)}] $count]
  }
  close $out
}

# A run-time copy of the extraction rules with every capacitance scaled, so
# that a repair on extracted wires reads a corner's spread as sign-off does.
# The rows of the capacitance tables hold distance, coupling and fringe
# capacitance and resistance; the resistance tables are left as they are.
proc scaled_extraction_rules {rules scale file} {
  set in [open $rules]
  set out [open $file w]
  set table ""
  set scaled 0
  foreach line [split [read $in] \n] {
    if {[regexp {^Metal \d+ (\S+)} $line -> table]} {
      puts $out $line
      continue
    }
    if {$table ne "RESOVER" && [regexp {^(\S+) (\S+) (\S+) (\S+)$} $line -> distance coupling fringe resistance]
        && [string is double -strict $distance] && [string is double -strict $resistance]} {
      puts $out "$distance [expr {$coupling * $scale}] [expr {$fringe * $scale}] $resistance"
      incr scaled
      continue
    }
    puts $out $line
  }
  close $in
  close $out
  if {$scaled == 0} {
    error "$rules holds no capacitance table that could be scaled"
  }
  return $file
}
