# Sector floorplan: a core sized from the netlist's area, wide and flat
source [file join [file dirname [info script]] .. common.tcl]
open_stage
check_constraints

# Core area at the starting utilization, the frozen RTL's cells and the
# macros together, with
# the height in whole rows and the width in whole sites.
lassign [design_areas] cell_area macro_area
set core_area [expr {($frozen_cell_area + $macro_area) / $utilization}]
foreach library [[ord::get_db] getLibs] {
  set site_master [$library findSite $site]
  if {$site_master ne "NULL"} {
    break
  }
}
set row_height [microns [$site_master getHeight]]
set site_width [microns [$site_master getWidth]]
set rows [expr {round(sqrt($core_area / $aspect) / $row_height)}]
set height [expr {$rows * $row_height}]
set sites [expr {round($core_area / $height / $site_width)}]
set width [expr {$sites * $site_width}]
puts [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%d rows of %d sites)" \
  $cell_area $macro_area $width $height $rows $sites]

lassign $core_margin margin_x margin_y
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]

# Tracks on the cells' grid. The layers' own pitches miss the pins of the
# kit's cells, which makes routing much slower.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set out [open $report_dir/floorplan.rpt w]
puts $out [format "cell area      %10.0f um2" $cell_area]
puts $out [format "macro area     %10.0f um2" $macro_area]
puts $out [format "core           %10.2f x %.2f um" $width $height]
puts $out [format "die            %10.2f x %.2f um" [expr {$width + 2 * $margin_x}] [expr {$height + 2 * $margin_y}]]
puts $out [format "aspect         %10.2f" [expr {$width / $height}]]
puts $out [format "utilization    %10.1f %%" [expr {100 * ($cell_area + $macro_area) / ($width * $height)}]]
close $out

save_stage
