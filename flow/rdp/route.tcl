source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair.tcl
read_stage 4_cts
read_constraints 1

# routing resources
# Metal2 is crowded by the cell pins and the SRAM pins, so the global router keeps back
# more of it than of the upper layers. This also keeps detailed routing short.
# With the register copies of the 132 MHz grade, 0.3 on Metal3 and 0.15 on Metal5 left
# three gcells one track over at group A's channel mouths after 100 rounds (run g3),
# with the layers at 42% and 12% overall, so less of them is kept back.
set_routing_layers -signal $signal_layers -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1

# global route
pin_access
global_route -congestion_report_file $build_dir/reports/congestion.rpt -congestion_iterations 100 -verbose
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# repair on global-route parasitics
repair_design -max_wire_length $max_wire_length
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt
estimate_parasitics -global_routing
# Buffers are not removed once the nets are globally routed: the router crashes on
# a net that a removal merges (GlobalRouter::removeNet).
# Rebuffering strung up to 18 sg13g2_buf_1 in series here (2.2 ns on one path), so
# setup is repaired by sizing, pin swaps and cloning only.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 100 -skip_buffer_removal \
  -skip_buffering
# Hold stays as the clock stage left it until the repair on extracted parasitics.
# Hold repair here crashed the router in the same way.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_timing.rpt

# antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
if {[catch {check_placement -verbose} message]} {
  stop "illegal placement after antenna repair: $message"
}

estimate_parasitics -global_routing
set report [open $build_dir/reports/grt_timing.rpt w]
puts $report "setup_wns_slow [sta::worst_slack -max -corner slow]"
puts $report "setup_tns_slow [sta::total_negative_slack -max -corner slow]"
puts $report "hold_wns_fast [sta::worst_slack -min -corner fast]"
close $report
save_stage 5_1_grt

# fill cells go in before detailed routing, decap cells never
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect

# detailed route
detailed_route -output_drc $build_dir/reports/route_drc.rpt -output_maze $build_dir/logs/maze.log \
  -or_seed 42 -droute_end_iter 64 -verbose 1

repair_routed_antennas $build_dir/reports/route_antennas.rpt
save_stage 5_route
