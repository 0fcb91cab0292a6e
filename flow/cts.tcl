# Clock trees, one for each clock port, with the SRAMs clocked together
# with their registers
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
open_corners
set_dont_use $dont_use_cells

# The gate of each clock in root_gated_clocks goes next to the port of its
# master clock, so that its tree branches off at the root. It is fixed
# there for the tree, since the tree builder moves gates otherwise.
set root_gates {}
foreach name $root_gated_clocks {
  set gate_name [get_name [get_cells -of_objects [get_property [get_clocks $name] sources]]]
  set gate [[ord::get_db_block] findInst $gate_name]
  set master [lindex [get_property [get_pins $gate_name/CLK] clocks] 0]
  set port [[ord::get_db_block] findBTerm [get_name [get_property $master sources]]]
  lassign [nearest_row_point [[$port getBBox] xCenter] [[$port getBBox] yCenter]] x y
  $gate setLocation $x $y
  lappend root_gates $gate
  puts "$gate_name moved next to [$port getName]"
}
detailed_placement
foreach gate $root_gates {
  $gate setPlacementStatus FIRM
}

# The kit's fanout limit of 8 holds on clock nets as well, so the leaf
# clusters are no larger.
estimate_parasitics -placement
build_clock_trees $clock_cluster_size $clock_max_skew
set ::clock_tree_built 1

# With a looser bound on skew the tree builder clocked the SRAMs up to
# 0.3 ns before their registers, on shorter branches. Each SRAM clock pin
# must lie within sram_clock_window of the mean arrival at the registers of
# its clock at the slow corner, and buffers right at the pin make up what
# it lacks.
proc pin_arrival {pin corner} {
  with_output_to_variable text {
    report_arrival -scene $corner -digits 4 $pin
  }
  if {![regexp {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $text -> clock early late]} {
    error "no rising clock reaches [get_full_name $pin]"
  }
  return [list $clock [expr {($early + $late) / 2}]]
}

proc register_mean {clock corner} {
  set times [dict values [dict get [::clock_arrival::sinks $clock] $corner]]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

set out [open $report_dir/cts_sram_clocks.rpt w]
puts $out [format "%-40s %-8s %10s %10s %8s" "SRAM clock pin" clock "pin ns" "mean ns" buffers]
foreach inst [macros_of $sram_cells] {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set added 0
    while 1 {
      estimate_parasitics -placement
      lassign [pin_arrival $pin slow] clock arrival
      set mean [register_mean $clock slow]
      if {$arrival >= $mean - $sram_clock_window || $added >= $sram_clock_buffers} {
        break
      }
      lassign [[$inst findITerm [get_name $pin]] getAvgXY] found x y
      insert_buffer -load_pins [get_full_name $pin] -buffer_cell $sram_clock_buffer \
        -location [list [microns $x] [microns $y]] \
        -buffer_name ${clock}_sram -net_name ${clock}_sram
      incr added
    }
    if {$arrival < $mean - $sram_clock_window} {
      error "[get_full_name $pin] still comes [format %.3f [expr {$mean - $arrival}]] ns early"
    }
    puts $out [format "%-40s %-8s %10.3f %10.3f %8d" [get_full_name $pin] $clock $arrival $mean $added]
  }
}
close $out

# A clock of a few registers can be left without a tree. A clock port that
# reaches more than one register straight from its pin gets a buffer
# there. A port that feeds only a partition's clock pin stays bare, since
# the partition starts its own tree at that pin.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [[ord::get_db_block] findBTerm [get_full_name $source]]
    if {$port eq "NULL"} {
      continue
    }
    set net [$port getNet]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm Q] ne "NULL"} {
        incr registers
      }
    }
    if {$registers > 1} {
      lassign [nearest_row_point [[$port getBBox] xCenter] [[$port getBBox] yCenter]] x y
      insert_buffer -net [$net getName] -buffer_cell $clock_port_buffer \
        -location [list [microns $x] [microns $y]] \
        -buffer_name [$net getName]_root -net_name [$net getName]_root
      puts "[$net getName] reached $registers registers without a tree and got a buffer"
    }
  }
}
foreach gate $root_gates {
  $gate setPlacementStatus PLACED
}
detailed_placement
check_placement -verbose

# port budgets against the built trees
read_constraints
estimate_parasitics -placement
report_corners cts

save_stage
