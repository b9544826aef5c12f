source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair.tcl
source [file dirname [info script]]/extract.tcl
read_stage 5_route
read_constraints 1
set block [ord::get_db_block]

# Repair on the routed wires. Global-route estimates miss some long nets by a factor
# of two once they are drawn, with their vias, so slew, setup and hold are repaired
# again on extracted parasitics, and the repaired placement is routed again.

read_extracted
timing_figures $build_dir/reports/route_timing.rpt

# repairs
remove_fillers
foreach inst [$block getInsts] {
  set master_of([$inst getName]) [[$inst getMaster] getName]
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 100 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -verbose

# only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master_of($name)] && $master_of($name) eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
  stop "illegal placement after the repair: $message"
}

# routing again
# Patching the changed nets into the old wires left wires whose pins had moved, which
# the detailed router rejects, so every signal net is routed again on the repaired
# placement, the clock nets with them.
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal $signal_layers -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_report_file $build_dir/reports/congestion_post_route.rpt -congestion_iterations 100
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
detailed_placement
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $build_dir/reports/post_route_drc.rpt -or_seed 42 -droute_end_iter 64 -verbose 1
repair_routed_antennas $build_dir/reports/post_route_antennas.rpt
save_stage 5_2_repair

read_extracted
timing_figures $build_dir/reports/post_route_timing.rpt
