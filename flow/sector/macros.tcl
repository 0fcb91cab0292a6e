# Sector macros: the crystal table at the west end of the north edge, the
# FIFO halves facing each other across a band in the middle
source [file join [file dirname [info script]] .. common.tcl]
open_stage

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

set table [macros_of $table_cell]
set fifo_halves [macros_of $fifo_cell]
if {[llength $table] != 1 || [llength $fifo_halves] != 2} {
  error "expected one crystal table and two FIFO halves, found [llength $table] and [llength $fifo_halves]"
}

# The kit's SRAMs have every signal pin on the bottom edge. R0 turns it
# south, MX turns it north.
set table_master [$table getMaster]
set table_width [microns [$table_master getWidth]]
set table_height [microns [$table_master getHeight]]
place_macro -macro_name [$table getName] -orientation R0 -exact \
  -location [list $core_left [expr {$core_top - $table_height}]]

# Both halves stand right of the table's halo and the halves' own, the
# north one flush with the north edge and the south one flush with the south
# edge, so no short rows are left above or below them.
lassign $fifo_halves north_half south_half
set fifo_height [microns [[$north_half getMaster] getHeight]]
set site_width [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]]
set fifo_left [expr {$core_left + ceil(($table_width + 2 * $halo) / $site_width) * $site_width}]
place_macro -macro_name [$north_half getName] -orientation R0 -exact \
  -location [list $fifo_left [expr {$core_top - $fifo_height}]]
place_macro -macro_name [$south_half getName] -orientation MX -exact \
  -location [list $fifo_left $core_bottom]

# halos: a wider one on the pin edge, for the pins' wires
foreach inst [macros_of *] {
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  set left [expr {max([$box xMin] - [dbu $halo], [$core xMin])}]
  set right [expr {min([$box xMax] + [dbu $halo], [$core xMax])}]
  if {[$inst getOrient] eq "R0"} {
    set bottom [expr {max([$box yMin] - [dbu $pin_halo], [$core yMin])}]
    set top [expr {min([$box yMax] + [dbu $halo], [$core yMax])}]
  } else {
    set bottom [expr {max([$box yMin] - [dbu $halo], [$core yMin])}]
    set top [expr {min([$box yMax] + [dbu $pin_halo], [$core yMax])}]
  }
  odb::dbBlockage_create $block $left $bottom $right $top
}
cut_rows -halo_width_x $halo -halo_width_y $pin_halo

check_macros
save_stage
