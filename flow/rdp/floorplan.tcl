source [file dirname [info script]]/setup.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_views
read_verilog $build_dir/1_synth.v
link_design rdp
source $platform/setRC.tcl
read_constraints

# notched outline
# Every corner is computed in units of the manufacturing grid, so W must divide by 9 there.
set grid 0.005
set width_steps [expr {round($die_width / $grid)}]
if {$width_steps % 9 != 0} {
  stop "die width $die_width um puts the notch off the [format %.3f $grid] um grid"
}
set height_steps [expr {$width_steps * 2 / 3}]
set notch_x [expr {$width_steps * 2 / 3 * $grid}]
set notch_y [expr {$height_steps * 2 / 3 * $grid}]
set die_w [expr {$width_steps * $grid}]
set die_h [expr {$height_steps * $grid}]
# The core's upper and inner edges are pulled in to the site and row grids, so that every
# row keeps at least the margin from the die edge, the notch's too.
set site_w 0.48
set row_h 3.78
proc grid_below {value origin pitch} {
  return [format %.3f [expr {$origin + floor(($value - $origin) / $pitch + 1e-9) * $pitch}]]
}
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [grid_below [expr {$die_w - $core_margin_x}] $core_x0 $site_w]
set core_y1 [grid_below [expr {$die_h - $core_margin_y}] $core_y0 $row_h]
set core_notch_x [grid_below [expr {$notch_x - $core_margin_x}] $core_x0 $site_w]
set core_notch_y [grid_below [expr {$notch_y - $core_margin_y}] $core_y0 $row_h]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_w 0 $die_w $notch_y $notch_x $notch_y $notch_x $die_h 0 $die_h] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y0 $core_x1 $core_notch_y \
    $core_notch_x $core_notch_y $core_notch_x $core_y1 $core_x0 $core_y1]

# routing tracks
# The platform's tracks miss the cell pins, so Metal1 to Metal5 share one 0.48 by 0.42 grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# scan flops
# Every flop becomes its scan twin here, before the grid and placement see its size.
# The chains are stitched by location after global placement.
scan_replace

# macros
set block [ord::get_db_block]

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    stop "[llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

proc grid_above {value origin pitch} {
  return [format %.3f [expr {$origin + ceil(($value - $origin) / $pitch - 1e-9) * $pitch}]]
}

proc place_at {inst x y orient} {
  global core_x0 core_y0 site_w row_h
  set x [grid_above $x $core_x0 $site_w]
  set y [grid_above $y $core_y0 $row_h]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  return [expr {$y + [[$inst getMaster] getHeight] / 1000.0}]
}

# Each group is two facing pairs: bank0 and bank2 mirrored so that their pins face up into
# the channel, bank1 and bank3 upright with pins facing down into the same channel.
set bank_w [expr {[[[find_macro *u_group_a.bank0*] getMaster] getWidth] / 1000.0}]
set group_x(a) $core_x0
set group_x(b) [grid_below [expr {$core_x1 - $bank_w}] $core_x0 $site_w]
foreach group {a b} {
  set y $core_y0
  set y [place_at [find_macro *u_group_$group.bank0*] $group_x($group) $y MX]
  set y [place_at [find_macro *u_group_$group.bank1*] $group_x($group) [expr {$y + $bank_channel}] R0]
  set y [place_at [find_macro *u_group_$group.bank2*] $group_x($group) [expr {$y + $bank_gap}] MX]
  set y [place_at [find_macro *u_group_$group.bank3*] $group_x($group) [expr {$y + $bank_channel}] R0]
  set group_top($group) $y
}

# peak lists along the north edge, pins facing south
set list_h [expr {[[[find_macro *u_list_a.ram*] getMaster] getHeight] / 1000.0}]
set list_y [grid_below [expr {$core_y1 - $list_h}] $core_y0 $row_h]
place_at [find_macro *u_list_a.ram*] [expr {$core_x0 + $list_a_x}] $list_y R0
place_at [find_macro *u_list_b.ram*] [expr {$core_x0 + $list_b_x}] $list_y R0

# keep-outs
set halo [expr {round($macro_halo * 1000)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setHalo $halo $halo $halo $halo 0
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# channel density
# Each bank channel carries 128 read bits, the addresses and the write word to its mouth,
# so its cells are held to half density to leave room for the wires and the hold buffers.
foreach group {a b} {
  foreach lower {bank0 bank2} upper {bank1 bank3} {
    set box_low [[find_macro *u_group_$group.$lower*] getBBox]
    set box_high [[find_macro *u_group_$group.$upper*] getBBox]
    create_blockage -region [list [expr {[$box_low xMin] / 1000.0}] [expr {[$box_low yMax] / 1000.0}] \
      [expr {[$box_high xMax] / 1000.0}] [expr {[$box_high yMin] / 1000.0}]] \
      -max_density [expr {round($channel_density * 100)}]
  }
}
# The legaliser takes a partial blockage for a hard one unless it is marked soft.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    $blockage setSoft
  }
}

# pins
# A pin is 1 um deep and lies wholly inside the die, its outer end on the edge.
proc place_edge {ports layer edge start pitch} {
  global notch_x notch_y
  set depth 1.0
  set half [expr {$depth / 2}]
  set position $start
  foreach port $ports {
    switch $edge {
      south { set location [list $position $half] }
      west { set location [list $half $position] }
      notch_south { set location [list $position [expr {$notch_y - $half}]] }
      notch_west { set location [list [expr {$notch_x - $half}] $position] }
    }
    set size [expr {$edge in {south notch_south} ? [list 0.2 $depth] : [list $depth 0.2]}]
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -placed_status
    set position [expr {$position + $pitch}]
  }
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# map stream and core clock around the notch's inner corner
set corner_gap 20.0
set pin_pitch 8.0
place_edge {clk_core map_valid map_ready map_slope map_frame} Metal3 notch_west \
  [expr {$notch_y + $corner_gap}] $pin_pitch
place_edge [bus map_data 16] Metal3 notch_west [expr {$notch_y + $corner_gap + 5 * $pin_pitch}] $pin_pitch
place_edge [concat rst_core_n [lrange [bus map_data 32] 16 end]] Metal2 notch_south \
  [expr {$notch_x + $corner_gap}] $pin_pitch

# target stream on the south edge, between the bank groups
set tgt_ports [concat tgt_valid tgt_ready [bus tgt_data 64]]
set tgt_x [expr {($group_x(a) + $bank_w + $group_x(b)) / 2 - [llength $tgt_ports] * $pin_pitch / 2}]
place_edge $tgt_ports Metal2 south $tgt_x $pin_pitch

# ring, ring clock and scan on the west edge, above group A
set west_ports [concat clk_ring rst_ring_n ring_in ring_out ring_shift ring_capture ring_update \
  scan_en scan_mode [bus scan_in 8] [bus scan_out 8]]
place_edge $west_ports Metal3 west [expr {$group_top(a) + 4 * $macro_halo}] $pin_pitch

# power grid
source $flow_dir/rdp/pdn.tcl

# macro legality
# Standard cells are not placed yet, so check_placement waits for the placement stage.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set inside_lower [expr {[$box xMin] >= $core_x0 * 1000 && [$box xMax] <= $core_x1 * 1000 &&
    [$box yMin] >= $core_y0 * 1000 && [$box yMax] <= $core_notch_y * 1000}]
  set inside_left [expr {[$box xMin] >= $core_x0 * 1000 && [$box xMax] <= $core_notch_x * 1000 &&
    [$box yMin] >= $core_y0 * 1000 && [$box yMax] <= $core_y1 * 1000}]
  if {!$inside_lower && !$inside_left} {
    stop "macro [$inst getName] lies outside the notched core"
  }
  foreach {name other} $macro_boxes {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
        [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      stop "macros [$inst getName] and $name overlap"
    }
  }
  lappend macro_boxes [$inst getName] $box
}

save_stage 2_floorplan
