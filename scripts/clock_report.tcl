# usage: BUILD_DIR=build/rdp THREADS=4 [STAGE=4_cts] openroad -no_init -no_splash -exit scripts/clock_report.tcl
# report_clock_skew takes the clock gates' CLK pins as targets, so its skew is mostly
# the delay behind a gate. Insertion delay and skew are read here from the arrivals
# at the flops and SRAMs alone, one clock at a time, at the typical corner.
source [file dirname [info script]]/../flow/rdp/setup.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "4_cts"}]
if {![file exists $build_dir/$stage.odb]} {
  stop "no database $build_dir/$stage.odb"
}
read_views typ
read_db $build_dir/$stage.odb
source $platform/setRC.tcl
read_constraints 1
estimate_parasitics -placement
set block [ord::get_db_block]

# sinks of each clock
# Every clock pin is reached from the clock port through buffers, inverters and clock
# gates, and is sorted by what it clocks.
proc trace_sinks {net gate} {
  upvar sinks sinks
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set name [$inst getName]/$pin
    if {![$inst isPlaced]} {
      stop "$name is not placed"
    }
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          trace_sinks [$out getNet] $gate
        }
      }
    } elseif {[string match sg13g2_slgcp* $master] && $pin eq "CLK"} {
      lappend sinks(gates) $name
      trace_sinks [[$inst findITerm GCLK] getNet] $name
    } elseif {[string match RM_IHPSG13_* $master]} {
      lappend sinks(srams) $name
    } elseif {[string match sg13g2_*df* $master] && $pin eq "CLK"} {
      if {$gate eq ""} {
        lappend sinks(free) $name
      } else {
        lappend sinks(gated) $name
        lappend sinks(behind) [list $gate $name]
      }
    } elseif {![string match sg13g2_antenna* $master]} {
      stop "clock reaches $name ($master), which this report does not sort"
    }
  }
}

proc late_arrival {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    stop "no pin $name in the timing graph"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    stop "no clock arrival at $name"
  }
  return $arrival
}

set report $build_dir/reports/${stage}_clock.rpt
set out [open $report.tmp w]
set heading [format "%-9s %-15s %5s %7s %7s %7s %7s" clock sinks count min mean max spread]
puts $out "database $stage, typical corner, placement parasitics, late rising arrivals in ns"
puts $out $heading
puts $heading
set kinds {free "free flops" gated "gated flops" srams "SRAM clocks" gates "gate clocks"}
foreach clock {clk_core clk_ring} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    stop "no clock port $clock"
  }
  array unset sinks
  foreach kind {free gated srams gates behind} {
    set sinks($kind) {}
  }
  trace_sinks [$port getNet] ""
  if {![llength $sinks(free)] && ![llength $sinks(gated)]} {
    stop "$clock reaches no flop"
  }

  set all {}
  foreach {kind label} $kinds {
    if {![llength $sinks($kind)]} continue
    set arrivals [lmap name $sinks($kind) {late_arrival $name}]
    if {$kind ne "gates"} {
      lappend all {*}$arrivals
    }
    set arrivals [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set line [format "%-9s %-15s %5d %7.3f %7.3f %7.3f %7.3f" $clock $label [llength $arrivals] \
      [lindex $arrivals 0] $mean [lindex $arrivals end] \
      [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    puts $out $line
    puts $line
  }

  # insertion delay and skew over flops and SRAMs, gates left out
  set all [lsort -real $all]
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set line [format "%-9s %-15s %5d %7.3f %7.3f %7.3f %7.3f" $clock "registers" [llength $all] \
    [lindex $all 0] $mean [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}]]
  puts $out $line
  puts $line

  # delay from each gate to its flops
  if {[llength $sinks(behind)]} {
    set worst 0
    foreach pair $sinks(behind) {
      lassign $pair gate flop
      set delay [expr {[late_arrival $flop] - [late_arrival $gate]}]
      if {$delay > $worst} {
        set worst $delay
        set worst_gate $gate
      }
    }
    set line [format "%-9s %-15s %5s %7s %7s %7.3f %7s   %s" $clock "gate to flop" "" "" "" \
      $worst "" [file dirname $worst_gate]]
    puts $out $line
    puts $line
  }
}

# the timer's own figure, for comparison
puts $out ""
close $out
report_clock_skew -corner typ >> $report.tmp
file rename -force $report.tmp $report
