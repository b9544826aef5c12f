source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair.tcl
source [file dirname [info script]]/extract.tcl
source [file dirname [info script]]/incremental.tcl
# One round of repair, from ROUND_IN to ROUND_OUT. The stage runs three times, from
# 5_route to 5_2_repair, 5_3_repair and 5_4_repair.
set round_in $::env(ROUND_IN)
set round_out $::env(ROUND_OUT)
read_stage $round_in
read_constraints 1
set block [ord::get_db_block]

# Repair on the routed wires. Global-route estimates miss some long nets by a factor
# of two once they are drawn, with their vias, so slew, setup and hold are repaired
# again on extracted parasitics. Only the nets that the repair changes lose their
# wires: routing every net again brought back detours on long nets that the repair
# had counted as short (-2.23 ns at sign-off after +0.01 ns here).
# Each later round repairs the nets of the one before on their drawn wires.

# Nets that the repair creates or changes have no extracted wires. With placement
# estimates loaded first and the extracted parasitics over them, the resizer
# estimates each net that it touches and keeps the extracted wires of the rest.
# Without the estimates such nets counted as having no wire (EST-0027): a slew
# buffer sized as sg13g2_buf_1 for no load met 246 fF once routed, and a repaired
# +0.05 ns read -2.59 ns after routing. Global-route estimates under the extracted
# ones stopped the resizer (EST-0104, RSZ-0074).
extract_apart $round_in
# Started after the estimates, the incremental router left them inconsistent
# (EST-0104).
follow_edits

# far clock sinks
# Behind the clock gates of the phase units and the read select, the tree builder
# hangs seven sinks scattered over up to 1.8 mm on one sg13g2_buf_8, and their slew
# exceeds 150 ps at the typical corner. Sinks more than 200 um from their driver are
# grouped within 100 um, and each group gets a buffer at its middle.
proc buffer_far_sinks {distance diameter} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set unit [[ord::get_db_tech] getDbUnitsPerMicron]
  set limit [expr {$distance * $unit}]
  set span [expr {$diameter * $unit}]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found dx dy
    set groups {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_buf_* $master_name] || [string match *antenna* $master_name]} continue
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $dx) + abs($y - $dy) <= $limit} continue
      # the first group whose seed lies within the diameter takes the sink
      set placed 0
      for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex $groups $i] sx sy members
        if {abs($x - $sx) + abs($y - $sy) <= $span} {
          lappend members $iterm
          lset groups $i [list $sx $sy $members]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list $x $y [list $iterm]]
      }
    }
    foreach group $groups {
      set members [lindex $group 2]
      set xs {}
      set ys {}
      foreach iterm $members {
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
      set buffer [odb::dbInst_create $block $master "clock_far_$count"]
      set branch [odb::dbNet_create $block "clock_far_net_$count"]
      $branch setSigType CLOCK
      foreach iterm $members {
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      $buffer setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
        [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $buffer setPlacementStatus PLACED
      incr count
    }
  }
  puts "far clock sink groups buffered: $count"
}

note_layout

# repairs
# The estimates come after the clock branches, which would otherwise leave them
# inconsistent too (EST-0104).
buffer_far_sinks 200 100
estimate_parasitics -placement
read_spefs
timing_figures $build_dir/reports/${round_out}_start_timing.rpt
repair_design -slew_margin 10 -cap_margin 10
# Buffers are not removed: a removal merges nets whose wires would be lost.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 100 -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -verbose

legalise_changed
unroute_changed
route_changed $round_out
save_stage $round_out

read_extracted
timing_figures $build_dir/reports/${round_out}_timing.rpt
