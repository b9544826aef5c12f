# Bus bits that synthesis kept as single nets carry escaped brackets in the database.
proc net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [regsub -all {([][])} $name {\\\1}]]
  }
  if {$net eq "NULL"} {
    stop "no net $name"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  stop "net [$net getName] has no driver"
}

proc out_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc sequential {inst} {
  set master [$inst getMaster]
  expr {[$master isBlock] || [$master isSequential]}
}

# Each new cell is placed later at the point given here, or, with none, at the middle
# of the cells that it connects.
set added {}
array set target {}

proc gate {master name pins {at {}}} {
  global block added target
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_$name]
  if {$cell eq "NULL"} {
    stop "cannot add eco_$name"
  }
  foreach {pin value} $pins {
    [$cell findITerm $pin] connect $value
  }
  lappend added $cell
  if {[llength $at]} {
    set target($cell) $at
  }
  return $cell
}

proc output {cell pin} {
  global block
  set net [odb::dbNet_create $block "[$cell getName]_$pin"]
  [$cell findITerm $pin] connect $net
  return $net
}

proc middle {points} {
  set xs 0
  set ys 0
  foreach point $points {
    lassign $point x y
    incr xs $x
    incr ys $y
  }
  list [expr {$xs / [llength $points]}] [expr {$ys / [llength $points]}]
}

proc centre {insts} {
  middle [lmap inst $insts {$inst getLocation}]
}

# Moves the driver of a kept net onto a new net and gives the kept net to the
# correction gate, so its loads, buffers and hold cells stay as they are.
proc take_over {name} {
  global block
  set kept [net $name]
  set source [driver $kept]
  set base [odb::dbNet_create $block "eco_base_[regsub -all {[\[\]]} $name _]"]
  $source disconnect
  $source connect $base
  return [list $base $kept $source]
}

# Macro pins and register inputs that a pin reaches through logic.
proc reached {iterm} {
  set ends {}
  set seen {}
  set todo [list $iterm]
  while {[llength $todo]} {
    set todo [lassign $todo load]
    set inst [$load getInst]
    if {[sequential $inst]} {
      lappend ends "[$inst getName]/[[$load getMTerm] getName]"
      continue
    }
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    set net [out_net $inst]
    if {$net eq "NULL"} continue
    foreach next [$net getITerms] {
      if {[$next isInputSignal]} {
        lappend todo $next
      }
    }
  }
  lsort -unique $ends
}

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend sinks {*}[clock_sinks [[$inst findITerm X] getNet]]
    } else {
      lappend sinks [$inst getName]
    }
  }
  return $sinks
}

# placement
# Each new cell goes to the point that the patch gave it, or between the cells
# that it connects, and is legalised with every other cell locked, so that only
# the new cells move.
proc place_patch {} {
  global added target block
  set placed {}
  foreach cell $added {
    if {[info exists target($cell)]} {
      $cell setLocation {*}$target($cell)
      $cell setPlacementStatus PLACED
      lappend placed $cell
    }
  }
  for {set pass 0} {$pass < 6 && [llength $placed] < [llength $added]} {incr pass} {
    foreach cell $added {
      if {[lsearch -exact $placed $cell] >= 0} continue
      set others {}
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
          set inst [$other getInst]
          if {$inst ne $cell && ([lsearch -exact $added $inst] < 0 || [lsearch -exact $placed $inst] >= 0)} {
            lappend others $inst
          }
        }
      }
      if {![llength $others]} continue
      $cell setLocation {*}[centre $others]
      $cell setPlacementStatus PLACED
      lappend placed $cell
    }
  }
  if {[llength $placed] < [llength $added]} {
    stop "[expr {[llength $added] - [llength $placed]}] new cells have no placed neighbour"
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_connect
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {[catch {check_placement -verbose} message]} {
    stop "illegal placement after the patch: $message"
  }
}

# repair of the patched paths
# The base's own misses (setup at the slow corner, slew) are not the patch's, so the
# repair is kept to the nets whose pins differ from the base and to the cells on them.
# Every other net and cell is held.
proc repair_patch {} {
  global base_pins base_master setup_margin hold_margin max_wire_length
  set block [ord::get_db_block]
  set free {}
  set held {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    if {![info exists base_pins($name)] || $base_pins($name) ne [net_pins $net]} {
      dict set free $name 1
    } else {
      lappend held $net
    }
  }
  # A load on a held cell stops buffering of its net (RSZ-3006), so the base cells on
  # the free nets stay free as well.
  foreach inst [$block getInsts] {
    if {![info exists base_master([$inst getName])]} continue
    set touches 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $free [$net getName]]} {
        set touches 1
        break
      }
    }
    if {!$touches} {
      lappend held $inst
    }
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
  repair_design -max_wire_length $max_wire_length -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 100 -skip_buffer_removal
  repair_timing -hold -hold_margin $hold_margin
  foreach object $held {
    $object setDoNotTouch 0
  }
}

# The base's pins, masters and places, before any edit
proc note_base {} {
  global pins_of master_of place_of base_pins base_master base_place
  array set base_pins [array get pins_of]
  array set base_master [array get master_of]
  array set base_place [array get place_of]
}

# repair, routing and report of the patch
proc close_patch {} {
  global added block build_dir base_master base_place
  # first round on estimates
  # The base's extracted parasitics stand for its wires and placement estimates for the
  # nets of the patch.
  estimate_parasitics -placement
  read_spefs $::env(BASE_BUILD)
  # The base's parasitics of a net whose driver or pins the patch changed no longer
  # match them, and the timer then took the net as unloaded (a sg13g2_xor2_1 left on
  # 0.25 pF), so every net of the patch is estimated.
  set patch_nets {}
  foreach cell $added {
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set patch_nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $patch_nets] {
    est::estimate_parasitic_net [get_nets [$net getName]]
  }
  repair_patch
  legalise_changed
  unroute_changed
  route_changed eco

  # second round on the drawn wires
  # The estimates put the stage nets that the wrap terms tap under their capacitance
  # limit, where their drawn wires were over it (select_a[29], 328 fF against 300 at the
  # slow corner). The routed patch is extracted in a session of its own and repaired
  # again as the post-route rounds are, with placement estimates only for the nets that
  # the repair makes, and only the nets that this round changes are routed again.
  save_stage 5_1_eco
  extract_apart 5_1_eco
  follow_edits
  note_layout
  estimate_parasitics -placement
  read_spefs
  repair_patch
  legalise_changed
  unroute_changed
  route_changed eco_2
  save_stage 5_route
  file delete $build_dir/5_1_eco.odb

  read_extracted
  timing_figures $build_dir/reports/eco_timing.rpt

  # worst paths through the patch at each corner, the base's own paths aside
  set through {}
  foreach inst [$block getInsts] {
    if {[info exists base_master([$inst getName])]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend through [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  set report [open $build_dir/reports/eco_timing.rpt a]
  foreach corner {slow typ fast} {
    foreach {check delay} {setup max hold min} {
      # one path for each path group, of which the worst is taken
      set worst ""
      foreach path [find_timing_paths -through $through -path_delay $delay -corner $corner -group_path_count 1] {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
          set worst $path
        }
      }
      if {$worst eq ""} {
        stop "no $check path through the patch at the $corner corner"
      }
      puts $report "patch_${check}_$corner [get_property $worst slack] [get_full_name [get_property $worst endpoint]]"
    }
  }

  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
    if {![info exists base_master($name)] || $base_master($name) ne [[$inst getMaster] getName] ||
        $base_place($name) ne [concat [$inst getLocation] [$inst getOrient]]} {
      incr changed
    }
  }
  puts $report "cells_patched [llength $added]"
  puts $report "cells_added_resized_or_moved $changed"
  close $report
}
