# Bad patches for the ECO stage's own stops, found by query on the routed
# top. Each case folder gets patch.tsv and stop.txt, the pattern (extended
# regular expression) of the error that must end the run.
#   DATABASE=finish.odb OUTPUT=DIR PREFIX=NAME router -exit make_cases.tcl
set root [file normalize [file join [file dirname [info script]] .. .. ..]]
source [file join $root flow coincidence_processor settings.tcl]
read_db $::env(DATABASE)
set block [ord::get_db_block]
set prefix $::env(PREFIX)
set output $::env(OUTPUT)

# names as the netlist and the patch write them, without escapes
proc plain {object} {
  return [string map {\\ {}} [$object getName]]
}

# a name as a regular expression
proc quote {text} {
  return [regsub -all {[][\\.^$*+?(){}|]} $text {\\&}]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc write_case {name lines stop} {
  file mkdir [file join $::output $name]
  set out [open [file join $::output $name patch.tsv] w]
  puts $out "# ECO stop case $name, made by tests/cases/eco_stops/make_cases.tcl"
  foreach line $lines {
    puts $out [join $line \t]
  }
  close $out
  set out [open [file join $::output $name stop.txt] w]
  puts $out $stop
  close $out
  puts "$name: [llength $lines] patch lines, stops on /$stop/"
}

proc input_loads {net} {
  return [llength [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# free spares by kind, counted as the ECO stage counts them
set free [dict create]
set spare_masters {}
foreach inst [lsort -command compare_names [$block getInsts]] {
  if {![string match spare_* [$inst getName]] || [string match *_tie_* [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  lappend spare_masters $master
  if {[$inst findITerm D] ne "NULL"} {
    set net [[$inst findITerm D] getNet]
    set available [expr {$net ne "NULL" && [regexp {^spare_.*_(low|high)\d*$} [$net getName]]}]
  } else {
    set available 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set available 0
      }
    }
  }
  if {$available} {
    dict lappend free $master $inst
  }
}
foreach master {sg13g2_sdfrbpq_1 sg13g2_inv_1} {
  if {![dict exists $free $master]} {
    error "the database has no free spare $master"
  }
}

# Register spares used up: one register more than there are free spare
# flops, each beside a register on the clock leaf of a free spare flop.
set sibling ""
foreach spare [dict get $free sg13g2_sdfrbpq_1] {
  foreach iterm [[[$spare findITerm CLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match spare_* [$inst getName]] && [$inst findITerm D] ne "NULL"
        && [$inst findITerm RESET_B] ne "NULL"} {
      set sibling $inst
      break
    }
  }
  if {$sibling ne ""} {
    break
  }
}
if {$sibling eq ""} {
  error "no register shares a clock leaf with a free spare flop"
}
set connections {}
foreach pin {CLK D RESET_B} {
  lappend connections $pin=[plain [[$sibling findITerm $pin] getNet]]
}
set lines {}
for {set index 0} {$index <= [llength [dict get $free sg13g2_sdfrbpq_1]]} {incr index} {
  lappend lines [list register ${prefix}_register_$index sg13g2_dfrbpq_1 [plain $sibling] \
    [join [concat $connections Q=${prefix}_q$index]]]
}
write_case spares_used_up $lines {no free spare sg13g2_sdfrbpq_1 on clock '[a-z0-9]+'$}

# placed logic cells, and signal nets between them with a load to spare
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]
      || [regexp {antenna|tie|fill|decap} [$master getName]]} {
    continue
  }
  lappend logic $inst
}
set light_nets {}
foreach net [lsort -command compare_names [$block getNets]] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] >= 2
      && [input_loads $net] < $fanout_limit} {
    lappend light_nets $net
  }
}

# A gate of a kind that has no spare at all, with two inputs or more
set used_masters {}
foreach inst $logic {
  dict set used_masters [[$inst getMaster] getName] [$inst getMaster]
}
set absent ""
foreach name [lsort [dict keys $used_masters]] {
  set master [dict get $used_masters $name]
  set inputs [lmap term [$master getMTerms] {expr {[$term getIoType] eq "INPUT" && [$term getSigType] eq "SIGNAL" ? [$term getName] : [continue]}}]
  set outputs [lmap term [$master getMTerms] {expr {[$term getIoType] eq "OUTPUT" ? [$term getName] : [continue]}}]
  if {$name ni $spare_masters && [llength $inputs] >= 2 && [llength $outputs] == 1 && ![$master isSequential]} {
    set absent $name
    break
  }
}
if {$absent eq ""} {
  error "every kind of gate of the design has spares"
}
set connections {}
foreach pin $inputs net [lrange $light_nets 0 [llength $inputs]-1] {
  lappend connections $pin=[plain $net]
}
lappend connections [lindex $outputs 0]=${prefix}_s0
write_case spare_kind_absent [list [list cell ${prefix}_0 $absent [join $connections]]] \
  "no free spare [quote $absent]\$"

# A net at the fanout limit whose buffer tree, searched as the ECO stage
# searches it, has no net with a load to spare. The largest such tree is
# taken.
proc buffer_tree {net} {
  set seen [list $net]
  set frontier [list $net]
  set room 0
  for {set hop 0} {$hop < 6 && [llength $frontier] > 0} {incr hop} {
    set next {}
    foreach current $frontier {
      foreach term [$current getITerms] {
        set inst [$term getInst]
        if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
          continue
        }
        foreach other [$inst getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL" || [lsearch -exact $seen $other_net] >= 0} {
            continue
          }
          lappend seen $other_net
          lappend next $other_net
          if {[input_loads $other_net] < $::fanout_limit} {
            incr room
          }
        }
      }
    }
    set frontier $next
  }
  return [list [llength $seen] $room]
}
set full ""
set full_size 0
foreach net [lsort -command compare_names [$block getNets]] {
  if {[$net getSigType] ne "SIGNAL" || [input_loads $net] < $fanout_limit} {
    continue
  }
  lassign [buffer_tree $net] size room
  if {$room == 0 && $size > $full_size} {
    set full $net
    set full_size $size
  }
}
if {$full eq ""} {
  error "every net at the fanout limit has room in its buffer tree"
}
puts "[plain $full]: [input_loads $full] loads, $full_size nets in its buffer tree, all at the limit"
write_case fanout_full [list [list cell ${prefix}_0 sg13g2_inv_1 "A=[plain $full] Y=${prefix}_s0"]] \
  "[quote [$full getName]] is at the fanout limit and no net of its buffer tree has room for spare_\[A-Za-z0-9_\]+\$"

# New nets that nothing drives, each joining two inputs far apart. A driven
# net can't be a case, because the driver's diffusion raises the cumulative
# limit from 200 to 3200 or more (a driven 5.9 mm connection ended at 32%).
# Without a driver the bridges still cure most nets, but not a route that
# has to stay on the top signal layer, where no bridge can go, and whose
# metal counts against the two inputs' gate area alone. Few nets end that
# way, so every input of the least gate area (the delay gates') is used:
# sorted along the diagonal, the n-th of the lower half is joined to the
# n-th of the upper half.
proc gate_area {iterm} {
  set area 0.0
  foreach pair [[[$iterm getMTerm] getDefaultAntennaModel] getGateArea] {
    set area [expr {max($area, [lindex $pair 0])}]
  }
  return $area
}
set inputs {}
foreach inst $logic {
  lassign [centre_of $inst] x y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend inputs [list [gate_area $iterm] [expr {$x + $y}] [plain $inst] [[$iterm getMTerm] getName]]
    }
  }
}
set least [lindex [lsort -real -index 0 $inputs] 0 0]
set smallest [lsort -integer -index 1 [lsearch -all -inline -real -index 0 $inputs $least]]
set half [expr {[llength $smallest] / 2}]
if {$half == 0} {
  error "only one input has the least gate area"
}
set lines {}
for {set index 0} {$index < $half} {incr index} {
  foreach end [list [lindex $smallest $index] [lindex $smallest [expr {$half + $index}]]] {
    lappend lines [list connect [lindex $end 2] [lindex $end 3] ${prefix}_open$index]
  }
}
puts [format "%d inputs of %.4f um2 of gate, joined in pairs" [expr {2 * $half}] $least]
write_case antennas_undriven $lines \
  "${prefix}_open\[0-9\]+ is at \[0-9\]+% of the antenna limit at \[^ \]+\$"
