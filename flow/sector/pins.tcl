# Sector pins: the link and its clock on the west edge, every port towards
# the top on the east edge next to the window unit
source [file join [file dirname [info script]] .. common.tcl]
open_stage

set west {}
set east {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set side east
  foreach pattern $west_ports {
    if {[string match $pattern $name]} {
      set side west
    }
  }
  lappend $side $name
}
puts "[llength $west] pins west, [llength $east] pins east"

set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -corner_avoidance 10 -min_distance 2 -min_distance_in_tracks

# every port placed on its own edge
set block [ord::get_db_block]
set die [$block getDieArea]
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set name [$bterm getName]
  set edge [expr {[$box xMin] <= [$die xMin] ? "west" : ([$box xMax] >= [$die xMax] ? "east" : "other")}]
  if {($name in $west && $edge ne "west") || ($name in $east && $edge ne "east")} {
    lappend misplaced $name
  }
}
if {[llength $misplaced] > 0} {
  error "pins off their edge: [lrange $misplaced 0 9]"
}

save_stage
