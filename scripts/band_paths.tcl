# The worst setup paths into and out of a fenced region of a placed level
# (the row top's band of boundary registers), at the slow corner on wires
# from a global route of the placement, as the placed level's own figures
# are. For each register of the region: its worst path that ends at it and
# its worst path that starts at it, the other end and the slack. The report
# lists the worst of them. The region is named by REGION; a region that
# holds no register stops the script.
source [file join [file dirname [info script]] .. flow common.tcl]
open_stage

set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
with_output_to_variable routing {
  global_route -allow_congestion
}
estimate_parasitics -global_routing

set block [ord::get_db_block]
set group [$block findGroup $::env(REGION)]
if {$group eq "NULL"} {
  error "no group $::env(REGION) in $::env(PREVIOUS)"
}
set registers {}
foreach inst [$group getInsts] {
  if {[[$inst getMaster] isSequential]} {
    lappend registers [$inst getName]
  }
}
if {[llength $registers] == 0} {
  error "group $::env(REGION) holds no register"
}

proc place_of {pin} {
  set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  if {$inst eq "NULL"} {
    error "no instance for pin $pin"
  }
  lassign [$inst getLocation] x y
  return [format "(%.0f, %.0f)" [microns $x] [microns $y]]
}

set found [dict create]
foreach name $registers {
  set inst [get_cells $name]
  foreach {direction pins} [list in [get_pins -of_objects $inst -filter "direction == input"] \
                                out [get_pins -of_objects $inst -filter "direction == output"]] {
    if {$direction eq "in"} {
      set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1]
    } else {
      set paths [find_timing_paths -from $inst -path_delay max -group_path_count 1]
    }
    foreach path $paths {
      set slack [$path slack]
      if {$slack eq "INF" || $slack eq "" } {
        continue
      }
      set start [get_full_name [$path startpoint]]
      set end [get_full_name [$path endpoint]]
      dict set found "$start $end" [list [expr {$slack * 1e9}] $direction $start $end]
    }
  }
}
set rows [lsort -real -index 0 [dict values $found]]

set out [open $::env(REPORT) w]
puts $out "region $::env(REGION): [llength $registers] registers, [llength $rows] paths with a slack"
puts $out [format "%9s  %-4s  %-60s  %-16s  %-60s  %-16s" "slack ns" "dir" startpoint "at um" endpoint "at um"]
foreach row [lrange $rows 0 [expr {$::env(COUNT) - 1}]] {
  lassign $row slack direction start end
  set start_at [expr {[string match */* $start] ? [place_of $start] : "port"}]
  set end_at [expr {[string match */* $end] ? [place_of $end] : "port"}]
  puts $out [format "%9.3f  %-4s  %-60s  %-16s  %-60s  %-16s" $slack $direction $start $start_at $end $end_at]
}
close $out
