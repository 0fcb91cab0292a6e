# Abstract views of a routed level: a timing model for each mode and corner,
# the parasitics of each corner and the LEF from the functional slow session
source [file join [file dirname [info script]] common.tcl]
set mode $::env(MODE)
set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)

# The models are written from constraints without driving cells, because a
# driving cell on the clock port is counted into every arc of the model.
set sdc_dir $views_dir/sdc_${mode}_$corner
file mkdir $sdc_dir
foreach source [glob [file dirname $::env(SDC_FILE)]/$level*] {
  set in [open $source]
  set out [open $sdc_dir/[file tail $source] w]
  foreach line [split [read $in] \n] {
    if {![string match "set_driving_cell *" [string trim $line]]} {
      puts $out $line
    }
  }
  close $in
  close $out
}
set ::clock_tree_built 1
open_stage $sdc_dir/[file tail $::env(SDC_FILE)]

# The clock trees' latency goes into the model from extracted wires, with
# the corner's spread on capacitance as in the routed level's own timing.
# The functional session of each corner extracts, and the shift session of
# that corner reads the same file back.
set file $views_dir/${level}_$corner.spef
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $::env(EXTRACTION_RULES)
  write_spef $file
  if {[dict exists $capacitance_scale $corner]} {
    set in [open $file]
    set parasitics [read $in]
    close $in
    if {![regsub {\*C_UNIT 1 PF} $parasitics "*C_UNIT [dict get $capacitance_scale $corner] PF" parasitics]} {
      error "$file gives its capacitance in another unit than 1 PF"
    }
    set out [open $file w]
    puts -nonewline $out $parasitics
    close $out
  }
}
read_spef $file
source $::env(ROUTE_HOOKS)
time_inputs_apart
write_timing_model -library_name ${level}_${mode}_$corner -cell_name $level $views_dir/${level}_${mode}_$corner.lib

# Every layer is blocked over the partition, so the top routes nothing
# across it, but for a strip along each of the two pin edges, west and east
# or south and north as the settings' abstract_pin_edges say. In that strip each port's own wires and vias join its pin, and the
# wires of other nets stay blocked. A blockage right up to the pins, over
# the partition's own wires at them, left the top's router shorts there.
# TopMetal1 holds only the supply straps, which are pins, and is not
# blocked, so that the top's straps can run over them.
proc strip_shapes {net strips} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set boxes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
          [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      }
    } else {
      lappend boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2} {
      continue
    }
    foreach strip $strips {
      lassign $strip left bottom right top
      if {$x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom} {
        lappend shapes [list [$layer getName] [expr {max($x1, $left)}] [expr {max($y1, $bottom)}] \
          [expr {min($x2, $right)}] [expr {min($y2, $top)}]]
      }
    }
  }
  return $shapes
}

proc lef_rects {shapes indent} {
  set text ""
  foreach shape [lsort -index 0 $shapes] {
    lassign $shape layer x1 y1 x2 y2
    append text "$indent  LAYER $layer ;\n$indent    RECT  [microns $x1] [microns $y1] [microns $x2] [microns $y2] ;\n"
  }
  return $text
}

if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$level.lef
  set in [open $views_dir/$level.lef]
  set text [read $in]
  close $in

  # The abstract states each pin's gate area for the pin's own layer only,
  # and the top's router then passed long Metal4 wires into Metal5 pins
  # that sign-off found over the antenna ratio. The partition reaches its
  # gates through every layer below the pin, so the area holds for all.
  if {![regsub -all {(\n *ANTENNA(?:GATE|DIFF)AREA [0-9.]+) LAYER \S+ ;} $text {\1 ;} text]} {
    error "the abstract of $level states no antenna areas"
  }

  # A level without pin strips (the top) keeps the abstract as written.
  if {[info exists abstract_pin_strip]} {
    set block [ord::get_db_block]
    set width [[$block getDieArea] dx]
    set height [[$block getDieArea] dy]
    set strip [dbu $abstract_pin_strip]
    set pin_edges [expr {[info exists abstract_pin_edges] ? $abstract_pin_edges : {west east}}]
    if {$pin_edges eq {west east}} {
      set strips [list [list 0 0 $strip $height] [list [expr {$width - $strip}] 0 $width $height]]
      set inner [list $strip 0 [expr {$width - $strip}] $height]
      set inner_rect "[microns $strip] 0 [microns [expr {$width - $strip}]] [microns $height]"
    } elseif {$pin_edges eq {south north}} {
      set strips [list [list 0 0 $width $strip] [list 0 [expr {$height - $strip}] $width $height]]
      set inner [list 0 $strip $width [expr {$height - $strip}]]
      set inner_rect "0 [microns $strip] [microns $width] [microns [expr {$height - $strip}]]"
    } else {
      error "pin strips on the edges {$pin_edges} are not known"
    }
    lassign $inner inner_left inner_bottom inner_right inner_top

    # Cells and the supply grid stay in the core and must leave the strips
    # clear.
    set core [$block getCoreArea]
    if {[$core xMin] < $inner_left || [$core xMax] > $inner_right
        || [$core yMin] < $inner_bottom || [$core yMax] > $inner_top} {
      error "the core of $level reaches into the pin strips"
    }
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {([$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1")
              && ([$box xMin] < $inner_left || [$box xMax] > $inner_right
                  || [$box yMin] < $inner_bottom || [$box yMax] > $inner_top)} {
            error "[$net getName] has metal in the pin strip at ([microns [$box xMin]], [microns [$box yMin]]) um"
          }
        }
      }
    }

    set blocked {}
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND}} {
        continue
      }
      set shapes [strip_shapes $net $strips]
      set ports [$net getBTerms]
      if {[llength $ports] == 0} {
        lappend blocked {*}$shapes
        continue
      }
      if {[llength $shapes] == 0} {
        continue
      }
      set name [[lindex $ports 0] getName]
      set pin [string first "\n  PIN $name\n" $text]
      set end [string first "\n    END\n  END $name\n" $text $pin]
      if {$pin < 0 || $end < 0} {
        error "the abstract of $level has no port geometry for $name"
      }
      set text "[string range $text 0 $end][lef_rects $shapes {    }][string range $text [expr {$end + 1}] end]"
    }

    set obs [string first "\n  OBS\n" $text]
    set close [string first "\n  END\nEND $level" $text $obs]
    if {$obs < 0 || $close < 0} {
      error "the abstract of $level has no blockage section"
    }
    set blockages "    LAYER Metal1 ;\n      RECT  0 0 [microns $width] [microns $height] ;\n"
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
      append blockages "    LAYER $layer ;\n      RECT  $inner_rect ;\n"
    }
    append blockages [lef_rects $blocked {  }]
    set text "[string range $text 0 [expr {$obs + 6}]]$blockages[string range $text [expr {$close + 1}] end]"
    set out [open $views_dir/$level.lef w]
    puts -nonewline $out $text
    close $out
    puts "[llength $blocked] shapes of other nets blocked in the pin strips"
  } else {
    set out [open $views_dir/$level.lef w]
    puts -nonewline $out $text
    close $out
  }
}
