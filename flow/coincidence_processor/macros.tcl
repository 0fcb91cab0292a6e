# Top macros: the partitions in a column along the west edge, behind the
# link ports' column, with sector 0 at the north, the histogram banks as two facing pairs in the east corners,
# and a fence for the spine's boundary registers
source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. top_regions.tcl]
open_stage

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]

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
set partition_width [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]
dict for {number inst} $sectors {
  set y [expr {$core_top - ($number + 1) * $partition_height - $number * $channel}]
  place_macro -macro_name [$inst getName] -orientation R0 -exact -location [list [expr {$core_left + $link_column}] $y]
}

# Banks flush with the east edge. In each pair the outer bank lies on the
# north or south edge and the inner one across a band from it, the two pin
# edges facing each other over the band where their bank logic goes.
set banks [macros_of $bank_cell]
if {[llength $banks] != 4} {
  error "expected four histogram banks, found [llength $banks]"
}
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set bank_left [expr {$core_right - $bank_width}]
lassign $banks north_outer north_inner south_inner south_outer
place_macro -macro_name [$north_outer getName] -orientation R0 -exact \
  -location [list $bank_left [expr {$core_top - $bank_height}]]
place_macro -macro_name [$north_inner getName] -orientation MX -exact \
  -location [list $bank_left [expr {$core_top - 2 * $bank_height - $bank_band}]]
place_macro -macro_name [$south_inner getName] -orientation R0 -exact \
  -location [list $bank_left [expr {$core_bottom + $bank_height + $bank_band}]]
place_macro -macro_name [$south_outer getName] -orientation MX -exact \
  -location [list $bank_left $core_bottom]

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

# The link column is for the link ports' buffers alone. A soft blockage
# keeps global placement out of it, and legalization then puts the port
# buffers there beside their ports. Logic placed in it had to cross the
# partition column to the spine through the channels.
set link_column_box [odb::dbBlockage_create $block [$core xMin] [$core yMin] \
  [dbu [expr {$core_left + $link_column}]] [$core yMax]]
$link_column_box setSoft

# Spine: the registers on the partitions' data pins, traced through any
# buffers between them, held in a fence next to the partition column.
set spine_registers {}
foreach inst [dict values $sectors] {
  foreach iterm [$inst getITerms] {
    if {[is_data_pin $iterm]} {
      lappend spine_registers {*}[boundary_registers [$iterm getNet] [$iterm isInputSignal] 0]
    }
  }
}
set spine_registers [lsort -unique $spine_registers]

set spine_left [expr {$core_left + $link_column + $partition_width + $partition_gap}]
set spine_right [expr {$spine_left + $spine_width}]
fence spine EXCLUSIVE [list $spine_left $core_bottom $spine_right $core_top] $spine_registers

# The control registers on aclk are guided right below the north-east
# pair, and other cells may share their region. The triple pipeline needs
# no guide: the triple pins and the spine already draw it to the middle,
# and a region for its 5,000 registers crowded the router there.
set control_registers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_register $inst]} {
    set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
    if {$clocks eq $control_clock} {
      lappend control_registers $inst
    }
  }
}
set east_left [expr {$spine_right + $halo}]
set control_top [expr {$core_top - 2 * $bank_height - $bank_band - $halo}]
fence control INCLUSIVE [list $east_left [expr {$control_top - $control_height}] $core_right $control_top] \
  $control_registers

check_macros
save_stage
