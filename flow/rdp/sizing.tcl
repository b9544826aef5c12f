source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair.tcl
source [file dirname [info script]]/extract.tcl
source [file dirname [info script]]/incremental.tcl
read_stage 5_3_closure
read_constraints 1

# sizing on the extracted wires
# The closure stage repairs the nets that it changes on placement estimates, which read
# up to 0.7 ns better than the same nets once routed (run c5: +0.3 ns repaired, -0.40 ns
# extracted). This stage times every net on its extracted wires alone and repairs by
# sizing and pin swaps, which keep each net and its route, so that it repairs against
# the figures that sign-off extracts. No placement estimate is loaded, since the resizer
# would then estimate every net that it touches instead of keeping its extracted wires.
# On the extracted wires of run c5 this reached +0.08 ns from -0.40 ns at the slow
# corner. Each round is extracted again after the changed nets are routed.
# clock slew at the registers
# Sign-off bounds the slew at every register's and clock gate's clock pin (150 ps at the
# typical corner). A register hung directly on a long branch of the tree came out at
# 150.07 ps (run c5). The timer's worst slew is the slow corner's, about 1.68 times the
# typical one on these nets, so drivers of sinks over 0.235 ns there (140 ps typical)
# are given the strongest clock buffer.
set clock_sink_slew 0.235
set clock_buffer_top sg13g2_buf_16

proc slow_clock_sinks {limit} {
  set slow {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
      if {[llength $pin] && [get_property $pin slew_max] > $limit} {
        lappend slow $iterm
      }
    }
  }
  return $slow
}

proc upsize_clock_drivers {sinks} {
  global clock_buffer_top
  set top [[ord::get_db] findMaster $clock_buffer_top]
  set drivers {}
  foreach iterm $sinks {
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    dict set drivers [$driver getName] $driver
  }
  foreach driver [dict values $drivers] {
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_buf_* $master] && $master ne $clock_buffer_top} {
      puts "clock driver [$driver getName]: $master to $clock_buffer_top"
      $driver swapMaster $top
    } else {
      puts "clock driver [$driver getName] ($master) left as it is"
    }
  }
}

# drivers over their capacitance limit
# An SRAM data output whose capture register lay 250 um away came out at 69.8 fF
# against its limit of 64 fF (run p2). repair_design in this stage sees no wire on
# such a net, since only the extracted parasitics are loaded, and leaves it. The net
# gets a buffer beside its driver instead, which then drives the long wire.
set capacitance_buffer sg13g2_buf_4

# SRAM data outputs above 95% of their 64 fF
# Sign-off's extraction read A_DOUT[2] of bank 0 of group A at 64.83 fF where this
# stage's own read just under the limit (r13c), so these pins keep a margin.
set sram_output_limit 0.064
set sram_output_share 0.95

proc sram_outputs_near_limit {} {
  global sram_output_limit sram_output_share
  set names {}
  foreach pin [get_pins -hierarchical */A_DOUT*] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    utl::redirectStringBegin
    report_net -digits 4 [get_full_name $net]
    set text [utl::redirectStringEnd]
    if {![regexp {Total capacitance: ([0-9.]+)(-([0-9.]+))?} $text - low - high]} {
      stop "no capacitance of [get_full_name $net] in report_net"
    }
    if {$high eq ""} {
      set high $low
    }
    if {$high > $sram_output_share * $sram_output_limit} {
      lappend names [get_full_name $pin]
    }
  }
  return $names
}

proc buffer_over_capacitance {} {
  global capacitance_buffer
  utl::teeStringBegin
  report_check_types -max_capacitance -violators
  set log [utl::teeStringEnd]
  set block [ord::get_db_block]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set drivers {}
  foreach line [split $log "\n"] {
    if {[regexp {^\s*(\S+/\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend drivers $name
    }
  }
  foreach name [sram_outputs_near_limit] {
    lappend drivers $name
  }
  foreach name [lsort -unique $drivers] {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      stop "no pin $name in the database"
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -net $net -buffer_cell $capacitance_buffer \
      -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
      -buffer_name capacitance_buffer -net_name capacitance_net
    puts "capacitance: $name buffered at its pin"
  }
}

# rounds of repair at most, and the setup margin that each repairs to, in ns
set sizing_rounds 3
set sizing_margin 0.1

set stage 5_3_closure
for {set round 1} {1} {incr round} {
  extract_apart $stage
  read_spefs
  timing_figures $build_dir/reports/5_4_sizing_round$round.rpt
  set setup [sta::worst_slack -max -corner slow]
  set hold [sta::worst_slack -min]
  set slow_sinks [slow_clock_sinks $clock_sink_slew]
  set over_capacitance [expr {[sta::max_capacitance_violation_count] + [llength [sram_outputs_near_limit]]}]
  puts "sizing round $round: setup [format %.3f $setup] ns, hold [format %.3f $hold] ns,\
    [llength $slow_sinks] clock sinks over $clock_sink_slew ns, $over_capacitance pins over\
    their capacitance limit or the SRAM outputs' margin"
  if {($setup >= 0 && $hold >= 0 && ![llength $slow_sinks] && !$over_capacitance)
      || $round > $sizing_rounds} break

  follow_edits
  note_layout
  upsize_clock_drivers $slow_sinks
  buffer_over_capacitance
  repair_timing -setup -setup_margin $sizing_margin -repair_tns 100 -max_passes 200 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
  repair_timing -hold -hold_margin $hold_margin -verbose
  legalise_changed
  unroute_changed
  route_changed 5_4_sizing_round$round
  set stage 5_4_sizing
  save_stage $stage
}
save_stage 5_4_sizing
file copy -force $build_dir/reports/5_4_sizing_round$round.rpt $build_dir/reports/5_4_sizing_timing.rpt
