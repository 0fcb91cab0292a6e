# Top power grid: rails on Metal1, straps on TopMetal1. The
# TopMetal1 straps fall right on the partitions' own supply pins, which are
# their TopMetal1 straps, so the two grids join where they overlap.
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. top_grid.tcl]
open_stage

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Width, pitch and offset of the TopMetal1 straps from the partition's VDD
# pins
set partition [lindex [macros_of $partition_cell] 0]
lassign [top_strap_layout $partition] top_strap_width top_strap_pitch top_strap_offset
puts [format "TopMetal1 straps %.2f um wide at a %.2f um pitch, offset %.2f um" \
  $top_strap_width $top_strap_pitch $top_strap_offset]

# Core grid: rails on Metal1, each joined by a via stack to every TopMetal1
# strap of its own net that it crosses, as in the partition. (Metal5 straps
# along the rails met them through one via of at most 10 cuts over the whole
# width, so those rails were fed at one place only: 6.22% drop on VSS in r03.)
# The lowest row gives the rails' offset and on which row edges VDD runs, for
# the channel straps below.
set lowest [lindex [lsort -command compare_rows [[ord::get_db_block] getRows]] 0]
set row_height [microns [[$lowest getSite] getHeight]]
set row_offset [expr {fmod([microns [expr {[[$lowest getBBox] yMin] - [[[ord::get_db_block] getCoreArea] yMin]}]], 2 * $row_height)}]
set vdd_edge [expr {[$lowest getOrient] eq "R0" ? 1 : 2}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -spacing [expr {$top_strap_pitch / 2 - $top_strap_width}] -offset $top_strap_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# banks: Metal5 straps across their Metal4 supply pins
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $strap_width -pitch $macro_strap_pitch \
  -spacing [expr {$macro_strap_pitch / 2 - $strap_width}] -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Links to the partitions. The core grid stops at their edges, so TopMetal1
# straps are drawn over the whole column right on the partitions' pins, and
# each channel gets a VDD and a VSS strap on Metal5, on the row edges of its
# own net, from the link column's rows through to the spine.
# Vias are then added where the links cross the grid.
set core [[ord::get_db_block] getCoreArea]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set partition_left [microns [lindex [$partition getLocation] 0]]
foreach net {VDD VSS} {
  foreach mpin [[[$partition getMaster] findMTerm $net] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] eq "TopMetal1" && [$shape dy] == [[$partition getMaster] getHeight]} {
        set x1 [expr {$partition_left + [microns [$shape xMin]]}]
        draw_strap $net TopMetal1 $x1 $core_bottom [expr {$x1 + $top_strap_width}] $core_top
        add_supply_pin $net TopMetal1 $x1 $core_bottom [expr {$x1 + $top_strap_width}] $core_top
      }
    }
  }
}

set partition_right [expr {$partition_left + [microns [[$partition getMaster] getWidth]]}]
set link_right [expr {$partition_right + $partition_gap + $spine_width / 2}]
set tops [lsort -real [lmap inst [macros_of $partition_cell] {microns [[$inst getBBox] yMax]}]]
set bottoms [lsort -real [lmap inst [macros_of $partition_cell] {microns [[$inst getBBox] yMin]}]]
foreach channel_bottom [lrange $tops 0 end-1] channel_top [lrange $bottoms 1 end] {
  set first_edge [expr {round(($channel_bottom - $core_bottom) / $row_height) + 1}]
  set vdd_parity [expr {$vdd_edge % 2}]
  if {$first_edge % 2 != $vdd_parity} {
    incr first_edge
  }
  foreach net {VDD VSS} edge [list $first_edge [expr {$first_edge + 3}]] {
    set y [expr {$core_bottom + $row_offset + $edge * $row_height}]
    if {$y + $strap_width / 2 > $channel_top - $row_height} {
      error "the channel at $channel_bottom um is too low for its two straps"
    }
    draw_strap $net Metal5 [microns [$core xMin]] [expr {$y - $strap_width / 2}] $link_right [expr {$y + $strap_width / 2}]
  }
}

pdngen -reset
define_pdn_grid -name links -existing
add_pdn_connect -grid links -layers {Metal5 TopMetal1}
pdngen

check_supplies -floorplanning

save_stage
