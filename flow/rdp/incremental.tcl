# incremental repair of a routed database
# Each cell's master and place and each net's pins are noted before the edits. After
# them only new and resized cells are legalised, and a net loses its wires when it is
# new, gained or lost a pin (a buffer, a pin swap, a clone), or reaches a cell that was
# added, resized or moved, clock nets included: a resized flop moves its clock pin.

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

proc note_layout {} {
  global master_of place_of pins_of
  foreach inst [[ord::get_db_block] getInsts] {
    set master_of([$inst getName]) [[$inst getMaster] getName]
    set place_of([$inst getName]) [concat [$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
      set pins_of([$net getName]) [net_pins $net]
    }
  }
}

proc legalise_changed {} {
  global master_of
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[info exists master_of($name)] && $master_of($name) eq [[$inst getMaster] getName] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {[catch {check_placement -verbose} message]} {
    stop "illegal placement after the repair: $message"
  }
}

proc unroute_changed {} {
  global master_of place_of pins_of
  set block [ord::get_db_block]
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists master_of($name)] || $master_of($name) ne [[$inst getMaster] getName] ||
        $place_of($name) ne [concat [$inst getLocation] [$inst getOrient]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    if {![info exists pins_of($name)] || $pins_of($name) ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  set destroyed 0
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "nets routed again: [dict size $touched], wires removed: $destroyed"
}

# The global router follows the edits from here, so that it routes again only the
# nets that change and the detailed router keeps the wires of the rest.
proc follow_edits {} {
  global signal_layers
  remove_fillers
  set_routing_layers -signal $signal_layers -clock Metal3-Metal5
  set_global_routing_layer_adjustment Metal2 0.65
  set_global_routing_layer_adjustment Metal3 0.3
  set_global_routing_layer_adjustment Metal4 0.15
  set_global_routing_layer_adjustment Metal5 0.15
  global_route -start_incremental
}

proc route_changed {prefix} {
  global build_dir
  global_route -end_incremental -congestion_report_file $build_dir/reports/${prefix}_congestion.rpt
  filler_placement {sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $build_dir/reports/${prefix}_drc.rpt -or_seed 42 -droute_end_iter 64 -verbose 1
  repair_routed_antennas $build_dir/reports/${prefix}_antennas.rpt
}
