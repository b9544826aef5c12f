# deliberate test bug: bank1 of group A is mirrored like bank0, so its pins face away
# from the channel and scripts/check_floorplan.tcl must fail on macro_orientation
set database [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "build/rdp/3_place.odb"}]
read_db $database
set bank [[ord::get_db_block] findInst u_group_a.bank1.u_macro]
if {$bank eq "NULL"} {
  puts "no bank u_group_a.bank1.u_macro in $database"
  exit 1
}
$bank setPlacementStatus PLACED
$bank setOrient MX
$bank setPlacementStatus FIRM
# the fault runs on a copy of the build, so the database is damaged in place
set damaged [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : $database}]
file mkdir [file dirname $damaged]
write_db $damaged
