# Top pins: each sector's link level with its partition's own pins on the
# west edge, triples and drain at the middle of the east edge, AXI, clock
# and reset on the north edge above the spine, scan on the south edge
source [file join [file dirname [info script]] .. common.tcl]
open_stage

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# A west port that drives a partition pin directly is placed at that pin's
# height and on its layer, so its wire runs straight in, through its buffer
# in the link column.
set west {}
foreach inst [macros_of $partition_cell] {
  set origin_y [lindex [$inst getLocation] 1]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set mterm [$iterm getMTerm]
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape xMin] != 0} {
            continue
          }
          set layer [[$shape getTechLayer] getName]
          set y [microns [expr {$origin_y + ([$shape yMin] + [$shape yMax]) / 2}]]
          place_pin -pin_name [$bterm getName] -layer $layer \
            -location [list [microns [expr {[$die xMin] + 1}]] $y] -force_to_die_boundary
          lappend west [$bterm getName]
        }
      }
    }
  }
}
puts "[llength $west] west pins level with their partition pins"

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -unique $names]
}

set east [ports_matching $east_ports]
set north [ports_matching $north_ports]
set south [ports_matching $south_ports]

# the spine's extent for the north pins, the middle of the east edge
set partition_width [microns [[[lindex [macros_of $partition_cell] 0] getMaster] getWidth]]
set spine_left [expr {[microns [$core xMin]] + $link_column + $partition_width + $partition_gap}]
set spine_right [expr {$spine_left + $spine_width}]
set middle [expr {[microns [$die yMax]] / 2}]
set_io_pin_constraint -pin_names $east \
  -region right:[expr {$middle - $east_pin_span / 2}]-[expr {$middle + $east_pin_span / 2}]
set_io_pin_constraint -pin_names $north -region top:$spine_left-$spine_right
set_io_pin_constraint -pin_names $south -region bottom:$spine_left-$spine_right
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -corner_avoidance 10 -min_distance 2 -min_distance_in_tracks

# every port on its edge
set faults {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set name [$bterm getName]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } else {
    set edge south
  }
  foreach side {west east north south} {
    if {$name in [set $side] && $edge ne $side} {
      lappend faults "$name on the $edge edge"
    }
  }
}
if {[llength $faults] > 0} {
  error "pins off their edge: [lrange $faults 0 9]"
}

save_stage
