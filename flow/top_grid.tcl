# Procedures of the top's power grid stages

# Width, pitch and offset of the TopMetal1 straps from a partition's VDD
# pins. An offset counts from the core's west edge to a strap's middle.
proc top_strap_layout {partition} {
  set edges {}
  foreach mpin [[[$partition getMaster] findMTerm VDD] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] eq "TopMetal1" && [$shape dy] == [[$partition getMaster] getHeight]} {
        lappend edges [$shape xMin]
        set width [microns [$shape dx]]
      }
    }
  }
  set edges [lsort -integer $edges]
  if {[llength $edges] < 2} {
    error "the partition has fewer than two TopMetal1 VDD straps"
  }
  set pitch [microns [expr {[lindex $edges 1] - [lindex $edges 0]}]]
  set core_left [[[ord::get_db_block] getCoreArea] xMin]
  set first_middle [expr {[lindex [$partition getLocation] 0] + [lindex $edges 0] - $core_left}]
  set offset [expr {fmod([microns $first_middle] + $width / 2, $pitch)}]
  return [list $width $pitch $offset]
}

proc draw_strap {net_name layer_name x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set wires [$net getSWires]
  set wire [expr {[llength $wires] > 0 ? [lindex $wires 0] : [odb::dbSWire_create $net ROUTED]}]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbSBox_create $wire $layer [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2] STRIPE
}

# The straps over the partitions are supply pins of the top like those of
# the core grid, so that the chip feeds the partitions from above. Drawn as
# wires alone, they reached the chip's supply only through the channel
# straps, and the partitions dropped 20% (VDD) in r05.
proc add_supply_pin {net_name layer_name x1 y1 x2 y2} {
  set net [[ord::get_db_block] findNet $net_name]
  set port [lindex [$net getBTerms] 0]
  if {$port eq ""} {
    error "$net_name has no port for its straps"
  }
  set pin [odb::dbBPin_create $port]
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer_name] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  $pin setPlacementStatus FIRM
}
