# Pictures of an ECO'd level: the whole die, and the area around the
# patch's cells with those cells highlighted
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# the patch's cells and registers, by name
set names {}
set in [open $::env(ECO_PATCH)]
foreach line [split [read $in] \n] {
  if {[lindex [split $line \t] 0] in {register cell}} {
    lappend names [lindex [split $line \t] 1]
  }
}
close $in
set boxes {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "the layout has no cell $name"
  }
  set box [$inst getBBox]
  lappend boxes [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The new cells are marked by placement blockages over them, which the
# picture draws and which are never saved.
foreach {x0 y0 x1 y1} $boxes {
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# about 2,000 pixels across the wider side of the die
set die [$block getDieArea]
set resolution [expr {max([$die dx], [$die dy]) / double($dbu) / 2000.0}]
save_image -resolution $resolution -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PICTURE)

# the patch's cells with 40 um around them
set xs [lmap {x0 y0 x1 y1} $boxes {list $x0 $x1}]
set ys [lmap {x0 y0 x1 y1} $boxes {list $y0 $y1}]
set margin [expr {40 * $dbu}]
set area [list [expr {([tcl::mathfunc::min {*}[join $xs]] - $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::min {*}[join $ys]] - $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::max {*}[join $xs]] + $margin) / double($dbu)}] \
  [expr {([tcl::mathfunc::max {*}[join $ys]] + $margin) / double($dbu)}]]
save_image -area $area -width 1600 -display_option {Layers/* false} \
  -display_option {Instances/Physical/* false} $::env(DETAIL_PICTURE)
