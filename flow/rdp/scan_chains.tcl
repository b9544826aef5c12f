set block [ord::get_db_block]

# clock domains, traced from the clock ports through buffers and clock gates
proc trace_clock {net domain} {
  upvar #0 flop_domain flop_domain
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_sdf* $master] && $pin eq "CLK"} {
      set flop_domain([$inst getName]) $domain
    } elseif {[string match sg13g2_slgcp* $master] && $pin eq "CLK"} {
      trace_clock [[$inst findITerm GCLK] getNet] $domain
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          trace_clock [$out getNet] $domain
        }
      }
    }
  }
}

array set flop_domain {}
trace_clock [[$block findBTerm clk_core] getNet] core
trace_clock [[$block findBTerm clk_ring] getNet] ring

set flops(core) {}
set flops(ring) {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  if {![info exists flop_domain([$inst getName])]} {
    stop "flop [$inst getName] is reached by neither clock"
  }
  lassign [$inst getLocation] x y
  lappend flops($flop_domain([$inst getName])) [list $inst $x $y]
}

# location order
# A band is walked east along its lower half and back west along its upper half, in
# columns as wide as a half band, so that each chain starts and ends at its west end.
proc band_order {entries} {
  set entries [lsort -integer -index 2 $entries]
  set half [expr {[llength $entries] / 2}]
  set lower [lrange $entries 0 [expr {$half - 1}]]
  set upper [lrange $entries $half end]
  set ordered {}
  foreach part [list $lower $upper] direction {1 -1} {
    if {![llength $part]} continue
    set height [expr {max(1, [lindex $part end 2] - [lindex $part 0 2])}]
    set keyed {}
    foreach entry $part {
      set column [expr {$direction * ([lindex $entry 1] / $height)}]
      set y [lindex $entry 2]
      lappend keyed [list $column [expr {($column % 2) ? -$y : $y}] $entry]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $item 2]
    }
  }
  return [lmap entry $ordered {lindex $entry 0}]
}

proc split_bands {entries count} {
  set entries [lsort -integer -index 2 $entries]
  set bands {}
  set total [llength $entries]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    lappend bands [band_order [lrange $entries $first $last]]
  }
  return $bands
}

set chains [concat [split_bands $flops(core) 7] [list [band_order $flops(ring)]]]

# chain ends
# A flop whose output feeds only one flop input may be the first stage of a synchroniser,
# which must keep a single load, so such a flop is never the last of a chain.
proc feeds_one_flop {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  return [expr {[llength $loads] == 1 && [llength [$net getBTerms]] == 0 &&
    [[[lindex $loads 0] getMTerm] getName] eq "D"}]
}

set stitched {}
set tie_drivers {}
for {set chain 0} {$chain < 8} {incr chain} {
  set order [lindex $chains $chain]
  set tail [expr {[llength $order] - 1}]
  while {$tail >= 0 && [feeds_one_flop [lindex $order $tail]]} {
    incr tail -1
  }
  if {$tail < 0} {
    stop "chain $chain has no flop that can end it"
  }
  set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]

  set scan_en [[$block findBTerm scan_en] getNet]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SCE] connect $scan_en
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_q_[$inst getName]"]
      [$inst findITerm Q] connect $previous
    }
  }

  # the scan output leaves its tie-off for the last flop
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port connect $previous
  foreach iterm [$old getITerms] {
    lappend tie_drivers [$iterm getInst]
    $iterm disconnect
  }
  odb::dbNet_destroy $old
  lappend stitched [list $chain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# tie-off buffers and ties left without loads
proc remove_unloaded {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      return
    }
    if {[$iterm isInputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend drivers [$other getInst]
        }
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    $iterm disconnect
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach driver $drivers {
    remove_unloaded $driver
  }
}

# Removed by name: a Tcl handle holds an address, and sorting handles gave the port
# buffers that reuse the freed numbers a different order in each run.
foreach name [lsort -unique [lmap inst $tie_drivers {$inst getName}]] {
  remove_unloaded [$block findInst $name]
}

set report [open $build_dir/reports/scan_chains.rpt w]
foreach entry $stitched {
  lassign $entry chain length first last
  puts $report [format "chain %d  %5d flops  %s ... %s" $chain $length $first $last]
}
close $report
