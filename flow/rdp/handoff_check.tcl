# usage: BUILD_DIR=build/rdp MODE=func sta -no_init -no_splash -exit flow/rdp/handoff_check.tcl
# The hand-off constraints must load in a plain timer on the final netlist without a
# warning, and leave it holding exactly what the sign-off constraints left in the flow's
# session (write_sdc of both).
set build_dir $::env(BUILD_DIR)
set mode $::env(MODE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sdc_dir $build_dir/views
if {[info exists ::env(SDC_DIR)]} {
  set sdc_dir $::env(SDC_DIR)
}
set handoff $sdc_dir/rdp_$mode.sdc
set work_dir $sdc_dir/handoff

proc stop {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  read_liberty $platform/lib/${macro}_typ_1p20V_25C.lib
}
read_verilog $build_dir/6_final.v
link_design rdp

sta::redirect_string_begin
set status [catch {read_sdc $handoff} message]
set log [sta::redirect_string_end]
if {$status} {
  stop "$handoff does not load: $message"
}
foreach line [split $log \n] {
  if {[regexp -nocase {warning|error} $line]} {
    stop "$handoff: $line"
  }
}
write_sdc -no_timestamp $work_dir/rdp_$mode.loaded.sdc

set texts {}
foreach file [list $work_dir/rdp_$mode.timer.sdc $work_dir/rdp_$mode.loaded.sdc] {
  set in [open $file]
  lappend texts [split [read $in] \n]
  close $in
}
lassign $texts expected loaded
if {[llength $expected] < 10} {
  stop "$work_dir/rdp_$mode.timer.sdc is too short to compare"
}
for {set i 0} {$i < max([llength $expected], [llength $loaded])} {incr i} {
  if {[lindex $expected $i] ne [lindex $loaded $i]} {
    stop "$handoff loads as '[lindex $loaded $i]' where the flow's session held '[lindex $expected $i]' (line [expr {$i + 1}] of write_sdc)"
  }
}
puts "handoff: $handoff loads alone and equals the constraints as the flow read them ([llength $expected] lines of write_sdc)"
