# Top macros for the row: the partitions along the south edge over the link
# row, sector 0 at the west, the histogram banks in a row along the north
# edge from the east, a fence for the band's boundary registers and a guide
# for control at the north-west
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. top_regions.tcl]
open_stage

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]

# Sector k is the partition whose sclk comes from port sclk<k>.
set sectors [dict create]
foreach inst [macros_of $partition_cell] {
  set clock_net [[$inst findITerm sclk] getNet]
  set ports [lmap bterm [$clock_net getBTerms] {$bterm getName}]
  if {![regexp {^sclk(\d)$} [lindex $ports 0] -> number]} {
    error "[$inst getName] takes its sclk from {$ports}, not from a sector clock port"
  }
  dict set sectors $number $inst
}
if {[lsort [dict keys $sectors]] ne {0 1 2 3}} {
  error "expected sectors 0 to 3, found [lsort [dict keys $sectors]]"
}

set partition [[lindex [dict values $sectors] 0] getMaster]
set partition_height [microns [$partition getHeight]]
set row_bottom [expr {$core_bottom + $link_row}]
set row_top [expr {$row_bottom + $partition_height}]
dict for {number inst} $sectors {
  place_macro -macro_name [$inst getName] -orientation R0 -exact \
    -location [list [expr {$core_left + $number * $row_step}] $row_bottom]
}

# Banks in one row along the north edge, flush with the east edge, their
# pins facing south over their bank logic. As a 2x2 block, with the bank
# logic and the triple and drain pins at the band between the two rows, the
# band overflowed at global route (r16).
set banks [macros_of $bank_cell]
if {[llength $banks] != 4} {
  error "expected four histogram banks, found [llength $banks]"
}
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set bank_step [expr {ceil((2 * $halo + $bank_width) / $site_width) * $site_width}]
set bank_y [expr {$core_top - $bank_height}]
foreach inst $banks number {0 1 2 3} {
  set x [expr {$core_right - $bank_width - (3 - $number) * $bank_step}]
  place_macro -macro_name [$inst getName] -orientation R0 -exact -location [list $x $bank_y]
}
set bank_left [expr {$core_right - $bank_width - 3 * $bank_step}]

foreach inst [dict values $sectors] {
  $inst setPlacementStatus LOCKED
  block_halo $inst $partition_halo $partition_halo $partition_halo $partition_halo
}
foreach inst $banks {
  $inst setPlacementStatus LOCKED
  if {[$inst getOrient] eq "R0"} {
    block_halo $inst $halo $halo $pin_halo $halo
  } else {
    block_halo $inst $halo $halo $halo $pin_halo
  }
}
cut_rows -halo_width_x $halo -halo_width_y $pin_halo

# The channels between the partitions hold no rows: no cell is placed
# there, and rails between two straps of one net would not be fed.
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= [dbu $row_bottom] && [$box yMax] <= [dbu $row_top]} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "$removed rows removed beside the partitions"

# The link row is for the link ports' buffers alone. A soft blockage
# keeps global placement out of it, and legalization then puts the port
# buffers there beside their ports.
set link_row_box [odb::dbBlockage_create $block [$core xMin] [$core yMin] [$core xMax] [dbu $row_bottom]]
$link_row_box setSoft

# Band: the registers on the partitions' data pins, traced through any
# buffers between them, held in a fence above the row.
set band_registers {}
foreach inst [dict values $sectors] {
  foreach iterm [$inst getITerms] {
    if {[is_data_pin $iterm]} {
      lappend band_registers {*}[boundary_registers [$iterm getNet] [$iterm isInputSignal] 0]
    }
  }
}
set band_registers [lsort -unique $band_registers]
set band_top [expr {$row_top + $band_height}]
fence band EXCLUSIVE [list $core_left $row_top $core_right $band_top] $band_registers

# The control registers on aclk are guided to the north-west corner west of
# the banks, under the AXI pins, and other cells may share their region.
set control_registers {}
foreach inst [$block getInsts] {
  if {[is_register $inst]} {
    set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
    if {$clocks eq $control_clock} {
      lappend control_registers $inst
    }
  }
}
fence control INCLUSIVE [list $core_left [expr {$core_top - $control_height}] \
  [expr {$bank_left - $halo}] $core_top] $control_registers

set out [open $report_dir/regions.rpt w]
puts $out [format "link row       %10.2f to %.2f um" $core_bottom $row_bottom]
puts $out [format "partition row  %10.2f to %.2f um" $row_bottom $row_top]
puts $out [format "band           %10.2f to %.2f um, %d boundary registers" $row_top $band_top [llength $band_registers]]
puts $out [format "north region   %10.2f to %.2f um" $band_top $core_top]
puts $out [format "banks          %10.2f to %.2f um wide, %.2f to %.2f um high" $bank_left $core_right $bank_y $core_top]
close $out

check_macros
save_stage
