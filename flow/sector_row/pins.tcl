# Sector pins for the row: the link and its clock on the south edge under
# the corridor, every port towards the top on the north edge
source [file join [file dirname [info script]] .. common.tcl]
open_stage

set south {}
set north {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set side north
  foreach pattern $south_ports {
    if {[string match $pattern $name]} {
      set side south
    }
  }
  lappend $side $name
}
puts "[llength $south] pins south, [llength $north] pins north"

# the corridor: east of the widest SRAM and its halo
set block [ord::get_db_block]
set die [$block getDieArea]
set corridor_left [tcl::mathfunc::max {*}[lmap inst [macros_of *] {microns [[$inst getBBox] xMax]}]]
set corridor_left [expr {$corridor_left + $halo}]
set corridor_right [microns [[$block getCoreArea] xMax]]

set_io_pin_constraint -pin_names $south -region bottom:$corridor_left-$corridor_right
set_io_pin_constraint -pin_names $north -region top:*
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -corner_avoidance 10 -min_distance 2 -min_distance_in_tracks

# every port placed on its own edge
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set name [$bterm getName]
  set edge [expr {[$box yMin] <= [$die yMin] ? "south" : ([$box yMax] >= [$die yMax] ? "north" : "other")}]
  if {($name in $south && $edge ne "south") || ($name in $north && $edge ne "north")} {
    lappend misplaced $name
  }
}
if {[llength $misplaced] > 0} {
  error "pins off their edge: [lrange $misplaced 0 9]"
}

save_stage
