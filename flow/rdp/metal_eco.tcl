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

# wiring of the named nets, kept apart so that a round can be taken back
proc metal_eco_stash {path} {
  set block [ord::get_db_block]
  set stash {}
  set in [open $path]
  while {[gets $in line] >= 0} {
    set words [regexp -inline -all {\S+} $line]
    if {[lindex $words 0] ne "net"} continue
    set net [$block findNet [lindex $words 1]]
    if {$net eq "NULL"} {
      stop "metal ECO: no net [lindex $words 1] in the block"
    }
    set copy ""
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      set copy [odb::dbWire_create $block]
      $copy append [$net getWire]
    }
    lappend stash $net $copy
  }
  close $in
  return $stash
}

proc metal_eco_restore {stash} {
  foreach {net copy} $stash {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {$copy ne ""} {
      $copy attach $net
    }
  }
}

# spares of the patch under a marker of the scratch routing
proc metal_eco_crowded {report} {
  global spare_used
  set dbu [[ord::get_db_block] getDefUnits]
  set boxes {}
  set in [open $report]
  foreach line [split [read $in] \n] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line - x1 y1 x2 y2]} {
      lappend boxes [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    }
  }
  close $in
  set cells {}
  foreach cell $spare_used {
    set box [$cell getBBox]
    foreach marker $boxes {
      lassign $marker x1 y1 x2 y2
      if {$x1 <= [$box xMax] && [$box xMin] <= $x2 && $y1 <= [$box yMax] && [$box yMin] <= $y2} {
        lappend cells $cell
        break
      }
    }
  }
  list [llength $boxes] $cells
}

# markers of the router's checker as keepouts of the scratch design, grown by a margin
proc metal_eco_keepouts {reports path margin} {
  set out [open $path a]
  set count 0
  foreach report $reports {
    set in [open $report]
    foreach line [split [read $in] \n] {
      if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
          - x1 y1 x2 y2 layer]} {
        puts $out [format "%s %.3f %.3f %.3f %.3f" $layer [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
          [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
        incr count
      }
    }
    close $in
  }
  close $out
  return $count
}

# after the edits
# A marker of the scratch routing on a spare of the patch is a pin that the base's wiring
# leaves no clean way out of (r13e13): that spare is swapped for the next free one of its
# kind and the scratch design is made again. The scratch router also allows a new wire
# closer to the end of a held special wire than the checker allows in the spliced
# result. A round that ends with such markers only is taken back, the markers become
# keepouts on their layers in the scratch design, and the changed nets are routed again.
set metal_rounds 4
set keepout_margin 0.3

proc metal_eco_route {work} {
  global flow_dir tech_lef cell_lef macro_lefs metal_layers metal_rounds keepout_margin
  set lefs [concat [list $tech_lef $cell_lef] $macro_lefs]
  set script $flow_dir/rdp/held_def.py
  close [open $work/keepouts.txt w]
  set planned 0

  for {set round 1} {1} {incr round} {
    if {!$planned} {
      write_def $work/patched.def
      metal_eco_step $work plan python3 $script scratch $work $metal_layers {*}$lefs
      puts [exec cat $work/plan.log]
      set planned 1
    }

    # scratch session
    metal_eco_step $work route env BUILD_DIR=$work/scratch METAL_WORK=$work METAL_LAYERS=$metal_layers \
      openroad -no_init -no_splash -exit -threads $::env(THREADS) $flow_dir/rdp/metal_route.tcl
    file copy -force $work/route_drc.rpt $work/route_drc_$round.rpt
    lassign [metal_eco_crowded $work/route_drc.rpt] markers cells
    if {[llength $cells]} {
      if {$round == $metal_rounds} {
        stop "metal ECO: scratch markers on [llength $cells] spares, see $work/route_drc_$round.rpt"
      }
      foreach cell $cells {
        swap_spare $cell
      }
      puts "metal ECO round $round: scratch markers on [llength $cells] spares, which are swapped"
      set planned 0
      continue
    }

    metal_eco_step $work splice python3 $script splice $work {*}$lefs
    set stash [metal_eco_stash $work/wires.txt]
    set nets [metal_eco_wires $work/wires.txt]
    puts "metal ECO round $round: [llength $nets] nets rewired"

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
    # A marker between nets of the base alone is the checker's view of wiring that
    # sign-off passed in the base (a via's end patch below the minimum width, r13c), and
    # is listed, not counted.
    set rewired [dict create]
    foreach net $nets {
      dict set rewired [$net getName] 1
    }
    set markers 0
    set reports {}
    set index 0
    foreach box $boxes {
      set report $work/final_drc_${round}_[incr index].rpt
      drt::check_drc -box $box -output_file $report
      set in [open $report]
      set lines [split [read $in] \n]
      close $in
      set found 0
      for {set line 0} {$line < [llength $lines]} {incr line} {
        if {![regexp {^\s*violation type} [lindex $lines $line]]} continue
        set sources [regexp -all -inline {net:(\S+)} [lindex $lines [expr {$line + 1}]]]
        set ours 0
        foreach {- name} $sources {
          if {[dict exists $rewired $name]} {
            set ours 1
          }
        }
        if {$ours} {
          incr found
        } else {
          puts "metal ECO round $round: base marker [string trim [lindex $lines $line]] [string trim [lindex $lines [expr {$line + 1}]]]"
        }
      }
      if {$found} {
        lappend reports $report
        incr markers $found
      }
    }
    puts "metal ECO round $round: [llength $boxes] areas checked, $markers DRC markers on rewired nets"

    set violations 0
    foreach net $nets {
      incr violations [check_antennas -net [$net getName]]
    }
    puts "metal ECO round $round: $violations antenna violations"
    if {$violations > 0} {
      lappend failures "$violations antenna violations on the rewired nets"
    }
    if {!$markers && ![llength $failures]} {
      break
    }
    if {[llength $failures] || $round == $metal_rounds} {
      if {$markers} {
        lappend failures "$markers DRC markers, see $work/final_drc_${round}_*.rpt"
      }
      stop "metal ECO: [join $failures {; }]"
    }
    set count [metal_eco_keepouts $reports $work/keepouts.txt $keepout_margin]
    puts "metal ECO round $round: $count markers become keepouts, the round is taken back"
    metal_eco_restore $stash
  }
  return $nets
}
