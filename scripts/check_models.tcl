# Timing model of a level against its routed netlist, one mode and corner

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set side $::env(SIDE)
set results [open $::env(RESULTS) w]

# Ports of each interface, whose connected ones are sampled at the first,
# the last and a few between. The scan and AXI ports are taken whole: the
# AXI valid inputs, which a sample missed, differ most from their data bits.
set interfaces {
  sector {
    link {link_data* link_valid link_up}
    peer {next_due_* opposite_due_* previous_due_*}
    due {due_data* due_valid}
    match {opposite_pair_* *_prompt_count* *_prompt_entry*}
    partner {partner_*}
    register {cfg_* running}
    core_time {core_time* sector_id*}
    reset {rst_n}
    scan {scan_in* scan_out*}
  }
  coincidence_processor {
    link {link*}
    triple {triple_*}
    drain {drain_*}
    axi {axi_* aclk_phase}
    reset {rst_n}
    scan {scan_in* scan_out*}
  }
}
set samples 6

# The hand-off constraints are read as data in an interpreter that knows
# only the commands that write_sdc gives, so that any other line fails.
proc sdc_record {kind args} {
  lappend ::sdc($kind) $args
}
proc sdc_object {kind pattern} {
  return [list $kind $pattern]
}

proc read_handoff_sdc {file} {
  array set ::sdc {clock {} generated {} input {} output {} case {} load {} derate {}}
  set reader [interp create -safe]
  foreach command {current_design set_clock_uncertainty set_propagated_clock set_driving_cell
    set_max_delay set_false_path} {
    interp alias $reader $command {} sdc_record ignored
  }
  foreach {command kind} {create_clock clock create_generated_clock generated set_input_delay input
    set_output_delay output set_case_analysis case set_load load set_timing_derate derate} {
    interp alias $reader $command {} sdc_record $kind
  }
  foreach {command kind} {get_ports port get_clocks clock get_pins pin} {
    interp alias $reader $command {} sdc_object $kind
  }
  set in [open $file]
  set text [read $in]
  close $in
  if {[catch {$reader eval $text} message]} {
    error "$file: $message"
  }
  interp delete $reader
}

# value of an option in a recorded command, or the default
proc option {words name {default ""}} {
  set at [lsearch -exact $words $name]
  if {$at < 0} {
    return $default
  }
  return [lindex $words [expr {$at + 1}]]
}

# the object named by the last word, {kind pattern}
proc target {words} {
  return [lindex $words end]
}

# Clocks of the constraints: each created clock on its port, and the master
# of each generated clock, which stands in for it in the model, since the
# model knows no inner pin.
proc sdc_clocks {} {
  set clocks {}
  foreach words $::sdc(clock) {
    lassign [target $words] kind port
    if {$kind ne "port"} {
      error "clock [option $words -name] is not on a port"
    }
    dict set clocks [option $words -name] [list [option $words -period] $port]
  }
  set masters {}
  foreach words $::sdc(generated) {
    lassign [option $words -source] kind source
    set master ""
    dict for {name clock} $clocks {
      if {[lindex $clock 1] eq $source} {
        set master $name
      }
    }
    if {$master eq ""} {
      error "generated clock [option $words -name] has no clock on its source $source"
    }
    dict set masters [option $words -name] $master
  }
  return [list $clocks $masters]
}

# {port {clock ...}} of the input or output delays
proc port_clocks {kind} {
  set found {}
  foreach words $::sdc($kind) {
    lassign [option $words -clock] clock_kind clock
    lassign [target $words] port_kind port
    if {$port_kind ne "port"} {
      error "$kind delay on $port, which is not a port"
    }
    if {![dict exists $found $port] || $clock ni [dict get $found $port]} {
      dict lappend found $port $clock
    }
  }
  return $found
}

proc one_port {name} {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} {
    error "no port $name in $::level"
  }
  return $port
}

# Constraints of both sides. Each port counts from its clock at the clock
# port, with no budget, uncertainty or driving cell, so that the netlist's
# paths and the model's arcs meet the same edges. The derates stay: the
# model's checks hold them already, and its delays take them here as they
# do at the level above. A generated clock on an inner pin is left out on
# both sides: its ports count from its master, as they do for the model,
# and its registers are reached by the master through its clock gate.
read_handoff_sdc $::env(SDC_FILE)
lassign [sdc_clocks] clocks masters
set inputs [port_clocks input]
set outputs [port_clocks output]

proc timing_clock {clock} {
  if {[dict exists $::masters $clock]} {
    return [dict get $::masters $clock]
  }
  return $clock
}

proc apply_constraints {} {
  dict for {name clock} $::clocks {
    lassign $clock period port
    create_clock -name $name -period $period [one_port $port]
  }
  set_propagated_clock [all_clocks]
  foreach words $::sdc(case) {
    set_case_analysis [lindex $words 0] [one_port [lindex [target $words] 1]]
  }
  foreach words $::sdc(load) {
    set_load -pin_load [lindex $words end-1] [one_port [lindex [target $words] 1]]
  }
  foreach words $::sdc(derate) {
    set_timing_derate {*}$words
  }
  dict for {port port_clocks} $::inputs {
    foreach clock $port_clocks {
      set_input_delay 0.0 -clock [timing_clock $clock] -add_delay [one_port $port]
    }
  }
  dict for {port port_clocks} $::outputs {
    foreach clock $port_clocks {
      set_output_delay 0.0 -clock [timing_clock $clock] -add_delay [one_port $port]
    }
  }
}

# An input that drives nothing or an output that nothing drives has no arc.
proc connected {name} {
  set net [get_nets -quiet $name]
  return [expr {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net]] > 0}]
}

# Sampled ports of each interface, {interface {port ...}}: a few connected
# ones of each direction, evenly spread, and every unconnected one, which
# the model must leave untimed as well.
proc sampled_ports {} {
  set picked {}
  dict for {interface patterns} [dict get $::interfaces $::level] {
    set names {}
    foreach pattern $patterns {
      foreach port [get_ports -quiet $pattern] {
        set name [get_full_name $port]
        if {([dict exists $::inputs $name] || [dict exists $::outputs $name]) && $name ni $names} {
          lappend names $name
        }
      }
    }
    if {[llength $names] == 0} {
      error "no constrained port of the $interface interface in $::level"
    }
    set chosen {}
    foreach delays [list $::inputs $::outputs] {
      set ports {}
      foreach name [lsort -dictionary $names] {
        if {![dict exists $delays $name]} {
          continue
        }
        if {[connected $name]} {
          lappend ports $name
        } else {
          lappend chosen $name
        }
      }
      set count [llength $ports]
      set taken [expr {$interface in {scan axi} ? $count : min($count, $::samples)}]
      for {set i 0} {$i < $taken} {incr i} {
        lappend chosen [lindex $ports [expr {$taken == 1 ? 0 : round($i * ($count - 1.0) / ($taken - 1))}]]
      }
    }
    dict set picked $interface [lsort -unique -dictionary $chosen]
  }
  return $picked
}

# Worst slack of the paths from an input to its clock's registers, or from
# the clock to an output, on the max or min side; empty if none is timed.
proc port_slack {port clock direction side} {
  set clock [timing_clock $clock]
  if {$direction eq "input"} {
    set paths [find_timing_paths -from [one_port $port] -to [get_clocks $clock] -path_delay $side]
  } else {
    set paths [find_timing_paths -from [get_clocks $clock] -to [one_port $port] -path_delay $side]
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# the rows of one side: interface port clock direction side slack period
proc time_ports {picked} {
  set rows {}
  dict for {interface ports} $picked {
    foreach port $ports {
      foreach direction {input output} delays [list $::inputs $::outputs] {
        if {![dict exists $delays $port]} {
          continue
        }
        foreach clock [dict get $delays $port] {
          foreach path_side {max min} {
            set slack [port_slack $port $clock $direction $path_side]
            set period [get_property [get_clocks [timing_clock $clock]] period]
            lappend rows [list $interface $port $clock $direction $path_side [expr {$slack eq "" ? "none" : $slack}] $period]
          }
        }
      }
    }
  }
  return $rows
}

# Read every named file and stop on any message of the reader that is not
# plainly informational.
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
  set faults [regexp -all -line -inline {^.*(?:Warning|Error|not found|unannotated).*$} $messages]
  if {[llength $faults] > 0} {
    error "$command $file: [join [lrange $faults 0 4] {; }]"
  }
}

if {$side eq "netlist"} {
  foreach lib $::env(LIBS) {
    read_checked read_liberty $lib
  }
  read_checked read_verilog $::env(NETLIST)
  link_design $level
  read_checked read_spef $::env(SPEF)
  apply_constraints
  foreach row [time_ports [sampled_ports]] {
    puts $results $row
  }
  puts $results "# end of netlist $level $mode $corner"
  close $results
  exit 0
}

# The model side instances the model in a wrapper with the routed level's
# own ports.
set in [open $::env(NETLIST)]
set text [read $in]
close $in
set begin [string first "module $level (" $text]
set close [string first ");" $text $begin]
set body_end [string first "\n wire " $text $close]
if {$begin < 0 || $close < 0 || $body_end < 0} {
  error "no module $level in $::env(NETLIST)"
}
set names [string range $text [expr {$begin + [string length "module $level ("]}] [expr {$close - 1}]]
set header [string range $text [expr {$close + 2}] $body_end]
set declarations [join [regexp -all -line -inline {^\s*(?:input|output|inout)\M[^;]*;} $header] \n]
set names [lmap name [split $names ,] {string trim $name}]
set wrapper [file rootname $::env(RESULTS)]_wrapper.v
set out [open $wrapper w]
puts $out "module ${level}_model_check ([join $names {, }]);"
puts $out $declarations
puts $out "  $level u_model ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
puts $out "endmodule"
close $out

read_checked read_liberty $::env(MODEL)
read_checked read_verilog $wrapper
link_design ${level}_model_check
if {[get_full_name [get_cells u_model]] ne "u_model" || [get_property [get_cells u_model] ref_name] ne $level} {
  error "the wrapper does not hold the model of $level"
}
apply_constraints

# the netlist's slacks, {interface port clock direction side} to {slack period}
set netlist {}
set in [open $::env(NETLIST_RESULTS)]
set lines [split [string trim [read $in]] \n]
close $in
if {[lindex $lines end] ne "# end of netlist $level $mode $corner"} {
  error "$::env(NETLIST_RESULTS) is not a finished netlist timing of $level $mode $corner"
}
set picked {}
foreach line [lrange $lines 0 end-1] {
  lassign $line interface port
  dict set netlist [lrange $line 0 4] [lrange $line 5 6]
  if {![dict exists $picked $interface] || $port ni [dict get $picked $interface]} {
    dict lappend picked $interface $port
  }
}
if {[dict size $picked] != [dict size [dict get $interfaces $level]]} {
  error "$::env(NETLIST_RESULTS) covers [dict size $picked] of the [dict size [dict get $interfaces $level]] interfaces of $level"
}

# Each check is compared as the arc it stands for: setup, recovery or the
# late clock-to-output as the period less the slack, hold or removal as the
# negative slack and the early clock-to-output as the slack.
proc arc {slack period direction side} {
  if {$side eq "max"} {
    return [expr {$period - $slack}]
  }
  return [expr {$direction eq "input" ? -$slack : $slack}]
}

set check_names {input,max setup input,min hold output,max clock_to_output_max output,min clock_to_output_min}
foreach row [time_ports $picked] {
  lassign $row interface port clock direction path_side slack period
  set key [lrange $row 0 4]
  if {![dict exists $netlist $key]} {
    error "the netlist timing has no row for $key"
  }
  lassign [dict get $netlist $key] routed routed_period
  set check [dict get $check_names $direction,$path_side]
  set label "$level $mode $corner $interface $port $clock $check"
  if {$routed eq "none" && $slack eq "none"} {
    puts $results "PASS  $label: untimed in both"
    continue
  }
  if {$routed eq "none" || $slack eq "none"} {
    puts $results "FAIL  $label: timed in the [expr {$routed eq "none" ? "model" : "netlist"}] alone"
    continue
  }
  set model_arc [arc $slack $period $direction $path_side]
  set routed_arc [arc $routed $routed_period $direction $path_side]
  set difference [expr {$model_arc - $routed_arc}]

  # A model that asks more than the layout (more setup or hold, a later
  # latest or an earlier earliest output) costs the chip margin, and one
  # that asks less hides a miss. Both get the same bound.
  set pessimistic [expr {$check eq "clock_to_output_min" ? $difference < 0 : $difference > 0}]
  set tolerance [expr {max(0.020, 0.02 * abs($routed_arc))}]
  set bound [expr {$pessimistic ? "pessimistic" : "optimistic"}]
  puts $results [format "%s  %s: model %.3f netlist %.3f difference %+.3f ns, %s (tolerance %.3f)" \
    [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}] $label $model_arc $routed_arc $difference \
    $bound $tolerance]
}
puts $results "# end of model $level $mode $corner"
close $results
