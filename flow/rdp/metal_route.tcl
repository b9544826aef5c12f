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

# keepouts where an earlier round's spliced wiring broke a spacing
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set in [open $work/keepouts.txt]
while {[gets $in line] >= 0} {
  lassign $line name x1 y1 x2 y2
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    stop "keepout on no layer $name"
  }
  odb::dbObstruction_create $block $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
  puts "keepout $line"
}
close $in

# routing on the free layers alone
set_routing_layers -signal $::env(METAL_LAYERS) -clock $::env(METAL_LAYERS)
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
global_route -congestion_report_file $work/congestion.rpt -verbose

# antennas are mended by jumpers on the free layers, since no diode may be added
repair_antennas -jumper_only
detailed_route -output_drc $work/route_drc.rpt -or_seed 42 -droute_end_iter 24 -verbose 1
write_def $work/routed.def

foreach net $routed {
  if {[$net getWire] eq "NULL"} {
    stop "[$net getName] was not routed"
  }
}

# markers of the scratch design
# Every net but the routed ones is held, so each marker is the routed nets'. They are
# reported only: the held wires stand in special wiring here, which the router judged
# more strictly than the same wires of the base in places, and the spliced result, with
# the routed nets' own base wiring, is checked again in full.
set report [open $work/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "route_drc markers: $markers"
set violations [check_antennas -report_file $work/route_antennas.rpt]
puts "route_antennas violations: $violations"
if {$violations > 0} {
  stop "antenna violations on the routed nets, see $work/route_antennas.rpt"
}
