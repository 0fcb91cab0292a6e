# Sector floorplan for the row: the width from the row's step, the height
# from the frozen RTL's cells and the SRAMs at the starting utilization
source [file join [file dirname [info script]] .. common.tcl]
open_stage
check_constraints

foreach library [[ord::get_db] getLibs] {
  set site_master [$library findSite $site]
  if {$site_master ne "NULL"} {
    break
  }
}
set row_height [microns [$site_master getHeight]]
set site_width [microns [$site_master getWidth]]

# The step must be an even number of strap pitches and whole tracks, or a
# copy's pins or straps miss the top's.
set pitches [expr {$row_step / $top_strap_pitch}]
if {abs($pitches - round($pitches)) > 1e-6 || round($pitches) % 2 != 0} {
  error "the row's step of $row_step um is not an even number of $top_strap_pitch um strap pitches"
}
set tracks [expr {$row_step / $site_width}]
if {abs($tracks - round($tracks)) > 1e-6} {
  error "the row's step of $row_step um is not a whole number of $site_width um tracks"
}

# width: the step less a channel, the core in whole sites from the west
# margin; height: whole rows at the starting utilization
lassign [design_areas] cell_area macro_area
lassign $core_margin margin_x margin_y
set die_width [expr {$row_step - $channel}]
set sites [expr {int(($die_width - 2 * $margin_x) / $site_width + 1e-9)}]
set width [expr {$sites * $site_width}]
set core_area [expr {($frozen_cell_area + $macro_area) / $utilization}]
set rows [expr {round($core_area / $width / $row_height)}]
set height [expr {$rows * $row_height}]
set die_height [expr {$height + 2 * $margin_y}]
puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%d rows of %d sites)" \
  $cell_area $macro_area $width $height $rows $sites]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]

# tracks on the cells' grid, as in the column's partition
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set out [open $report_dir/floorplan.rpt w]
puts $out [format "cell area      %10.0f um2" $cell_area]
puts $out [format "macro area     %10.0f um2" $macro_area]
puts $out [format "row step       %10.2f um (%d strap pitches)" $row_step [expr {round($pitches)}]]
puts $out [format "core           %10.2f x %.2f um" $width $height]
puts $out [format "die            %10.2f x %.2f um" $die_width $die_height]
puts $out [format "die area       %10.0f um2" [expr {$die_width * $die_height}]]
puts $out [format "utilization    %10.1f %%" [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]
close $out

save_stage
