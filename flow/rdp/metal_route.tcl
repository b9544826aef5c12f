source [file dirname [info script]]/setup.tcl
set work $::env(METAL_WORK)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $work/scratch.def
set block [ord::get_db_block]

set routed {}
set in [open $work/routed.txt]
while {[gets $in name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    stop "no net $name to route in the scratch design"
  }
  lappend routed $net
}
close $in
puts "nets to route: [llength $routed]"

# routing on the free layers alone
set_routing_layers -signal $::env(METAL_LAYERS) -clock $::env(METAL_LAYERS)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
global_route -congestion_report_file $work/congestion.rpt -verbose

# antennas are mended by jumpers on the free layers, since no diode may be added
repair_antennas -jumper_only
detailed_route -output_drc $work/route_drc.rpt -or_seed 42 -droute_end_iter 64 -verbose 1
write_def $work/routed.def

foreach net $routed {
  if {[$net getWire] eq "NULL"} {
    stop "[$net getName] was not routed"
  }
}

# Every net but the routed ones is held, so each marker left is the routed nets'. A
# marker between a routed net and its own held base shapes is left to the check of the
# spliced result, where both are one net.
set report [open $work/route_drc.rpt]
set text [read $report]
close $report
set markers 0
foreach marker [regexp -all -inline {violation type:[^\n]*\n\s*srcs:[^\n]*} $text] {
  set names [lmap source [regexp -all -inline {net:\S+} $marker] {string range $source 4 end}]
  if {[llength $names] == 2 && ([lindex $names 0] eq "[lindex $names 1]_held" ||
      [lindex $names 1] eq "[lindex $names 0]_held")} continue
  incr markers
}
puts "route_drc markers: $markers"
if {$markers > 0} {
  stop "$markers DRC markers on the routed nets, see $work/route_drc.rpt"
}
set violations [check_antennas -report_file $work/route_antennas.rpt]
puts "route_antennas violations: $violations"
if {$violations > 0} {
  stop "antenna violations on the routed nets, see $work/route_antennas.rpt"
}
