source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair.tcl
source [file dirname [info script]]/extract.tcl
source [file dirname [info script]]/incremental.tcl
read_views
read_db $::env(BASE_DB)
source $platform/setRC.tcl
read_constraints 1
set block [ord::get_db_block]

# The incremental router follows the patch from its start. Started after the patch,
# it routed the patched nets as if new and left 240 shorts to the macro grid on
# Metal5 across list A.
follow_edits
note_layout

# Circular Doppler neighbour on the routed base. The base clamps a neighbour beyond
# bin 0 or 31 to the edge cell. The revision lets a registered seam flag lift that
# clamp, which on the kept bank address nets is a correction of bank 0 and 3 enables,
# their word address bits and the neighbour select, made where a map's peak sits at
# the seam and the flag is set. Macros, pins and the clock tree stay as they are.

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

set added {}

proc gate {master name pins} {
  global block added
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_$name]
  if {$cell eq "NULL"} {
    stop "cannot add eco_$name"
  }
  foreach {pin value} $pins {
    [$cell findITerm $pin] connect $value
  }
  lappend added $cell
  return $cell
}

proc output {cell pin} {
  global block
  set net [odb::dbNet_create $block "[$cell getName]_$pin"]
  [$cell findITerm $pin] connect $net
  return $net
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
  return [list $base $kept]
}

# stage registers of the bank address unit
# Each stage flop is found from the list read data that it captures, through any hold
# buffers, among the sinks of the stage clock gate.
set gate_cell [$block findInst u_bank_address.u_gate.u_cell]
if {$gate_cell eq "NULL"} {
  stop "no clock gate u_bank_address.u_gate.u_cell"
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

set stage_flops [clock_sinks [[$gate_cell findITerm GCLK] getNet]]

proc stage_flop {net} {
  global stage_flops
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "D" &&
        [lsearch -exact $stage_flops [$inst getName]] >= 0} {
      return $inst
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set found [stage_flop [[lindex [lmap out [$inst getITerms] {expr {[$out isOutputSignal] ? $out : [continue]}}] 0] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Peak record bits of the stage: Doppler bin 11:7, sign of the Doppler offset 21.
set record_bits {7 8 9 10 11 21}

foreach map {a b} {
  foreach bit $record_bits {
    set list_net [net "list_$map\[$bit\]"]
    set flop [stage_flop $list_net]
    if {$flop eq ""} {
      stop "no stage flop captures list_$map\[$bit\]"
    }
    set list_bit($map,$bit) $list_net
    set stage_bit($map,$bit) [[$flop findITerm Q] getNet]
    set any_stage_flop $flop
  }
}

# seam compare
# A peak sits at the seam when every bin bit differs from the offset sign: bin 31 with
# a positive offset or bin 0 with a negative one.
proc seam {bins sign prefix} {
  set terms {}
  foreach bin $bins bit {0 1 2 3 4} {
    lappend terms [output [gate sg13g2_xor2_1 ${prefix}_differs$bit [list A $bin B $sign]] X]
  }
  set low [output [gate sg13g2_nand3_1 ${prefix}_low [list A [lindex $terms 0] B [lindex $terms 1] C [lindex $terms 2]]] Y]
  set high [output [gate sg13g2_nand2_1 ${prefix}_high [list A [lindex $terms 3] B [lindex $terms 4]]] Y]
  return [output [gate sg13g2_nor2_1 ${prefix}_seam [list A $low B $high]] Y]
}

# seam flag, registered with the stage from the list read data of both maps
foreach map {a b} {
  set bins [lmap bit {7 8 9 10 11} {set list_bit($map,$bit)}]
  set incoming($map) [seam $bins $list_bit($map,21) incoming_$map]
}
set flag_d [output [gate sg13g2_or2_1 seam_either [list A $incoming(a) B $incoming(b)]] X]

set leaf_report [open $::env(BASE_BUILD)/reports/eco_leaf.rpt]
set leaf_name [lindex [split [gets $leaf_report]] 1]
close $leaf_report
set leaf [net $leaf_name]
set leaf_sinks [llength [lmap iterm [$leaf getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
if {$leaf_sinks >= 8} {
  stop "leaf $leaf_name already has $leaf_sinks sinks"
}

# The new flop goes into the scan chain just ahead of a stage flop on the same leaf.
set chain_next ""
foreach iterm [$leaf getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    set chain_next $inst
    break
  }
}
if {$chain_next eq ""} {
  stop "leaf $leaf_name has no scan flop"
}

set flag_name {u_bank_address.seam_crossing$_DFF_PN0_}
set flag [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbpq_1] $flag_name]
lappend added $flag
[$flag findITerm CLK] connect $leaf
[$flag findITerm D] connect $flag_d
[$flag findITerm RESET_B] connect [[$chain_next findITerm RESET_B] getNet]
[$flag findITerm SCE] connect [[$chain_next findITerm SCE] getNet]
set chain_in [[$chain_next findITerm SCD] getNet]
[$chain_next findITerm SCD] disconnect
[$flag findITerm SCD] connect $chain_in
set flag_q [odb::dbNet_create $block u_bank_address.seam_crossing]
[$flag findITerm Q] connect $flag_q
[$chain_next findITerm SCD] connect $flag_q

# corrections for each map
# The bank of a peak at the seam is read for the cell itself, so the enable of the
# opposite edge bank is taken from it. The word address bits and the neighbour
# bank and half of the opposite edge are inverted.
foreach map {a b} {
  set bins [lmap bit {7 8 9 10 11} {set stage_bit($map,$bit)}]
  set at_seam [seam $bins $stage_bit($map,21) stage_$map]
  set wrap [output [gate sg13g2_and2_1 wrap_$map [list A $at_seam B $flag_q]] X]
  set sign $stage_bit($map,21)
  set wrap_up [output [gate sg13g2_nor2b_1 wrap_up_$map [list A $sign B_N $wrap]] Y]
  set wrap_down [output [gate sg13g2_and2_1 wrap_down_$map [list A $sign B $wrap]] X]

  lassign [take_over "read_$map\[0\]"] read0 read0_kept
  lassign [take_over "read_$map\[3\]"] read3 read3_kept
  gate sg13g2_a21o_1 read0_$map [list A1 $wrap_up A2 $read3 B1 $read0 X $read0_kept]
  gate sg13g2_a21o_1 read3_$map [list A1 $wrap_down A2 $read0 B1 $read3 X $read3_kept]

  # bank 0 word bits 1:0, bank 3 word bits 28:27 of the 9-bit addresses
  foreach bit {0 1} {
    lassign [take_over "addr_$map\[$bit\]"] base kept
    gate sg13g2_xor2_1 addr0_${map}_$bit [list A $base B $wrap_up X $kept]
  }
  foreach bit {27 28} {
    lassign [take_over "addr_$map\[$bit\]"] base kept
    gate sg13g2_xor2_1 addr3_${map}_$bit [list A $base B $wrap_down X $kept]
  }

  # neighbour half 26, neighbour bank 28:27 of the select
  foreach bit {26 27 28} {
    lassign [take_over "select_$map\[$bit\]"] base kept
    gate sg13g2_xor2_1 select_${map}_$bit [list A $base B $wrap X $kept]
  }
}

puts "eco cells added: [llength $added]"

# placement
# Each new cell starts at the middle of the pins it connects and is legalised with
# every other cell locked, so that only the new cells move.
set placed {}
for {set pass 0} {$pass < 6 && [llength $placed] < [llength $added]} {incr pass} {
  foreach cell $added {
    if {[lsearch -exact $placed $cell] >= 0} continue
    set xs {}
    set ys {}
    if {$cell eq $flag} {
      set others [lmap iterm [$leaf getITerms] {$iterm getInst}]
    } else {
      set others {}
      foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        foreach other [$net getITerms] {
          lappend others [$other getInst]
        }
      }
    }
    foreach other $others {
      if {$other eq $cell} continue
      if {[lsearch -exact $added $other] >= 0 && [lsearch -exact $placed $other] < 0} continue
      lassign [$other getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} continue
    $cell setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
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

# repair of the patched paths
# The kept nets now hang on single correction gates, which met 0.25 pF and -8.5 ns
# unrepaired. The base's extracted parasitics stand for its wires and placement
# estimates for the new nets. The base meets timing, so the repair touches only the
# patched paths, and hold is repaired with half the base's margin to keep to them.
estimate_parasitics -placement
read_spefs $::env(BASE_BUILD)
# The base's parasitics of a net whose driver the patch changed no longer match its
# pins, and the timer then took the net as unloaded (a sg13g2_xor2_1 left on 0.25 pF),
# so every net of the patch is estimated.
foreach cell $added {
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      est::estimate_parasitic_net [get_nets [$net getName]]
    }
  }
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 100 -skip_buffer_removal
repair_timing -hold -hold_margin [expr {$hold_margin / 2}]
legalise_changed

# routing of the changed nets
unroute_changed
route_changed eco
save_stage 5_route

read_extracted
timing_figures $build_dir/reports/eco_timing.rpt
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match sg13g2_fill* [[$inst getMaster] getName]]} continue
  if {![info exists master_of($name)] || $master_of($name) ne [[$inst getMaster] getName] ||
      $place_of($name) ne [concat [$inst getLocation] [$inst getOrient]]} {
    incr changed
  }
}
set report [open $build_dir/reports/eco_timing.rpt a]
puts $report "cells_patched [llength $added]"
puts $report "cells_added_resized_or_moved $changed"
close $report
