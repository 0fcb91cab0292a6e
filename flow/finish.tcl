# Filler cells, supplies, the routed level's figures and its final DEF,
# netlist and parasitics
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] corners.tcl]
set ::clock_tree_built 1
open_corners
set final_dir $build_dir/final
file mkdir $final_dir

# IHP's decap cells break rule M1.b, so the rows get plain fillers only.
filler_placement $filler_cells
if {[info exists empty_channel_rows] && $empty_channel_rows} {
  add_channel_rows
}
global_connect
check_placement -verbose
check_supplies

# checks of the routed level
# every input port's net keeps its diode through the later repairs
if {$input_port_diodes} {
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
        || [llength [$net getITerms]] == 0} {
      continue
    }
    set masters [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
    if {[lsearch -exact $masters $antenna_cell] < 0} {
      error "the net of input port [$port getName] has lost its diode"
    }
  }
}

set drc_violations [router_violations $report_dir/finish_drc.rpt]
set antennas [check_antennas -report_file $report_dir/finish_antennas.rpt]
lassign [wiring_faults] wiring rings

# Timing on extracted wires, each corner's capacitance scaled by its
# spread through the unit of the parasitics file.
extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
write_spef $final_dir/$level.spef
set in [open $final_dir/$level.spef]
set parasitics [read $in]
close $in
foreach {corner scale} $capacitance_scale {
  set file $build_dir/${level}_$corner.spef
  set out [open $file w]
  if {![regsub {\*C_UNIT 1 PF} $parasitics "*C_UNIT $scale PF" scaled]} {
    error "$final_dir/$level.spef gives its capacitance in another unit than 1 PF"
  }
  puts -nonewline $out $scaled
  close $out
  read_spef -corner $corner $file
  file delete $file
}
set limits [report_corners finish]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -corner slow \
  > $report_dir/finish_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -corner fast \
  > $report_dir/finish_hold_paths.rpt
report_utilization $report_dir/finish_utilization.rpt
report_cell_usage > $report_dir/finish_cells.rpt

set out [open $report_dir/finish.rpt w]
puts $out "router violations  $drc_violations"
puts $out "antenna violations $antennas"
puts $out "wiring faults      $wiring"
puts $out "rings of wire      $rings"
puts $out "limit violations   $limits"
close $out

check_diode_reach finish
write_def $final_dir/$level.def
write_verilog $final_dir/$level.v
save_stage
if {$drc_violations + $antennas + $wiring + $limits > 0} {
  error "the routed $level has $drc_violations router violations, $antennas antenna violations,\
    $wiring wiring faults and $limits pins over their slew, load or fanout limits"
}
