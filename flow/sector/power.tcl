# Sector power grid: rails on Metal1 and straps on TopMetal1, which are the
# partition's supply pins; Metal5 straps over the SRAMs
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

# Core grid: rails on Metal1, each joined by a via stack to every TopMetal1
# strap of its own net that it crosses, so no rail runs more than half a
# strap pitch from a feed. Metal5 straps laid along the rails (r03) met them
# through one via of at most 10 cuts over the whole core width, so those
# rails were fed only at the middle (drop 1.57% on VDD and 2.13% on VSS).
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -spacing [expr {$top_strap_pitch / 2 - $top_strap_width}] -offset $top_strap_offset \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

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
