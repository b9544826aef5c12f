set block [ord::get_db_block]
set dbu [$block getDefUnits]

# spare mix
# A general cluster covers a small logic change of unknown shape. Each site of the
# Doppler revision holds twice the cells that its mapped patch takes there, so that the
# revision can pick each cell by distance and timing.
set general_cluster {
  sg13g2_nand2_1 3 sg13g2_nor2_1 3 sg13g2_inv_1 2 sg13g2_and2_1 1 sg13g2_or2_1 1
  sg13g2_nand3_1 1 sg13g2_nor3_1 1 sg13g2_xor2_1 1 sg13g2_xnor2_1 1 sg13g2_mux2_1 1
  sg13g2_a21oi_1 2 sg13g2_o21ai_1 2 sg13g2_buf_2 1 sg13g2_buf_8 1 sg13g2_dlygate4sd3_1 1
  sg13g2_sdfrbpq_1 2
}

array set patch_cells {
  list {sg13g2_nand3_1 1 sg13g2_nand2_1 1 sg13g2_nor3_1 2 sg13g2_nor2_1 2 sg13g2_and3_1 1 sg13g2_buf_8 1
    sg13g2_buf_2 6}
  stage {sg13g2_sdfrbpq_1 1 sg13g2_nand2_1 5 sg13g2_nand3_1 1 sg13g2_and2_1 1 sg13g2_nor3_1 1
    sg13g2_nor2_1 3 sg13g2_inv_1 2 sg13g2_buf_8 2 sg13g2_buf_2 6}
  select {sg13g2_nand2_1 3 sg13g2_nand2_2 3 sg13g2_inv_1 2 sg13g2_buf_8 2}
  bank0 {sg13g2_or2_1 1 sg13g2_and2_1 2 sg13g2_dlygate4sd3_1 2}
  bank3 {sg13g2_nor2_1 1 sg13g2_or2_1 2 sg13g2_dlygate4sd3_1 2}
}

# repeater sites every 400 um between two sites, with the nets of the patch between them
set repeater_spacing 400.0
set patch_links {
  list_a stage_a 1 list_b stage_b 1 stage_a stage_b 1 stage_a select_a 2 stage_b select_b 2
  select_a bank0_a 1 select_a bank3_a 1 select_b bank0_b 1 select_b bank3_b 1
}

# general clusters by unit, where late changes are likeliest, and a grid over the rest
set unit_clusters {
  u_bank_address 3 u_select_a 2 u_select_b 2 u_phase_a 2 u_phase_b 2 u_checker 2
  u_sweep 3 u_ring 2 u_target 2
}
set grid_columns 4
set grid_rows 3

# places
proc microns {value} {
  global dbu
  expr {round($value * $dbu)}
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [regsub -all {([][])} $name {\\\1}]]
  }
  if {$net eq "NULL"} {
    stop "spares: no net $name"
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  stop "spares: net [$net getName] has no driver"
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

# a point just outside the halo of a macro, facing its pins
proc facing {macro pins} {
  global macro_halo
  set body [$macro getBBox]
  set points {}
  foreach pin $pins {
    set box [[$macro findITerm $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMax] >= [$body yMax]} {
      set y [expr {[$body yMax] + [microns [expr {$macro_halo + 6.0}]]}]
    } else {
      set y [expr {[$body yMin] - [microns [expr {$macro_halo + 6.0}]]}]
    }
    lappend points [list $x $y]
  }
  middle $points
}

# Points inside a macro or its halo, or outside the core, move to the nearest free point.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}

proc free_point {point} {
  global block macro_halo macro_boxes
  lassign $point x y
  set core [$block getCoreArea]
  set margin [microns [expr {$macro_halo + 6.0}]]
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach box $macro_boxes {
      set left [expr {[$box xMin] - $margin}]
      set right [expr {[$box xMax] + $margin}]
      set bottom [expr {[$box yMin] - $margin}]
      set top [expr {[$box yMax] + $margin}]
      if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
      set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
        [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
      set moved 1
    }
    set x [expr {max([$core xMin] + $margin, min([$core xMax] - $margin, $x))}]
    set y [expr {max([$core yMin] + $margin, min([$core yMax] - $margin, $y))}]
    if {!$moved} break
  }
  list $x $y
}

# Each spare is named spare_SITE_N and has a tie cell of its own, spare_SITE_N_tie, that
# holds every input low. Outputs stay open. Spare flops take the reset and scan enable of
# the flops around them, so that the base's repair buffers those nets with them counted,
# and are left free for the tree builder, which stops on a dont_touch flop.
set spare_count 0
set spare_sites {}
set spare_held {}

proc add_spare {site index master at reset} {
  global block spare_count spare_held
  set name spare_${site}_$index
  set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] ${name}_tie]
  if {$cell eq "NULL" || $tie eq "NULL"} {
    stop "spares: cannot add $name ($master)"
  }
  set low [odb::dbNet_create $block ${name}_low]
  [$tie findITerm L_LO] connect $low
  foreach iterm [$cell getITerms] {
    if {![$iterm isInputSignal]} continue
    switch [[$iterm getMTerm] getName] {
      RESET_B { $iterm connect [lindex $reset 0] }
      SCE { $iterm connect [lindex $reset 1] }
      default { $iterm connect $low }
    }
  }
  lassign $at x y
  foreach inst [list $cell $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  lappend spare_held $tie
  if {![[$cell getMaster] isSequential]} {
    lappend spare_held $cell
  }
  incr spare_count
}

proc add_cluster {site mix at reset} {
  global spare_sites
  set at [free_point $at]
  set index 0
  foreach {master count} $mix {
    for {set i 0} {$i < $count} {incr i} {
      add_spare $site $index $master $at $reset
      incr index
    }
  }
  lappend spare_sites [list $site $index {*}$at]
}

proc doubled {mix} {
  set result {}
  foreach {master count} $mix {
    lappend result $master [expr {2 * $count}]
  }
  return $result
}

# reset and scan enable of each clock's flops
set scan_enable [[$block findBTerm scan_en] getNet]
proc reset_of {flop} {
  global block scan_enable
  set inst [$block findInst $flop]
  if {$inst eq "NULL"} {
    stop "spares: no flop $flop for a reset"
  }
  list [[$inst findITerm RESET_B] getNet] $scan_enable
}

# sites of the Doppler revision
# list: beside the read-data pins of the peak record's Doppler bin and offset sign
# stage_a, stage_b: at the median of each map's bank_address stage flops that capture
# those bits, where the revision makes that map's wrap terms
# select: at the drivers of the read selects' neighbour bank and half
# bank0, bank3: at the address and enable pins of the edge banks
set record_bits {7 8 9 10 11 21}
set stage_gate [$block findInst u_bank_address.u_gate.u_cell]
if {$stage_gate eq "NULL"} {
  stop "spares: no clock gate u_bank_address.u_gate.u_cell"
}
set stage_clock [[$stage_gate findITerm GCLK] getNet]
set stage_flops {}
foreach map {a b} {
  set pins {}
  set places {}
  foreach bit $record_bits {
    set net [find_net "list_$map\[$bit\]"]
    set source [net_driver $net]
    lappend pins [[$source getMTerm] getName]
    set list_macro [$source getInst]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" &&
          [[$inst getMaster] isSequential] && [[$inst findITerm CLK] getNet] eq $stage_clock} {
        lappend stage_flops $inst
        lappend places [$inst getLocation]
      }
    }
  }
  set site_point(list_$map) [facing $list_macro $pins]
  set xs [lsort -integer [lmap place $places {lindex $place 0}]]
  set ys [lsort -integer [lmap place $places {lindex $place 1}]]
  set middle_index [expr {[llength $places] / 2}]
  set site_point(stage_$map) [list [lindex $xs $middle_index] [lindex $ys $middle_index]]
  set drivers [lmap bit {26 27 28} {[net_driver [find_net "select_$map\[$bit\]"]] getInst}]
  set site_point(select_$map) [middle [lmap inst $drivers {$inst getLocation}]]
  foreach bank {0 3} {
    set group [expr {$map eq "a" ? "u_group_a" : "u_group_b"}]
    set macro [$block findInst $group.bank$bank.u_macro]
    if {$macro eq "NULL"} {
      stop "spares: no macro $group.bank$bank.u_macro"
    }
    set site_point(bank${bank}_$map) [facing $macro {A_ADDR[0] A_ADDR[1] A_WEN A_MEN}]
  }
}
if {[llength $stage_flops] != 2 * [llength $record_bits]} {
  stop "spares: [llength $stage_flops] stage flops capture the list bits, not [expr {2 * [llength $record_bits]}]"
}
set core_reset [reset_of [[lindex $stage_flops 0] getName]]

foreach site [lsort [array names site_point]] {
  set kind [regsub {_[ab]$} $site {}]
  add_cluster $site [doubled $patch_cells($kind)] $site_point($site) $core_reset
}

foreach {from to nets} $patch_links {
  lassign $site_point($from) x0 y0
  lassign $site_point($to) x1 y1
  set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
  set count [expr {int(ceil($length / $repeater_spacing)) - 1}]
  for {set i 1} {$i <= $count} {incr i} {
    set share [expr {double($i) / ($count + 1)}]
    set at [list [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]]
    add_cluster ${from}_${to}_$i [list sg13g2_buf_8 [expr {2 * $nets}] sg13g2_buf_2 2] $at $core_reset
  }
}
set patch_spares $spare_count

# general clusters
# A unit's named cells are split by x into as many groups as it has clusters, and each
# cluster goes to the middle of its group.
foreach {unit clusters} $unit_clusters {
  set cells {}
  foreach inst [$block getInsts] {
    if {[string match $unit.* [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend cells [list {*}[$inst getLocation] $inst]
    }
  }
  if {![llength $cells]} {
    stop "spares: unit $unit has no cells"
  }
  set cells [lsort -integer -index 0 $cells]
  # a unit that synthesis flattened into a few named cells gets its clusters side by side
  while {[llength $cells] < $clusters} {
    set cells [concat $cells $cells]
  }
  set reset $core_reset
  if {$unit eq "u_ring"} {
    foreach entry $cells {
      set inst [lindex $entry 2]
      if {[$inst findITerm RESET_B] ne "NULL" && [[$inst findITerm RESET_B] getNet] ne "NULL"} {
        set reset [reset_of [$inst getName]]
        break
      }
    }
  }
  for {set i 0} {$i < $clusters} {incr i} {
    set first [expr {$i * [llength $cells] / $clusters}]
    set last [expr {($i + 1) * [llength $cells] / $clusters - 1}]
    set at [middle [lmap entry [lrange $cells $first $last] {lrange $entry 0 1}]]
    add_cluster [string range $unit 2 end]_$i $general_cluster $at $reset
  }
}

# grid clusters, where the core has rows
set core [$block getCoreArea]
set grid_index 0
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $grid_columns} {incr column} {
    set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $grid_columns}]
    set y [expr {[$core yMin] + ($row + 0.5) * [$core dy] / $grid_rows}]
    set inside 0
    foreach row_object [$block getRows] {
      set box [$row_object getBBox]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set inside 1
        break
      }
    }
    if {!$inside} continue
    add_cluster grid_$grid_index $general_cluster [list [expr {round($x)}] [expr {round($y)}]] $core_reset
    incr grid_index
  }
}

# supplies first, since global_connect passes over a dont_touch cell
global_connect
foreach inst $spare_held {
  foreach pin {VDD VSS} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      stop "spares: [$inst getName]/$pin is on no supply net"
    }
  }
  $inst setDoNotTouch 1
}

set report [open $build_dir/reports/spares.rpt w]
puts $report "spares $spare_count"
puts $report "patch_sites_spares $patch_spares"
foreach entry $spare_sites {
  lassign $entry site count x y
  puts $report [format "site %-26s %3d spares at %8.1f %8.1f" $site $count \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $report
puts "spares: $spare_count cells in [llength $spare_sites] clusters, $patch_spares at the revision's sites"
