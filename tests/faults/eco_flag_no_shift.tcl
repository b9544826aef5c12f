# deliberate test bug: the seam flag of the ECO revision takes its scan enable from its
# own data input, so it stays in its chain but loads functional data while shifting,
# and scripts/scan_shift.sh must fail on the flag's chain
set database [expr {[info exists ::env(ECO_DB)] ? $::env(ECO_DB) : "build/rdp_eco/6_final.odb"}]
read_db $database
set flag ""
set flag_net [[ord::get_db_block] findNet eco_seam_crossing]
if {$flag_net ne "NULL"} {
  foreach iterm [$flag_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set flag [$iterm getInst]
    }
  }
}
if {$flag eq ""} {
  puts "no seam flag in $database"
  exit 1
}
set data [[$flag findITerm D] getNet]
[$flag findITerm SCE] disconnect
[$flag findITerm SCE] connect $data
# the fault runs on a copy of the build, so the database is damaged in place
set damaged [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : $database}]
file mkdir [file dirname $damaged]
write_db $damaged
