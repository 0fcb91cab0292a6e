# Procedures of the top's macro stages: halos, boundary registers and fences

# halos kept free of cells, the wider one on a bank's pin edge
proc block_halo {inst left_halo right_halo bottom_halo top_halo} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {max([$box xMin] - [dbu $left_halo], [$core xMin])}] \
    [expr {max([$box yMin] - [dbu $bottom_halo], [$core yMin])}] \
    [expr {min([$box xMax] + [dbu $right_halo], [$core xMax])}] \
    [expr {min([$box yMax] + [dbu $top_halo], [$core yMax])}]
}

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}]
}
proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
}
proc is_data_pin {iterm} {
  if {[$iterm getSigType] ne "SIGNAL"} {
    return 0
  }
  foreach pattern $::spine_excluded_pins {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      return 0
    }
  }
  return 1
}

# Registers on a net: its driver when looking back from a partition input,
# its loads when looking on from a partition output.
proc boundary_registers {net backward depth} {
  set found {}
  if {$depth > 4 || $net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || $backward != [$iterm isOutputSignal]} {
      continue
    }
    if {[is_register $inst]} {
      lappend found $inst
    } elseif {[is_buffer $inst]} {
      foreach other [$inst getITerms] {
        if {[is_data_pin $other] && [$other isOutputSignal] != $backward} {
          lappend found {*}[boundary_registers [$other getNet] $backward [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

proc fence {name type box members} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
  $region setRegionType $type
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts "[llength $members] cells held in the $name region"
  if {[llength $members] == 0} {
    error "no cells found for the $name region"
  }
}
