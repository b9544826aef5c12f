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

set flag_name {u_bank_address.seam_crossing$_DFF_PN0_}
set flag [$block findInst $flag_name]
if {$flag eq "NULL"} {
  result flag 0 "no $flag_name"
  finish
}
result flag [string match sg13g2_sdf* [[$flag getMaster] getName]] \
  "$flag_name is a [[$flag getMaster] getName]"

# clock leaf
# The flag must hang on the leaf of u_bank_address.u_gate that the base kept for it,
# with at most 8 sinks.
check leaf {
  set file [open $leaf_report]
  set first [gets $file]
  close $file
  if {[lindex $first 0] ne "leaf" || [llength $first] != 2} {
    error "first line of $leaf_report is not 'leaf NAME': $first"
  }
  set leaf [lindex $first 1]
  set clock [[$flag findITerm CLK] getNet]
  set clock_name [expr {$clock eq "NULL" ? "none" : [$clock getName]}]
  set sinks [expr {$clock eq "NULL" ? 0 : [llength [lmap iterm [$clock getITerms] {
    expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]}]
  result leaf [expr {$clock_name eq $leaf && $sinks <= 8}] \
    "clock $clock_name with $sinks sinks, recorded leaf $leaf (at most 8)"
}

# scan chains
# Each chain is traced from its scan input through the scan data pins and any buffers.
# The flag's chain must be a clk_core chain (0 to 6) and one flop longer than in the
# base, and every other chain as long as before.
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

  set flag_chain ""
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
      if {$next eq $flag} {
        set flag_chain $chain
      }
      set net [[$next findITerm Q] getNet]
      if {$net eq "NULL"} break
    }
    set length [llength $members]
    if {![info exists base_length($chain)]} {
      error "chain $chain is missing from $chain_report"
    }
    set wanted [expr {$base_length($chain) + ($chain eq $flag_chain)}]
    if {$length != $wanted} {
      lappend problems "chain $chain has $length flops, $wanted expected"
    }
    lappend lines [format "chain %d  %5d flops  %s ... %s" $chain $length \
      [[lindex $members 0] getName] [[lindex $members end] getName]]
  }

  set out [open $::env(ECO_CHAINS) w]
  puts $out [join $lines \n]
  close $out
  set core [expr {$flag_chain ne "" && $flag_chain < 7}]
  result chain [expr {$core && ![llength $problems]}] \
    "[expr {$flag_chain eq "" ? "flag on no chain" : "flag on chain $flag_chain"}] (clk_core chains 0 to 6)[expr {[llength $problems] ? ", [join $problems {, }]" : ", other chains as in the base"}]"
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
