source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair.tcl
source [file dirname [info script]]/extract.tcl
source [file dirname [info script]]/incremental.tcl
read_stage 5_4_sizing
read_constraints 1

# useful skew on the last setup misses
# A register whose setup slack on the extracted wires is under the setup margin, with
# room on the paths that it launches and on its data input's hold, gets its clock pin behind
# delay buffers, enough of them to cover twice what it lacks. The tree balances the
# CORDIC's stage clocks only to 0.3 ns, and four rounds of sizing left one of its
# 35-cell paths 0.13 ns short, with two more within 6 ps of zero (run g3).
set skew_buffer sg13g2_buf_1
# delay of one such buffer into a clock pin at the slow corner
set skew_step 0.12
set skew_limit 4

extract_apart 5_4_sizing
read_spefs
timing_figures $build_dir/reports/5_5_skew_start_timing.rpt
note_layout
follow_edits

# The endpoints are listed first, since an inserted buffer frees the timer's paths.
set block [ord::get_db_block]
set short {}
foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
    -group_path_count 100 -endpoint_path_count 1] {
  lappend short [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
}
set moved 0
foreach item $short {
  lassign $item endpoint slack
  set pin [get_pins -quiet $endpoint]
  set clock_pin {}
  if {[llength $pin]} {
    set register [get_full_name [get_cells -of_objects $pin]]
    set clock_pin [get_pins -quiet $register/CLK]
  }
  if {![llength $clock_pin]} {
    puts "skew: $endpoint is not a register input, left as it is"
    continue
  }
  set miss [expr {$setup_margin - $slack}]
  set count [expr {int(ceil(2.0 * $miss / $skew_step))}]
  set launched [lindex [find_timing_paths -from $clock_pin -path_delay max -corner slow] 0]
  set launch_room [expr {[llength $launched] ? [get_property $launched slack] : 1e9}]
  set hold_room 1e9
  foreach corner {slow fast} {
    set held [lindex [find_timing_paths -to [get_pins $register/D] -path_delay min -corner $corner] 0]
    if {[llength $held]} {
      set hold_room [expr {min($hold_room, [get_property $held slack])}]
    }
  }
  if {$count > $skew_limit || $launch_room < $count * $skew_step + $setup_margin ||
      $hold_room < $count * $skew_step + $hold_margin} {
    puts [format "skew: %s lacks %.3f ns, %d buffers do not fit (launch %.3f ns, hold %.3f ns)" \
      $register $miss $count $launch_room $hold_room]
    continue
  }
  for {set step 0} {$step < $count} {incr step} {
    insert_buffer -load_pins [get_pins $register/CLK] -buffer_cell $skew_buffer \
      -buffer_name skew_buffer -net_name skew_net
  }
  puts [format "skew: %s lacks %.3f ns, clock behind %d buffers (launch %.3f ns, hold %.3f ns)" \
    $register $miss $count $launch_room $hold_room]
  incr moved
}
puts "registers clocked later: $moved"

# The later clock also shortens hold on the scan input from the chain's previous
# register, which run g3s left at +0.012 ns at the fast corner, so hold is repaired
# as in the stages before.
repair_timing -hold -hold_margin $hold_margin -verbose

# the new clock nets route as clock nets
foreach net [$block getNets] {
  if {[string match skew_net* [$net getName]]} {
    $net setSigType CLOCK
  }
}

legalise_changed
unroute_changed
route_changed 5_5_skew
save_stage 5_5_skew

read_extracted
timing_figures $build_dir/reports/5_5_skew_timing.rpt
