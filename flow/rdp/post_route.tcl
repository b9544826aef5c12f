source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair.tcl
source [file dirname [info script]]/extract.tcl
read_stage 5_route
read_constraints 1
set block [ord::get_db_block]

# Repair on the routed wires. Global-route estimates miss some long nets by a factor
# of two once they are drawn, with their vias, so slew, setup and hold are repaired
# again on extracted parasitics and only the nets that change are routed again.

read_extracted
timing_figures $build_dir/reports/route_timing.rpt

# repairs
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
}

foreach inst [$block getInsts] {
  set master_of([$inst getName]) [[$inst getMaster] getName]
  set place_of([$inst getName]) [concat [$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    set pins_of([$net getName]) [net_pins $net]
  }
}
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
# Buffers are not removed here, because the incremental router loses the wires of
# nets that a removal merges.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 100 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -verbose

# new and resized cells, and the nets that reach them
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_of($name)] || $master_of($name) ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "cells added or resized: [llength $changed]"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
  stop "illegal placement after the repair: $message"
}

# cells that the legaliser moved count as changed too
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists place_of($name)] && $place_of($name) ne [concat [$inst getLocation] [$inst getOrient]] &&
      [lsearch -exact $changed $inst] < 0} {
    lappend changed $inst
  }
}

set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set nets [$net getName] $net
    }
  }
}
# nets that gained or lost pins, where a buffer was removed or a load was moved
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  set name [$net getName]
  if {![info exists pins_of($name)] || $pins_of($name) ne [net_pins $net]} {
    dict set nets $name $net
  }
}
foreach net [dict values $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "nets routed again: [dict size $nets]"
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_post_route.rpt

filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $build_dir/reports/post_route_drc.rpt -or_seed 42 -droute_end_iter 64 -verbose 1
repair_routed_antennas $build_dir/reports/post_route_antennas.rpt
save_stage 5_2_repair
