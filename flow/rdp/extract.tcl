# extraction as sign-off does it: the kit's rules, 20 ohm vias, and the nominal
# capacitance scaled by 1.12 at the slow corner and by 0.88 at the fast one
proc read_extracted {} {
  global build_dir
  set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $rules
  write_spef $build_dir/5_2_nominal.spef
  set in [open $build_dir/5_2_nominal.spef]
  set text [read $in]
  close $in
  foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
    set out [open $build_dir/5_2_$corner.spef w]
    puts -nonewline $out [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $out
    read_spef -corner $corner $build_dir/5_2_$corner.spef
  }
}

proc timing_figures {file} {
  set report [open $file w]
  puts $report "setup_wns_slow [sta::worst_slack -max -corner slow]"
  puts $report "setup_tns_slow [sta::total_negative_slack -max -corner slow]"
  puts $report "hold_wns_fast [sta::worst_slack -min -corner fast]"
  puts $report "hold_wns_slow [sta::worst_slack -min -corner slow]"
  close $report
}

