# clock sinks of a net, with their places
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  return $sinks
}

# root in the middle of the clocked area
# The port of clk_core sits at the notch's inner corner and that of clk_ring on the west
# edge, far from most of their sinks. A root buffer at the mean place of the sinks
# carries the clock there on one trunk wire, and the tree is built from that point.
proc place_clock_root {clock cell} {
  set block [ord::get_db_block]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set net [$block findNet $clock]
  if {$net eq "NULL"} {
    stop "no clock net $clock"
  }
  set sinks [clock_sinks $net]
  if {![llength $sinks]} {
    stop "clock $clock has no sinks"
  }
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  set x [expr {double($sum_x) / [llength $sinks] / $unit}]
  set y [expr {double($sum_y) / [llength $sinks] / $unit}]
  insert_buffer -net $clock -buffer_cell $cell -location [list $x $y] \
    -buffer_name clkroot_$clock -net_name ${clock}_root
  # the port now drives the buffer alone, on a net of its own
  set trunk [[$block findBTerm $clock] getNet]
  if {[llength [clock_sinks $trunk]] != 1} {
    stop "clock port $clock drives more than its root buffer"
  }
  $trunk setSigType CLOCK
  puts [format "root of %s at (%.1f, %.1f) for %d sinks" $clock $x $y [llength $sinks]]
}

proc clock_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc clock_buffers {} {
  set buffers {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[clock_buffer $inst]} {
        lappend buffers $inst
      }
    }
  }
  return $buffers
}

# leaf drivers sized to their load
# The tree builder drives most leaves of eight flops with an sg13g2_buf_8, twice the
# drive that the clock slew needs there. Each leaf driver becomes the smallest buffer
# of the list whose output slew at the slow corner stays within the limit, the
# largest first, so that the upstream nets are judged with their final loads.
proc size_clock_leaves {cells slew_limit} {
  set resized 0
  set leaves {}
  foreach inst [clock_buffers] {
    set net [[$inst findITerm X] getNet]
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [clock_buffer [$iterm getInst]]} {
        set leaf 0
      }
    }
    if {$leaf} {
      lappend leaves $inst
    }
  }
  foreach inst $leaves {
    set original [[$inst getMaster] getName]
    set pin [get_pins [$inst getName]/X]
    foreach cell $cells {
      if {$cell eq $original} break
      replace_cell [$inst getName] $cell
      if {[get_property $pin slew_max] <= $slew_limit} {
        incr resized
        break
      }
      replace_cell [$inst getName] $original
    }
  }
  puts "clock leaf drivers: [llength $leaves], resized down: $resized"
}

# clock cells by level from each clock port, with their loads
proc report_clock_levels {file} {
  set block [ord::get_db_block]
  set report [open $file w]
  puts $report [format "%-9s %5s %-16s %6s %8s" clock level cell count sinks]
  foreach clock {clk_core clk_ring} {
    set counts [dict create]
    set level 0
    set nets [list [$block findNet $clock]]
    while {[llength $nets]} {
      incr level
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} continue
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          set out ""
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
              set out [$other getNet]
            }
          }
          if {$out ne "" && [$out getSigType] eq "CLOCK"} {
            dict incr counts "$level $master"
            lappend next $out
          } else {
            dict incr counts "$level sinks"
          }
        }
      }
      set nets $next
    }
    foreach key [lsort -dictionary [dict keys $counts]] {
      lassign $key level master
      if {$master eq "sinks"} {
        puts $report [format "%-9s %5d %-16s %6s %8d" $clock $level - - [dict get $counts $key]]
      } else {
        puts $report [format "%-9s %5d %-16s %6d %8s" $clock $level $master [dict get $counts $key] -]
      }
    }
  }
  close $report
}

# branches of the free registers
# A gated register is clocked through its gate and the subtree that the tree builder
# hangs below the gate, about 0.5 ns after a register on the trunk (typical corner, first
# clock stage of release 1.2), and the port registers of clk_core fell on both sides.
# Free registers are grouped by place as a gate's are, and each group hangs on a branch
# buffer that stands where a gate would, so every register sees a trunk, a branch and a
# subtree. The SRAM clocks stay on the trunk: their read paths gain from the earlier
# clock, and their inputs have setup to spare.
proc place_clock_branches {clock cell span} {
  set block [ord::get_db_block]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  set net [$block findNet $clock]
  set sinks {}
  foreach sink [clock_sinks $net] {
    set inst [[lindex $sink 0] getInst]
    set master_name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || $master_name eq "sg13g2_slgcp_1"} continue
    lappend sinks $sink
  }
  if {![llength $sinks]} {
    stop "clock $clock has no free registers"
  }
  set limit [expr {round($span * $unit)}]
  set groups [merge_groups [split_sinks $sinks $limit] $limit]
  set number 0
  foreach group $groups {
    incr number
    set buffer [odb::dbInst_create $block $master clkbranch_${clock}_$number]
    set branch [odb::dbNet_create $block ${clock}_branch$number]
    $branch setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $branch
    }
    lassign [sink_box $group] x0 y0 x1 y1
    $buffer setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    $buffer setPlacementStatus PLACED
  }
  puts "branches of $clock: $number for [llength $sinks] free registers"
}
