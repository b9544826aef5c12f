# setup repair without buffer chains
# The resizer can string dozens of sg13g2_buf_1 rebuffers on one net and then fail
# on that path (one chain of 47 cost 5 ns after the tree). Such chains are taken out
# and the path is repaired again by sizing, pin swaps and cloning only.
proc rebuffer_chains {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set in [[$inst findITerm A] getNet]
    set out [[$inst findITerm X] getNet]
    set linked 0
    foreach iterm [concat [$in getITerms] [$out getITerms]] {
      set other [$iterm getInst]
      if {$other ne $inst && [string match rebuffer* [$other getName]]} {
        set linked 1
      }
    }
    if {$linked} {
      lappend names [$inst getName]
    }
  }
  return $names
}

proc repair_setup {} {
  global setup_margin
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 100
  set chains [rebuffer_chains]
  puts "rebuffer chain cells: [llength $chains]"
  # remove_buffers with no names would strip every buffer, the clock tree too
  if {[llength $chains]} {
    remove_buffers {*}$chains
    repair_design
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 100 \
      -skip_buffering
  }
}

# antennas on the routed wires
# The diodes of global routing leave some long nets over the ratio once the wires are
# drawn, so diodes are added on the routed nets and the router runs again.
proc repair_routed_antennas {report} {
  for {set round 1} {$round <= 3} {incr round} {
    if {[check_antennas -report_file $report] == 0} {
      return
    }
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    detailed_placement
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -or_seed 42 -droute_end_iter 64 -verbose 1
  }
  check_antennas -report_file $report
}

# signal ports without a buffer at the pin
# A port is bare when its net reaches anything but one buffer's input (an input port)
# or one buffer's output (an output port). Clock ports are left to their trees.
proc bare_ports {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set bare {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$bterm getName] in $clock_ports} continue
    set iterms [$net getITerms]
    set ok [expr {[llength $iterms] == 1 && [$net getBTermCount] == 1}]
    if {$ok} {
      set master [[[lindex $iterms 0] getInst] getMaster]
      set ok [string match sg13g2_buf_* [$master getName]]
    }
    if {!$ok} {
      lappend bare [$bterm getName]
    }
  }
  return $bare
}

proc check_port_buffers {} {
  set bare [bare_ports]
  if {[llength $bare]} {
    stop "[llength $bare] ports meet logic with no buffer at the pin: [lrange $bare 0 9]"
  }
}
