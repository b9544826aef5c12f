set root [file normalize [file dirname [info script]]/..]
set failures 0

proc result {item ok detail} {
  global failures
  puts [format "%-4s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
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
    puts "check_floorplan: $failures failed"
    exit 1
  }
  puts "check_floorplan: all passed"
  exit 0
}

if {[catch {source $root/flow/rdp/settings.tcl} message]} {
  result settings 0 "flow settings not read: $message"
  finish
}
set database [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$root/build/rdp/3_place.odb"}]
if {![file exists $database] || [catch {read_db $database} message]} {
  result database 0 "$database could not be read"
  finish
}
puts "     database $database"
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

proc um {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc polygon_points {polygon} {
  set points [$polygon getPoints]
  set list {}
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    set xy [list [$point getX] [$point getY]]
    if {![llength $list] || $xy ne [lindex $list end]} {
      lappend list $xy
    }
  }
  if {[llength $list] > 1 && [lindex $list 0] eq [lindex $list end]} {
    set list [lrange $list 0 end-1]
  }
  return $list
}

proc polygon_area {points} {
  set sum 0.0
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] xa ya
    lassign [lindex $points [expr {($i + 1) % $count}]] xb yb
    set sum [expr {$sum + double($xa) * $yb - double($xb) * $ya}]
  }
  return [expr {abs($sum) / 2.0}]
}

# outline
check outline {
  set die_points [polygon_points [$block getDieAreaPolygon]]
  set die [$block getDieArea]
  set x0 [$die xMin]
  set y0 [$die yMin]
  set width [$die dx]
  set height [$die dy]
  set notch_x [expr {$x0 + $width * 2 / 3}]
  set notch_y [expr {$y0 + $height * 2 / 3}]
  set expected [list [list $x0 $y0] [list [expr {$x0 + $width}] $y0] [list [expr {$x0 + $width}] $notch_y] \
    [list $notch_x $notch_y] [list $notch_x [expr {$y0 + $height}]] [list $x0 [expr {$y0 + $height}]]]
  set grid [expr {round(0.005 * $dbu)}]
  set off_grid [lmap point $die_points {
    expr {([lindex $point 0] % $grid || [lindex $point 1] % $grid) ? $point : [continue]}
  }]
  result die_ratio [expr {$height * 3 == $width * 2}] "die [um $width] x [um $height] um"
  result die_notch [expr {$width % 3 == 0 && $height % 3 == 0 && [lsort $die_points] eq [lsort $expected]}] \
    "[llength $die_points] corners, notch [um [expr {$x0 + $width - $notch_x}]] x [um [expr {$y0 + $height - $notch_y}]] um at the northeast corner"
  result die_grid [expr {![llength $off_grid]}] \
    "[llength $off_grid] of [llength $die_points] corners off the [um $grid] um grid"
}

# core inset
# Rows snap the core's inner edges to the row and site grid, so a margin may come out up
# to one pitch below its setting.
check core_inset {
  set core_points [polygon_points [$block getCoreAreaPolygon]]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set pitch_x [$site getWidth]
  set pitch_y [$site getHeight]
  set core_notch_x [tcl::mathfunc::max {*}[lmap point $core_points {
    expr {[lindex $point 1] == [$core yMax] ? [lindex $point 0] : [continue]}}]]
  set core_notch_y [tcl::mathfunc::max {*}[lmap point $core_points {
    expr {[lindex $point 0] == [$core xMax] ? [lindex $point 1] : [continue]}}]]
  set core_area [polygon_area $core_points]
  set shape_area [expr {double([$core dx]) * [$core dy] -
    double([$core xMax] - $core_notch_x) * ([$core yMax] - $core_notch_y)}]
  set insets [list \
    west [expr {[$core xMin] - $x0}] $core_margin_x $pitch_x \
    south [expr {[$core yMin] - $y0}] $core_margin_y $pitch_y \
    east [expr {$x0 + $width - [$core xMax]}] $core_margin_x $pitch_x \
    north [expr {$y0 + $height - [$core yMax]}] $core_margin_y $pitch_y \
    notch_west [expr {$notch_x - $core_notch_x}] $core_margin_x $pitch_x \
    notch_south [expr {$notch_y - $core_notch_y}] $core_margin_y $pitch_y]
  set short {}
  set figures {}
  foreach {edge inset margin pitch} $insets {
    lappend figures "$edge [um $inset]"
    if {$inset <= 0 || $inset < round($margin * $dbu) - $pitch} {
      lappend short "$edge [um $inset]"
    }
  }
  set notched [expr {abs($core_area - $shape_area) < 1.0}]
  result core_inset [expr {$notched && ![llength $short]}] \
    "[join $figures {, }] um (settings $core_margin_x, $core_margin_y)[expr {$notched ? {} : {, core is not the notched rectangle}}][expr {[llength $short] ? ", short of the margin: [join $short {, }]" : {}}]"
}

# utilization
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
check utilization {
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  # the core area follows the square of W, which stays a multiple of 0.045 um
  set needed [expr {double($width) / $dbu * sqrt($utilization / $target_utilization)}]
  set needed [format %.3f [expr {ceil($needed / 0.045) * 0.045}]]
  result utilization [expr {$utilization >= 48.0 && $utilization <= 56.0}] \
    [format "%.2f %% (cells %.0f um2, macros %.0f um2, core %.0f um2, band 48 to 56), W = %s um gives %s %%" \
      $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] \
      [expr {$core_area / $dbu / $dbu}] $needed $target_utilization]
}

# macros inside the core
proc inside_polygon {x y points} {
  set inside 0
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] xa ya
    lassign [lindex $points [expr {($i + 1) % $count}]] xb yb
    if {($ya > $y) != ($yb > $y) && $x < $xa + double($xb - $xa) * ($y - $ya) / ($yb - $ya)} {
      set inside [expr {!$inside}]
    }
  }
  return $inside
}

# A box lies inside a polygon when no edge cuts its interior and its centre is inside.
proc box_inside {box points} {
  set count [llength $points]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $points $i] xa ya
    lassign [lindex $points [expr {($i + 1) % $count}]] xb yb
    if {$ya == $yb && $ya > [$box yMin] && $ya < [$box yMax] &&
        max($xa, $xb) > [$box xMin] && min($xa, $xb) < [$box xMax]} {
      return 0
    }
    if {$xa == $xb && $xa > [$box xMin] && $xa < [$box xMax] &&
        max($ya, $yb) > [$box yMin] && min($ya, $yb) < [$box yMax]} {
      return 0
    }
  }
  return [inside_polygon [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] $points]
}

check macro_inside {
  set outside [lmap inst $macros {
    expr {[$inst isPlaced] && [box_inside [$inst getBBox] $core_points] ? [continue] : [$inst getName]}
  }]
  result macro_inside [expr {[llength $macros] == 10 && ![llength $outside]}] \
    "[llength $macros] macros, [llength $outside] not placed inside the core [lrange $outside 0 3]"
}

# macro orientation
proc find_macro {pattern} {
  global macros
  set found [lmap inst $macros {expr {[string match $pattern [$inst getName]] ? $inst : [continue]}}]
  if {[llength $found] != 1} {
    error "[llength $found] macros match $pattern"
  }
  return [lindex $found 0]
}

# edge that holds the signal pins: north, south or mixed
proc pin_side {inst} {
  set box [$inst getBBox]
  set north 0
  set south 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {[$pin yMax] == [$box yMax]} { incr north }
    if {[$pin yMin] == [$box yMin]} { incr south }
  }
  return [expr {$north && !$south ? "north" : ($south && !$north ? "south" : "mixed")}]
}

check macro_orientation {
  set wrong {}
  set figures {}
  foreach group {a b} {
    foreach lower {bank0 bank2} upper {bank1 bank3} {
      set low [find_macro *u_group_$group.$lower.*]
      set high [find_macro *u_group_$group.$upper.*]
      set channel [expr {[[$high getBBox] yMin] - [[$low getBBox] yMax]}]
      lappend figures "$group.$lower [$low getOrient]/$group.$upper [$high getOrient] channel [um $channel] um"
      if {[$low getOrient] ne "MX" || [pin_side $low] ne "north" || [$high getOrient] ne "R0" ||
          [pin_side $high] ne "south" || $channel < round($bank_channel * $dbu) - $pitch_y} {
        lappend wrong "$group.$lower [$low getOrient] pins [pin_side $low], $group.$upper [$high getOrient] pins [pin_side $high], channel [um $channel] um"
      }
    }
  }
  foreach name {u_list_a u_list_b} {
    set list [find_macro *$name.ram.*]
    lappend figures "$name [$list getOrient]"
    if {[$list getOrient] ne "R0" || [pin_side $list] ne "south"} {
      lappend wrong "$name [$list getOrient] pins [pin_side $list]"
    }
  }
  result macro_orientation [expr {![llength $wrong]}] \
    [expr {[llength $wrong] ? [join $wrong "; "] : "banks face their channels, lists face south ([join $figures {, }])"}]
}

# keep-outs
check macro_keepout {
  set halo [expr {round($macro_halo * $dbu)}]
  set no_halo {}
  foreach macro $macros {
    set box [$macro getHalo]
    if {$box eq "NULL" || min([$box xMin], [$box yMin], [$box xMax], [$box yMax]) < $halo} {
      lappend no_halo [$macro getName]
    }
  }
  set intruders 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
      set keep [$macro getBBox]
      if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
          [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
        if {$intruders < 3} {
          puts "     [$inst getName] within $macro_halo um of [$macro getName]"
        }
        incr intruders
        break
      }
    }
  }
  result macro_keepout [expr {![llength $no_halo] && $intruders == 0}] \
    "[expr {[llength $macros] - [llength $no_halo]}] of [llength $macros] macros with a $macro_halo um halo, $intruders cells inside one"
}

# pin sides
# A pin belongs to the die edge that its box touches or straddles.
proc edge_of {bterm} {
  global x0 y0 width height notch_x notch_y
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    return unplaced
  }
  set box [[lindex $pins 0] getBBox]
  set x1 [expr {$x0 + $width}]
  set y1 [expr {$y0 + $height}]
  if {[$box yMin] <= $y0 && $y0 <= [$box yMax]} { return south }
  if {[$box xMin] <= $x0 && $x0 <= [$box xMax]} { return west }
  if {[$box xMin] <= $notch_x && $notch_x <= [$box xMax] && [$box yMin] >= $notch_y} { return notch }
  if {[$box yMin] <= $notch_y && $notch_y <= [$box yMax] && [$box xMin] >= $notch_x} { return notch }
  if {[$box yMin] <= $y1 && $y1 <= [$box yMax]} { return north }
  if {[$box xMin] <= $x1 && $x1 <= [$box xMax]} { return east }
  return inside
}

check pin_sides {
  set sides {
    map_* notch clk_core notch rst_core_n notch tgt_* south
    ring_* west clk_ring west rst_ring_n west scan_* west
  }
  set misplaced {}
  set outside {}
  set counted 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set wanted none
    foreach {pattern side} $sides {
      if {[string match $pattern $name]} {
        set wanted $side
        break
      }
    }
    incr counted
    set side [edge_of $bterm]
    if {$side ne $wanted} {
      lappend misplaced "$name $side"
    }
    foreach pin [$bterm getBPins] {
      if {![box_inside [$pin getBBox] $die_points]} {
        lappend outside $name
        break
      }
    }
  }
  result pin_sides [expr {$counted > 0 && ![llength $misplaced] && ![llength $outside]}] \
    "$counted signal pins, [llength $misplaced] off their edge [lrange $misplaced 0 4], [llength $outside] reaching outside the die [lrange $outside 0 2]"
}

# routing layers
check routing_layers {
  set top_level [[$tech findLayer Metal5] getRoutingLevel]
  set above {}
  foreach script [glob $root/flow/rdp/*.tcl] {
    set file [open $script]
    set lines [split [read $file] \n]
    close $file
    foreach line $lines {
      if {![regexp {routing_layer} $line] || [regexp {^\s*#} $line]} continue
      catch {set line [subst -nocommands -nobackslashes $line]}
      foreach word [split $line " -\t{}"] {
        set layer [$tech findLayer $word]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
          lappend above "[file tail $script]: $word"
        }
      }
    }
  }
  foreach word [split $signal_layers -] {
    if {[$tech findLayer $word] eq "NULL" || [[$tech findLayer $word] getRoutingLevel] > $top_level} {
      lappend above "settings: $word"
    }
  }
  set stray {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] eq "TopMetal2"} {
          lappend stray "[$net getName] stripe on TopMetal2"
          break
        }
      }
    }
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
      if {[$shape isVia]} continue
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        lappend stray "[$net getName] on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] eq "TopMetal2" ||
            ([$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $top_level)} {
          lappend stray "pin [$bterm getName] on [$layer getName]"
        }
      }
    }
  }
  # the notch itself is blocked on every layer, outside the die
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "TopMetal2" && [box_inside $box $die_points]} {
      lappend stray "obstruction on TopMetal2"
    }
  }
  set stray [lsort -unique $stray]
  result routing_layers [expr {![llength $above] && ![llength $stray]}] \
    "signals on $signal_layers, [llength $above] flow settings above Metal5 [lrange $above 0 3], [llength $stray] shapes above Metal5 or on TopMetal2 [lrange $stray 0 3]"
}

# scan chains
# Clock domains are traced from the clock ports through buffers, inverters and clock gates.
proc trace_clock {net domain} {
  global domain_of
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "CLK" && [regexp {^sg13g2_(s?df|dl[hl])} $master]} {
      lappend domain_of([$inst getName]) $domain
    } elseif {$pin eq "CLK" && [regexp {^sg13g2_s?lgcp} $master]} {
      trace_clock [[$inst findITerm GCLK] getNet] $domain
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          trace_clock [$out getNet] $domain
        }
      }
    }
  }
}

# nets reached from a net through buffers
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

# A synchroniser's first stage is the meta register of either wrapper, or any flop that
# takes its D straight from a flop of the other clock and feeds only the D of one flop.
# A register that captures a qualified bus from the other clock is not one.
proc first_stage {inst} {
  global domain_of
  if {[regexp {(^|\.)meta(\$|\[|$)} [$inst getName]]} {
    return 1
  }
  set d_net [[$inst findITerm D] getNet]
  set q_net [[$inst findITerm Q] getNet]
  if {$d_net eq "NULL" || $q_net eq "NULL"} {
    return 0
  }
  set crossing 0
  foreach iterm [$d_net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [info exists domain_of([$driver getName])] &&
        $domain_of([$driver getName]) ne $domain_of([$inst getName])} {
      set crossing 1
    }
  }
  set loads [lmap iterm [$q_net getITerms] {expr {[$iterm isInputSignal] ? [[$iterm getMTerm] getName] : [continue]}}]
  return [expr {$crossing && $loads eq "D"}]
}

check scan_chains {
  array set domain_of {}
  trace_clock [[$block findBTerm clk_core] getNet] clk_core
  trace_clock [[$block findBTerm clk_ring] getNet] clk_ring

  # Spare flops are named as spares and join a chain only when a revision uses one.
  set flops {}
  set spares {}
  set plain {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master] && [string match spare_* [$inst getName]]} {
      lappend spares $inst
    } elseif {[string match sg13g2_sdf* $master]} {
      lappend flops $inst
    } elseif {[regexp {^sg13g2_(df|dl[hl])} $master]} {
      lappend plain [$inst getName]
    }
  }

  set enable_nets [buffered [[$block findBTerm scan_en] getNet]]
  set no_enable [lmap inst $flops {expr {[[$inst findITerm SCE] getNet] in $enable_nets ? [continue] : [$inst getName]}}]

  array set chain_of {}
  set problems {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || $out_port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend problems "chain $chain has no ports"
      continue
    }
    set net [$port getNet]
    set members {}
    while {1} {
      set loads {}
      foreach reached [buffered $net] {
        foreach iterm [$reached getITerms] {
          if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} {
            lappend loads [$iterm getInst]
          }
        }
      }
      if {![llength $loads]} break
      if {[llength $loads] > 1} {
        lappend problems "chain $chain forks after [llength $members] flops"
      }
      set next [lindex $loads 0]
      if {[info exists chain_of([$next getName])]} {
        lappend problems "[$next getName] on chains $chain_of([$next getName]) and $chain"
        break
      }
      set chain_of([$next getName]) $chain
      lappend members $next
      set net [[$next findITerm Q] getNet]
      if {$net eq "NULL"} break
    }
    set wanted [expr {$chain == 7 ? "clk_ring" : "clk_core"}]
    set domains [lsort -unique [lmap inst $members {
      expr {[info exists domain_of([$inst getName])] ? $domain_of([$inst getName]) : "unclocked"}}]]
    set ends_at_port [expr {$net ne "NULL" && [$out_port getNet] in [buffered $net]}]
    set last [lindex $members end]
    puts [format "     chain %d  %5d flops  %s  last %s" $chain [llength $members] $domains \
      [expr {$last eq "" ? "none" : [$last getName]}]]
    if {![llength $members] || $domains ne $wanted} {
      lappend problems "chain $chain has [llength $members] flops on {$domains}, not $wanted"
    }
    if {!$ends_at_port} {
      lappend problems "chain $chain does not reach scan_out\[$chain\]"
    }
    if {$last ne "" && [first_stage $last]} {
      lappend problems "chain $chain ends on the synchroniser stage [$last getName]"
    }
  }
  set missing [llength [lmap inst $flops {expr {[info exists chain_of([$inst getName])] ? [continue] : $inst}}]]
  if {$missing} {
    lappend problems "$missing scan flops on no chain"
  }
  if {[llength $plain]} {
    lappend problems "[llength $plain] flops or latches without scan [lrange $plain 0 2]"
  }
  if {[llength $no_enable]} {
    lappend problems "[llength $no_enable] scan flops not enabled by scan_en [lrange $no_enable 0 2]"
  }
  result scan_chains [expr {![llength $problems]}] \
    "[llength $flops] scan flops and [llength $spares] spare flops, [array size chain_of] on 8 chains[expr {[llength $problems] ? ": [join [lrange $problems 0 3] {; }]" : {}}]"
}

finish
