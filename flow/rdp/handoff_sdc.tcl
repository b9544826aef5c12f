source [file dirname [info script]]/setup.tcl

set mode $::env(MODE)
set source_sdc constraints/rdp_$mode.sdc
set work_dir $build_dir/views/handoff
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

# reference pins that keep a budget whole
# at_mean_arrival takes the register nearest the mean arrival at every corner. With the
# tree of release 1.2 the best register of clk_ring lay 75 ps from the mean at the slow
# corner (run p2), since its free registers and those behind its two gates scale apart
# with the corner, and sign-off then reads the ring budgets 75 ps short. Where the chosen
# pin is further than 5 ps from the mean at some corner, a -max delay counts from the
# nearest register at or after the mean at every corner and a -min delay from the nearest
# at or before it, so that each budget holds in full at every corner.
set reference_tolerance 5e-12

proc bracketing_pin {clock side} {
  lassign [::clock_arrival::measure $clock] name pins means
  set best ""
  set best_off 0
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set fits 1
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set lead [expr {$time - [dict get $means $corner]}]
      if {($side eq "late" && $lead < 0) || ($side eq "early" && $lead > 0)} {
        set fits 0
      }
      set off [expr {max($off, abs($lead))}]
    }
    if {$fits && ($best eq "" || $off < $best_off)} {
      set best $pin
      set best_off $off
    }
  }
  if {$best eq ""} {
    stop "no register of $clock lies $side of the mean at every corner"
  }
  return $best
}

proc reference_offset {clock pin} {
  lassign [::clock_arrival::measure $clock] name pins means
  set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  set off 0
  dict for {corner time} [dict get $rising $name] {
    set off [expr {max($off, abs($time - [dict get $means $corner]))}]
  }
  return $off
}

proc bracket_reference {arguments} {
  global reference_tolerance
  set at [lsearch -exact $arguments -reference_pin]
  set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
  if {$at < 0 || $clock eq ""} {
    return $arguments
  }
  set pin [lindex $arguments $at+1]
  if {[reference_offset $clock $pin] <= $reference_tolerance} {
    return $arguments
  }
  if {"-max" in $arguments && "-min" ni $arguments} {
    set side late
  } elseif {"-min" in $arguments && "-max" ni $arguments} {
    set side early
  } else {
    return $arguments
  }
  lset arguments $at+1 [bracketing_pin $clock $side]
  return $arguments
}

proc record_call {command args} {
  global source_sdc calls
  if {$command in {set_input_delay set_output_delay}} {
    set args [bracket_reference $args]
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
lappend text "# $mode constraints of the routed rdp, written by flow/rdp/handoff_sdc.tcl from $source_sdc,\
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
set out [open $build_dir/views/rdp_$mode.sdc.tmp w]
puts $out [join $text \n]
close $out
file rename -force $build_dir/views/rdp_$mode.sdc.tmp $build_dir/views/rdp_$mode.sdc
puts "handoff: [llength $calls] commands from $source_sdc"
