# Global placement, timing driven, with room left for the router
source [file join [file dirname [info script]] common.tcl]
open_stage

# The router's layer adjustments are left out here: the placer reads them
# too and then swells its cells against capacity that is really there.
set_routing_layers -signal $signal_layers

# Synthesis feeds every tied pin, most of them the SRAMs' unused inputs,
# from one tie cell for each value through buffer trees that span the
# level. Each pin gets a tie cell of its own instead, placed next to it.
proc tie_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
      lappend found {*}[tie_buffers [[$inst findITerm X] getNet]]
    }
  }
  return $found
}
set buffers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend buffers {*}[tie_buffers [$iterm getNet]]
      }
    }
  }
}
if {[llength $buffers] > 0} {
  remove_buffers {*}$buffers
}
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

global_placement -timing_driven -density $placement_density
global_connect

# The scan data pins stay open until the chains are stitched. Cells are not
# on their rows yet, so only the grid itself is checked.
estimate_parasitics -placement
check_constraints 1
check_macros
check_supplies -floorplanning

report_worst_slack -max -digits 3 > $report_dir/place_global_slack.rpt
report_tns -digits 3 >> $report_dir/place_global_slack.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  > $report_dir/place_global_paths.rpt
report_utilization $report_dir/place_global_utilization.rpt

# DEF for the early sign-off of the landing checks
write_def $build_dir/place_global.def
save_stage
