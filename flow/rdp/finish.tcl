source [file dirname [info script]]/setup.tcl
# the base revision ends with the skew stage on extracted wires, the ECO with its patch
read_stage [expr {[info exists ::env(ROUTED_STAGE)] ? $::env(ROUTED_STAGE) : "5_5_skew"}]
read_constraints 1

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
