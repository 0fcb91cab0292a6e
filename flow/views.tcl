# Abstract views of the placed partition for the top: the LEF from the slow
# corner's session and a timing model for each corner
source [file join [file dirname [info script]] common.tcl]
set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)

# The models are written from constraints without driving cells, because a
# driving cell on the clock port is counted into every arc of the model.
set sdc_dir $views_dir/sdc_$corner
file mkdir $sdc_dir
foreach source [glob [file dirname $::env(SDC_FILE)]/$level*] {
  set in [open $source]
  set out [open $sdc_dir/[file tail $source] w]
  foreach line [split [read $in] \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
      puts $out $line
    }
  }
  close $in
  close $out
}
open_stage $sdc_dir/[file tail $::env(SDC_FILE)]

estimate_parasitics -placement
write_timing_model -library_name ${level}_$corner -cell_name $level $views_dir/${level}_$corner.lib

# Every layer that the partition uses is blocked over its whole area, so the
# top routes nothing across it. TopMetal1 holds only the supply straps,
# which are pins, and its blockage is dropped so that the top's straps can
# run over them.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
  set in [open $views_dir/$level.lef]
  set text [read $in]
  close $in
  set obs [string first "\n  OBS\n" $text]
  set blockages [string range $text $obs end]
  regsub {\n *LAYER TopMetal1 ;\n( *RECT [^\n]*\n)+(?= *(LAYER|END))} $blockages "\n" blockages
  set text "[string range $text 0 [expr {$obs - 1}]]$blockages"
  set out [open $views_dir/$level.lef w]
  puts -nonewline $out $text
  close $out
}
