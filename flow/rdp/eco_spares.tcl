# spare pool
# Every spare of the base that is still tied is free. A spare is taken by master, the
# nearest to the point that the patch gives, and its inputs leave their tie net as the
# patch connects them. Cells are never added, removed, moved or resized.
proc collect_spares {blocked_file} {
  global spare_pool spare_used
  array set spare_pool {}
  set spare_used {}
  set blocked {}
  set file [open $blocked_file]
  foreach line [split [read $file] \n] {
    if {[string trim $line] eq ""} continue
    if {[[ord::get_db_block] findInst [lindex $line 0]] eq "NULL"} {
      stop "blocked spare [lindex $line 0] is not in the base"
    }
    lappend blocked [lindex $line 0]
  }
  close $file
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [string match *_tie $name] || $name in $blocked} continue
    set tied 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[[$iterm getMTerm] getName] in {RESET_B SCE}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne "${name}_low"} {
        set tied 0
      }
    }
    if {!$tied} {
      stop "spare $name is not tied in the base"
    }
    lappend spare_pool([[$inst getMaster] getName]) $inst
  }
  if {![array size spare_pool]} {
    stop "the base has no spare cells"
  }
}

proc take_spare {master at} {
  global spare_pool spare_used spare_held
  if {![info exists spare_pool($master)] || ![llength $spare_pool($master)]} {
    stop "no free spare $master"
  }
  lassign $at x y
  set best ""
  set best_distance 0
  foreach inst $spare_pool($master) {
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set index [lsearch -exact $spare_pool($master) $best]
  set spare_pool($master) [lreplace $spare_pool($master) $index $index]
  # dont_touch holds a spare in the base and is set again once it is connected
  set held [$best isDoNotTouch]
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {RESET_B SCE}} {
      $iterm disconnect
    }
  }
  lappend spare_used $best
  set spare_held($best) $held
  return $best
}

# A spare gate of the patch: its pins as given and an output that none of them names on
# a new net, eco_NAME, whose name the reports use.
proc spare_gate {master name pins at} {
  global block spare_held reserved
  if {[info exists reserved($name)]} {
    set cell $reserved($name)
    if {[[$cell getMaster] getName] ne $master} {
      stop "reserved spare [$cell getName] for $name is no $master"
    }
  } else {
    set cell [take_spare $master $at]
  }
  set output ""
  foreach {pin value} $pins {
    [$cell findITerm $pin] connect $value
  }
  foreach iterm [$cell getITerms] {
    if {![$iterm isOutputSignal]} continue
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect [odb::dbNet_create $block eco_$name]
    }
    set output [$iterm getNet]
  }
  $cell setDoNotTouch $spare_held($cell)
  puts "spare [$cell getName] ($master) as $name"
  return $output
}

# the nearest free spare of any of the given kinds, and its distance in um
proc nearest_kind {masters at} {
  global spare_pool
  lassign $at x y
  set best ""
  foreach master $masters {
    if {![info exists spare_pool($master)]} continue
    foreach inst $spare_pool($master) {
      lassign [$inst getLocation] sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $master $distance]
      }
    }
  }
  if {$best eq ""} {
    stop "no free spare of [join $masters {, }]"
  }
  list [lindex $best 0] [expr {[lindex $best 1] / double([[ord::get_db_block] getDefUnits])}]
}

# A gate whose place is fixed by a pin is given its spare before the rest of the patch
# takes the nearest cells of its kind.
proc reserve {name master at} {
  global reserved
  set reserved($name) [take_spare $master $at]
}

# a spare of the same function as a base gate, for a split load
proc spare_master {master} {
  global spare_pool
  set function [regsub {_[0-9]+$} $master {}]
  foreach candidate [lsort [array names spare_pool]] {
    if {[regsub {_[0-9]+$} $candidate {}] eq $function && [llength $spare_pool($candidate)]} {
      return $candidate
    }
  }
  stop "no spare of the function of $master"
}

# Repeaters for a net that leaves its driver for a point far away: a spare buffer every
# spacing um on the line, each the buffer nearest its point, a buf_8 or, where the
# nearest free buf_8 is more than 50 um farther, a buf_2. The net at the far end is returned for the
# loads there.
set repeater_spacing 400.0
proc repeated {net from to name {spacing ""}} {
  global repeater_spacing
  if {$spacing eq ""} {
    set spacing $repeater_spacing
  }
  set dbu [[ord::get_db_block] getDefUnits]
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set count [expr {int(ceil($length / $spacing)) - 1}]
  for {set i 1} {$i <= $count} {incr i} {
    set share [expr {double($i) / ($count + 1)}]
    set at [list [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]]
    lassign [nearest_kind {sg13g2_buf_8 sg13g2_buf_2} $at] master distance
    if {$master ne "sg13g2_buf_8" && [lindex [nearest_kind {sg13g2_buf_8} $at] 1] <= $distance + 50.0} {
      set master sg13g2_buf_8
    }
    set net [spare_gate $master ${name}_repeat$i [list A $net] $at]
  }
  return $net
}

proc location {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A spare whose pin the router could not reach without a short hands its connections to
# the nearest free spare of its kind and is tied again as in the base.
proc swap_spare {cell} {
  global spare_used spare_held
  if {[[$cell getMaster] isSequential]} {
    stop "spare flop [$cell getName] has no pin access"
  }
  set block [ord::get_db_block]
  set other [take_spare [[$cell getMaster] getName] [$cell getLocation]]
  $cell setDoNotTouch 0
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$other findITerm $pin] connect $net
  }
  set low [$block findNet [$cell getName]_low]
  if {$low eq "NULL"} {
    stop "no tie net [$cell getName]_low"
  }
  foreach iterm [$cell getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $low
    }
  }
  $cell setDoNotTouch $spare_held($cell)
  $other setDoNotTouch $spare_held($other)
  set index [lsearch -exact $spare_used $cell]
  set spare_used [lreplace $spare_used $index $index]
  puts "spare [$cell getName] swapped for [$other getName]"
}
