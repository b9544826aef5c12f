# deliberate test bug: the second flop of chain 3 leaves the chain, whose third flop
# now takes the first flop's output, so the floorplan check must count one scan flop
# on no chain although the design has spare flops too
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
set second [lindex [scan_loads [[[$first getInst] findITerm Q] getNet]] 0]
set third [lindex [scan_loads [[[$second getInst] findITerm Q] getNet]] 0]
if {$first eq "" || $second eq "" || $third eq ""} {
  puts "chain 3 has fewer than three flops"
  exit 1
}
$third disconnect
$third connect [[[$first getInst] findITerm Q] getNet]
$second disconnect
$second connect [odb::dbNet_create $block fault_open_scan_data]
set damaged [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : $database}]
file mkdir [file dirname $damaged]
write_db $damaged
