source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair.tcl
read_stage 3_place
read_constraints

# clock gates beside their registers
# Groups of 200 um keep every register within 200 um of its gate. Groups of 150 um
# cost 0.46 ns of setup after the tree, groups of 250 um 150 more hold buffers.
source $flow_dir/rdp/clock_gates.tcl
place_clock_gates 200 $build_dir/reports/clock_gates.rpt u_bank_address.u_gate.u_cell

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

# leaf for the revision
# The flop that the later revision adds joins a leaf of the bank_address stage gate, so
# the leaf with the fewest sinks is recorded for it and must have room for one more.
proc clock_leaves {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend leaves {*}[clock_leaves [[$inst findITerm X] getNet]]
    } else {
      incr sinks
    }
  }
  if {$sinks > 0} {
    lappend leaves [list [$net getName] $sinks]
  }
  return $leaves
}

set stage_gate [[ord::get_db_block] findInst u_bank_address.u_gate.u_cell]
if {$stage_gate eq "NULL"} {
  stop "no clock gate u_bank_address.u_gate.u_cell"
}
set leaves [lsort -integer -index 1 [clock_leaves [[$stage_gate findITerm GCLK] getNet]]]
lassign [lindex $leaves 0] eco_leaf eco_sinks
if {$eco_sinks > $bank_address_leaf_limit} {
  stop "every leaf of u_bank_address.u_gate has more than $bank_address_leaf_limit sinks"
}
set report [open $build_dir/reports/eco_leaf.rpt w]
puts $report "leaf $eco_leaf"
puts $report "sinks $eco_sinks"
foreach leaf $leaves {
  puts $report "candidate [lindex $leaf 0] [lindex $leaf 1]"
}
close $report

# port budgets now count from the built tree
read_constraints 1
estimate_parasitics -placement

# timing repair, setup first and then hold at both corners
repair_design -max_wire_length $max_wire_length
repair_setup
repair_timing -hold -hold_margin $hold_margin -verbose
# No mirroring here: its result varied between runs of the same database, and the
# next legalisation puts the cells back to their rows' orientation anyway.
detailed_placement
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
