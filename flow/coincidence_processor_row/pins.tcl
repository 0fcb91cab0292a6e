# Top pins for the row: each sector's link under its partition's own pins on
# the south edge, triples and drain on the east edge below the banks, AXI
# above control at the north-west, clock and reset at the banks' west end,
# scan on the west edge north of the band, whose fence holds only boundary
# registers
source [file join [file dirname [info script]] .. common.tcl]
open_stage

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# A south port that drives a partition pin directly is placed right under
# that pin and on its layer, so its wire runs straight up, through its
# buffer in the link row.
set south {}
foreach inst [macros_of $partition_cell] {
  set origin_x [lindex [$inst getLocation] 0]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    foreach bterm [$net getBTerms] {
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape yMin] != 0} {
            continue
          }
          set layer [[$shape getTechLayer] getName]
          set x [microns [expr {$origin_x + ([$shape xMin] + [$shape xMax]) / 2}]]
          place_pin -pin_name [$bterm getName] -layer $layer \
            -location [list $x [microns [expr {[$die yMin] + 1}]]] -force_to_die_boundary
          lappend south [$bterm getName]
        }
      }
    }
  }
}
puts "[llength $south] south pins under their partition pins"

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
set middle [ports_matching $middle_ports]
set axi {}
foreach name $north {
  if {$name ni $middle} {
    lappend axi $name
  }
}
set west [ports_matching $west_ports]

# East pins below the banks, AXI pins over the control guide and the clock
# and reset beside them at the banks' west end, where their wires can come
# down clear of the banks; scan north of the band
set banks [macros_of $bank_cell]
set bank_left [tcl::mathfunc::min {*}[lmap inst $banks {microns [[$inst getBBox] xMin]}]]
set bank_bottom [tcl::mathfunc::min {*}[lmap inst $banks {microns [[$inst getBBox] yMin]}]]
set core_left [microns [$core xMin]]
set partition_top [tcl::mathfunc::max {*}[lmap inst [macros_of $partition_cell] {microns [[$inst getBBox] yMax]}]]
set band_top [expr {$partition_top + $band_height}]
set_io_pin_constraint -pin_names $east -region right:[expr {$band_top + $pin_halo}]-[expr {$bank_bottom - $pin_halo}]
set_io_pin_constraint -pin_names $axi -region top:$core_left-[expr {$bank_left - $clock_pin_span - $halo}]
set_io_pin_constraint -pin_names $middle -region top:[expr {$bank_left - $clock_pin_span}]-[expr {$bank_left - $halo}]
set_io_pin_constraint -pin_names $west -region left:$band_top-[microns [$core yMax]]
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
