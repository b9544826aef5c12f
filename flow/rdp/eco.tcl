source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair.tcl
source [file dirname [info script]]/extract.tcl
source [file dirname [info script]]/incremental.tcl
source [file dirname [info script]]/eco_common.tcl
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
# bin 0 or 31 to the edge cell. In the revision a registered seam flag lifts that
# clamp. Where a map's peak sits at the seam and the flag is set, the neighbour bank
# and half of its select are inverted, which the base's read decode turns into the
# enable of the opposite edge bank, and the two low word bits of that bank are set at
# its SRAM pins. Macros, pins and the clock tree stay as they are.

# a point just outside the halo of a macro, facing one of its pins
proc pin_place {macro pin} {
  global macro_halo
  set box [[$macro findITerm $pin] getBBox]
  set body [$macro getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  set gap [expr {round(($macro_halo + 4.0) * $dbu)}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[$box yMax] >= [$body yMax]} {
    set y [expr {[$body yMax] + $gap}]
  } else {
    set y [expr {[$body yMin] - $gap}]
  }
  list $x $y
}

# stage registers of the bank address unit
# Each stage flop is found from the list read data that it captures, through any hold
# buffers, among the sinks of the stage clock gate.
set gate_cell [$block findInst u_bank_address.u_gate.u_cell]
if {$gate_cell eq "NULL"} {
  stop "no clock gate u_bank_address.u_gate.u_cell"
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
      set found [stage_flop [out_net $inst]]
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
  }
}

# seam flag, registered with the stage from the list read data of both maps
# A peak sits at the seam at bin 31 with a positive offset or at bin 0 with a negative one.
# Each map's term is made beside its list's read data pins, where the data arrive 0.6 to
# 1 ns before the repeater chains bring them to the stage flops, and reaches the flag on
# one net, low at the seam, which the repair buffers.
proc seam_term {bins sign prefix at} {
  lassign $bins b0 b1 b2 b3 b4
  set ones_low [output [gate sg13g2_nand3_1 ${prefix}_ones_low [list A $b0 B $b1 C $b2] $at] Y]
  set ones_high [output [gate sg13g2_nand2_1 ${prefix}_ones_high [list A $b3 B $b4] $at] Y]
  set zeros_low [output [gate sg13g2_nor3_1 ${prefix}_zeros_low [list A $b0 B $b1 C $b2] $at] Y]
  set zeros_high [output [gate sg13g2_nor2_1 ${prefix}_zeros_high [list A $b3 B $b4] $at] Y]
  set up [output [gate sg13g2_nor3_1 ${prefix}_up [list A $ones_low B $ones_high C $sign] $at] Y]
  set down [output [gate sg13g2_and3_1 ${prefix}_down [list A $zeros_low B $zeros_high C $sign] $at] X]
  output [gate sg13g2_nor2_2 ${prefix}_none [list A $up B $down] $at] Y
}

foreach map {a b} {
  set places {}
  foreach bit $record_bits {
    set pin [driver $list_bit($map,$bit)]
    lappend places [pin_place [$pin getInst] [[$pin getMTerm] getName]]
  }
  set bins [lmap bit {7 8 9 10 11} {set list_bit($map,$bit)}]
  set no_seam($map) [seam_term $bins $list_bit($map,21) incoming_$map [middle $places]]
}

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
set target($flag) [centre [lmap iterm [$leaf getITerms] {$iterm getInst}]]
set flag_d [output [gate sg13g2_nand2_2 seam_either [list A $no_seam(a) B $no_seam(b)] $target($flag)] Y]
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

# wrap conditions for each map
# Two levels from the stage flops and the flag, both low on a wrap, made beside the base
# drivers of the select nets that they correct first.
foreach map {a b} {
  set at [centre [lmap bit {26 27 28} {[driver [net "select_$map\[$bit\]"]] getInst}]]
  lassign [lmap bit {7 8 9 10 11} {set stage_bit($map,$bit)}] b0 b1 b2 b3 b4
  set sign $stage_bit($map,21)
  set prefix stage_$map
  set ones_low [output [gate sg13g2_nand3_1 ${prefix}_ones_low [list A $b0 B $b1 C $b2] $at] Y]
  set ones_high [output [gate sg13g2_nand3_1 ${prefix}_ones_high [list A $b3 B $b4 C $flag_q] $at] Y]
  set zeros_low [output [gate sg13g2_nor3_1 ${prefix}_zeros_low [list A $b0 B $b1 C $b2] $at] Y]
  set zeros_high [output [gate sg13g2_nor2_1 ${prefix}_zeros_high [list A $b3 B $b4] $at] Y]
  set no_wrap_up($map) [output [gate sg13g2_or3_1 no_wrap_up_$map [list A $ones_low B $ones_high C $sign] $at] X]
  set no_wrap_down($map) [output [gate sg13g2_nand4_1 no_wrap_down_$map [list A $zeros_low B $zeros_high \
    C $sign D $flag_q] $at] Y]
  # the far edge banks get the terms through buffers of their own, off the select path
  set send_up($map) [output [gate sg13g2_buf_2 send_up_$map [list A $no_wrap_up($map)] $at] X]
  set send_down($map) [output [gate sg13g2_buf_2 send_down_$map [list A $no_wrap_down($map)] $at] X]
}

# select corrections
# On a wrap the base's neighbour bank (28:27) and half (26) hold the clamped bin, 31 or
# 0, all ones or all zeros, and the wrapped bin has them inverted: a wrap up clears them
# and a wrap down sets them, two NAND levels on the base's path. The read mux and the
# enables of the edge banks (MEN, REN and their capture flags) are decoded from these
# nets and take the correction with them.
foreach map {a b} {
  foreach bit {26 27 28} {
    lassign [take_over "select_$map\[$bit\]"] base kept source
    set select_base($map,$bit) $base
    set select_kept($map,$bit) $kept
    set at [centre [list [$source getInst]]]
    set kept_up [output [gate sg13g2_nand2_1 select_${map}_${bit}_up [list A $base B $no_wrap_up($map)] $at] Y]
    gate sg13g2_nand2_2 select_${map}_$bit [list A $kept_up B $no_wrap_down($map) Y $kept] $at
    foreach load [$kept getITerms] {
      if {![$load isInputSignal]} continue
      foreach end [reached $load] {
        if {[string match */A_ADDR* $end]} {
          stop "select_$map\[$bit\] reaches the word address $end"
        }
      }
    }
  }
}

# SRAMs of each map, found from the kept bank enables through buffers
proc enabled_macro {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq "A_REN"} {
      return $inst
    }
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      set found [enabled_macro [out_net $inst]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

foreach map {a b} {
  foreach bank {0 3} {
    set sram($map,$bank) [enabled_macro [net "read_$map\[$bank\]"]]
    if {$sram($map,$bank) eq ""} {
      stop "read_$map\[$bank\] reaches no SRAM read enable"
    }
    set reached_by_select 0
    foreach bit {27 28} {
      foreach load [[net "select_$map\[$bit\]"] getITerms] {
        if {[$load isInputSignal] && "[$sram($map,$bank) getName]/A_REN" in [reached $load]} {
          set reached_by_select 1
        }
      }
    }
    if {!$reached_by_select} {
      stop "the read enable of [$sram($map,$bank) getName] is not decoded from select_$map"
    }
  }
}

# inner banks on the base's select
# Synthesis decodes an inner bank's enable from one select bit and a term of the stage
# flops (bank 2 of map A from select_a[28] and a neighbour bit 1 made from the bin bits),
# so the corrected select_a[28] alone enabled bank 2 on a wrap down. Banks 1 and 2 are
# idle on a wrap in both revisions, and elsewhere the corrected and base nets agree, so
# every load that leads only to an inner bank's enables is moved back to the base net.
# A gate of the enable decode that serves an inner bank and an edge bank (run c6: one
# inverter of select_a[28] feeds the decodes of banks 0 and 1) is split: a copy on the
# base net takes the loads that lead only to the inner bank, and the gate itself keeps
# the corrected net and the edge bank's loads.
proc inner_ends {load inner} {
  set to_inner 0
  set elsewhere {}
  foreach end [reached $load] {
    if {[regsub {/[^/]*$} $end {}] in $inner} {
      set to_inner 1
    } elseif {![string match *read_done* $end]} {
      lappend elsewhere $end
    }
  }
  list $to_inner $elsewhere
}

proc split_load {load base inner depth} {
  global block
  set inst [$load getInst]
  if {[sequential $inst] || $depth > 3} {
    stop "[$inst getName]/[[$load getMTerm] getName] reaches an inner bank and an edge bank, and can't be split"
  }
  set shared [out_net $inst]
  set copy [gate [[$inst getMaster] getName] split_[$inst getName] {}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    [$copy findITerm $pin] connect [expr {$iterm eq $load ? $base : $net}]
  }
  set out [output $copy [[[driver $shared] getMTerm] getName]]
  foreach next [$shared getITerms] {
    if {![$next isInputSignal]} continue
    lassign [inner_ends $next $inner] to_inner elsewhere
    if {!$to_inner} continue
    if {[llength $elsewhere]} {
      split_load $next $out $inner [expr {$depth + 1}]
      continue
    }
    $next disconnect
    $next connect $out
    puts "inner bank load [[$next getInst] getName]/[[$next getMTerm] getName] moved to [$out getName]"
  }
  puts "shared load [$inst getName] split: [$copy getName] on [$base getName]"
}

foreach map {a b} {
  set inner {}
  foreach bank {1 2} {
    set macro [enabled_macro [net "read_$map\[$bank\]"]]
    if {$macro eq ""} {
      stop "read_$map\[$bank\] reaches no SRAM read enable"
    }
    lappend inner [$macro getName]
  }
  foreach bit {26 27 28} {
    foreach load [$select_kept($map,$bit) getITerms] {
      if {![$load isInputSignal]} continue
      lassign [inner_ends $load $inner] to_inner elsewhere
      if {!$to_inner} continue
      if {[llength $elsewhere]} {
        split_load $load $select_base($map,$bit) $inner 1
        continue
      }
      $load disconnect
      $load connect $select_base($map,$bit)
      puts "inner bank load [[$load getInst] getName]/[[$load getMTerm] getName] moved to [$select_base($map,$bit) getName]"
    }
  }
}

# word address corrections at the edge banks' pins
# Shared terms of the base's address logic carry one bank's read address into the
# others (addr_a[28] reaches A_ADDR[1] of all four banks), so the low word bits are set
# at the pins themselves. A pin carries the read address only while A_WEN is low, so
# the write enable gates the correction. On a wrap up bank 0 reads word {r, 0}, on a
# wrap down bank 3 reads word {r, 3}.
proc pin_gate {macro pin master name pins} {
  global block
  set iterm [$macro findITerm $pin]
  set base [$iterm getNet]
  set corrected [odb::dbNet_create $block "eco_${name}_X"]
  $iterm disconnect
  $iterm connect $corrected
  gate $master $name [concat [list A $base] $pins [list X $corrected]] [pin_place $macro $pin]
}

foreach map {a b} {
  set bank0 $sram($map,0)
  set keep [output [gate sg13g2_or2_1 keep0_$map [list A [[$bank0 findITerm A_WEN] getNet] \
    B $send_up($map)] [pin_place $bank0 A_WEN]] X]
  foreach bit {0 1} {
    pin_gate $bank0 "A_ADDR\[$bit\]" sg13g2_and2_1 addr0_${map}_$bit [list B $keep]
  }

  set bank3 $sram($map,3)
  set raise [output [gate sg13g2_nor2_1 raise3_$map [list A [[$bank3 findITerm A_WEN] getNet] \
    B $send_down($map)] [pin_place $bank3 A_WEN]] Y]
  foreach bit {0 1} {
    pin_gate $bank3 "A_ADDR\[$bit\]" sg13g2_or2_1 addr3_${map}_$bit [list B $raise]
  }
}

puts "eco cells added: [llength $added]"

# placement, repair and routing of the patch
place_patch
note_base
close_patch
