# deliberate test bug: the ring's scan chain runs past the late reset flop of the
# settings fix, which is left hanging on its own, so scripts/eco_check.tcl must fail on
# chain
set database [expr {[info exists ::env(ECO_DB)] ? $::env(ECO_DB) : "build/rdp_fix/6_final.odb"}]
read_db $database
set block [ord::get_db_block]
set flop [$block findInst {u_ring.delayed_rst_n$_DFF_P_}]
if {$flop eq "NULL"} {
  puts "no late reset flop in $database"
  exit 1
}
set chain_in [[$flop findITerm SCD] getNet]
set next ""
set nets [list [[$flop findITerm Q] getNet]]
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
  puts "the late reset flop drives no scan input in $database"
  exit 1
}
$next disconnect
$next connect $chain_in
# the fault runs on a copy of the build, so the database is damaged in place
set damaged [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : $database}]
file mkdir [file dirname $damaged]
write_db $damaged
