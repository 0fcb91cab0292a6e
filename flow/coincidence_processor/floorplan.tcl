# Top floorplan: the partitions in a column on the west edge, and east of
# them the top's own region, sized from its netlist at the starting
# utilization
source [file join [file dirname [info script]] .. common.tcl]
open_stage
check_constraints

set db [ord::get_db]
set partition [$db findMaster $partition_cell]
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
foreach library [$db getLibs] {
  set site_master [$library findSite $site]
  if {$site_master ne "NULL"} {
    break
  }
}
set row_height [microns [$site_master getHeight]]
set site_width [microns [$site_master getWidth]]

# The column of four partitions and three channels sets the core's height.
set height [expr {4 * $partition_height + 3 * $channel}]
if {abs($height / $row_height - round($height / $row_height)) > 1e-6} {
  error "the partition column of $height um is not a whole number of rows"
}

# The spine keeps its width for wires and holds only the boundary
# registers, so the top's cells and banks fill the part east of it at the
# starting utilization. That part must also hold a bank pair.
lassign [design_areas] cell_area macro_area
set partition_area [expr {4 * $partition_width * $partition_height}]
set bank_area [expr {$macro_area - $partition_area}]
set bank_width [microns [[[lindex [macros_of $bank_cell] 0] getMaster] getWidth]]
set east_area [expr {($cell_area + $bank_area) / $utilization}]
set east_width [expr {ceil($east_area / $height / $site_width) * $site_width}]
set least_width [expr {ceil((2 * $halo + $bank_width) / $site_width) * $site_width}]
if {$east_width < $least_width} {
  puts "east part widened from $east_width to $least_width um to hold a bank pair"
  set east_width $least_width
}
set region_width [expr {$spine_width + $east_width}]
set width [expr {$link_column + $partition_width + $partition_gap + $region_width}]

lassign $core_margin margin_x margin_y
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]
set aspect [expr {$die_width / $die_height}]
puts [format "partitions %.2f x %.2f um, top cells %.0f um2, banks %.0f um2" \
  $partition_width $partition_height $cell_area $bank_area]
puts [format "top region %.2f x %.2f um, die %.2f x %.2f um, aspect %.2f" \
  $region_width $height $die_width $die_height $aspect]
lassign $aspect_limits least_aspect most_aspect
if {$aspect < $least_aspect || $aspect > $most_aspect} {
  error [format "die aspect %.2f lies outside %.2f to %.2f: change the partition's aspect" \
    $aspect $least_aspect $most_aspect]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $width}] [expr {$margin_y + $height}]]

# tracks on the cells' grid, as in the partition
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set out [open $report_dir/floorplan.rpt w]
puts $out [format "partition      %10.2f x %.2f um" $partition_width $partition_height]
puts $out [format "top cell area  %10.0f um2" $cell_area]
puts $out [format "bank area      %10.0f um2" $bank_area]
puts $out [format "top region     %10.2f x %.2f um" $region_width $height]
puts $out [format "east of spine  %10.2f x %.2f um" $east_width $height]
puts $out [format "use east       %10.1f %%" [expr {100 * ($cell_area + $bank_area) / ($east_width * $height)}]]
puts $out [format "use of region  %10.1f %%" [expr {100 * ($cell_area + $bank_area) / ($region_width * $height)}]]
puts $out [format "core           %10.2f x %.2f um" $width $height]
puts $out [format "die            %10.2f x %.2f um" $die_width $die_height]
puts $out [format "aspect         %10.2f" $aspect]
close $out

save_stage
