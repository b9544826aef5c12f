source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair.tcl
read_stage 4_cts
read_constraints 1

# routing resources
# Metal2 is crowded by the cell pins and the SRAM pins, so the global router keeps back
# more of it than of the upper layers. This also keeps detailed routing short.
# With the register copies of the 132 MHz grade, 0.3 on Metal3 and 0.15 on Metal5 left
# three gcells one track over at group A's channel mouths after 100 rounds (run g3),
# with the layers at 42% and 12% overall, so less of them is kept back.
set_routing_layers -signal $signal_layers -clock Metal3-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1

# open outputs of the spare cells
# The router ran Metal2 over the open outputs of 202 spares in run g3s, so that the
# Doppler revision could not reach them and took a spare 450 um from its site. Each
# spare output keeps a Metal2 blockage over the longest part of its Metal1 shapes
# that stands 0.3 um clear of the cell's other pins, until the finish stage removes it. The
# spares are fixed from here on, so that no later legalisation moves a cell out from
# under its blockage.
proc pin_rects {iterm} {
  set inst [$iterm getInst]
  set body [$inst getBBox]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set orient [$inst getOrient]
  set rects {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "Metal1"} continue
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      if {$orient in {MY R180}} {
        lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
      }
      if {$orient in {MX R180}} {
        lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
      }
      lappend rects [list [expr {$x1 + [$body xMin]}] [expr {$y1 + [$body yMin]}] \
        [expr {$x2 + [$body xMin]}] [expr {$y2 + [$body yMin]}]]
    }
  }
  return $rects
}

set block [ord::get_db_block]
set metal2 [[[ord::get_db] getTech] findLayer Metal2]
set clearance [expr {round(0.3 * [$block getDefUnits])}]
set shortest_clear [expr {round(0.5 * [$block getDefUnits])}]
set spare_blockages 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  $inst setPlacementStatus FIRM
  if {[string match *_tie [$inst getName]]} continue
  set others {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    } else {
      lappend others {*}[pin_rects $iterm]
    }
  }
  foreach iterm $outputs {
    set best {}
    set best_height 0
    foreach rect [pin_rects $iterm] {
      lassign $rect x1 y1 x2 y2
      set taken {}
      foreach other $others {
        lassign $other u1 v1 u2 v2
        if {$u1 < $x2 + $clearance && $u2 > $x1 - $clearance} {
          lappend taken [list [expr {$v1 - $clearance}] [expr {$v2 + $clearance}]]
        }
      }
      set bottom $y1
      foreach band [concat [lsort -integer -index 0 $taken] [list [list $y2 $y2]]] {
        lassign $band low high
        set top [expr {min($low, $y2)}]
        if {$top - $bottom > $best_height} {
          set best [list $x1 $bottom $x2 $top]
          set best_height [expr {$top - $bottom}]
        }
        set bottom [expr {max($bottom, $high)}]
      }
    }
    if {$best_height < $shortest_clear} {
      stop "spare [$inst getName]: no part of [[$iterm getMTerm] getName] clear of the other pins"
    }
    odb::dbObstruction_create $block $metal2 {*}$best
    incr spare_blockages
  }
}
puts "route: $spare_blockages spare outputs kept clear on Metal2"

# global route
pin_access
global_route -congestion_report_file $build_dir/reports/congestion.rpt -congestion_iterations 100 -verbose
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# repair on global-route parasitics
repair_design -max_wire_length $max_wire_length
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt
estimate_parasitics -global_routing
# Buffers are not removed once the nets are globally routed: the router crashes on
# a net that a removal merges (GlobalRouter::removeNet).
# Rebuffering strung up to 18 sg13g2_buf_1 in series here (2.2 ns on one path), so
# setup is repaired by sizing, pin swaps and cloning only.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 100 -skip_buffer_removal \
  -skip_buffering
# Hold stays as the clock stage left it until the repair on extracted parasitics.
# Hold repair here crashed the router in the same way.
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_timing.rpt

# antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
if {[catch {check_placement -verbose} message]} {
  stop "illegal placement after antenna repair: $message"
}

estimate_parasitics -global_routing
set report [open $build_dir/reports/grt_timing.rpt w]
puts $report "setup_wns_slow [sta::worst_slack -max -corner slow]"
puts $report "setup_tns_slow [sta::total_negative_slack -max -corner slow]"
puts $report "hold_wns_fast [sta::worst_slack -min -corner fast]"
close $report
save_stage 5_1_grt

# fill cells go in before detailed routing, decap cells never
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect

# detailed route
detailed_route -output_drc $build_dir/reports/route_drc.rpt -output_maze $build_dir/logs/maze.log \
  -or_seed 42 -droute_end_iter 64 -verbose 1

repair_routed_antennas $build_dir/reports/route_antennas.rpt
save_stage 5_route
