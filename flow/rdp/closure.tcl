source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair.tcl
source [file dirname [info script]]/extract.tcl
source [file dirname [info script]]/incremental.tcl
read_stage 5_2_repair
read_constraints 1
set block [ord::get_db_block]

# last repairs on the routed database
# The resizer's setup moves at global route and after it strung up to 18 sg13g2_buf_1
# rebuffers in series on one side path (2.2 ns into a sorter entry's clock gate). Such
# chains are bypassed here, and the paths are repaired by sizing and pin swaps only,
# on the extracted wires, with only the changed nets routed again.
extract_apart 5_2_repair
note_layout
follow_edits

# chains of rebuffers
proc only_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1 && [$net getBTermCount] == 0} {
    return [lindex $loads 0]
  }
  return ""
}

proc bypass_chains {} {
  set block [ord::get_db_block]
  set members [rebuffer_chains]
  set removed {}
  foreach name $members {
    set head [$block findInst $name]
    set input [[$head findITerm A] getNet]
    set driver [[$input getFirstOutput] getInst]
    if {[lsearch -exact $members [$driver getName]] >= 0} continue

    # walk while each link feeds the next one alone
    set chain [list $head]
    set tail $head
    while 1 {
      set load [only_load [[$tail findITerm X] getNet]]
      if {$load eq "" || [lsearch -exact $members [[$load getInst] getName]] < 0} break
      set tail [$load getInst]
      lappend chain $tail
    }
    if {[llength $chain] < 2} continue

    set output [[$tail findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    [$head findITerm A] disconnect
    lappend removed {*}$chain
  }
  puts "rebuffers bypassed: [llength $removed]"
  return $removed
}

proc remove_bypassed {cells} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst $cells {
    set net [[$inst findITerm X] getNet]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  foreach inst $cells {
    odb::dbInst_destroy $inst
  }
  foreach net $nets {
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

set bypassed [bypass_chains]

# repairs
estimate_parasitics -placement
read_spefs
timing_figures $build_dir/reports/5_3_closure_start_timing.rpt
# The enables of cloned clock gates and other wide nets reach 1.8 to 2.2 ns of slew at
# the slow corner, inside the library's limit but up to 1.4 ns of lost setup, so the
# repair here buffers every net over 1 ns.
set_max_transition 1.0 [current_design]
repair_design -slew_margin 10 -cap_margin $cap_margin
# The nets that the repair touches are timed on placement estimates, which read 0.4 ns
# better than their routed wires in this stage, so setup is repaired to 0.3 ns above zero.
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -max_passes 100 \
  -skip_buffering -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -verbose

legalise_changed
unroute_changed
global_route -end_incremental -congestion_report_file $build_dir/reports/5_3_closure_congestion.rpt
# The bypassed cells and their nets go once the global router has stopped following
# the edits, since it fails on a net removed under it (GlobalRouter::removeNet).
remove_bypassed $bypassed
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $build_dir/reports/5_3_closure_drc.rpt -or_seed 42 -droute_end_iter 64 -verbose 1
repair_routed_antennas $build_dir/reports/5_3_closure_antennas.rpt
save_stage 5_3_closure

read_extracted
timing_figures $build_dir/reports/5_3_closure_timing.rpt
