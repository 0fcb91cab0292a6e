# Sector power grid: rails on Metal1, straps on Metal5 and TopMetal1, whose
# TopMetal1 straps are the partition's supply pins
source [file join [file dirname [info script]] .. common.tcl]
open_stage

# supply pins of cells and SRAMs
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid. Each Metal5 strap lies right over a rail of its own net and is
# joined to it, because with straps between the rails the grid builder left
# the rails near them unconnected. The lowest row tells on which row edges
# the VDD rails run.
set lowest [lindex [lsort -command compare_rows [[ord::get_db_block] getRows]] 0]
set row_height [microns [[$lowest getSite] getHeight]]
set vdd_edge [expr {[$lowest getOrient] eq "R0" ? 1 : 2}]
set strap_offset [expr {$vdd_edge * $row_height - $strap_width / 2}]
set strap_spacing [expr {$strap_rows_apart * $row_height - $strap_width}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $strap_width -pitch $strap_pitch \
  -spacing $strap_spacing -offset $strap_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -spacing [expr {$top_strap_pitch / 2 - $top_strap_width}] -offset $top_strap_offset \
  -extend_to_boundary
# A via stack along the whole rail closed Metal2 to Metal4 for vertical
# wires at every strap, so one 10-cut via joins each strap to its rail.
add_pdn_connect -grid core -layers {Metal1 Metal5} -max_columns 10
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAMs: Metal5 straps across their Metal4 supply pins. At a 20 um pitch
# every SRAM's VDD! pins, which cover only the 39 to 47 um next to its pin edge,
# are crossed by at least one VDD strap.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width $strap_width -pitch $macro_strap_pitch \
  -spacing [expr {$macro_strap_pitch / 2 - $strap_width}] -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_supplies -floorplanning

save_stage
