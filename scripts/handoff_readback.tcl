# Hand-off set of one level and mode, read back in a plain timing session

set level $::env(LEVEL)
set mode $::env(MODE)
set folder $::env(HANDOFF_DIR)/$level
set results [open $::env(RESULTS) w]

proc result {passed text} {
  puts $::results "[expr {$passed ? "PASS" : "FAIL"}]  $::level $::mode: $text"
  flush $::results
}

# Runs a reader and stops on any warning or error it gives.
proc read_checked {command file args} {
  if {![file readable $file]} {
    error "cannot read $file"
  }
  sta::redirect_string_begin
  set failed [catch {$command {*}$args $file} message]
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {$failed} {
    error "$command $file: $message"
  }
  set faults [regexp -all -line -inline {^.*(?:Warning|Error|not found).*$} $messages]
  if {[llength $faults] > 0} {
    error "$command $file: [join [lrange $faults 0 4] {; }]"
  }
}

# The constraints stand alone: no file of this machine is sourced, read or
# named in them.
set sdc $folder/${level}_$mode.sdc
set in [open $sdc]
set text [read $in]
close $in
set outside {}
foreach line [split $text \n] {
  if {[string match "#*" [string trim $line]]} {
    continue
  }
  if {[regexp {^\s*(?:source|exec|open|cd|load|package)\M} $line]
      || [regexp {\$::?env|\[\s*file\M|(?:^|[\s\{\"])/[A-Za-z]} $line]} {
    lappend outside [string trim $line]
  }
}
result [expr {[llength $outside] == 0}] "[file tail $sdc] names nothing outside the hand-off set[expr {[llength $outside] ? ": [lindex $outside 0]" : ""}]"

# libraries of the kit, then the netlist and its constraints
foreach lib $::env(LIBS) {
  read_checked read_liberty $lib
}
read_checked read_verilog $folder/$level.v
link_design $level
read_checked read_sdc $sdc
set clocks [llength [all_clocks]]
result [expr {$clocks > 0}] "[file tail $sdc] read on [file tail $level.v] with no warning, $clocks clocks"

# The mode's timing model at every corner, each under its own library name.
# The models of the other mode are read in that mode's session, because the
# reader compares the arcs of every library that holds the same cell.
foreach corner $::env(CORNERS) {
  set model $folder/${level}_${mode}_$corner.lib
  set name [file rootname [file tail $model]]
  read_checked read_liberty $model
  set cells [get_lib_cells -quiet $name/$level]
  result [expr {[llength $cells] == 1}] "[file tail $model] reads as library $name with cell $level"
}

# The abstract has its supply pins, blockages and antenna areas. An input
# without a gate area must drive nothing in the netlist.
if {$mode eq "func"} {
  set lef $folder/$level.lef
  set in [open $lef]
  set text [read $in]
  close $in
  set supplies {}
  set inputs 0
  set gated 0
  set bare {}
  set outputs 0
  set diffused 0
  set pins {}
  set name ""
  foreach line [split $text \n] {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
      dict set pins $name ""
    } elseif {$name ne "" && $line eq "  END $name"} {
      set name ""
    } elseif {$name ne ""} {
      dict append pins $name "$line\n"
    }
  }
  dict for {name body} $pins {
    if {[regexp {USE (POWER|GROUND) ;} $body -> use]} {
      if {[regexp {RECT} $body]} {
        lappend supplies "$name $use"
      }
      continue
    }
    regexp {DIRECTION (\S+) ;} $body -> direction
    if {$direction eq "INPUT"} {
      incr inputs
      if {[regexp {ANTENNAGATEAREA} $body]} {
        incr gated
      } else {
        set net [get_nets -quiet $name]
        if {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
          lappend bare $name
        }
      }
    } elseif {$direction eq "OUTPUT"} {
      incr outputs
      if {[regexp {ANTENNADIFFAREA} $body]} {
        incr diffused
      }
    }
  }
  set power [llength [lsearch -all $supplies "* POWER"]]
  set ground [llength [lsearch -all $supplies "* GROUND"]]
  result [expr {$power > 0 && $ground > 0}] "[file tail $lef] has supply pins with shapes: [join $supplies {, }]"
  set blockage [regexp {\n  OBS\n\s+LAYER \S+ ;\n\s+RECT } $text]
  result $blockage "[file tail $lef] has an obstruction section"
  result [expr {$gated > 0 && [llength $bare] == 0}] "[file tail $lef] gives a gate area on $gated of $inputs inputs,\
    and the [expr {$inputs - $gated}] others drive no gate[expr {[llength $bare] ? " but for [join [lrange $bare 0 4] {, }]" : ""}]"
  result [expr {$diffused == $outputs}] "[file tail $lef] gives a diffusion area on $diffused of $outputs outputs"
}

puts $results "# end of $level $mode"
close $results
