# Top power grid for the row: rails on Metal1 and straps on TopMetal1, which
# fall on the partitions' own TopMetal1 straps over all four copies, since
# the row's step is a whole number of strap pitches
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

# Width, pitch and offset of the TopMetal1 straps from sector 0's VDD pins.
# Every copy must give the same, or its straps miss the top's.
set partitions [macros_of $partition_cell]
set layouts [lsort -unique [lmap inst $partitions {format "%.3f %.3f %.3f" {*}[top_strap_layout $inst]}]]
if {[llength $layouts] != 1} {
  error "the partitions' straps fall on different offsets: $layouts"
}
lassign [lindex $layouts 0] top_strap_width top_strap_pitch top_strap_offset
puts [format "TopMetal1 straps %.2f um wide at a %.2f um pitch, offset %.2f um" \
  $top_strap_width $top_strap_pitch $top_strap_offset]

# Core grid: rails on Metal1, each joined by a via stack to every TopMetal1
# strap of its own net that it crosses, as in the partition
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
# straps are drawn over each copy right on its own, from the core's south
# edge through the link row into the band, where they meet the core grid's.
# They are supply pins, so that the chip feeds the partitions from above.
# Vias then join the link row's rails to them.
set core [[ord::get_db_block] getCoreArea]
set core_bottom [microns [$core yMin]]
set drawn 0
foreach inst $partitions {
  lassign [lmap value [$inst getLocation] {microns $value}] left bottom
  set master [$inst getMaster]
  set top [expr {$bottom + [microns [$master getHeight]] + 2 * $partition_halo}]
  foreach net {VDD VSS} {
    foreach mpin [[$master findMTerm $net] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] eq "TopMetal1" && [$shape dy] == [$master getHeight]} {
          set x1 [expr {$left + [microns [$shape xMin]]}]
          draw_strap $net TopMetal1 $x1 $core_bottom [expr {$x1 + $top_strap_width}] $top
          add_supply_pin $net TopMetal1 $x1 $core_bottom [expr {$x1 + $top_strap_width}] $top
          incr drawn
        }
      }
    }
  }
}
puts "$drawn straps drawn over the partitions"

pdngen -reset
define_pdn_grid -name links -existing
add_pdn_connect -grid links -layers {Metal1 TopMetal1}
pdngen

check_supplies -floorplanning

save_stage
