source [file dirname [info script]]/setup.tcl
read_db $build_dir/6_final.odb
set block [ord::get_db_block]

# clock pins
# The ports that the hand-off constraints clock are marked as clocks for the abstract
# writer, in this session only, so that their pins read USE CLOCK.
set clock_ports {}
foreach mode {func shift} {
  set in [open $build_dir/views/rdp_$mode.sdc]
  foreach line [split [read $in] \n] {
    if {[regexp {^create_clock .*\[get_ports \{([^\}]+)\}\]} $line -> ports]} {
      lappend clock_ports {*}$ports
    }
  }
  close $in
}
set clock_ports [lsort -unique $clock_ports]
if {![llength $clock_ports]} {
  stop "no clock port in the hand-off constraints"
}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    stop "clock port $port is not in the database"
  }
  $bterm setSigType CLOCK
}

# abstract
# The abstract writer reads the notch as an obstruction on several layers, TopMetal2
# among them, and a bloated abstract covers the whole bounding box. The abstract keeps
# the drawn shapes instead, loses the notch's rectangles and gives the notched outline on
# the OVERLAP layer, so the top can use the notch, and TopMetal2 over the block.
write_abstract_lef $build_dir/views/rdp.lef.tmp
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
puts "abstract: notch [join $notch] taken out of $removed obstructions"

# pins against the netlist
# Each port of the final netlist must be a pin with its direction, USE CLOCK on the
# clocked ports and USE SIGNAL on the others, and the supplies must be INOUT with USE
# POWER or GROUND. Any other pin, or one missing, stops the step.
set expected {}
set in [open $build_dir/6_final.v]
set netlist [read $in]
close $in
set start [string first "module rdp " $netlist]
set header_end [string first ";" $netlist $start]
set end [string first "endmodule" $netlist $start]
if {$start < 0 || $header_end < 0 || $end < 0} {
  stop "no module rdp in $build_dir/6_final.v"
}
regexp {\((.*)\)} [string range $netlist $start $header_end] -> port_list
set body [string range $netlist $header_end $end]
set declared {}
foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $body] {
  lappend declared $name
  set use [expr {$name in $clock_ports ? "CLOCK" : "SIGNAL"}]
  if {[regexp {\[(\d+):(\d+)\]} $range -> from to]} {
    for {set bit [expr {min($from, $to)}]} {$bit <= max($from, $to)} {incr bit} {
      dict set expected "$name\[$bit\]" [list [string toupper $direction] $use]
    }
  } else {
    dict set expected $name [list [string toupper $direction] $use]
  }
}
foreach name [split [string map {" " "" "\n" ""} $port_list] ,] {
  if {$name ni $declared} {
    stop "port $name of $build_dir/6_final.v has no declaration"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    dict set expected [$bterm getName] [list INOUT [$bterm getSigType]]
  }
}

set found {}
set pin ""
foreach line $lef {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
    dict set found $pin {}
  } elseif {$pin ne "" && [regexp {^\s*(DIRECTION|USE)\s+(\S+)\s*;} $line -> key value]} {
    dict set found $pin $key $value
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  }
}
set differences {}
dict for {name values} $expected {
  lassign $values direction use
  if {![dict exists $found $name]} {
    lappend differences "$name has no pin"
    continue
  }
  foreach key {DIRECTION USE} want [list $direction $use] {
    set have [expr {[dict exists $found $name $key] ? [dict get $found $name $key] : "none"}]
    if {$have ne $want} {
      lappend differences "$name has $key $have, not $want"
    }
  }
}
foreach name [dict keys $found] {
  if {![dict exists $expected $name]} {
    lappend differences "pin $name is not a port of the netlist"
  }
}
if {[llength $differences]} {
  stop "abstract pins: [join $differences {; }]"
}
puts "abstract: [dict size $found] pins agree with the netlist, clocks [join $clock_ports {, }]"

set out [open $build_dir/views/rdp.lef w]
puts -nonewline $out [join $lef \n]
close $out
file delete $build_dir/views/rdp.lef.tmp
