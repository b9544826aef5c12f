source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/extract.tcl

# One corner per session. With several corners loaded, the fast timing model
# takes the slow clock-to-output and hides hold misses at the next level.
set corner $::env(CORNER)
read_views $corner
read_db $build_dir/6_final.odb
source $platform/setRC.tcl
read_constraints 1

# The model's arcs must not include the driving cell of the clock port, so the
# drivers of the constraints are taken off here.
set_drive 0 [all_inputs]

# parasitics from the routed wires, as sign-off extracts them
# The extraction goes to a folder of its own for each corner, so that the closure
# stage's parasitics, which the ECO reads, are left as they are and corners built
# side by side don't share files.
set stage_dir $build_dir
set build_dir $stage_dir/views/$corner
file mkdir $build_dir
write_extracted
set build_dir $stage_dir
read_spef -corner $corner $build_dir/views/$corner/5_2_$corner.spef
file copy -force $build_dir/views/$corner/5_2_$corner.spef $build_dir/views/rdp_$corner.spef

# timing model
write_timing_model -library_name rdp_$corner_suffix($corner) \
  $build_dir/views/rdp_$corner.lib.tmp
file rename -force $build_dir/views/rdp_$corner.lib.tmp $build_dir/views/rdp_$corner.lib

# abstract, once
# The abstract writer reads the notch as an obstruction on several layers, TopMetal2
# among them, and a bloated abstract covers the whole bounding box. The abstract keeps
# the drawn shapes instead, loses the notch's rectangles and gives the notched outline on
# the OVERLAP layer, so the top can use the notch, and TopMetal2 over the block.
if {$corner eq "slow"} {
  write_abstract_lef $build_dir/views/rdp.lef.tmp
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set points [[$block getDieAreaPolygon] getPoints]
  set outline {}
  for {set i 0} {$i < [$points size] - 1} {incr i} {
    set point [$points get $i]
    lappend outline [expr {[$point getX] / double($units)}] [expr {[$point getY] / double($units)}]
  }
  set die [$block getDieArea]
  set notch {}
  foreach {x y} $outline {
    if {$x > 0 && $x < [$die xMax] / double($units) && $y > 0 && $y < [$die yMax] / double($units)} {
      set notch [list $x $y [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]]
    }
  }
  if {$notch eq ""} {
    stop "no notch corner in the die outline $outline"
  }

  set in [open $build_dir/views/rdp.lef.tmp]
  set lines [split [read $in] \n]
  close $in
  set kept {}
  set removed 0
  foreach line $lines {
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1] &&
        $x0 == [lindex $notch 0] && $y0 == [lindex $notch 1] && $x1 == [lindex $notch 2] && $y1 == [lindex $notch 3]} {
      incr removed
      continue
    }
    if {[regexp {^\s*OBS\s*$} $line]} {
      lappend kept $line "    LAYER OVERLAP ;" "     POLYGON $outline ;"
      continue
    }
    lappend kept $line
  }
  if {!$removed} {
    stop "the abstract has no obstruction on the notch [join $notch]"
  }

  # a layer left with no shape goes too
  set lef {}
  for {set i 0} {$i < [llength $kept]} {incr i} {
    set line [lindex $kept $i]
    set next [lindex $kept [expr {$i + 1}]]
    if {[regexp {^\s*LAYER\s} $line] && ![regexp {^\s*(RECT|POLYGON)} $next]} continue
    lappend lef $line
  }
  set out [open $build_dir/views/rdp.lef w]
  puts -nonewline $out [join $lef \n]
  close $out
  file delete $build_dir/views/rdp.lef.tmp
  puts "abstract: notch [join $notch] taken out of $removed obstructions"
}
