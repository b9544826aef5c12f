# metal-only ECO
# The detailed router reroutes touched nets whole and moves their neighbours on every
# layer, so the changed nets are routed in a scratch session from DEF, where every other
# net is held as special wiring, and only their new wiring is written into this block.

set metal_layers Metal2-Metal3

# before the edits, or from the DEF that was written with the base database
proc metal_eco_note {work {base_def ""}} {
  file mkdir $work
  if {$base_def eq ""} {
    write_def $work/base.def
  } else {
    file copy -force $base_def $work/base.def
  }
}

proc metal_eco_step {work step args} {
  if {[catch {exec {*}$args >& $work/$step.log} message]} {
    puts [exec tail -20 $work/$step.log]
    stop "metal ECO $step failed, see $work/$step.log"
  }
}

# wiring from the splice, one net after another
# A net whose base wiring is cut is encoded anew from its DEF statements, and a net
# that only gains a branch keeps its base wire and has the branch appended to it. A net
# whose wiring is cut away whole is left without a wire, since an empty one stops the
# detailed router (DRT-0310).
proc metal_eco_wires {path} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set encoder [odb::dbWireEncoder]
  set nets {}
  set in [open $path]
  while {[gets $in line] >= 0} {
    set words [regexp -inline -all {\S+} $line]
    switch -- [lindex $words 0] {
      net {
        lassign $words - name mode
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          stop "metal ECO: no net $name in the block"
        }
        if {$mode eq "replace" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        set open 0
        lappend nets $net
      }
      path {
        if {!$open} {
          if {[$net getWire] eq "NULL"} {
            $encoder begin [odb::dbWire_create $net]
          } else {
            $encoder append [$net getWire]
          }
          set open 1
        }
        $encoder newPath [$tech findLayer [lindex $words 2]] [lindex $words 1]
      }
      point {
        $encoder addPoint {*}[lrange $words 1 end]
      }
      via {
        set via [$tech findVia [lindex $words 1]]
        if {$via eq "NULL"} {
          stop "metal ECO: no via [lindex $words 1]"
        }
        $encoder addTechVia $via
      }
      rect {
        $encoder addRect {*}[lrange $words 1 end]
      }
      end {
        if {$open} {
          $encoder end
        }
      }
    }
  }
  close $in
  return $nets
}

# after the edits
proc metal_eco_route {work} {
  global flow_dir tech_lef cell_lef macro_lefs metal_layers
  set lefs [concat [list $tech_lef $cell_lef] $macro_lefs]
  set script $flow_dir/rdp/held_def.py
  write_def $work/patched.def
  metal_eco_step $work plan python3 $script scratch $work $metal_layers {*}$lefs
  puts [exec cat $work/plan.log]

  # scratch session
  metal_eco_step $work route env BUILD_DIR=$work/scratch METAL_WORK=$work METAL_LAYERS=$metal_layers \
    openroad -no_init -no_splash -exit -threads $::env(THREADS) $flow_dir/rdp/metal_route.tcl

  metal_eco_step $work splice python3 $script splice $work {*}$lefs
  set nets [metal_eco_wires $work/wires.txt]
  puts "metal ECO: [llength $nets] nets rewired"

  # checks of the result
  # Every check runs before the first failure stops the stage, so that one round shows
  # all that the patch has to change.
  write_def $work/final.def
  set failures {}
  if {[catch {exec python3 $script check $work {*}$lefs >& $work/check.log}]} {
    lappend failures "held layers, pin metal or joins, see $work/check.log"
  }
  puts [exec cat $work/check.log]

  # The router's own checker sees the routes together with the base wiring of their
  # nets, which the scratch session held apart.
  set in [open $work/boxes.txt]
  set boxes [split [string trim [read $in]] "\n"]
  close $in
  set markers 0
  foreach box $boxes {
    set report $work/final_drc_[incr index].rpt
    drt::check_drc -box $box -output_file $report
    set in [open $report]
    incr markers [regexp -all -line {^\s*violation type} [read $in]]
    close $in
  }
  puts "metal ECO: [llength $boxes] areas checked, $markers DRC markers"
  if {$markers > 0} {
    lappend failures "$markers DRC markers, see $work/final_drc_*.rpt"
  }

  set violations 0
  foreach net $nets {
    incr violations [check_antennas -net [$net getName]]
  }
  puts "metal ECO: $violations antenna violations"
  if {$violations > 0} {
    lappend failures "$violations antenna violations on the rewired nets"
  }
  if {[llength $failures]} {
    stop "metal ECO: [join $failures {; }]"
  }
  return $nets
}
