# deliberate test bug: the copy toggle of the settings fix is clocked from a leaf that
# the base does not have (a copy of its leaf buffer), so scripts/eco_check.tcl must fail
# on leaf
set database [expr {[info exists ::env(ECO_DB)] ? $::env(ECO_DB) : "build/rdp_fix/6_final.odb"}]
read_db $database
set block [ord::get_db_block]
set flop [$block findInst {u_config.copied$_DFFE_PN0P_}]
if {$flop eq "NULL"} {
  puts "no copy toggle in $database"
  exit 1
}
set leaf [[$flop findITerm CLK] getNet]
set driver ""
foreach iterm [$leaf getITerms] {
  if {[$iterm isOutputSignal]} {
    set driver [$iterm getInst]
  }
}
if {$driver eq ""} {
  puts "the copy toggle's leaf has no driver in $database"
  exit 1
}
set copy [odb::dbInst_create $block [$driver getMaster] fault_leaf_buffer]
[$copy findITerm A] connect [[$driver findITerm A] getNet]
set new_leaf [odb::dbNet_create $block fault_leaf]
[$copy findITerm X] connect $new_leaf
$copy setLocation {*}[$flop getLocation]
$copy setPlacementStatus PLACED
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $new_leaf
# the fault runs on a copy of the build, so the database is damaged in place
set damaged [expr {[info exists ::env(FAULT_DB)] ? $::env(FAULT_DB) : $database}]
file mkdir [file dirname $damaged]
write_db $damaged
