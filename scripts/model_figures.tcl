# usage: ROLE=netlist|model MODE=func CORNER=slow VIEWS=build/rdp/views DB=build/rdp/6_final.odb
#        WORK=build/rdp/model_check openroad (netlist) or sta (model) scripts/model_figures.tcl
# The model session needs the figures of the netlist session of its mode and corner.
foreach name {ROLE MODE CORNER VIEWS WORK} {
  set [string tolower $name] $::env($name)
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
array set cell_suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set macro_suffix {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set handoff_sdc $views/rdp_$mode.sdc
set figures $work/${mode}_$corner.$role.tsv
file mkdir $work
file delete -force $figures

proc fail {message} {
  global figures
  puts "model_figures: FAIL $message"
  file delete -force $figures.tmp
  exit 1
}

proc ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

proc read_lines {file} {
  if {![file exists $file]} {
    fail "$file is missing"
  }
  set in [open $file]
  set lines [split [read $in] \n]
  close $in
  return $lines
}

# openroad reports through its logger, sta through its own report
proc capture_begin {} {
  if {[info commands utl::teeStringBegin] ne ""} {
    utl::teeStringBegin
  } else {
    sta::redirect_string_begin
  }
}

proc capture_end {} {
  if {[info commands utl::teeStringEnd] ne ""} {
    return [utl::teeStringEnd]
  }
  return [sta::redirect_string_end]
}

# Every warning while the constraints are read counts, since a port or pin that matches
# nothing would drop its constraint without a word.
proc read_constraints {file} {
  capture_begin
  set status [catch {read_sdc $file} message]
  set log [capture_end]
  if {$status} {
    fail "$file: $message"
  }
  foreach line [split $log \n] {
    if {[regexp -nocase {warning|error} $line]} {
      fail "$file: $line"
    }
  }
}

# libraries of the corner
foreach file [concat [list $platform/lib/sg13g2_stdcell_$cell_suffix($corner).lib] \
    [lmap macro $macros {string cat $platform/lib/${macro}_$macro_suffix($corner).lib}]] {
  if {![file exists $file]} {
    fail "$file is missing"
  }
  read_liberty $file
}

set out [open $figures.tmp w]
puts $out "corner\t$corner"

if {$role eq "netlist"} {
  # routed netlist with the parasitics of the corner
  set database $::env(DB)
  set spef $views/rdp_$corner.spef
  foreach file [list $database $spef] {
    if {![file exists $file]} {
      fail "$file is missing"
    }
  }
  read_db $database
  capture_begin
  read_spef $spef
  set log [capture_end]
  foreach line [split $log \n] {
    if {[regexp -nocase {warning|error} $line]} {
      fail "$spef: $line"
    }
  }
  read_constraints $handoff_sdc
} else {
  # model in a wrapper with the same ports
  set model $views/rdp_${mode}_$corner.lib
  if {![file exists $model]} {
    fail "$model is missing"
  }
  read_liberty $model
  set cell [sta::find_liberty_cell rdp]
  if {$cell eq "NULL"} {
    fail "$model has no cell rdp"
  }
  puts $out "library\t[[$cell liberty_library] name]"
  set ports {}
  set connections {}
  set declarations {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set name [$port bus_name]
    set direction [sta::liberty_port_direction $port]
    if {[regexp {^(.+)\[(\d+):(\d+)\]$} $name -> base from to]} {
      lappend declarations "  $direction \[$from:$to\] $base;"
      set name $base
    } else {
      lappend declarations "  $direction $name;"
    }
    lappend ports $name
    lappend connections ".$name\($name\)"
  }
  $iterator finish
  set wrapper $work/${mode}_$corner.wrapper.v
  set verilog [open $wrapper w]
  puts $verilog "module rdp_wrapper ([join $ports {, }]);"
  puts $verilog [join $declarations \n]
  puts $verilog "  rdp u_rdp ([join $connections {, }]);"
  puts $verilog "endmodule"
  close $verilog
  read_verilog $wrapper
  link_design rdp_wrapper

  # Reference pins lie inside the block, so each port delay that counts from one gets
  # the latency that the netlist session measured there, late for -max and early for
  # -min, as the timer takes it on the netlist.
  set latency {}
  foreach line [read_lines $work/${mode}_$corner.netlist.tsv] {
    if {[lindex $line 0] eq "reference"} {
      lassign $line - pin clock late early
      dict set latency $pin [list max $late min $early]
    }
  }
  set lines {}
  foreach line [read_lines $handoff_sdc] {
    if {![regexp {^(set_(?:input|output)_delay) -clock (\S+) -reference_pin \[get_pins \{([^\}]+)\}\] (.*) (\[get_ports \{[^\}]+\}\])$} \
          $line -> command clock pin middle ports]} {
      if {[string match *-reference_pin* $line]} {
        fail "cannot read the reference pin in: $line"
      }
      lappend lines $line
      continue
    }
    if {![dict exists $latency $pin]} {
      fail "no latency of $pin from the netlist session"
    }
    if {[regexp {^-(max|min) ([-0-9.eE]+)$} $middle -> side delay]} {
      set sides [list $side]
    } elseif {[regexp {^([-0-9.eE]+)$} $middle -> delay]} {
      set sides {max min}
    } else {
      fail "cannot read the delay in: $line"
    }
    foreach side $sides {
      set offset [dict get $latency $pin $side]
      set value [expr {$command eq "set_input_delay" ? $delay + $offset : $delay - $offset}]
      lappend lines "$command -clock $clock -$side [format %.4f $value] $ports"
    }
  }
  set translated $work/${mode}_$corner.model.sdc
  set sdc [open $translated w]
  puts $sdc [join $lines \n]
  close $sdc
  read_constraints $translated
}

# ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend clock_ports [sta::get_full_name $source]
  }
  puts $out "period\t[sta::get_name $clock]\t[ns [$clock period]]"
}
set inputs {}
set outputs {}
set iterator [[sta::top_instance] pin_iterator]
while {[$iterator has_next]} {
  set pin [$iterator next]
  set name [sta::get_full_name $pin]
  set direction [sta::pin_direction $pin]
  if {$direction in {power ground}} {
    puts $out "port\t$name\tsupply"
  } elseif {$name in $clock_ports} {
    puts $out "port\t$name\tclock"
    lappend inputs $pin
  } elseif {$direction eq "input"} {
    puts $out "port\t$name\tinput"
    lappend inputs $pin
  } elseif {$direction eq "output"} {
    puts $out "port\t$name\toutput"
    lappend outputs $pin
  } else {
    fail "port $name has direction $direction"
  }
}
$iterator finish
if {$role eq "netlist"} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      puts $out "port\t[$bterm getName]\tsupply"
    }
  }
}
set data_inputs [lmap pin $inputs {
  if {[sta::get_full_name $pin] in $clock_ports} continue
  set pin
}]

# input capacitance, pins and wires of the net at the port
set scene [sta::cmd_scene]
foreach pin $inputs {
  set term [$pin term]
  if {$term eq "NULL" || [$term net] eq "NULL"} {
    fail "no net at port [sta::get_full_name $pin]"
  }
  set value [[$term net] capacitance $scene max]
  puts $out "cap\t[sta::get_full_name $pin]\t[format %.4f [expr {$value * 1e15}]]"
}

proc worst_by_kind {ends} {
  set worst {}
  foreach end $ends {
    set from [get_property $end startpoint]
    set to [$end pin]
    set from_port [expr {[$from is_top_level_port] && [sta::get_full_name $from] ni $::clock_ports}]
    set to_port [$to is_top_level_port]
    set kind [expr {$from_port ? ($to_port ? "in_out" : "in_reg") : ($to_port ? "reg_out" : "reg_reg")}]
    set slack [$end slack]
    if {![dict exists $worst $kind] || $slack < [dict get $worst $kind]} {
      dict set worst $kind $slack
    }
  }
  return $worst
}

proc paths {side args} {
  return [sta::find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 {*}$args]
}

proc emit {port side kind worst} {
  global out
  set value [expr {[dict exists $worst $kind] ? [ns [dict get $worst $kind]] : "none"}]
  puts $out "slack\t$port\t$side\t$kind\t$value"
}

# slack by kind of path
# The worst path to an output can come from an input or from a register, so the other
# kind is searched on its own.
foreach side {max min} {
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  foreach pin $data_inputs {
    set name [sta::get_full_name $pin]
    set worst [worst_by_kind [paths $side -from [get_ports $name]]]
    emit $name $check in_reg $worst
    emit $name $check in_out $worst
  }
  foreach pin $outputs {
    set name [sta::get_full_name $pin]
    set worst [worst_by_kind [paths $side -to [get_ports $name]]]
    if {[dict exists $worst in_out] && ![dict exists $worst reg_out]} {
      set starts [all_registers -clock_pins]
      if {[llength $starts]} {
        set worst [dict merge $worst [worst_by_kind [paths $side -from $starts -to [get_ports $name]]]]
      }
    } elseif {![dict exists $worst in_out] && [llength $data_inputs]} {
      set worst [dict merge $worst [worst_by_kind [paths $side -from $data_inputs -to [get_ports $name]]]]
    }
    emit $name $check reg_out $worst
    emit $name $check in_out $worst
  }
}

# latencies at the reference pins of the port delays
if {$role eq "netlist"} {
  set references {}
  foreach line [read_lines $handoff_sdc] {
    if {[regexp {^set_(?:input|output)_delay -clock (\S+) -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock name]} {
      dict set references $name $clock
    }
  }
  dict for {name clock} $references {
    set pin [get_pins $name]
    set edge [[sta::find_clock $clock] time rise]
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {max min} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock (prop|ideal)\\)" [$path tag]]} {
          dict lappend times $side [expr {[$path arrival] - $edge}]
        }
      }
      $paths finish
    }
    if {![dict exists $times max] || ![dict exists $times min]} {
      fail "no arrival of $clock at $name"
    }
    puts $out "reference\t$name\t$clock\t[format %.6f [expr {[tcl::mathfunc::max {*}[dict get $times max]] * 1e9}]]\t[format %.6f [expr {[tcl::mathfunc::min {*}[dict get $times min]] * 1e9}]]"
  }
}

puts $out "end"
close $out
file rename -force $figures.tmp $figures
puts "model_figures: $role $mode $corner written to $figures"
