# Scan flops in place of plain ones, and clock gates opened by test_mode.
# This runs before the power grid, since swapping cells after it has
# crashed on this kit.
source [file join [file dirname [info script]] common.tcl]
open_stage

set block [ord::get_db_block]
set db [ord::get_db]
set scan_equivalents {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "the netlist has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}
set scan_enable [port_net scan_en]
set test_mode [port_net test_mode]

# Remove a tie cell whose output no longer reaches anything.
proc remove_if_idle {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach inst $drivers {
      if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $net
  }
}

# flops: same name, connections and fence, scan enable on scan_en, scan
# data left open until the chains are stitched after global placement
set swapped 0
set left_plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_equivalents $master_name]} {
    if {[regexp {^sg13g2_df} $master_name]} {
      lappend left_plain [$inst getName]
    }
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_equivalents $master_name]] $name]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}
if {[llength $left_plain] > 0} {
  error "flops without a scan equivalent: [lrange $left_plain 0 9]"
}

# clock gates: the test enable from test_mode, also on inferred gates
set gates 0
foreach inst [$block getInsts] {
  if {![string match *slgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SCE]
  set old [$enable getNet]
  if {$old ne $test_mode} {
    $enable disconnect
    $enable connect $test_mode
    remove_if_idle $old
  }
  incr gates
}
puts "$swapped flops swapped to scan flops, $gates clock gates on test_mode"

set out [open $report_dir/scan_swap.rpt w]
puts $out "scan flops      $swapped"
puts $out "clock gates     $gates"
close $out

save_stage
