source [file dirname [info script]]/setup.tcl
# the base revision ends with the skew stage on extracted wires, the ECO with its patch
read_stage [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "5_5_skew"}]
read_constraints 1

# Metal2 blockages over the spare outputs, from the route stage
# Each one lies inside its spare, which tells it from the blockages of the notch.
if {![info exists ::env(ROUTED_STAGE)]} {
  set block [ord::get_db_block]
  set outputs 0
  set spare_boxes {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [string match *_tie [$inst getName]]} continue
    set box [$inst getBBox]
    dict lappend spare_boxes [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        incr outputs
      }
    }
  }
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "Metal2"} continue
    set inside 0
    dict for {row cells} $spare_boxes {
      if {[$box yMin] < $row} continue
      foreach cell $cells {
        lassign $cell left right top
        if {[$box xMin] >= $left && [$box xMax] <= $right && [$box yMax] <= $top} {
          set inside 1
          break
        }
      }
      if {$inside} break
    }
    if {!$inside} continue
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
  if {$removed != $outputs} {
    stop "$removed Metal2 blockages removed for $outputs spare outputs"
  }
  puts "finish: $removed spare output blockages removed"
}

# views
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_antennanp} \
  $build_dir/6_final.v
write_sdc $build_dir/6_final.sdc

# GDS
set status [catch {exec klayout -zz -r $flow_dir/rdp/stream.py \
  -rd def_file=$build_dir/6_final.def -rd gds_file=$build_dir/6_final.gds >& $build_dir/logs/stream.log} message]
if {$status} {
  stop "GDS stream failed: $message"
}

# reports at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -max > $build_dir/reports/final_timing.rpt
report_worst_slack -min >> $build_dir/reports/final_timing.rpt
report_tns >> $build_dir/reports/final_timing.rpt
report_design_area >> $build_dir/reports/final_timing.rpt
