# deliberate test bug: the scan chain of the ECO revision runs past the seam flag, which
# is left hanging on its own, so scripts/eco_check.tcl must fail on chain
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
set chain_in [[$flag findITerm SCD] getNet]
set next ""
set nets [list [[$flag findITerm Q] getNet]]
for {set i 0} {$i < [llength $nets]} {incr i} {
  foreach iterm [[lindex $nets $i] getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set next $iterm
    } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm X] getNet]
    }
  }
}
if {$next eq ""} {
  puts "the seam flag drives no scan input in $database"
  exit 1
}
$next disconnect
$next connect $chain_in
# the fault runs on a copy of the build, so the database is damaged in place
set damaged [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : $database}]
file mkdir [file dirname $damaged]
write_db $damaged
