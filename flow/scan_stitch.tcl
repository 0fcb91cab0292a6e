# Scan chains stitched by location after global placement. Each chain holds
# the flops of one clock only, so no lockup latches are needed.
source [file join [file dirname [info script]] common.tcl]
open_stage

set block [ord::get_db_block]

# scan flops by the clock that reaches them in functional mode
set flops_of [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
    continue
  }
  set clocks [lsort -unique [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]]
  if {[llength $clocks] != 1} {
    error "[$inst getName] is reached by clocks {$clocks}, one expected"
  }
  dict lappend flops_of [lindex $clocks 0] $inst
}

# chains of each clock
set chains_of [dict create]
foreach chain $scan_chains {
  lassign $chain bit clock
  dict lappend chains_of $clock $bit
}
foreach clock [dict keys $flops_of] {
  if {![dict exists $chains_of $clock]} {
    error "[llength [dict get $flops_of $clock]] flops on $clock and no chain for that clock"
  }
}

proc x_of {inst} {
  return [lindex [$inst getLocation] 0]
}

# A clock's flops are cut into columns of equal count, one for each of its
# chains, and each column is walked in rows of 40 um, left to right and back.
set stripe [dbu 40.0]
set order [dict create]
dict for {clock bits} $chains_of {
  set flops [lsort -command {apply {{a b} {expr {[x_of $a] - [x_of $b]}}}} [dict get $flops_of $clock]]
  set count [llength $bits]
  set per_chain [expr {int(ceil([llength $flops] / double($count)))}]
  foreach bit $bits index [lsearch -all $bits *] {
    set column [lrange $flops [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
    set rows [dict create]
    foreach inst $column {
      dict lappend rows [expr {[lindex [$inst getLocation] 1] / $stripe}] $inst
    }
    set chain {}
    set forward 1
    foreach row [lsort -integer [dict keys $rows]] {
      set walk [lsort -command {apply {{a b} {expr {[x_of $a] - [x_of $b]}}}} [dict get $rows $row]]
      if {!$forward} {
        set walk [lreverse $walk]
      }
      lappend chain {*}$walk
      set forward [expr {!$forward}]
    }
    dict set order $bit [list $clock $chain]
  }
}

proc net_of_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "the netlist has no port $name"
  }
  return $bterm
}

proc is_first_stage {inst} {
  foreach pattern $::synchronizer_first_stages {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Take the tie cell or constant off a scan output that the RTL tied low.
proc free_output {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $net
  }
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  if {[$q getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $q connect $net
  }
  return [$q getNet]
}

set out [open $report_dir/scan_chains.rpt w]
puts $out [format "%-6s %-6s %6s  %s" chain clock flops "last flop"]
dict for {bit chain} $order {
  lassign $chain clock flops
  if {[llength $flops] > $chain_limit} {
    error "chain $bit holds [llength $flops] flops, over $chain_limit"
  }
  if {[llength $flops] == 0} {
    error "chain $bit on $clock is empty"
  }

  # a synchronizer's first stage never ends a chain
  set last [expr {[llength $flops] - 1}]
  for {set i $last} {$i >= 0 && [is_first_stage [lindex $flops $i]]} {incr i -1} {}
  if {$i < 0} {
    error "chain $bit holds only synchronizer first stages"
  }
  if {$i != $last} {
    set flops [lreplace [linsert $flops end [lindex $flops $i]] $i $i]
  }

  set scan_in [net_of_port "scan_in\[$bit\]"]
  if {[$scan_in getNet] eq "NULL"} {
    $scan_in connect [odb::dbNet_create $block "scan_in\[$bit\]"]
  }
  set previous [$scan_in getNet]
  foreach inst $flops {
    set data [$inst findITerm SCD]
    $data disconnect
    $data connect $previous
    set previous [output_net $inst]
  }
  set scan_out [net_of_port "scan_out\[$bit\]"]
  free_output $scan_out
  $scan_out connect $previous
  puts $out [format "%-6s %-6s %6d  %s" $bit $clock [llength $flops] [[lindex $flops end] getName]]
}
close $out

# The chains' shift paths now start and end at the scan ports. scan_en
# still drives every scan flop from its port and gets its buffer tree when
# the design is repaired after the clock tree.
check_constraints

# stitched netlist for the equivalence check
write_verilog [file rootname $::env(RESULT)].v

save_stage
