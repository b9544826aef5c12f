# usage: BUILD_DIR=build/rdp THREADS=2 POWER_DB=... POWER_SPEF=... POWER_NETWORK=... \
#   openroad -no_init -no_splash -exit scripts/power_report.tcl
source [file dirname [info script]]/../flow/rdp/setup.tcl

foreach name {POWER_DB POWER_SPEF POWER_NETWORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach name {POWER_DB POWER_SPEF} {
  if {![file isfile $::env($name)]} {
    stop "no file $::env($name) ($name)"
  }
}

# typical corner on the extracted wires
read_views typ
read_db $::env(POWER_DB)
read_spef $::env(POWER_SPEF)
read_constraints 1
# The constraints ask for arrivals, after which the timer keeps the nets' reduced models,
# so the wires are read again as the sign-off power run does.
read_spef $::env(POWER_SPEF)
set scene [sta::cmd_scene]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set out [open $::env(POWER_NETWORK).tmp w]

# names as the power table and the activity file give them
proc plain {name} {
  string map {\\ {}} $name
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  set iterm [output_iterm $inst]
  expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}
}

proc sta_pin {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    stop "no pin $name in the timing graph"
  }
  return $pin
}

proc arrival {name} {
  set value [get_property [sta_pin $name] arrival_max_rise]
  if {![string is double -strict $value]} {
    stop "no clock arrival at $name"
  }
  return $value
}

# clock network
# Every clock pin is reached from its port through buffers and clock gates. The level of
# a cell counts the clock cells from the port up to it, and a sink's level counts those
# before it.
proc trace {net level clock gate} {
  global clock_cells sinks
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set name [$inst getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set next [output_net $inst]
      dict set clock_cells $name [list $clock $level $next $gate]
      if {$next ne "NULL"} {
        trace $next [expr {$level + 1}] $clock $gate
      }
    } elseif {[string match sg13g2_slgcp* $master] && $pin eq "CLK"} {
      set next [[$inst findITerm GCLK] getNet]
      dict set clock_cells $name [list $clock $level $next $gate]
      trace $next [expr {$level + 1}] $clock $name
    } elseif {[string match RM_IHPSG13_* $master]} {
      lappend sinks [list $clock $name/$pin sram [expr {$level - 1}] $gate]
    } elseif {[string match sg13g2_*df* $master] && $pin eq "CLK"} {
      set kind [expr {$gate eq "" ? "free" : "gated"}]
      lappend sinks [list $clock $name/$pin $kind [expr {$level - 1}] $gate]
    } elseif {![string match sg13g2_antenna* $master]} {
      stop "clock reaches $name/$pin ($master), which this report does not sort"
    }
  }
}

set clock_cells [dict create]
set sinks {}
foreach clock {clk_core clk_ring} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    stop "no clock port $clock"
  }
  trace [$port getNet] 1 $clock ""
}
if {![llength $sinks]} {
  stop "the clocks reach no register"
}

# kind of each clock cell, from what its output drives
# Dummy loads (clkload) have no output. A buffer whose only load apart from dummy loads
# is another buffer is a repeater, which adds delay as the delay buffers do.
foreach {name info} $clock_cells {
  lassign $info clock level net gate
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set buffers 0
  set others 0
  set registers 0
  set loads 0
  set load 0.0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load_inst [$iterm getInst]
      set load_master [[$load_inst getMaster] getName]
      if {[string match sg13g2_antenna* $load_master]} continue
      incr loads
      if {[regexp {^sg13g2_(buf|inv)_} $load_master]} {
        if {[output_net $load_inst] ne "NULL"} {
          incr buffers
        }
      } elseif {[string match RM_IHPSG13_* $load_master] || [string match sg13g2_*df* $load_master]} {
        incr registers
      } else {
        incr others
      }
    }
    set driver [[output_iterm $inst] getMTerm]
    set load [[[sta_pin $name/[$driver getName]] net] capacitance $scene max]
  }
  if {[string match sg13g2_slgcp* $master]} {
    set kind gate
  } elseif {$net eq "NULL"} {
    set kind dummy
  } elseif {[string match delaybuf_* $name]} {
    set kind delay
  } elseif {$buffers == 1 && $others == 0 && $registers == 0} {
    set kind repeater
  } elseif {$registers > 0} {
    set kind leaf
  } else {
    set kind trunk
  }
  puts $out [join [list clock_cell $clock [plain $name] $master $kind $level \
    [format %.3f [expr {$load * 1e15}]] $loads $registers [expr {$gate eq "" ? "-" : [plain $gate]}]] \t]
}

# sinks with their clock arrivals
foreach sink $sinks {
  lassign $sink clock pin kind level gate
  puts $out [join [list sink $clock [plain $pin] $kind $level [format %.6f [arrival $pin]] \
    [expr {$gate eq "" ? "-" : [plain $gate]}]] \t]
}

# every cell with its area and power group
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [plain [get_full_name $inst]] 1
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set name [plain [$inst getName]]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[dict exists $clock_cells [$inst getName]]} {
    set group clock
  } elseif {[$master isBlock]} {
    set group macro
  } elseif {[dict exists $registers $name]} {
    set group sequential
  } elseif {[$master getType] eq "CORE_ANTENNACELL"} {
    set group physical
  } else {
    set group combinational
  }
  puts $out [join [list cell $name [$master getName] [format %.4f $area] $group] \t]
}

# input cones of the flops on ungated clocks
# Each cone is written five gates deep from D, buffers and inverters not counted, with
# the Liberty function of every cell in it, so that the tables can find the net that
# holds the flop.
proc net_key {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [plain [[$iterm getInst] getName]].[[$iterm getMTerm] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    return [plain [$bterm getName]]
  }
  return net:[plain [$net getName]]
}

proc functions {master} {
  global functions
  if {![dict exists $functions $master]} {
    set found {}
    set ports [[get_lib_cells */$master] liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {[$port function] ne ""} {
        dict set found [$port name] [$port function]
      }
    }
    $ports finish
    dict set functions $master $found
  }
  dict get $functions $master
}

set functions [dict create]
set cone_depth 5
foreach sink $sinks {
  lassign $sink clock pin kind
  if {$kind ne "free"} continue
  set flop [$block findInst [file dirname $pin]]
  set d_net [[$flop findITerm D] getNet]
  set q_net [[$flop findITerm Q] getNet]
  if {$d_net eq "NULL"} {
    stop "[$flop getName] has no D net"
  }
  set q_key [expr {$q_net eq "NULL" ? "-" : [net_key $q_net]}]
  set flop_name [plain [$flop getName]]
  puts $out [join [list cone $flop_name [net_key $d_net] $q_key] \t]
  set seen [dict create]
  set queue [list [list $d_net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net depth
    set key [net_key $net]
    if {[dict exists $seen $key]} continue
    dict set seen $key 1
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [dict exists $registers [plain [$inst getName]]]} continue
    set cell_functions [functions $master]
    set output [[$driver getMTerm] getName]
    if {![dict exists $cell_functions $output]} continue
    set next [expr {[regexp {^sg13g2_(buf|inv|dlygate)} $master] ? $depth : $depth + 1}]
    if {$next > $cone_depth} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      lappend inputs [[$iterm getMTerm] getName]=[net_key [$iterm getNet]]
      lappend queue [list [$iterm getNet] $next]
    }
    puts $out [join [list node $flop_name $key $master $output {*}$inputs] \t]
  }
}
foreach {master found} $functions {
  foreach {port function} $found {
    puts $out [join [list function $master $port $function] \t]
  }
}

close $out
file rename -force $::env(POWER_NETWORK).tmp $::env(POWER_NETWORK)
puts "power report: [dict size $clock_cells] clock cells, [llength $sinks] sinks, $::env(POWER_NETWORK)"
