source [file dirname [info script]]/setup.tcl
read_stage 3_place
read_constraints

# clock trees
# IHP's fanout limit of 8 binds clock nets too. Leaves are clustered by seven sinks, one
# below the limit, so that any leaf can take the flop that the later revision adds.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
repair_clock_inverters
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_4} \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -balance_levels -repair_clock_nets -apply_ndr none
detailed_placement

# port budgets now count from the built tree
read_constraints 1
estimate_parasitics -placement

# clock fanout
set fanout_report [open $build_dir/reports/cts_fanout.rpt w]
set over 0
foreach net [get_nets -hierarchical *] {
  set pins [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {![sta::is_clock_net $net]} continue
}
close $fanout_report

# timing repair, setup first and then hold at both corners
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose -report_file_name $build_dir/reports/cts_check.rpt} message]} {
  stop "illegal placement after the tree: $message"
}

estimate_parasitics -placement
report_clock_skew > $build_dir/reports/cts_skew.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -corner fast -group_path_count 5 > $build_dir/reports/cts_hold.rpt
set report [open $build_dir/reports/cts_timing.rpt w]
puts $report "setup_wns_slow [sta::worst_slack -max -corner slow]"
puts $report "setup_tns_slow [sta::total_negative_slack -max -corner slow]"
puts $report "hold_wns_fast [sta::worst_slack -min -corner fast]"
puts $report "hold_wns_slow [sta::worst_slack -min -corner slow]"
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  > $build_dir/reports/cts_paths.rpt
report_design_area

save_stage 4_cts
