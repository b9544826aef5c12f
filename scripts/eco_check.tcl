set failures 0

proc result {item ok detail} {
  global failures
  puts [format "%-4s %-8s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    incr failures
  }
}

# A check that stops with a Tcl error counts as failed, never as skipped.
proc check {item body} {
  if {[catch {uplevel #0 $body} message]} {
    result $item 0 "could not run: [lindex [split $message \n] 0]"
  }
}

proc finish {} {
  global failures
  if {$failures} {
    puts "eco_check: $failures failed"
    exit 1
  }
  puts "eco_check: all passed"
  exit 0
}

foreach name {ECO_DB BASE_DB BASE_BUILD ECO_CHAINS} {
  if {![info exists ::env($name)]} {
    result setup 0 "$name is not set"
    finish
  }
}
set leaf_report $::env(BASE_BUILD)/reports/eco_leaf.rpt
set chain_report $::env(BASE_BUILD)/reports/scan_chains.rpt
foreach file [list $::env(ECO_DB) $::env(BASE_DB) $leaf_report $chain_report] {
  if {![file exists $file]} {
    result setup 0 "$file is missing"
    finish
  }
}

# The base is read into a database of its own, beside the revision's.
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $::env(BASE_DB)
set base [[$base_db getChip] getBlock]
read_db $::env(ECO_DB)
set block [ord::get_db_block]
puts "     revision $::env(ECO_DB), base $::env(BASE_DB)"

# new flops: every register of the revision that the base lacks, and every spare flop
# that was tied in the base and is clocked in the revision
set new_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set before [$base findInst [$inst getName]]
  if {$before eq "NULL"} {
    lappend new_flops $inst
  } elseif {[string match spare_* [$inst getName]]} {
    set was [[$before findITerm CLK] getNet]
    set now [[$inst findITerm CLK] getNet]
    if {$was ne "NULL" && [$was getName] eq "[$inst getName]_low" &&
        ($now eq "NULL" || [$now getName] ne [$was getName])} {
      lappend new_flops $inst
    }
  }
}
set scan_flops [lmap inst $new_flops {expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] ? $inst : [continue]}}]
result flops [expr {[llength $new_flops] && [llength $scan_flops] == [llength $new_flops]}] \
  "[llength $new_flops] new, [llength $scan_flops] of them scan flops: [join [lmap inst $new_flops {$inst getName}] {, }]"
if {![llength $new_flops]} {
  finish
}

# the clock port that a clock net comes from, through buffers and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc sinks {net} {
  llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# The seam flag drives the net eco_seam_crossing, whichever spare it is.
proc seam_flag {block} {
  set net [$block findNet eco_seam_crossing]
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# clock leaves
# Each new flop must hang on a leaf that the base already had, of a tree of its own
# domain's clock port, with at most 8 sinks. The seam flag of the Doppler revision must
# be on the leaf of u_bank_address.u_gate that the base kept for it.
array set domain_of {}
check leaf {
  set problems {}
  foreach flop $new_flops {
    set name [$flop getName]
    set clock [[$flop findITerm CLK] getNet]
    if {$clock eq "NULL"} {
      lappend problems "$name has no clock"
      continue
    }
    set port [clock_port $clock]
    set domain_of($name) $port
    set before [$base findNet [$clock getName]]
    set was_leaf [expr {$before ne "NULL" && [sinks $before] > 0 && [clock_port $before] eq $port}]
    set count [sinks $clock]
    if {$port eq "" || !$was_leaf || $count > 8} {
      lappend problems "$name on [$clock getName] (port [expr {$port eq "" ? "none" : $port}], [expr {$was_leaf ? "a leaf of the base" : "not a leaf of the base"}], $count sinks)"
    }
  }
  set flag [seam_flag $block]
  if {$flag ne ""} {
    set file [open $leaf_report]
    set first [gets $file]
    close $file
    if {[lindex $first 0] ne "leaf" || [llength $first] != 2} {
      error "first line of $leaf_report is not 'leaf NAME': $first"
    }
    set clock [[$flag findITerm CLK] getNet]
    set clock_name [expr {$clock eq "NULL" ? "none" : [$clock getName]}]
    if {$clock_name ne [lindex $first 1]} {
      lappend problems "the seam flag is on $clock_name, not on the recorded leaf [lindex $first 1]"
    }
  }
  result leaf [expr {![llength $problems]}] [expr {[llength $problems] ? [join $problems {; }] :
    "[llength $new_flops] new flops on leaves of the base of their own clock, at most 8 sinks each"}]
}

# scan chains
# Each chain is traced from its scan input through the scan data pins and any buffers.
# A new flop must be on a chain of its clock (clk_core 0 to 6, clk_ring 7), and each chain
# must be as long as in the base plus its new flops.
proc buffered {net} {
  set reached [list $net]
  for {set i 0} {$i < [llength $reached]} {incr i} {
    foreach iterm [[lindex $reached $i] getITerms] {
      if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|dlygate)} [[[$iterm getInst] getMaster] getName]]} continue
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend reached [$out getNet]
        }
      }
    }
  }
  return $reached
}

check chain {
  array set base_length {}
  set file [open $chain_report]
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "chain" && [lindex $line 3] eq "flops"} {
      set base_length([lindex $line 1]) [lindex $line 2]
    }
  }
  close $file

  array set chain_of {}
  set new_names [lmap inst $new_flops {$inst getName}]
  set lines {}
  set problems {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      error "no scan_in\[$chain\]"
    }
    set net [$port getNet]
    set members {}
    set seen {}
    set added 0
    while {1} {
      set next ""
      foreach reached [buffered $net] {
        foreach iterm [$reached getITerms] {
          if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
            if {$next ne ""} {
              lappend problems "chain $chain forks at [$net getName]"
            }
            set next [$iterm getInst]
          }
        }
      }
      if {$next eq "" || [dict exists $seen [$next getName]]} break
      dict set seen [$next getName] 1
      lappend members $next
      if {[$next getName] in $new_names} {
        set chain_of([$next getName]) $chain
        incr added
      }
      set net [[$next findITerm Q] getNet]
      if {$net eq "NULL"} break
    }
    set length [llength $members]
    if {![info exists base_length($chain)]} {
      error "chain $chain is missing from $chain_report"
    }
    set wanted [expr {$base_length($chain) + $added}]
    if {$length != $wanted} {
      lappend problems "chain $chain has $length flops, $wanted expected"
    }
    lappend lines [format "chain %d  %5d flops  %s ... %s" $chain $length \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
  }

  set placed {}
  foreach name $new_names {
    if {![info exists chain_of($name)]} {
      lappend problems "$name is on no chain"
      continue
    }
    set chain $chain_of($name)
    set wanted [expr {[info exists domain_of($name)] && $domain_of($name) eq "clk_ring" ? "clk_ring" : "clk_core"}]
    set domain [expr {$chain == 7 ? "clk_ring" : "clk_core"}]
    if {$domain ne $wanted} {
      lappend problems "$name on chain $chain of $domain, clocked from $wanted"
    }
    lappend placed "$name $chain"
  }

  set out [open $::env(ECO_CHAINS) w]
  puts $out [join $lines \n]
  close $out
  result chain [expr {![llength $problems]}] \
    "[join $placed {, }][expr {[llength $problems] ? "; [join $problems {; }]" : "; every chain of its clock, other chains as in the base"}]"
}

# macros
# Every SRAM keeps the base's master, place, orientation and placement status.
check macros {
  set moved {}
  set count 0
  foreach inst [$base getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr count
    set name [$inst getName]
    set now [$block findInst $name]
    if {$now eq "NULL"} {
      lappend moved "$name removed"
      continue
    }
    set before [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    set after [list [[$now getMaster] getName] {*}[$now getLocation] [$now getOrient] [$now getPlacementStatus]]
    if {$before ne $after} {
      lappend moved "$name {$before} now {$after}"
    }
  }
  set macros [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
  if {$macros != $count} {
    lappend moved "$macros macros, $count in the base"
  }
  result macros [expr {$count > 0 && ![llength $moved]}] \
    "$count macros compared, [llength $moved] changed [lrange $moved 0 2]"
}

finish
