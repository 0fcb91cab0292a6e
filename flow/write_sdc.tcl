# Constraints of one mode as the routed level sees them, with every port
# budget resolved against the built clock trees
source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
open_stage
write_sdc -digits 4 $::env(RESULT_SDC)
