# deliberate test bug: the second flop of chain 3 takes scan_in[3] directly, so the chain
# is one flop short of its report and scripts/scan_shift.sh must fail on chain 3
set database [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "build/rdp/3_place.odb"}]
read_db $database
set block [ord::get_db_block]
set input [[$block findBTerm "scan_in\[3\]"] getNet]

# scan data pins on a net, through any repeaters that placement put on it
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend loads $iterm
    } elseif {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      lappend loads {*}[scan_loads [[$inst findITerm X] getNet]]
    }
  }
  return $loads
}

set first [lindex [scan_loads $input] 0]
if {$first eq ""} {
  puts "scan_in\[3\] drives no flop"
  exit 1
}
set second [lindex [scan_loads [[[$first getInst] findITerm Q] getNet]] 0]
if {$second eq ""} {
  puts "the first flop of chain 3 drives no flop"
  exit 1
}
$second disconnect
$second connect $input
# the fault runs on a copy of the build, so the database is damaged in place
set damaged [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : $database}]
file mkdir [file dirname $damaged]
write_db $damaged
