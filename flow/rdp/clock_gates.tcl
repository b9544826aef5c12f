# clock gates beside their registers
# Global placement spreads the registers of one clock gate over up to 2 mm, and the
# tree builder then reaches them through long leaf wires from wherever the gate sits.
# The registers are grouped by location instead, and each group gets its own copy of
# the gate in its middle. Clones are named after the gate (GATE_clone1), which the
# equivalence check takes as cloned gates.

# A group fits in a square of $span um, so that every sink lies within $span um of the
# gate at the square's centre (Manhattan), the distance beyond which the post-route
# stage counts a clock sink as far.
proc sink_box {sinks} {
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  return [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
}

# Groups are split along their longer side at the widest gap between sinks. A gap
# wider than half a span separates two groups wherever it lies. Otherwise the cut
# stays in the middle half of the sinks, so that a dense group is halved instead of
# losing one sink at a time.
proc split_sinks {sinks span} {
  lassign [sink_box $sinks] x0 y0 x1 y1
  if {$x1 - $x0 <= $span && $y1 - $y0 <= $span} {
    return [list $sinks]
  }
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set count [llength $sinks]
  set widest 0
  set widest_cut 1
  set middle 0
  set middle_cut [expr {$count / 2}]
  for {set i 1} {$i < $count} {incr i} {
    set gap [expr {[lindex $sinks $i $axis] - [lindex $sinks $i-1 $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set widest_cut $i
    }
    if {$gap > $middle && $i >= $count / 4 && $i <= $count - $count / 4} {
      set middle $gap
      set middle_cut $i
    }
  }
  set cut [expr {2 * $widest > $span ? $widest_cut : $middle_cut}]
  return [concat [split_sinks [lrange $sinks 0 $cut-1] $span] \
    [split_sinks [lrange $sinks $cut end] $span]]
}

# neighbouring groups that fit together are merged again, closest pair first
proc merge_groups {groups span} {
  while {1} {
    set best ""
    set best_size ""
    set count [llength $groups]
    for {set i 0} {$i < $count} {incr i} {
      lassign [sink_box [lindex $groups $i]] ax0 ay0 ax1 ay1
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [sink_box [lindex $groups $j]] bx0 by0 bx1 by1
        set width [expr {max($ax1, $bx1) - min($ax0, $bx0)}]
        set height [expr {max($ay1, $by1) - min($ay0, $by0)}]
        if {$width > $span || $height > $span} continue
        if {$best eq "" || $width + $height < $best_size} {
          set best [list $i $j]
          set best_size [expr {$width + $height}]
        }
      }
    }
    if {$best eq ""} {
      return $groups
    }
    lassign $best i j
    set merged [concat [lindex $groups $i] [lindex $groups $j]]
    set groups [lreplace $groups $j $j]
    set groups [lreplace $groups $i $i $merged]
  }
}

# largest group first, equal ones from the southwest
proc compare_groups {a b} {
  set order [expr {[llength $b] - [llength $a]}]
  if {$order == 0} {
    lassign [sink_box $a] ax ay
    lassign [sink_box $b] bx by
    set order [expr {$ax != $bx ? $ax - $bx : $ay - $by}]
  }
  return $order
}

proc sink_distance {x y sinks} {
  set far 0
  foreach sink $sinks {
    lassign $sink iterm sx sy
    set far [expr {max($far, abs($sx - $x) + abs($sy - $y))}]
  }
  return $far
}

# gate in the middle of its group's box, on the rows
proc move_gate {inst sinks} {
  set master [$inst getMaster]
  lassign [sink_box $sinks] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setOrient R0
  $inst setPlacementStatus PLACED
  return [list $x $y]
}

# Leaves of $fixed_gates keep one gate, because a later step finds them by name.
proc place_clock_gates {span report_file {fixed_gates {}}} {
  set block [ord::get_db_block]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set limit [expr {round($span * $unit)}]
  set report [open $report_file w]
  puts $report "farthest sink from its gate in um (Manhattan), before and after"
  puts $report [format "%-48s %5s %6s %10s %10s" gate sinks groups before after]
  set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
      set inst
    }]]
  if {![llength $gates]} {
    close $report
    stop "no sg13g2_slgcp_1 clock gates to place"
  }
  foreach name $fixed_gates {
    if {[$block findInst $name] eq "NULL"} {
      close $report
      stop "no clock gate $name"
    }
  }

  set clones 0
  set worst_before 0
  set worst_after 0
  foreach gate $gates {
    set name [$gate getName]
    set leaf [[$gate findITerm GCLK] getNet]
    if {$leaf eq "NULL"} {
      close $report
      stop "clock gate $name drives no net"
    }
    set sinks {}
    foreach iterm [$leaf getITerms] {
      if {![$iterm isInputSignal]} continue
      if {![[$iterm getInst] isPlaced]} {
        close $report
        stop "sink [[$iterm getInst] getName] of clock gate $name is not placed"
      }
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
    if {![llength $sinks]} {
      close $report
      stop "clock gate $name has no sinks"
    }
    set box [$gate getBBox]
    set before [sink_distance [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] $sinks]

    if {$name in $fixed_gates} {
      set groups [list $sinks]
    } else {
      set groups [merge_groups [split_sinks $sinks $limit] $limit]
    }
    set groups [lsort -command compare_groups $groups]
    lassign [move_gate $gate [lindex $groups 0]] x y
    set after [sink_distance $x $y [lindex $groups 0]]
    set number 0
    foreach group [lrange $groups 1 end] {
      incr number
      set clone [odb::dbInst_create $block [$gate getMaster] ${name}_clone$number]
      if {$clone eq "NULL"} {
        close $report
        stop "cannot create ${name}_clone$number"
      }
      set branch [odb::dbNet_create $block [$leaf getName]_clone$number]
      $branch setSigType [$leaf getSigType]
      foreach pin {CLK GATE SCE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$clone findITerm $pin] connect $net
        }
      }
      [$clone findITerm GCLK] connect $branch
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $branch
      }
      lassign [move_gate $clone $group] x y
      set after [expr {max($after, [sink_distance $x $y $group])}]
      incr clones
    }
    set worst_before [expr {max($worst_before, $before)}]
    set worst_after [expr {max($worst_after, $after)}]
    puts $report [format "%-48s %5d %6d %10.1f %10.1f" $name [llength $sinks] \
      [llength $groups] [expr {double($before) / $unit}] [expr {double($after) / $unit}]]
  }
  puts $report [format "%-48s %5s %6d %10.1f %10.1f" total "" \
    [expr {[llength $gates] + $clones}] [expr {double($worst_before) / $unit}] \
    [expr {double($worst_after) / $unit}]]
  close $report
  puts "clock gates: [llength $gates], clones added: $clones, farthest sink\
    [expr {$worst_before / $unit}] um before, [expr {$worst_after / $unit}] um after"

  if {[catch {detailed_placement} message]} {
    stop "detailed placement after the clock gates: $message"
  }
}
