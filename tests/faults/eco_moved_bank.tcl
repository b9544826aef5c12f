# deliberate test bug: the ECO revision moves bank 3 of group B up by one row, so
# scripts/eco_check.tcl must fail on macros
set database [expr {[info exists ::env(ECO_DB)] ? $::env(ECO_DB) : "build/rdp_eco/6_final.odb"}]
read_db $database
set bank [[ord::get_db_block] findInst u_group_b.bank3.u_macro]
if {$bank eq "NULL"} {
  puts "no bank u_group_b.bank3.u_macro in $database"
  exit 1
}
lassign [$bank getLocation] x y
$bank setPlacementStatus PLACED
$bank setLocation $x [expr {$y + 3780}]
$bank setPlacementStatus FIRM
# the fault runs on a copy of the build, so the database is damaged in place
set damaged [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : $database}]
file mkdir [file dirname $damaged]
write_db $damaged
