# Picture of a placed level, for the documents and reviews
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# about 2,000 pixels across the wider side
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set resolution [expr {max([$die dx], [$die dy]) / double($dbu) / 2000.0}]
# cells and macros rather than the supply straps over them
save_image -resolution $resolution -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PICTURE)
