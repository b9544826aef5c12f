# deliberate test bug: the seam flag of the ECO revision is clocked from another leaf of
# u_bank_address.u_gate than the one recorded for it, so scripts/eco_check.tcl must fail
# on leaf
set database [expr {[info exists ::env(ECO_DB)] ? $::env(ECO_DB) : "build/rdp_eco/6_final.odb"}]
read_db $database
set block [ord::get_db_block]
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
set clock [[$flag findITerm CLK] getNet]
set other ""
foreach net [$block getNets] {
  if {![string match *u_bank_address.stage_clock [$net getName]] || $net eq $clock} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      set other $net
    }
  }
  if {$other ne ""} break
}
if {$other eq ""} {
  puts "no other leaf of u_bank_address.u_gate in $database"
  exit 1
}
[$flag findITerm CLK] disconnect
[$flag findITerm CLK] connect $other
# the fault runs on a copy of the build, so the database is damaged in place
set damaged [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : $database}]
file mkdir [file dirname $damaged]
write_db $damaged
