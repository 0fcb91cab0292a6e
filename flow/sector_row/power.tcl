# Sector power grid for the row: that of the column's partition, whose
# TopMetal1 straps run the partition's full height in both floorplans
source [file join [file dirname [info script]] .. sector power.tcl]
