source [file dirname [info script]]/rdp/units.tcl

# units of every cell, for the pictures
# The flow's labelling reaches gates from registers that keep their unit's prefix.
# Flattening names a unit's output register after the top-level net that it drives
# (staged, active, data_a), so those registers get the unit that holds most of the
# registers and macros feeding them, and their gates follow. Cells that no register
# claims are given their kind instead.
proc fanin_units {inst labels_name} {
  upvar $labels_name labels
  set counts {}
  set seen [dict create [$inst getName] 1]
  set queue [list $inst]
  set steps 0
  while {[llength $queue] && $steps < 2000} {
    set next {}
    foreach current $queue {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} continue
          set source [$driver getInst]
          set name [$source getName]
          if {[dict exists $seen $name]} continue
          dict set seen $name 1
          incr steps
          set master [$source getMaster]
          if {[is_storage $master]} {
            if {[info exists labels($name)]} {
              dict incr counts $labels($name)
            } elseif {[$master isBlock]} {
              set unit [unit_of_name $name]
              if {$unit ne ""} {
                dict incr counts $unit
              }
            }
            continue
          }
          lappend next $source
        }
      }
    }
    set queue $next
  }
  set best ""
  set most 0
  dict for {unit count} $counts {
    if {$count > $most} {
      set best $unit
      set most $count
    }
  }
  return $best
}

proc label_gates_from {insts labels_name} {
  upvar $labels_name labels
  set queue $insts
  while {[llength $queue]} {
    set next {}
    foreach inst $queue {
      set unit $labels([$inst getName])
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} continue
          set source [$driver getInst]
          if {[info exists labels([$source getName])] || [is_storage [$source getMaster]]} continue
          set labels([$source getName]) $unit
          lappend next $source
        }
      }
    }
    set queue $next
  }
}

proc cell_kind {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(fill|decap)} $master]} {
    return "fill and decap"
  }
  if {[regexp {^sg13g2_antenna} $master]} {
    return "antenna diodes"
  }
  if {[regexp {^(clkbuf|clkload|clock_far)} $name]} {
    return "clock tree"
  }
  if {[regexp {^(hold|delaybuf)} $name] || [regexp {^sg13g2_dlygate} $master]} {
    return "hold cells"
  }
  if {[regexp {^(input|output)\d} $name]} {
    return "port buffers"
  }
  if {[regexp {^(fanout|wire|load_slew|rebuffer|max_cap|max_length|split)\d} $name]} {
    return "repair buffers"
  }
  if {[regexp {^sg13g2_tie} $master]} {
    return "tie cells"
  }
  return ""
}

proc label_all {} {
  set block [ord::get_db_block]
  array set labels [label_units]

  # registers named after top-level nets, in rounds, since some feed from others
  set pending {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![is_storage $master]} continue
    if {![info exists labels([$inst getName])]} {
      lappend pending $inst
    }
  }
  while {[llength $pending]} {
    set found {}
    set left {}
    foreach inst $pending {
      set unit [fanin_units $inst labels]
      if {$unit eq ""} {
        lappend left $inst
      } else {
        lappend found $inst $unit
      }
    }
    if {![llength $found]} break
    set named {}
    foreach {inst unit} $found {
      set labels([$inst getName]) $unit
      lappend named $inst
    }
    label_gates_from $named labels
    set pending $left
  }

  # the rest by kind; tie cells go with the cell that they tie
  set result {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} continue
    if {[string match spare_* $name]} {
      lappend result $name "spare cells"
      continue
    }
    set kind [cell_kind $inst]
    if {$kind eq "tie cells"} {
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
          set other [[$load getInst] getName]
          if {$other ne $name && [info exists labels($other)]} {
            set kind ""
            set labels($name) $labels($other)
            break
          }
        }
      }
    }
    if {$kind ne "" && $kind ne "tie cells"} {
      lappend result $name $kind
    } elseif {[info exists labels($name)]} {
      lappend result $name $labels($name)
    } elseif {$kind ne ""} {
      lappend result $name $kind
    } elseif {[is_storage [$inst getMaster]]} {
      lappend result $name "registers of no unit"
    } else {
      lappend result $name "logic of no unit"
    }
  }
  return $result
}
