# extraction as sign-off does it: the kit's rules, 20 ohm vias, and the nominal
# capacitance scaled by 1.12 at the slow corner and by 0.88 at the fast one
# The extractor reorders the wires of the database it reads, and the detailed router
# then fails on them (DRT-1010, non-orthogonal steps, and 600,000 markers where the
# original wires gave none), so a database that is still to be routed is extracted
# in a session of its own (extract_apart).
proc write_extracted {} {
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
  }
}

proc read_spefs {{folder ""}} {
  global build_dir
  if {$folder eq ""} {
    set folder $build_dir
  }
  foreach corner {slow typ fast} {
    read_spef -corner $corner $folder/5_2_$corner.spef
  }
}

proc read_extracted {} {
  write_extracted
  read_spefs
}

proc extract_apart {stage} {
  global build_dir flow_dir
  set script $build_dir/extract_$stage.tcl
  set out [open $script w]
  puts $out "source $flow_dir/rdp/setup.tcl"
  puts $out "source $flow_dir/rdp/extract.tcl"
  puts $out "read_stage $stage"
  puts $out "write_extracted"
  close $out
  if {[catch {exec openroad -no_init -no_splash -exit -threads $::env(THREADS) $script \
        >& $build_dir/logs/extract_$stage.log} message]} {
    stop "extraction of $stage failed: $message"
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

