# Top floorplan for the row: the partitions in a row along the south edge
# over a row of link buffers, the band above them, and north of it the
# top's own region, sized from its netlist at the starting utilization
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

proc whole {value unit} {
  return [expr {abs($value / $unit - round($value / $unit)) < 1e-6}]
}
if {abs($partition_width + $channel - $row_step) > 1e-6} {
  error "the partition is $partition_width um wide, not the row's step of $row_step um less the channel"
}
foreach {name value} [list "link row" $link_row partition $partition_height band $band_height] {
  if {![whole $value $row_height]} {
    error "the $name of $value um is not a whole number of rows"
  }
}

# The row of four partitions and three channels sets the core's width.
set width [expr {ceil((3 * $row_step + $partition_width) / $site_width - 1e-9) * $site_width}]

# The north region holds the top's cells and banks at the starting
# utilization, in whole rows, and must hold the row of banks.
lassign [design_areas] cell_area macro_area
set partition_area [expr {4 * $partition_width * $partition_height}]
set bank_area [expr {$macro_area - $partition_area}]
set bank_master [[lindex [macros_of $bank_cell] 0] getMaster]
set bank_height [microns [$bank_master getHeight]]
set north_area [expr {($cell_area + $bank_area) / $utilization}]
set north_height [expr {ceil($north_area / $width / $row_height - 1e-9) * $row_height}]
set least_height [expr {$bank_height + $pin_halo}]
if {$north_height < $least_height} {
  error "the north region of $north_height um can't hold the banks and their pin halo ($least_height um)"
}
set height [expr {$link_row + $partition_height + $band_height + $north_height}]

lassign $core_margin margin_x margin_y
set die_width [expr {$width + 2 * $margin_x}]
set die_height [expr {$height + 2 * $margin_y}]
set aspect [expr {$die_width / $die_height}]
puts [format "partitions %.2f x %.2f um, top cells %.0f um2, banks %.0f um2" \
  $partition_width $partition_height $cell_area $bank_area]
puts [format "north region %.2f x %.2f um, die %.2f x %.2f um, aspect %.2f" \
  $width $north_height $die_width $die_height $aspect]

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
puts $out [format "row step       %10.2f um" $row_step]
puts $out [format "top cell area  %10.0f um2" $cell_area]
puts $out [format "bank area      %10.0f um2" $bank_area]
puts $out [format "link row       %10.2f um" $link_row]
puts $out [format "band           %10.2f um" $band_height]
puts $out [format "north region   %10.2f x %.2f um" $width $north_height]
puts $out [format "use north      %10.1f %%" [expr {100 * ($cell_area + $bank_area) / ($width * $north_height)}]]
puts $out [format "core           %10.2f x %.2f um" $width $height]
puts $out [format "die            %10.2f x %.2f um" $die_width $die_height]
puts $out [format "die area       %10.0f um2" [expr {$die_width * $die_height}]]
puts $out [format "aspect         %10.2f" $aspect]
close $out

save_stage
