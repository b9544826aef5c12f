source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair.tcl
read_stage 3_place
read_constraints

# clock gates beside their registers
# Each gate is placed in the middle of its registers. A gate is cloned only for groups
# farther apart than $gate_span um: clones of 200 um groups (293 of them on 146 gates)
# cost 4.8 mW of clock power on the default activity and 0.9 ns of setup after the
# tree, against none (scratch trees on one placement of the 1.1 RTL).
source $flow_dir/rdp/clock_gates.tcl
place_clock_gates $gate_span $build_dir/reports/clock_gates.rpt u_bank_address.u_gate.u_cell

# roots in the middle of the clocked area
# Root and branch cells must be ones that the tree builder does not use, or it takes
# their nets as built already and leaves them unbuffered.
source $flow_dir/rdp/clock_tree.tcl
place_clock_branches clk_core sg13g2_buf_2 $branch_span
place_clock_branches clk_ring sg13g2_buf_2 $branch_span
place_clock_root clk_core sg13g2_buf_16
place_clock_root clk_ring sg13g2_buf_16
detailed_placement

# clock trees
# IHP's fanout limit of 8 binds clock nets too. Leaves are clustered by eight sinks, and
# the flop that the later revision adds joins a leaf kept at seven or fewer. The tree
# gets no delay buffers and no dummy loads: the SRAM clocks are balanced as registers,
# since their read paths gain from an early clock and their inputs have setup to spare.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
repair_clock_inverters
clock_tree_synthesis -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -sink_buffer_max_cap_derate 1.0 -delay_buffer_derate 0 -dont_use_dummy_load \
  -no_insertion_delay -balance_levels -repair_clock_nets -apply_ndr none

# clock buffers over the fanout limit
# The tree builder leaves a net of up to 16 sinks on a single buffer (the root buffers of
# the detector's line-buffer gate clones, run c5). Such a buffer gets twins on its own
# input net, and the sinks are shared out along the net's longer side, so that each
# buffer drives at most the limit from the middle of its share.
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc split_clock_buffers {limit} {
  set block [ord::get_db_block]
  set added 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set loads [clock_loads $output]
    set count [llength $loads]
    if {$count <= $limit} continue
    set places {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      lappend places [list $iterm $x $y]
    }
    set xs [lsort -integer [lmap place $places {lindex $place 1}]]
    set ys [lsort -integer [lmap place $places {lindex $place 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set places [lsort -integer -index $axis $places]
    set parts [expr {($count + $limit - 1) / $limit}]
    set size [expr {($count + $parts - 1) / $parts}]
    for {set part 1} {$part < $parts} {incr part} {
      set share [lrange $places [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
      set name [$inst getName]_split$part
      set twin [odb::dbInst_create $block [$inst getMaster] $name]
      # a net of the instance's name would clash with it in the written netlist
      set net [odb::dbNet_create $block [$output getName]_split$part]
      $net setSigType CLOCK
      [$twin findITerm A] connect $input
      [$twin findITerm X] connect $net
      set sum_x 0
      set sum_y 0
      foreach place $share {
        set iterm [lindex $place 0]
        $iterm disconnect
        $iterm connect $net
        incr sum_x [lindex $place 1]
        incr sum_y [lindex $place 2]
      }
      $twin setLocation [expr {$sum_x / [llength $share]}] [expr {$sum_y / [llength $share]}]
      $twin setPlacementStatus PLACED
      incr added
    }
  }
  puts "clock buffers added for fanout: $added"
}

# every clock driver within the limit, clock gates and their clones included
proc check_clock_fanout {limit} {
  set over {}
  set nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    incr nets
    set count [llength [clock_loads $net]]
    if {$count > $limit} {
      lappend over "[$net getName] $count"
    }
  }
  if {$nets == 0} {
    stop "no clock nets to check for fanout"
  }
  puts "clock nets within a fanout of $limit: $nets"
  if {[llength $over]} {
    stop "[llength $over] clock nets over a fanout of $limit: [lrange $over 0 4]"
  }
}

split_clock_buffers $clock_fanout_limit
estimate_parasitics -placement
read_constraints 1
# The leaves are sized to 85% of the leaf limit. At the full limit the routed leaves of
# release 1.2 reached 143 ps at sign-off's typical corner, 7 ps under its bound, which
# left too little for a sink that a metal-only change adds to a frozen leaf.
size_clock_leaves {sg13g2_buf_2 sg13g2_buf_4} [expr {0.85 * $clock_leaf_slew}]
detailed_placement
check_clock_fanout $clock_fanout_limit
report_clock_levels $build_dir/reports/clock_levels.rpt

# leaf for the revision
# The seam flag of the later revision is a spare flop of the stage site or of a general
# cluster of bank_address, which joins a leaf of the bank_address stage gate by metal
# alone. The leaves of that gate span up to 500 um, so the pair of a leaf with room for
# one more sink and a spare flop that lies nearest to one of its sinks is recorded.
proc clock_leaves {net} {
  set leaves {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend leaves {*}[clock_leaves [[$inst findITerm X] getNet]]
    } else {
      lappend sinks [$inst getLocation]
    }
  }
  if {[llength $sinks]} {
    lappend leaves [list [$net getName] [llength $sinks] $sinks]
  }
  return $leaves
}

set block [ord::get_db_block]
set stage_gate [$block findInst u_bank_address.u_gate.u_cell]
if {$stage_gate eq "NULL"} {
  stop "no clock gate u_bank_address.u_gate.u_cell"
}
set spare_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(stage|bank_address_[0-9]+)_} [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend spare_flops $inst
  }
}
if {![llength $spare_flops]} {
  stop "no spare flops at the stage site or in bank_address"
}
set candidates {}
foreach leaf [clock_leaves [[$stage_gate findITerm GCLK] getNet]] {
  lassign $leaf name sinks places
  if {$sinks > $bank_address_leaf_limit} continue
  set nearest ""
  foreach flop $spare_flops {
    lassign [$flop getLocation] x y
    foreach sink $places {
      set distance [expr {abs($x - [lindex $sink 0]) + abs($y - [lindex $sink 1])}]
      if {$nearest eq "" || $distance < [lindex $nearest 1]} {
        set nearest [list [$flop getName] $distance]
      }
    }
  }
  lappend candidates [list $name $sinks [lindex $nearest 0] [expr {[lindex $nearest 1] / double([$block getDefUnits])}]]
}
if {![llength $candidates]} {
  stop "every leaf of u_bank_address.u_gate has more than $bank_address_leaf_limit sinks"
}
set candidates [lsort -real -index 3 $candidates]
lassign [lindex $candidates 0] eco_leaf eco_sinks eco_spare eco_distance
set report [open $build_dir/reports/eco_leaf.rpt w]
puts $report "leaf $eco_leaf"
puts $report "sinks $eco_sinks"
puts $report "spare $eco_spare"
puts $report "distance_um [format %.1f $eco_distance]"
foreach leaf $candidates {
  puts $report [format "candidate %s %d %s %.1f" {*}$leaf]
}
close $report

# port budgets now count from the built tree
read_constraints 1
estimate_parasitics -placement

# timing repair, setup first and then hold at both corners
repair_design -max_wire_length $max_wire_length -cap_margin $cap_margin
repair_setup

# power recovery
# Cells on paths with slack are sized down, keeping the setup margin, before hold is
# repaired on the final sizes.
repair_timing -recover_power $recover_power_paths -setup_margin $setup_margin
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
