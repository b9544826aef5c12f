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
