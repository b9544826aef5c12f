if {![file exists $::env(PLACED_DB)]} {
  puts "FAIL database $::env(PLACED_DB) is missing"
  exit 1
}
read_db $::env(PLACED_DB)
write_verilog $::env(NETLIST)
