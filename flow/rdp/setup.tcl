set flow_dir [file normalize [file dirname [info script]]/..]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build_dir $::env(BUILD_DIR)
file mkdir $build_dir/reports
source $flow_dir/rdp/settings.tcl

# views
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set macro_lefs [lmap macro $macros {string cat $platform/lef/$macro.lef}]
array set corner_suffix {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
array set macro_suffix {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}

# SRAM views
# The kit's SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in pF units, which the
# resizer takes as zero and stops on. The flow reads a copy in the build folder with the
# value in pF (0.064, the largest load of its tables).
# Sign-off holds each SRAM input to the slew range of its tables, 0.476 ns at the typical
# corner and 0.38 ns at the fast one, while the flow repairs slew at the slow corner alone.
# The copies therefore give every SRAM input the tightest of these limits.
proc macro_view {macro suffix} {
  global platform build_dir sram_input_slew
  set copy $build_dir/views/${macro}_$suffix.lib
  file mkdir [file dirname $copy]
  set in [open $platform/lib/${macro}_$suffix.lib]
  set text [read $in]
  close $in
  set count [regsub -all {max_capacitance\s*:\s*"6\.4e-14"} $text {max_capacitance : 0.064} text]
  if {$count == 0} {
    stop "no A_DOUT capacitance limit to correct in ${macro}_$suffix.lib"
  }
  set count [regsub -all {max_transition(\s*):(\s*)"0\.[0-9]+"} $text \
    "max_transition\\1:\\2\"$sram_input_slew\"" text]
  if {$count == 0} {
    stop "no SRAM input slew limit to tighten in ${macro}_$suffix.lib"
  }
  set out [open $copy.[pid] w]
  puts -nonewline $out $text
  close $out
  file rename -force $copy.[pid] $copy
  return $copy
}

proc read_views {{corners {slow fast typ}}} {
  global platform macros corner_suffix macro_suffix
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$corner_suffix($corner).lib
    foreach macro $macros {
      read_liberty -corner $corner [macro_view $macro $macro_suffix($corner)]
    }
  }
}

proc read_stage {name} {
  global build_dir
  read_views
  read_db $build_dir/$name.odb
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
}

proc save_stage {name} {
  global build_dir
  write_db $build_dir/$name.odb.tmp
  file rename -force $build_dir/$name.odb.tmp $build_dir/$name.odb
}

# Every warning of the timer while it reads the constraints, such as a name that matches
# nothing, stops the stage, because the constraint would otherwise silently vanish.
set sdc_file [file dirname $flow_dir]/constraints/rdp_func.sdc

proc read_constraints {{tree_built 0}} {
  global sdc_file
  set ::clock_tree_built $tree_built
  utl::teeStringBegin
  source $sdc_file
  set log [utl::teeStringEnd]
  foreach line [split $log "\n"] {
    if {[string match {*WARNING STA-*} $line] || [string match {*ERROR*} $line]} {
      stop "constraints: $line"
    }
  }

  # scan enables stay free in the flow
  # The functional mode holds scan_en and scan_mode by case analysis, which would leave
  # their nets of about 8,000 pins unbuffered and the shift paths without hold repair.
  # The flow times them as core inputs arriving with the clock instead, since they never
  # change in func and shift runs at 40 ns. Sign-off holds them in each mode.
  set test_ports [get_ports {scan_en scan_mode}]
  unset_case_analysis $test_ports
  set_input_delay {*}[at_mean_arrival clk_core] -max 0.0 $test_ports
  set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 $test_ports
}

proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set log [utl::teeStringEnd]
  foreach line [split $log "\n"] {
    if {[string match {Warning:*} $line] || [string match {*WARNING*} $line]} {
      stop "constraints: $line"
    }
  }
}

# A stage stops on the first fault instead of handing a broken database to the next.
proc stop {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

set_thread_count $::env(THREADS)
