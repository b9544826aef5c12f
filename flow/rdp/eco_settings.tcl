source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair.tcl
source [file dirname [info script]]/extract.tcl
source [file dirname [info script]]/incremental.tcl
source [file dirname [info script]]/eco_common.tcl
read_views
read_db $::env(BASE_DB)
source $platform/setRC.tcl
read_constraints 1
set block [ord::get_db_block]

follow_edits
note_layout

# Ring reset during a settings copy, on a routed database of release 1.0.1. The staged
# settings take the ring's reset two to three ring edges late, through a new two-flop
# synchroniser, while req falls at once, so a copy that the core still makes reads the
# whole word. The core toggles a status bit on every copy, which reaches the ring's
# capture word through the status snapshot. Macros, pins and the clock tree stay as
# they are.

# registers by their RTL names
array set register_of {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set plain [string map {\\ {}} [$inst getName]]
  if {[regexp {^(.*)\$_[A-Z0-9_]+$} $plain -> name]} {
    set register_of($name) $inst
  }
}

proc register {name} {
  global register_of
  if {![info exists register_of($name)]} {
    stop "no register $name"
  }
  return $register_of($name)
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    stop "[$inst getName]/$pin is not connected"
  }
  return $net
}

# a port's signal inside the block, after its port buffer
proc port_signal {name} {
  set port [[ord::get_db_block] findBTerm $name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    stop "no port $name"
  }
  set net [$port getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [out_net [[lindex $loads 0] getInst]]
  }
  return $net
}

# clock leaves
# A leaf is a net of the tree below a root (a clock port or a clock gate's output)
# that drives sinks. The new flop joins the leaf nearest to the point given, among
# those with fewer than 8 sinks and a scan flop to stitch it in front of.
proc leaves {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set next [out_net $inst]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      } else {
        incr sinks
      }
    }
    if {$sinks} {
      lappend found $net
    }
  }
  return $found
}

proc free_leaf {root at} {
  lassign $at x y
  set best ""
  set best_distance 0
  foreach leaf [leaves $root] {
    set loads [lmap iterm [$leaf getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] >= 8} continue
    set flops [lmap iterm $loads {
      set inst [$iterm getInst]
      expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] ? $inst : [continue]}
    }]
    if {![llength $flops]} continue
    lassign [centre $flops] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $leaf [lindex $flops 0]]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    stop "no leaf below [$root getName] has room for another sink"
  }
  return $best
}

# A new scan flop on a free leaf, stitched into the chain just ahead of a flop of that
# leaf, so that it stays in that clock's chain.
proc scan_flop {name root at d reset} {
  global block added target
  lassign [free_leaf $root $at] leaf next
  set flop [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbpq_1] $name]
  if {$flop eq "NULL"} {
    stop "cannot add $name"
  }
  lappend added $flop
  set target($flop) [centre [lmap iterm [$leaf getITerms] {$iterm getInst}]]
  [$flop findITerm CLK] connect $leaf
  [$flop findITerm D] connect $d
  [$flop findITerm RESET_B] connect $reset
  [$flop findITerm SCE] connect [pin_net $next SCE]
  set chain_in [pin_net $next SCD]
  [$next findITerm SCD] disconnect
  [$flop findITerm SCD] connect $chain_in
  set q [odb::dbNet_create $block [regsub {\$_[A-Z0-9_]+$} $name {}]]
  [$flop findITerm Q] connect $q
  [$next findITerm SCD] connect $q
  puts "new flop $name on leaf [$leaf getName], ahead of [$next getName] in its chain"
  return $q
}

proc clock_root {gate} {
  set cell [[ord::get_db_block] findInst $gate]
  if {$cell eq "NULL"} {
    stop "no clock gate $gate"
  }
  return [pin_net $cell GCLK]
}

set ring_clock [[[$block findBTerm clk_ring] getNet] getName]
set core_clock [[[$block findBTerm clk_core] getNet] getName]

# staged settings and their reset
set staged {}
foreach name [array names register_of {staged\[*\]}] {
  lappend staged $register_of($name)
}
if {[llength $staged] != 64} {
  stop "[llength $staged] staged registers, not 64"
}
set staged_at [centre $staged]

# reset synchroniser of the staged settings, with its own reset held inactive
set capture [register u_ring.capture_q]
set ring_reset [pin_net $capture RESET_B]
set tie [gate sg13g2_tiehi staged_reset_tie {} $staged_at]
set inactive [output $tie L_HI]
set meta [scan_flop {u_ring.u_staged_reset.meta$_DFF_P_} [$block findNet $ring_clock] $staged_at \
  $ring_reset $inactive]
set delayed [scan_flop {u_ring.delayed_rst_n$_DFF_P_} [$block findNet $ring_clock] $staged_at \
  $meta $inactive]

# staged reset: the ring's reset, or the late copy outside scan mode
set late [output [gate sg13g2_nor2b_1 staged_late [list A [port_signal scan_mode] B_N $delayed] $staged_at] Y]
set staged_reset [output [gate sg13g2_or2_1 staged_reset [list A $ring_reset B $late] $staged_at] X]
foreach flop $staged {
  [$flop findITerm RESET_B] disconnect
  [$flop findITerm RESET_B] connect $staged_reset
}

# copy toggle
# The copy enable is the one that opens the pending registers' clock gate.
set pending_gate [$block findInst u_config.u_pending_gate.u_cell]
if {$pending_gate eq "NULL"} {
  stop "no clock gate u_config.u_pending_gate.u_cell"
}
set copy [pin_net $pending_gate GATE]
set ack [register ack]
set core_reset [pin_net $ack RESET_B]
set toggle_at [centre [list $ack $pending_gate]]
set toggle_d [odb::dbNet_create $block eco_copied_d]
set copied [scan_flop {u_config.copied$_DFFE_PN0P_} [$block findNet $core_clock] $toggle_at $toggle_d $core_reset]
gate sg13g2_xor2_1 copied_next [list A $copied B $copy X $toggle_d] $toggle_at

# status snapshot bit in the core, and its copy in the ring
set hold_neighbour [register {status_hold[26]}]
set hold_bit [scan_flop {status_hold\[27\]$_DFF_PN0_} [clock_root u_config.u_hold_gate.u_cell] \
  [centre [list $hold_neighbour]] $copied [pin_net $hold_neighbour RESET_B]]
set copy_neighbour [register {u_ring.status[26]}]
set copy_bit [scan_flop {u_ring.status\[30\]$_DFF_PN0_} [clock_root u_ring.u_copy_gate.u_cell] \
  [centre [list $copy_neighbour]] $hold_bit [pin_net $copy_neighbour RESET_B]]

# capture word bit 94
# The base captures a constant 0 there, so the capture term is added to the flop's
# input: high only while capture_q is high, when the base's input is low.
set word_flop [register {u_ring.shifter[94]}]
set word_d [pin_net $word_flop D]
set word_new [odb::dbNet_create $block eco_shifter_94_d]
[$word_flop findITerm D] disconnect
[$word_flop findITerm D] connect $word_new
gate sg13g2_a21o_1 shifter_94_capture [list A1 [pin_net $capture Q] A2 $copy_bit B1 $word_d X $word_new] \
  [centre [list $word_flop]]

puts "eco cells added: [llength $added]"

# placement, repair and routing of the patch
place_patch
note_base
close_patch
