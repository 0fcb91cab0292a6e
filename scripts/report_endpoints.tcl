# Setup and hold at named endpoints of a routed level, at the slow and the
# fast corner, on its extracted parasitics with each corner's spread on
# wire capacitance. The ECO's record compares its changed registers before
# and after with it.
source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow corners.tcl]
set ::clock_tree_built 1
open_corners
set in [open $::env(SPEF_FILE)]
set parasitics [read $in]
close $in
foreach {corner scale} $capacitance_scale {
  if {![regsub {\*C_UNIT 1 PF} $parasitics "*C_UNIT $scale PF" scaled]} {
    error "$::env(SPEF_FILE) gives its capacitance in another unit than 1 PF"
  }
  set file $build_dir/endpoints_$corner.spef
  set out [open $file w]
  puts -nonewline $out $scaled
  close $out
  read_spef -corner $corner $file
  file delete $file
}

set out [open $::env(REPORT) w]
puts $out [format "%-56s %-6s %10s %10s" endpoint corner "setup ns" "hold ns"]
foreach name $::env(ENDPOINTS) {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts $out [format "%-56s %-6s %10s %10s" $name - absent absent]
    continue
  }
  # A pin that no path reaches, such as a spare flop's tied data pin, is
  # listed as untimed.
  foreach corner {slow fast} {
    set slacks {}
    foreach side {max min} {
      set paths [find_timing_paths -to $pin -path_delay $side -corner $corner]
      if {[llength $paths] == 0} {
        lappend slacks untimed
      } else {
        lappend slacks [format %.3f [get_property [lindex $paths 0] slack]]
      }
    }
    puts $out [format "%-56s %-6s %10s %10s" $name $corner {*}$slacks]
  }
}
close $out
