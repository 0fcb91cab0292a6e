# Sector macros for the row: the SRAMs stacked on the west side from the
# south edge up, the crystal table facing the band under it and the FIFO
# halves facing each other across a band, with the corridor east of them
source [file join [file dirname [info script]] .. common.tcl]
open_stage

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

set table [macros_of $table_cell]
set fifo_halves [macros_of $fifo_cell]
if {[llength $table] != 1 || [llength $fifo_halves] != 2} {
  error "expected one crystal table and two FIFO halves, found [llength $table] and [llength $fifo_halves]"
}

# heights from the core's south edge, each macro starting on a row edge
proc on_rows {y} {
  return [expr {ceil($y / $::row_height - 1e-9) * $::row_height}]
}

# The kit's SRAMs have every signal pin on the bottom edge. R0 turns it
# south, MX turns it north.
set table_y [on_rows $south_band]
place_macro -macro_name [$table getName] -orientation R0 -exact \
  -location [list $core_left [expr {$core_bottom + $table_y}]]
set table_top [expr {$table_y + [microns [[$table getMaster] getHeight]]}]

lassign $fifo_halves lower_half upper_half
set fifo_height [microns [[$lower_half getMaster] getHeight]]
set lower_y [on_rows [expr {$table_top + $halo}]]
place_macro -macro_name [$lower_half getName] -orientation MX -exact \
  -location [list $core_left [expr {$core_bottom + $lower_y}]]
set upper_y [on_rows [expr {$lower_y + $fifo_height + $fifo_band}]]
place_macro -macro_name [$upper_half getName] -orientation R0 -exact \
  -location [list $core_left [expr {$core_bottom + $upper_y}]]
puts [format "table at %.2f um, FIFO halves at %.2f and %.2f um, stack top %.2f um" \
  $table_y $lower_y $upper_y [expr {$upper_y + $fifo_height}]]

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
