# usage: POWER_DB=build/rdp/4_cts.odb POWER_NETLIST=rdp.v openroad -no_init -no_splash -exit scripts/power_netlist.tcl
if {![file exists $::env(POWER_DB)]} {
  puts "FAIL database $::env(POWER_DB) is missing"
  exit 1
}
read_db $::env(POWER_DB)

# fillers, decaps, antenna diodes, taps and end caps stay out
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(POWER_NETLIST)
