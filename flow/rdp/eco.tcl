source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/extract.tcl
source [file dirname [info script]]/incremental.tcl
source [file dirname [info script]]/eco_common.tcl
source [file dirname [info script]]/eco_spares.tcl
source [file dirname [info script]]/metal_eco.tcl
read_views
read_db $::env(BASE_DB)
source $platform/setRC.tcl
read_constraints 1
set block [ord::get_db_block]
set work $build_dir/metal
note_layout
metal_eco_note $work $::env(BASE_BUILD)/6_final.def

# spares whose pins the base's Metal2 leaves no access to are left alone
if {[catch {exec python3 $flow_dir/rdp/spare_access.py $work/base.def $work/blocked_spares.txt \
      $tech_lef $cell_lef {*}$macro_lefs} message]} {
  stop "spare access: $message"
}
puts $message
collect_spares $work/blocked_spares.txt

# Circular Doppler neighbour, made of the base's spare cells and new metal alone. The
# base clamps a neighbour beyond bin 0 or 31 to the edge cell. In the revision a
# registered seam flag lifts that clamp. Where a map's peak sits at the seam and the
# flag is set, the neighbour bank and half of its select are inverted, which the base's
# read decode turns into the enable of the opposite edge bank, and the two low word
# bits of that bank are set at its SRAM pins.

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
  set places {}
  foreach bit $record_bits {
    set list_net [net "list_$map\[$bit\]"]
    set flop [stage_flop $list_net]
    if {$flop eq ""} {
      stop "no stage flop captures list_$map\[$bit\]"
    }
    set list_bit($map,$bit) $list_net
    set stage_bit($map,$bit) [[$flop findITerm Q] getNet]
    set stage_place($map,$bit) [$flop getLocation]
    lappend places [$flop getLocation]
  }
  # the median, so that the terms sit among most of the flops and only the far ones are tapped
  set xs [lsort -integer [lmap place $places {lindex $place 0}]]
  set ys [lsort -integer [lmap place $places {lindex $place 1}]]
  set stage_site($map) [list [lindex $xs 3] [lindex $ys 3]]
}

# spares at the pins
# The word corrections sit at the edge banks' pins and the select corrections at the
# select drivers, so their spares are taken before the wrap terms take the nearest
# gates of the same kinds.
foreach map {a b} {
  set group [expr {$map eq "a" ? "u_group_a" : "u_group_b"}]
  foreach bank {0 3} {
    set macro [$block findInst $group.bank$bank.u_macro]
    if {$macro eq "NULL"} {
      stop "no macro $group.bank$bank.u_macro"
    }
    set pin_at($map,$bank) [location [$macro findITerm A_WEN]]
  }
  reserve keep0_$map sg13g2_or2_1 $pin_at($map,0)
  reserve raise3_$map sg13g2_nor2_1 $pin_at($map,3)
  foreach bit {0 1} {
    reserve addr0_${map}_$bit sg13g2_and2_1 $pin_at($map,0)
    reserve addr3_${map}_$bit sg13g2_or2_1 $pin_at($map,3)
  }
  foreach bit {26 27 28} {
    set at [location [driver [net "select_$map\[$bit\]"]]]
    reserve select_${map}_${bit}_up sg13g2_nand2_1 $at
    set correction($map,$bit) [take_spare sg13g2_nand2_2 $at]
  }
}

# Each list read-data pin of the record bits drives one strong buffer at the pin in the
# base, and the seam term's gates read the bit on that buffer's net, so that no branch
# hangs on the SRAM output and its 64 fF and no tap buffer is needed (0.27 ns of the
# 0.66 ns that the term missed by in run g4).
proc list_input {net} {
  set buffer [[driver $net] getInst]
  set input [[$buffer findITerm A] getNet]
  if {[[$buffer getMaster] getName] ne "sg13g2_buf_8" || ![[[[driver $input] getInst] getMaster] isBlock]} {
    stop "[$net getName] is not driven by the base's buffer at its SRAM pin"
  }
  return $net
}

# seam terms beside the list read-data pins
# A peak sits at the seam at bin 31 with a positive offset or at bin 0 with a negative
# one. Each map's term is made where the SRAM data leave their pins, 0.6 to 1 ns before
# the base's repeaters bring them to the stage, and reaches the flag on one net, low at
# the seam.
proc seam_term {bins sign prefix at} {
  set bins [lmap bin $bins {list_input $bin}]
  set sign [list_input $sign]
  lassign $bins b0 b1 b2 b3 b4
  set ones_low [spare_gate sg13g2_nand3_1 ${prefix}_ones_low [list A $b0 B $b1 C $b2] $at]
  set ones_high [spare_gate sg13g2_nand2_1 ${prefix}_ones_high [list A $b3 B $b4] $at]
  set zeros_low [spare_gate sg13g2_nor3_1 ${prefix}_zeros_low [list A $b0 B $b1 C $b2] $at]
  set zeros_high [spare_gate sg13g2_nor2_1 ${prefix}_zeros_high [list A $b3 B $b4] $at]
  set up [spare_gate sg13g2_nor3_1 ${prefix}_up [list A $ones_low B $ones_high C $sign] $at]
  set down [spare_gate sg13g2_and3_1 ${prefix}_down [list A $zeros_low B $zeros_high C $sign] $at]
  set none [spare_gate sg13g2_nor2_1 ${prefix}_none [list A $up B $down] $at]
  spare_gate sg13g2_buf_8 ${prefix}_send [list A $none] $at
}

foreach map {a b} {
  set pins [lmap bit $record_bits {driver $list_bit($map,$bit)}]
  set list_site($map) [middle [lmap pin $pins {location $pin}]]
  set bins [lmap bit {7 8 9 10 11} {set list_bit($map,$bit)}]
  set no_seam_term($map) [seam_term $bins $list_bit($map,21) incoming_$map $list_site($map)]
}

# seam flag
# The spare flop recorded with the leaf of the stage gate joins that leaf, which has
# room for one more sink, and the scan chain just ahead of a stage flop on it. Its reset
# and scan enable are connected in the base.
set leaf_report [open $::env(BASE_BUILD)/reports/eco_leaf.rpt]
set recorded [dict create]
foreach line [split [read $leaf_report] \n] {
  if {[lindex $line 0] in {leaf spare}} {
    dict set recorded [lindex $line 0] [lindex $line 1]
  }
}
close $leaf_report
if {![dict exists $recorded leaf] || ![dict exists $recorded spare]} {
  stop "eco_leaf.rpt names no leaf and spare flop"
}
set leaf_name [dict get $recorded leaf]
set leaf [net $leaf_name]
set leaf_sinks {}
foreach iterm [$leaf getITerms] {
  if {[$iterm isInputSignal]} {
    lappend leaf_sinks [$iterm getInst]
  }
}
if {[llength $leaf_sinks] >= $clock_fanout_limit} {
  stop "leaf $leaf_name already has [llength $leaf_sinks] sinks"
}
set flag [$block findInst [dict get $recorded spare]]
if {$flag eq "NULL"} {
  stop "no spare flop [dict get $recorded spare]"
}

# A recorded spare flop with a pin that the base's wiring covers (the clock pin of
# spare_stage_a_0 in run g5) hands the flag to the nearest free spare flop, which joins
# the recorded leaf all the same.
set blocked_file [open $work/blocked_spares.txt]
set blocked_names [lmap line [split [read $blocked_file] \n] {lindex $line 0}]
close $blocked_file
set flag_at [$flag getLocation]
set flag [take_spare sg13g2_sdfrbpq_1 $flag_at]
if {[$flag getName] ne [dict get $recorded spare]} {
  if {[dict get $recorded spare] ni $blocked_names} {
    stop "the recorded spare flop [dict get $recorded spare] is not free"
  }
  lassign [$flag getLocation] x y
  puts "seam flag: [dict get $recorded spare] has a pin that the router cannot reach,\
    [$flag getName] at [expr {(abs($x - [lindex $flag_at 0]) + abs($y - [lindex $flag_at 1])) / double([$block getDefUnits])}] um takes its place"
}

# The flag goes ahead of the leaf's scan flop whose chain predecessor lies nearest to
# it, since the scan data net gains a branch to the flag where the next flop's pin
# leaves it, and a branch of 300 um on a net that reaches its driver on Metal4 broke
# the antenna ratio.
set chain_next ""
lassign [$flag getLocation] flag_x flag_y
foreach inst $leaf_sinks {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  lassign [[[driver [[$inst findITerm SCD] getNet]] getInst] getLocation] x y
  set distance [expr {abs($x - $flag_x) + abs($y - $flag_y)}]
  if {$chain_next eq "" || $distance < $chain_distance} {
    set chain_next $inst
    set chain_distance $distance
  }
}
if {$chain_next eq ""} {
  stop "leaf $leaf_name has no scan flop"
}

# seam terms to the flag
# Each term goes over the repeater sites that the base placed from its list to its
# stage site and between the two stage sites, with one repeater at each stage site
# that lies over 200 um from the flag. Spares taken along the straight line from list B
# to the flag zigzagged between clusters, and one drove 1,000 um (run g4). A way over
# the sites that is more than 10% longer than the straight one is not taken.
proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc seam_route {net map to name} {
  global list_site stage_site
  set other [expr {$map eq "a" ? "b" : "a"}]
  set points [list $list_site($map) $stage_site($map)]
  if {[distance $to $stage_site($other)] < [distance $to $stage_site($map)]} {
    lappend points $stage_site($other)
  }
  lappend points $to
  set length 0
  foreach from [lrange $points 0 end-1] next [lrange $points 1 end] {
    incr length [distance $from $next]
  }
  if {$length > 1.1 * [distance $list_site($map) $to]} {
    puts "seam term $map: straight to the flag, the way over the stage sites is [expr {$length / double([[ord::get_db_block] getDefUnits])}] um"
    return [repeated $net $list_site($map) $to $name]
  }
  set leg 0
  set dbu [[ord::get_db_block] getDefUnits]
  foreach from [lrange $points 0 end-1] next [lrange $points 1 end] {
    if {$leg > 0 && [distance $from $to] > 200 * $dbu} {
      set net [spare_gate sg13g2_buf_8 ${name}_site$leg [list A $net] $from]
    }
    set net [repeated $net $from $next ${name}_leg$leg]
    incr leg
  }
  puts "seam term $map: over [expr {[llength $points] - 2}] stage sites, [expr {$length / double([[ord::get_db_block] getDefUnits])}] um"
  return $net
}

foreach map {a b} {
  set no_seam($map) [seam_route $no_seam_term($map) $map [$flag getLocation] incoming_$map]
}
set flag_d [spare_gate sg13g2_nand2_1 seam_either [list A $no_seam(a) B $no_seam(b)] [$flag getLocation]]
foreach pin {RESET_B SCE} {
  if {[[$flag findITerm $pin] getNet] eq "NULL"} {
    stop "spare flop [$flag getName] has no $pin net in the base"
  }
}
[$flag findITerm CLK] connect $leaf
[$flag findITerm D] connect $flag_d
set chain_in [[$chain_next findITerm SCD] getNet]
[$chain_next findITerm SCD] disconnect
[$flag findITerm SCD] connect $chain_in
set flag_q [odb::dbNet_create $block eco_seam_crossing]
[$flag findITerm Q] connect $flag_q
[$chain_next findITerm SCD] connect $flag_q
puts "seam flag [$flag getName] on $leaf_name ahead of [$chain_next getName]"

# wrap conditions of each map at its stage flops
# Two levels from the stage flops and the flag, both low on a wrap, made at the median
# of the map's stage flops from the gates of the general mix, and sent on to the select
# drivers of the map. The gates are taken first, and a stage net whose flop lies
# farther than tap_distance from the gate that it feeds reaches it through the spare
# buffer or delay cell nearest the flop, so that no long branch hangs on a net that
# the base wired through Metal4 (an antenna that no jump on Metal2 and Metal3 could
# fix).
set tap_distance 60.0
set fanout_limit 8
# A stage net at the fanout limit is read where one of its buffers repeats it, or
# through a spare inverter behind one of its inverters.
proc load_count {net} {
  llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc stage_source {map bit} {
  global stage_bit stage_place fanout_limit restored
  if {[info exists restored($map,$bit)]} {
    return $restored($map,$bit)
  }
  set net $stage_bit($map,$bit)
  if {[load_count $net] < $fanout_limit} {
    return [list $net $stage_place($map,$bit)]
  }
  foreach kind {buf inv} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [string match spare_* [$inst getName]]} continue
      if {![string match sg13g2_${kind}_* [[$inst getMaster] getName]]} continue
      set out [out_net $inst]
      if {[load_count $out] >= $fanout_limit - 1} continue
      if {$kind eq "buf"} {
        return [list $out [$inst getLocation]]
      }
      set again [spare_gate sg13g2_inv_1 restore_${map}_$bit [list A $out] [$inst getLocation]]
      set restored($map,$bit) [list $again [$inst getLocation]]
      puts "stage net [$net getName] is full and is read again behind [$inst getName]"
      return $restored($map,$bit)
    }
  }
  # A full net without a repeater that has room hands one of its gate loads to a spare
  # buffer beside the stage register, and that buffer feeds the revision too. The net
  # keeps its load count, and the moved load gains one buffer's delay.
  set at [[[driver $net] getInst] getLocation]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [string match spare_* [$inst getName]] || [sequential $inst]} continue
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    set out [spare_gate sg13g2_buf_2 split_${map}_$bit [list A $net] $at]
    $iterm connect $out
    $inst setDoNotTouch $held
    set restored($map,$bit) [list $out $at]
    puts "stage net [$net getName] is full and hands [$inst getName] to a spare buffer"
    return $restored($map,$bit)
  }
  stop "stage net [$net getName] has [load_count $net] loads and no buffer, inverter or gate load to move"
}

proc stage_input {map bit gate} {
  global tap_distance reserved taps block
  lassign [stage_source $map $bit] source place
  lassign $place x y
  lassign [$reserved($gate) getLocation] gx gy
  set distance [expr {(abs($x - $gx) + abs($y - $gy)) / double([$block getDefUnits])}]
  if {$distance <= $tap_distance} {
    return $source
  }
  if {![info exists taps($map,$bit)]} {
    # A buffer, since a delay cell costs about 1 ns at the slow corner, unless none lies
    # within the 200 um that a branch kept clear of the antenna ratio in these runs.
    lassign [nearest_kind {sg13g2_buf_2 sg13g2_buf_8} $place] master distance
    if {$distance > 200.0} {
      lassign [nearest_kind {sg13g2_dlygate4sd3_1} $place] delay delay_distance
      if {$delay_distance < $distance} {
        set master $delay
      }
    }
    set taps($map,$bit) [spare_gate $master tap_${map}_$bit [list A $source] $place]
  }
  return $taps($map,$bit)
}

foreach map {a b} {
  set at $stage_site($map)
  set prefix stage_$map
  foreach {gate master} [list ${prefix}_ones_low sg13g2_nand3_1 ${prefix}_high_pair sg13g2_and2_1 \
      ${prefix}_zeros_low sg13g2_nor3_1 ${prefix}_zeros_high sg13g2_nor2_1 ${prefix}_armed sg13g2_nand2_1 \
      ${prefix}_sign_low sg13g2_inv_1] {
    reserve $gate $master $at
  }
  set low_bits [list A [stage_input $map 7 ${prefix}_ones_low] B [stage_input $map 8 ${prefix}_ones_low] \
    C [stage_input $map 9 ${prefix}_ones_low]]
  set ones_low [spare_gate sg13g2_nand3_1 ${prefix}_ones_low $low_bits $at]
  set high_pair [spare_gate sg13g2_and2_1 ${prefix}_high_pair [list A [stage_input $map 10 ${prefix}_high_pair] \
    B [stage_input $map 11 ${prefix}_high_pair]] $at]
  set low_bits [list A [stage_input $map 7 ${prefix}_zeros_low] B [stage_input $map 8 ${prefix}_zeros_low] \
    C [stage_input $map 9 ${prefix}_zeros_low]]
  set zeros_low [spare_gate sg13g2_nor3_1 ${prefix}_zeros_low $low_bits $at]
  set zeros_high [spare_gate sg13g2_nor2_1 ${prefix}_zeros_high [list A [stage_input $map 10 ${prefix}_zeros_high] \
    B [stage_input $map 11 ${prefix}_zeros_high]] $at]
  set flag_at [repeated $flag_q [$flag getLocation] $at flag_$map]
  set armed [spare_gate sg13g2_nand2_1 ${prefix}_armed [list A [stage_input $map 21 ${prefix}_armed] B $flag_at] $at]
  set sign_low [spare_gate sg13g2_inv_1 ${prefix}_sign_low [list A [stage_input $map 21 ${prefix}_sign_low]] $at]
  # no_wrap_up is ones_low | ones_high | sign and no_wrap_down the inverse of all zeros,
  # sign and flag, made from the gates that every cluster has
  set ones_high [spare_gate sg13g2_nand2_1 ${prefix}_ones_high [list A $high_pair B $flag_at] $at]
  set all_ones [spare_gate sg13g2_nor2_1 ${prefix}_all_ones [list A $ones_low B $ones_high] $at]
  set up [spare_gate sg13g2_nand2_1 no_wrap_up_$map [list A $all_ones B $sign_low] $at]
  set zeros [spare_gate sg13g2_nand2_1 ${prefix}_zeros [list A $zeros_low B $zeros_high] $at]
  set wrap_down [spare_gate sg13g2_nor2_1 ${prefix}_wrap_down [list A $zeros B $armed] $at]
  set down [spare_gate sg13g2_inv_1 no_wrap_down_$map [list A $wrap_down] $at]
  set select_site($map) [centre [lmap bit {26 27 28} {[driver [net "select_$map\[$bit\]"]] getInst}]]
  set up [spare_gate sg13g2_buf_8 send_up_$map [list A $up] $at]
  set down [spare_gate sg13g2_buf_8 send_down_$map [list A $down] $at]
  set no_wrap_up($map) [repeated $up $at $select_site($map) up_$map]
  set no_wrap_down($map) [repeated $down $at $select_site($map) down_$map]
}

# select corrections
# On a wrap the base's neighbour bank (28:27) and half (26) hold the clamped bin, 31 or
# 0, all ones or all zeros, and the wrapped bin has them inverted: a wrap up clears them
# and a wrap down sets them, two NAND levels on the base's path. The read mux and the
# enables of the edge banks are decoded from these nets and take the correction with
# them.
# Where every load of a select bit but one buffer leads only to bank enables and read
# captures, the correction goes behind that buffer, so that the decodes keep the base's
# driver and wiring. On g5's base the decodes moved back to the base's select shared
# their weak driver with the 117 um branch to the correction, which took 0.94 ns in
# place of 0.42 ns and left group A bank 1's enable 0.17 ns short.
proc owned_end {end owned} {
  set plain [string map {\\ {}} $end]
  foreach prefix $owned {
    if {[string first $prefix/ $plain] == 0 || [string first $prefix\$ $plain] == 0} {
      return 1
    }
  }
  return 0
}

foreach map {a b} {
  set group [expr {$map eq "a" ? "u_group_a" : "u_group_b"}]
  set enable_ends {}
  foreach bank {0 1 2 3} {
    lappend enable_ends $group.bank$bank.u_macro "$group.read_done\[$bank\]"
  }
  foreach bit {26 27 28} {
    set target "select_$map\[$bit\]"
    set others {}
    foreach load [[net $target] getITerms] {
      if {![$load isInputSignal]} continue
      set ends [reached $load]
      if {![llength $ends] || [llength [lmap end $ends {expr {[owned_end $end $enable_ends] ? [continue] : $end}}]]} {
        lappend others $load
      }
    }
    set select_source($map,$bit) ""
    if {[llength $others] == 1} {
      set buffer [[lindex $others 0] getInst]
      if {[string match sg13g2_buf_* [[$buffer getMaster] getName]] && ![string match spare_* [$buffer getName]]} {
        set select_source($map,$bit) [net $target]
        set target [string map {\\ {}} [[out_net $buffer] getName]]
        puts "select_$map\[$bit\] is corrected behind [$buffer getName], and its decodes keep the base's net"
      }
    }
    lassign [take_over $target] base kept source
    set select_base($map,$bit) $base
    set select_kept($map,$bit) $kept
    if {$select_source($map,$bit) eq ""} {
      set select_source($map,$bit) $base
    }
    set at [location $source]
    set kept_up [spare_gate sg13g2_nand2_1 select_${map}_${bit}_up [list A $base B $no_wrap_up($map)] $at]
    set cell $correction($map,$bit)
    [$cell findITerm A] connect $kept_up
    [$cell findITerm B] connect $no_wrap_down($map)
    [$cell findITerm Y] connect $kept
    $cell setDoNotTouch $spare_held($cell)
    puts "spare [$cell getName] (sg13g2_nand2_2) as select_${map}_$bit"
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

# An edge bank's enable that synthesis decoded without the select bits (bank 0 of map b
# on the base of run g5) misses the wrap, and the enable check further on gives it a
# mux of spare gates.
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
      puts "the read enable of [$sram($map,$bank) getName] is not decoded from select_$map"
    }
  }
}

# inner banks on the base's select
# Synthesis decodes an inner bank's enable from one select bit and a term of the stage
# flops, so the corrected select bit alone enabled an inner bank on a wrap down. Banks 1
# and 2 are idle on a wrap in both revisions, and elsewhere the corrected and base nets
# agree, so every load that leads only to an inner bank's enables is moved back to the
# base net. A gate of the decode that serves an inner bank and an edge bank is split: a
# spare of its function on the base net takes the loads that lead only to the inner
# bank, and the gate itself keeps the corrected net and the edge bank's loads.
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
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    lappend pins [[$iterm getMTerm] getName] [expr {$iterm eq $load ? $base : $net}]
  }
  set master [spare_master [[$inst getMaster] getName]]
  set out [spare_gate $master split_[$inst getName] $pins [$inst getLocation]]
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
  puts "shared load [$inst getName] split onto [$out getName]"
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

# edge bank enables decoded beside the select
# Synthesis may decode a bank's neighbour term from the stage flops next to the select
# bits, as it did for bank 0 of map a on the 1.4 base: bit 27 came from the corrected
# select and bit 28 from the base's own terms, so a wrap up never enabled bank 0. Each
# edge bank's enable is therefore evaluated from the cell functions on a wrap, with the
# stage flops at the seam bin, the corrected select bits set and every other register
# in its logic at each of its values, and compared with the opposite edge bank's
# enable, which holds the peak's own cell and must agree. An enable that disagrees is
# taken over by a mux of spare gates, which on a wrap passes the opposite bank's enable and
# otherwise the base's.
set cell_functions {}
set in [open $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set liberty_cell ""
set liberty_pin ""
while {[gets $in line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> liberty_cell]} continue
  if {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> liberty_pin]} continue
  if {[regexp {^\s*function\s*:\s*"([^"]+)"} $line -> function]} {
    set function [string map {+ || | || * && & &&} $function]
    dict set cell_functions $liberty_cell $liberty_pin [regsub -all {\m([A-Za-z_][A-Za-z0-9_]*)\M} $function {$value(\1)}]
  }
}
close $in

# A gate input named in forced_pins takes the value given there.
set forced_pins {}

proc net_value {net given} {
  global cell_functions net_values forced_pins
  set name [$net getName]
  if {[dict exists $given $name]} {
    return [dict get $given $name]
  }
  if {[info exists net_values($name)]} {
    return $net_values($name)
  }
  set source [driver $net]
  set inst [$source getInst]
  set master [[$inst getMaster] getName]
  set pin [[$source getMTerm] getName]
  if {[sequential $inst] || ![dict exists $cell_functions $master $pin]} {
    stop "no value for [$net getName] from [$inst getName] ($master)"
  }
  array set value {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set input [[$iterm getMTerm] getName]
      if {[dict exists $forced_pins "[$inst getName]/$input"]} {
        set value($input) [dict get $forced_pins "[$inst getName]/$input"]
      } else {
        set value($input) [net_value [$iterm getNet] $given]
      }
    }
  }
  set net_values($name) [expr [dict get $cell_functions $master $pin] ? 1 : 0]
  return $net_values($name)
}

# registers and ports that a net's logic reads, up to the given nets
proc logic_inputs {net stops} {
  set found {}
  set seen {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {$net in $stops || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq "" || [sequential [$source getInst]]} {
      lappend found $net
      continue
    }
    set inst [$source getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend todo [$iterm getNet]
      }
    }
  }
  return $found
}

# stage and select values of a wrap, the registers left free, and both enables
proc wrap_case {map bank opposite seam_bin sign select} {
  global stage_bit select_kept
  set given {}
  foreach bit {7 8 9 10 11} {
    dict set given [$stage_bit($map,$bit) getName] [expr {($seam_bin >> ($bit - 7)) & 1}]
  }
  dict set given [$stage_bit($map,21) getName] $sign
  set stops {}
  foreach bit {26 27 28} {
    dict set given [$select_kept($map,$bit) getName] $select
    lappend stops $select_kept($map,$bit)
  }
  set reads [list [net "read_$map\[$bank\]"] [net "read_$map\[$opposite\]"]]
  set free {}
  foreach read $reads {
    foreach input [logic_inputs $read $stops] {
      if {![dict exists $given [$input getName]] && $input ni $free} {
        lappend free $input
      }
    }
  }
  if {[llength $free] > 16} {
    stop "read_$map\[$bank\] reads [llength $free] registers besides the stage and select bits"
  }
  list $given $stops $free $reads
}

proc case_values {given free case} {
  set index 0
  foreach input $free {
    dict set given [$input getName] [expr {($case >> $index) & 1}]
    incr index
  }
  return $given
}

proc enable_follows {map bank opposite seam_bin sign select} {
  global net_values
  lassign [wrap_case $map $bank $opposite $seam_bin $sign $select] given stops free reads
  for {set case 0} {$case < (1 << [llength $free])} {incr case} {
    set values [case_values $given $free $case]
    array unset net_values
    if {[net_value [lindex $reads 0] $values] != [net_value [lindex $reads 1] $values]} {
      return 0
    }
  }
  return 1
}

# A net of the decodes that equals the opposite bank's enable on every wrap without
# reading the select, with its sense: the read strobe of the two banks' decodes (valid
# and no stall), which is ready long before the corrected select.
proc wrap_strobe {map bank opposite seam_bin sign select at} {
  global net_values
  lassign [wrap_case $map $bank $opposite $seam_bin $sign $select] given stops free reads
  set candidates {}
  set reading {}
  foreach read $reads {
    set todo [list $read]
    while {[llength $todo]} {
      set todo [lassign $todo net]
      if {$net in $stops || [dict exists $reading [$net getName]]} continue
      set source ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set source $iterm
        }
      }
      dict set reading [$net getName] $net
      if {$source eq "" || [sequential [$source getInst]]} continue
      foreach iterm [[$source getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend todo [$iterm getNet]
        }
      }
    }
  }
  dict for {name net} $reading {
    if {$net ni $reads && ![select_reached $net $stops]} {
      lappend candidates $net
    }
  }
  set same [lmap net $candidates {list $net 1 1}]
  for {set case 0} {$case < (1 << [llength $free])} {incr case} {
    set values [case_values $given $free $case]
    array unset net_values
    set target [net_value [lindex $reads 1] $values]
    set kept {}
    foreach entry $same {
      lassign $entry net plain inverted
      set value [net_value $net $values]
      set plain [expr {$plain && $value == $target}]
      set inverted [expr {$inverted && $value != $target}]
      if {$plain || $inverted} {
        lappend kept [list $net $plain $inverted]
      }
    }
    set same $kept
  }
  set best ""
  foreach entry $same {
    lassign $entry net plain
    lassign [location [driver $net]] x y
    set cost [expr {abs($x - [lindex $at 0]) + abs($y - [lindex $at 1]) + ($plain ? 0 : 1000000)}]
    if {$best eq "" || $cost < [lindex $best 2]} {
      set best [list $net $plain $cost]
    }
  }
  lrange $best 0 1
}

# whether a net's logic reads any of the given nets
proc select_reached {net stops} {
  set seen {}
  set todo [list $net]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {$net in $stops} {
      return 1
    }
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[sequential $inst]} continue
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend todo [$input getNet]
        }
      }
    }
  }
  return 0
}

# word address corrections at the edge banks' pins
# Shared terms of the base's address logic carry one bank's read address into the
# others, so the low word bits are set at the pins themselves. A pin carries the read
# address only while A_WEN is low, so the write enable gates the correction. On a wrap
# up bank 0 reads word {r, 0}, on a wrap down bank 3 reads word {r, 3}.
# Where the pin is the only load of its net, the net keeps its wiring down to the pin and
# its driver moves to a new net into the gate, so that the crowded approach to the SRAM
# pins (off the routing grid, beside the bank's other pins) is not drawn again.
# A pin gate's detour adds to an address path that the base closed with about 2 ns to
# spare, so its repeaters stand closer than the patch's others.
set pin_gate_spacing 250.0

proc pin_gate {macro pin master name pins} {
  global block reserved pin_gate_spacing
  set iterm [$macro findITerm $pin]
  set base [$iterm getNet]
  set loads [llength [lmap load [$base getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]]
  set at [location $iterm]
  if {$loads == 1 && ![llength [$base getBTerms]]} {
    set source [driver $base]
    set moved [odb::dbNet_create $block eco_base_$name]
    $source disconnect
    $source connect $moved
    # a gate far from its pin gets repeaters on its way in as well as on its way out
    set gate_at [expr {[info exists reserved($name)] ? [$reserved($name) getLocation] : $at}]
    set moved [repeated $moved [[$source getInst] getLocation] $gate_at ${name}_in $pin_gate_spacing]
    set corrected [spare_gate $master $name [concat [list A $moved] $pins] $at]
    drive_to $corrected $base $at $name
    return
  }
  $iterm disconnect
  set corrected [spare_gate $master $name [concat [list A $base] $pins] $at]
  set corrected [repeated $corrected [[[driver $corrected] getInst] getLocation] $at $name]
  $iterm connect $corrected
}

# The output of a pin gate that had to take a spare far from its pin reaches the kept
# net through repeaters; the last one drives it.
proc drive_to {net kept at name} {
  global pin_gate_spacing
  set source [driver $net]
  set far [repeated $net [[$source getInst] getLocation] $at $name $pin_gate_spacing]
  set last [driver $far]
  set inst [$last getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $last disconnect
  odb::dbNet_destroy $far
  $last connect $kept
  $inst setDoNotTouch $held
}

foreach map {a b} {
  set bank0 $sram($map,0)
  set at [location [$bank0 findITerm A_WEN]]
  set wrap_up [repeated $no_wrap_up($map) $select_site($map) $at up0_$map]
  set keep [spare_gate sg13g2_or2_1 keep0_$map [list A [[$bank0 findITerm A_WEN] getNet] B $wrap_up] $at]
  foreach bit {0 1} {
    pin_gate $bank0 "A_ADDR\[$bit\]" sg13g2_and2_1 addr0_${map}_$bit [list B $keep]
  }

  set bank3 $sram($map,3)
  set at [location [$bank3 findITerm A_WEN]]
  set wrap_down [repeated $no_wrap_down($map) $select_site($map) $at down3_$map]
  set raise [spare_gate sg13g2_nor2_1 raise3_$map [list A [[$bank3 findITerm A_WEN] getNet] B $wrap_down] $at]
  foreach bit {0 1} {
    pin_gate $bank3 "A_ADDR\[$bit\]" sg13g2_or2_1 addr3_${map}_$bit [list B $raise]
  }
}

# edge bank enables held at a stage input
# An edge bank's decode that reads the corrected select keeps the path from the stage
# flops through the wrap terms and the corrections. On g5's base that missed by 1.04 ns
# at group A bank 0, whose decode sits at the select site 700 um and five buffers from
# the bank and kept 0.56 ns in the base, so a mux anywhere on it also missed (-1.50 ns
# with the NAND gates 130 um from the decode, -3.01 ns at the pin end). The decode's own
# select loads therefore go back to the base's select, and the wrap enters the decode at
# an input that the stage flops drive without the select: on a wrap a spare AND or OR
# holds that input at the value with which the decode passes the read strobe, as the
# opposite bank's decode does for the peak's own cell. The input is chosen by evaluating
# the decode on every wrap, and among the inputs that serve, the one with the most slack
# before the patch's wires is taken. The decode's other inputs keep their timing.
# Inputs from farther away come through repeaters every enable_spacing um, since a
# branch of 450 um on Metal3 to a gate broke the antenna ratio.
set enable_spacing 200.0

# wrap values of the stage bits and of both select nets, which the evaluation stops at
proc held_case {map seam_bin sign select} {
  global stage_bit select_kept select_base select_source
  set given {}
  foreach bit {7 8 9 10 11} {
    dict set given [$stage_bit($map,$bit) getName] [expr {($seam_bin >> ($bit - 7)) & 1}]
  }
  dict set given [$stage_bit($map,21) getName] $sign
  set stops {}
  foreach bit {26 27 28} {
    dict set given [$select_kept($map,$bit) getName] $select
    lappend stops $select_kept($map,$bit)
    foreach net [lsort -unique [list $select_base($map,$bit) $select_source($map,$bit)]] {
      dict set given [$net getName] [expr {!$select}]
      lappend stops $net
    }
  }
  list $given $stops
}

# whether both enables agree on every value of the registers left free
proc enables_agree {map bank opposite given stops} {
  global net_values
  set reads [list [net "read_$map\[$bank\]"] [net "read_$map\[$opposite\]"]]
  set free {}
  foreach read $reads {
    foreach input [logic_inputs $read $stops] {
      if {![dict exists $given [$input getName]] && $input ni $free} {
        lappend free $input
      }
    }
  }
  if {[llength $free] > 16} {
    stop "read_$map\[$bank\] reads [llength $free] registers besides the stage and select bits"
  }
  for {set case 0} {$case < (1 << [llength $free])} {incr case} {
    set values [case_values $given $free $case]
    array unset net_values
    if {[net_value [lindex $reads 0] $values] != [net_value [lindex $reads 1] $values]} {
      return 0
    }
  }
  return 1
}

proc hold_input {map bank opposite seam_bin sign select owned} {
  global forced_pins
  lassign [held_case $map $seam_bin $sign $select] given stops
  set best ""
  set seen {}
  set todo [list [net "read_$map\[$bank\]"]]
  while {[llength $todo]} {
    set todo [lassign $todo net]
    if {$net in $stops || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq "" || [sequential [$source getInst]]} continue
    set inst [$source getInst]
    set ends [reached [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]]
    set own [expr {[llength $ends] && [llength [lmap end $ends {expr {[owned_end $end $owned] ? [continue] : $end}}]] == 0}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set input [$iterm getNet]
      lappend todo $input
      if {!$own || [select_reached $input $stops]} continue
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      foreach value {0 1} {
        set forced_pins [dict create $pin $value]
        set serves [enables_agree $map $bank $opposite $given $stops]
        set forced_pins {}
        if {!$serves} continue
        set paths [find_timing_paths -through [get_pins $pin] -path_delay max -corner slow]
        set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 0.0}]
        if {$best eq "" || $slack > [lindex $best 2]} {
          set best [list $iterm $value $slack]
        }
      }
    }
  }
  return $best
}

foreach map {a b} {
  set group [expr {$map eq "a" ? "u_group_a" : "u_group_b"}]
  foreach {bank opposite no_wrap seam_bin sign select} [list 0 3 $no_wrap_up($map) 31 0 0 3 0 $no_wrap_down($map) 0 1 1] {
    set owned [list [$sram($map,$bank) getName] "$group.read_done\[$bank\]"]
    set moved {}
    foreach bit {26 27 28} {
      foreach load [$select_kept($map,$bit) getITerms] {
        if {![$load isInputSignal] || [string match spare_* [[$load getInst] getName]]} continue
        set ends [reached $load]
        if {![llength $ends] || [llength [lmap end $ends {expr {[owned_end $end $owned] ? [continue] : $end}}]]} continue
        $load disconnect
        $load connect $select_base($map,$bit)
        lappend moved [list $load $bit]
      }
    }
    set held [hold_input $map $bank $opposite $seam_bin $sign $select $owned]
    if {$held eq ""} {
      foreach entry $moved {
        lassign $entry load bit
        $load disconnect
        $load connect $select_kept($map,$bit)
      }
      puts "read_$map\[$bank\] has no stage input that can pass the wrap"
      continue
    }
    lassign $held iterm value slack
    set inst [$iterm getInst]
    set input [$iterm getNet]
    set at [location $iterm]
    set name held${bank}_$map
    # The held input has several ns to spare, so the gate may stand far from the decode
    # (276 um for group B bank 0 on g5), and its input and output then go through
    # repeaters, since such a branch broke the antenna ratio.
    reserve $name [expr {$value == 0 ? "sg13g2_and2_1" : "sg13g2_or2_1"}] $at
    set gate_at [$reserved($name) getLocation]
    set no_wrap_here [repeated $no_wrap $select_site($map) $gate_at ${name}_wrap $enable_spacing]
    set input_here [repeated $input $at $gate_at ${name}_in $enable_spacing]
    if {$value == 0} {
      set gate [spare_gate sg13g2_and2_1 $name [list A $input_here B $no_wrap_here] $gate_at]
    } else {
      set wrap_here [spare_gate sg13g2_inv_1 ${name}_wrap [list A $no_wrap_here] $gate_at]
      set gate [spare_gate sg13g2_or2_1 $name [list A $input_here B $wrap_here] $gate_at]
    }
    set gate [repeated $gate $gate_at $at ${name}_out $enable_spacing]
    set kept_held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $gate
    $inst setDoNotTouch $kept_held
    foreach entry $moved {
      lassign $entry load bit
      puts "load [[$load getInst] getName]/[[$load getMTerm] getName] of bank $bank's enable moved to [$select_base($map,$bit) getName]"
    }
    puts "read_$map\[$bank\] passes the wrap at [$inst getName]/[[$iterm getMTerm] getName], held at $value (slack [format %.3f $slack] ns before the patch's wires)"

    # with the flag set, the wrap terms must now give the opposite bank's enable
    lassign [held_case $map $seam_bin $sign $select] given stops
    dict set given [$flag_q getName] 1
    if {![enables_agree $map $bank $opposite $given $stops]} {
      stop "read_$map\[$bank\] does not follow the wrap after its input is held"
    }
    set held_bank($map,$bank) 1
  }
}

# edge bank enables that miss the wrap
# On a wrap the mux passes the read strobe of the decodes where one is found, since the
# opposite bank's enable reads the corrected select and took 2.3 ns from the stage
# flops to the mux on g4's base. The mux is made of NAND gates beside the decode, two
# levels on the base's path where a spare mux2 adds about twice the delay and stood
# 113 um away on g3s's base, and the base closed that path with 0.29 ns to spare. It
# serves an enable whose decode has no stage input that can pass the wrap.
foreach map {a b} {
  foreach {bank opposite no_wrap seam_bin sign select} [list 0 3 $no_wrap_up($map) 31 0 0 3 0 $no_wrap_down($map) 0 1 1] {
    if {[info exists held_bank($map,$bank)]} continue
    if {[enable_follows $map $bank $opposite $seam_bin $sign $select]} continue
    set at [location [driver [net "read_$map\[$bank\]"]]]
    lassign [wrap_strobe $map $bank $opposite $seam_bin $sign $select $at] strobe plain
    lassign [take_over "read_$map\[$bank\]"] base kept source
    set name enable${bank}_$map
    # The base's decode drives the enable with a single-strength gate, so a nand2_1
    # serves where no free nand2_2 lies within 50 um more (run g5: the router can reach
    # none of the six that the select corrections leave).
    set out_master sg13g2_nand2_2
    lassign [nearest_kind {sg13g2_nand2_2 sg13g2_nand2_1} $at] nearest distance
    if {$nearest ne "sg13g2_nand2_2" && (![llength $spare_pool(sg13g2_nand2_2)] ||
        [lindex [nearest_kind {sg13g2_nand2_2} $at] 1] > $distance + 50.0)} {
      set out_master sg13g2_nand2_1
    }
    reserve $name $out_master $at
    set read_base($map,$bank) $base
    if {$strobe ne ""} {
      set other $strobe
      if {!$plain} {
        set other [spare_gate sg13g2_inv_1 ${name}_strobe [list A $strobe] [location [driver $strobe]]]
      }
      puts "read_$map\[$bank\] takes the strobe [$strobe getName] on a wrap"
    } else {
      # the opposite bank's own decode, so that two such muxes never read each other
      set other [expr {[info exists read_base($map,$opposite)] ? $read_base($map,$opposite) : [net "read_$map\[$opposite\]"]}]
    }
    set other [repeated $other [location [driver $other]] $at ${name}_other $enable_spacing]
    set no_wrap_here [repeated $no_wrap $select_site($map) $at ${name}_wrap $enable_spacing]
    set wrap_here [spare_gate sg13g2_inv_1 ${name}_wrap [list A $no_wrap_here] $at]
    set keep_base [spare_gate sg13g2_nand2_1 ${name}_keep [list A $base B $no_wrap_here] $at]
    set take_other [spare_gate sg13g2_nand2_1 ${name}_take [list A $other B $wrap_here] $at]
    set out [spare_gate $out_master $name [list A $keep_base B $take_other] $at]
    drive_to $out $kept $at $name
    puts "read_$map\[$bank\] misses the wrap in its decode and is taken over by spare gates"

    # The gates now pass the wrap themselves, so a corrected select load that leads to
    # this bank alone goes back to the base's select, and its long path from the wrap
    # terms through the decode with it.
    set macro $sram($map,$bank)
    set capture "[lindex [split [$macro getName] .] 0].read_done\[$bank\]"
    foreach bit {26 27 28} {
      foreach load [$select_kept($map,$bit) getITerms] {
        if {![$load isInputSignal] || [string match spare_* [[$load getInst] getName]]} continue
        set ends [reached $load]
        set own [lmap end $ends {expr {[string match [$macro getName]/* $end] ||
          [string first $capture [string map {\\ {}} $end]] == 0 ? $end : [continue]}}]
        if {![llength $ends] || [llength $own] != [llength $ends]} continue
        $load disconnect
        $load connect $select_base($map,$bit)
        puts "load [[$load getInst] getName]/[[$load getMTerm] getName] of bank $bank's enable moved to [$select_base($map,$bit) getName]"
      }
    }
  }
}

puts "eco spares used: [llength $spare_used]"

# nets of the patch
# Every net whose pins differ from the base's is routed, whole where it is new and as a
# branch where the base wired it.
proc patch_nets {} {
  global pins_of
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    if {![info exists pins_of($name)] || $pins_of($name) ne [net_pins $net]} {
      lappend nets $net
    }
  }
  return $nets
}

# timing of the patch on estimates
# The base's extracted parasitics stand for its wires and placement estimates for the
# nets of the patch, which the timer would otherwise take as unloaded.
estimate_parasitics -placement
read_spefs $::env(BASE_BUILD)
foreach net [patch_nets] {
  est::estimate_parasitic_net [get_nets [$net getName]]
}

# hold with spare delay cells
# An endpoint of the patch under the hold margin at either corner gets the nearest
# spare delay cell in front of it, and is judged again.
proc patch_pins {} {
  global spare_used
  set pins {}
  foreach cell $spare_used {
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pins [get_pins "[$cell getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

for {set round 0} {$round < 4} {incr round} {
  set short {}
  foreach corner {fast slow} {
    foreach path [find_timing_paths -through [patch_pins] -path_delay min -corner $corner \
        -group_path_count 100 -endpoint_path_count 1 -slack_max $hold_margin] {
      dict set short [get_full_name [get_property $path endpoint]] 1
    }
  }
  if {![dict size $short]} break
  foreach name [dict keys $short] {
    lassign [split $name /] inst_name pin
    set iterm [[$block findInst $inst_name] findITerm $pin]
    set net [$iterm getNet]
    $iterm disconnect
    set delayed [spare_gate sg13g2_dlygate4sd3_1 hold_[llength $spare_used] [list A $net] [location $iterm]]
    $iterm connect $delayed
    est::estimate_parasitic_net [get_nets [$net getName]]
    est::estimate_parasitic_net [get_nets [$delayed getName]]
  }
  puts "hold round $round: [dict size $short] patch endpoints delayed"
}

# routing in metal alone
metal_eco_route $work
save_stage 5_route

# touched nets and the layers of their base wiring
set names [open $work/touched.txt w]
foreach net [patch_nets] {
  if {[info exists pins_of([$net getName])]} {
    puts $names [$net getName]
  }
}
close $names
if {[catch {exec python3 $flow_dir/rdp/net_layers.py $work/base.def $work/touched.txt $work/touched_layers.txt} message]} {
  stop "layers of the touched nets: $message"
}
array set base_layers {}
set layers [open $work/touched_layers.txt]
while {[gets $layers line] >= 0} {
  set base_layers([lindex $line 0]) [lindex $line 1]
}
close $layers

set report [open $build_dir/reports/eco_nets.rpt w]
foreach net [patch_nets] {
  set name [$net getName]
  if {[info exists pins_of($name)]} {
    set now [net_pins $net]
    set gained [llength [lmap pin $now {expr {$pin in $pins_of($name) ? [continue] : $pin}}]]
    set lost [llength [lmap pin $pins_of($name) {expr {$pin in $now ? [continue] : $pin}}]]
    puts $report [format "touched %-44s +%d -%d pins  base layers %s" $name $gained $lost \
      $base_layers([regsub -all {\\} $name {}])]
  } else {
    puts $report [format "new     %-44s %d pins" $name [llength [$net getITerms]]]
  }
}
close $report

# timing on the drawn wires
extract_apart 5_route
read_spefs
timing_figures $build_dir/reports/eco_timing.rpt
set report [open $build_dir/reports/eco_timing.rpt a]
foreach corner {slow typ fast} {
  foreach {check delay} {setup max hold min} {
    set worst ""
    foreach path [find_timing_paths -through [patch_pins] -path_delay $delay -corner $corner -group_path_count 1] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    if {$worst eq ""} {
      stop "no $check path through the patch at the $corner corner"
    }
    puts $report "patch_${check}_$corner [get_property $worst slack] [get_full_name [get_property $worst endpoint]]"
  }
}
puts $report "spares_used [llength $spare_used]"
close $report

set report [open $build_dir/reports/eco_spares.rpt w]
foreach cell $spare_used {
  puts $report "[$cell getName] [[$cell getMaster] getName] [join [lmap value [$cell getLocation] {format %.2f [expr {$value / 1000.0}]}]]"
}
close $report
