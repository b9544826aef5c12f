source [file dirname [info script]]/setup.tcl

set mode $::env(MODE)
set source_sdc constraints/rdp_$mode.sdc
# SDC_DIR takes another grade's set, written with RDP_CORE_PERIOD, beside the views
set sdc_dir $build_dir/views
if {[info exists ::env(SDC_DIR)]} {
  set sdc_dir $::env(SDC_DIR)
}
set work_dir $sdc_dir/handoff
file mkdir $work_dir

# routed design, every corner
read_views
read_db $build_dir/6_final.odb
foreach corner {slow typ fast} {
  read_spef -corner $corner $build_dir/views/rdp_$corner.spef
}

# plain SDC of each call
# The constraints are sourced as sign-off reads them, with every SDC command recorded
# as its arguments arrive, so variables, loops and the reference pins chosen by
# at_mean_arrival are resolved to names. The comments of the source stay above the
# calls that follow them.
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_timing_derate
  set_case_analysis set_logic_zero set_logic_one set_disable_timing set_driving_cell
  set_drive set_input_transition set_load set_input_delay set_output_delay set_max_delay
  set_min_delay set_false_path set_multicycle_path set_max_transition set_max_capacitance
  set_max_fanout
}
set calls {}

proc object_kind {word} {
  if {[regexp {^_[0-9a-f]+_p_(Port|Pin|Clock|Instance|Net)$} $word -> kind]} {
    return $kind
  }
  return ""
}

# Complete buses are named by their pattern, so that the lines stay readable.
proc port_names {ports} {
  set names {}
  set buses {}
  foreach port $ports {
    set name [sta::get_full_name $port]
    if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
      dict lappend buses $bus $name
    } else {
      lappend names $name
    }
  }
  dict for {bus bits} $buses {
    if {[llength $bits] == [llength [get_ports $bus\[*\]]]} {
      lappend names $bus\[*\]
    } else {
      lappend names {*}$bits
    }
  }
  return $names
}

proc render_objects {objects} {
  array set getter {Port get_ports Pin get_pins Clock get_clocks Instance get_cells Net get_nets}
  set groups {}
  foreach object $objects {
    dict lappend groups [object_kind $object] $object
  }
  set parts {}
  dict for {kind members} $groups {
    if {$kind eq "Port"} {
      set names [port_names $members]
    } else {
      set names [lmap member $members {sta::get_full_name $member}]
    }
    lappend parts "\[$getter($kind) {[join $names]}\]"
  }
  if {[llength $parts] == 1} {
    return [lindex $parts 0]
  }
  return "\[list [join $parts]\]"
}

proc render_word {word} {
  if {[llength $word] > 0 && [object_kind [lindex $word 0]] ne ""} {
    foreach member $word {
      if {[object_kind $member] eq ""} {
        stop "$word mixes objects with other words"
      }
    }
    return [render_objects $word]
  }
  if {[regexp {^[-\w.:]+$} $word]} {
    return $word
  }
  return "{$word}"
}

# port delays that keep a budget whole
# at_mean_arrival takes the register nearest the mean arrival at every corner. With the
# tree of release 1.2 the best register of clk_ring lay 75 ps before the mean at the slow
# corner (run p2), since its free registers and those behind its two gates scale apart
# with the corner, and sign-off then read the ring budgets 75 ps short. The timer keeps
# one reference pin for a port's -max and -min delays, so where the pin lies more than
# 5 ps from the mean at some corner, the -max delay is raised and the -min delay lowered
# by its worst offset over the corners, rounded up to the picosecond, so that each
# budget holds in full at every corner.
set reference_tolerance 0.005

proc reference_offsets {clock pin} {
  lassign [::clock_arrival::measure $clock] name pins means
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set offsets {}
  dict for {corner time} [dict get $rising $name] {
    lappend offsets [sta::time_sta_ui [expr {$time - [dict get $means $corner]}]]
  }
  return $offsets
}

proc widen_budget {command arguments} {
  global reference_tolerance
  set at [lsearch -exact $arguments -reference_pin]
  set clock_at [lsearch -exact $arguments -clock]
  if {$at < 0 || $clock_at < 0} {
    return $arguments
  }
  set offsets [reference_offsets [lindex $arguments $clock_at+1] [lindex $arguments $at+1]]
  set early [tcl::mathfunc::min {*}$offsets]
  set late [tcl::mathfunc::max {*}$offsets]
  if {max(-$early, $late) <= $reference_tolerance} {
    return $arguments
  }
  # the delay is the first word that is neither an option nor its value
  set delay_at -1
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-clock -reference_pin}} {
      incr index
    } elseif {[string index $word 0] ne "-" || [string is double -strict $word]} {
      set delay_at $index
      break
    }
  }
  if {$delay_at < 0} {
    stop "$command $arguments has no delay"
  }
  set delay [lindex $arguments $delay_at]
  # an input's window is its delay plus the pin's offset, an output's its delay minus it
  if {$command eq "set_input_delay"} {
    set raise [expr {-$early}]
    set lower $late
  } else {
    set raise $late
    set lower [expr {-$early}]
  }
  if {"-max" in $arguments && "-min" ni $arguments} {
    set delay [expr {$delay + ceil(max(0.0, $raise) * 1000.0) / 1000.0}]
  } elseif {"-min" in $arguments && "-max" ni $arguments} {
    set delay [expr {$delay - ceil(max(0.0, $lower) * 1000.0) / 1000.0}]
  } else {
    return $arguments
  }
  lset arguments $delay_at [format %.3f $delay]
  return $arguments
}

proc record_call {command args} {
  global source_sdc calls
  if {$command in {set_input_delay set_output_delay}} {
    set args [widen_budget $command $args]
  }
  set line ""
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict get $frame type] eq "source" && [file tail [dict get $frame file]] eq [file tail $source_sdc]} {
      set line [dict get $frame line]
      break
    }
  }
  if {$line eq ""} {
    stop "$command was not called from $source_sdc"
  }
  lappend calls [list $line "$command [join [lmap word $args {render_word $word}]]"]
  tailcall ::handoff::$command {*}$args
}

namespace eval handoff {}
foreach command $sdc_commands {
  rename ::$command ::handoff::$command
  interp alias {} ::$command {} record_call $command
}

# source constraints as sign-off reads them
set ::clock_tree_built 1
utl::teeStringBegin
source $source_sdc
set log [utl::teeStringEnd]
foreach line [split $log "\n"] {
  if {[string match {*WARNING STA-*} $line] || [string match {*ERROR*} $line]} {
    stop "constraints: $line"
  }
}
if {![llength $calls]} {
  stop "no SDC command recorded from $source_sdc"
}
write_sdc -no_timestamp $work_dir/rdp_$mode.timer.sdc

# hand-off file
# Comment lines and the blank lines between groups are carried over. Tcl lines of the
# source (variables, source, if) have no place in the plain file.
set in [open $source_sdc]
set source_lines [split [read $in] \n]
close $in
set text {}
set grade ""
if {[info exists ::env(RDP_CORE_PERIOD)]} {
  set grade " with RDP_CORE_PERIOD=$::env(RDP_CORE_PERIOD)"
}
lappend text "# $mode constraints of the routed rdp, written by flow/rdp/handoff_sdc.tcl from $source_sdc$grade,\
  $build_dir/6_final.odb and $build_dir/views/rdp_{slow,typ,fast}.spef"
set next 1
foreach call $calls {
  lassign $call line command
  set blank 0
  for {} {$next < $line} {incr next} {
    set source_line [string trim [lindex $source_lines [expr {$next - 1}]]]
    if {$source_line eq ""} {
      set blank 1
    } elseif {[string index $source_line 0] eq "#"} {
      if {$blank} {
        lappend text ""
        set blank 0
      }
      lappend text $source_line
    }
  }
  if {$blank} {
    lappend text ""
  }
  lappend text $command
  set next [expr {max($next, $line + 1)}]
}
set out [open $sdc_dir/rdp_$mode.sdc.tmp w]
puts $out [join $text \n]
close $out
file rename -force $sdc_dir/rdp_$mode.sdc.tmp $sdc_dir/rdp_$mode.sdc
puts "handoff: [llength $calls] commands from $source_sdc"
