# Synthesis of one level at the slow corner, driven by tools.mk
set top $::env(SYNTH_TOP)
set out $::env(SYNTH_NETLIST)
set report_dir [file dirname $out]

set_thread_count $::env(THREADS)

# libraries, the SRAMs' last because the first sets the units
read_lef -tech $::env(TECH_LEF)
read_liberty $::env(STDCELL_SLOW_LIB)
foreach lib $::env(MACRO_SLOW_LIBS) {
  read_liberty $lib
}

# Scan flops come from the swap after the floorplan. The kit marks the
# clock gate with test enable dont_use, so it is freed here.
set_dont_use $::env(SYNTH_DONT_USE)
unset_dont_use $::env(CLOCK_GATE_CELL)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# register names must match the RTL for the equivalence and sign-off checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells $::env(CLOCK_GATE_CELL)

# sources
set rtl_options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)
link_design $top
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

synthesize
write_netlist $out

# reports
report_cell_usage > $report_dir/cell_usage.rpt
report_results > $report_dir/results.rpt
report_checks -path_count 5 > $report_dir/paths.rpt
