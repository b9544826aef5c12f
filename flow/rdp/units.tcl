# units of the netlist
# Synthesis keeps register names only, so each gate is given the unit of the registers
# or macro pins that it feeds, walking back from them through the logic. Gates that feed
# only ports or nothing stay without a unit.
proc is_storage {master} {
  if {[$master isBlock]} {
    return 1
  }
  return [regexp {^sg13g2_(s?df|dl[lh]|s?lgcp)} [$master getName]]
}

proc unit_of_name {name} {
  set unit [lindex [split $name .] 0]
  if {[string match u_* $unit]} {
    return $unit
  }
  return ""
}

proc label_units {} {
  set block [ord::get_db_block]
  array set unit {}
  set queue {}
  foreach inst [$block getInsts] {
    if {![is_storage [$inst getMaster]]} continue
    set name [unit_of_name [$inst getName]]
    if {$name eq ""} continue
    lappend queue $inst $name
  }

  while {[llength $queue]} {
    set next {}
    foreach {inst name} $queue {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} continue
          set source [$driver getInst]
          if {[info exists unit([$source getName])] || [is_storage [$source getMaster]]} continue
          set unit([$source getName]) $name
          lappend next $source $name
        }
      }
    }
    set queue $next
  }

  foreach inst [$block getInsts] {
    if {[is_storage [$inst getMaster]]} {
      set name [unit_of_name [$inst getName]]
      if {$name ne ""} {
        set unit([$inst getName]) $name
      }
    }
  }
  return [array get unit]
}

# where each unit sits
# Centre and the middle 80% of its cells in x and y, to compare with the floorplan.
proc report_units {labels file} {
  set block [ord::get_db_block]
  array set xs {}
  array set ys {}
  foreach {name unit} $labels {
    lassign [[$block findInst $name] getLocation] x y
    lappend xs($unit) [expr {$x / 1000.0}]
    lappend ys($unit) [expr {$y / 1000.0}]
  }
  set report [open $file w]
  puts $report [format "%-16s %6s %8s %8s %17s %17s" unit cells x y "x 10-90%" "y 10-90%"]
  foreach unit [lsort [array names xs]] {
    set count [llength $xs($unit)]
    set x [lsort -real $xs($unit)]
    set y [lsort -real $ys($unit)]
    set low [expr {$count / 10}]
    set high [expr {$count * 9 / 10}]
    puts $report [format "%-16s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $unit $count \
      [expr {[tcl::mathop::+ {*}$x] / $count}] [expr {[tcl::mathop::+ {*}$y] / $count}] \
      [lindex $x $low] [lindex $x $high] [lindex $y $low] [lindex $y $high]]
  }
  close $report
}

# pin registers at their pins
# Every map, target and ring port is registered beside its pin. The placer left the map
# stream's registers a millimetre from the notch, so they are set at their pins and held
# there while the rest is placed, which also draws their logic towards the ports.
proc pin_side_point {bterm depth} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set step [expr {round($depth * [$block getDefUnits])}]
  set x [expr {min(max($x, [$core xMin] + $step), [$core xMax] - $step)}]
  set y [expr {min(max($y, [$core yMin] + $step), [$core yMax] - $step)}]
  # a pin on the notch's inner edges lies inside the core's box
  set notch_x [expr {[[$block getDieArea] xMax] * 2 / 3}]
  set notch_y [expr {[[$block getDieArea] yMax] * 2 / 3}]
  if {$x >= $notch_x - $step && $y >= $notch_y - $step} {
    if {$x - $notch_x < $y - $notch_y} {
      set x [expr {$notch_x - $step}]
    } else {
      set y [expr {$notch_y - $step}]
    }
  }
  return [list $x $y]
}

proc hold_pin_registers {depth} {
  set block [ord::get_db_block]
  set held {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^(map|tgt|ring)_} [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} continue
      lassign [pin_side_point $bterm $depth] x y
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  puts "pin registers held: [llength $held]"
  return $held
}

proc release_pin_registers {held} {
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
