source [file dirname [info script]]/setup.tcl

# One corner per session. With several corners loaded, the fast timing model
# takes the slow clock-to-output and hides hold misses at the next level.
set corner $::env(CORNER)
set mode $::env(MODE)
read_views $corner
read_db $build_dir/6_final.odb
read_spef -corner $corner $build_dir/views/rdp_$corner.spef

# hand-off constraints without the input drivers
# A driving cell on the clock ports would go into every arc of the model, and the top
# level has its own drivers, so those lines are left out here.
set in [open $build_dir/views/rdp_$mode.sdc]
set handoff_lines [split [read $in] \n]
close $in
set model_lines [lsearch -all -inline -not -regexp $handoff_lines {^\s*set_driving_cell\s}]
if {[llength $model_lines] == [llength $handoff_lines]} {
  stop "no set_driving_cell in rdp_$mode.sdc to leave out"
}
set model_sdc $build_dir/views/handoff/rdp_${mode}_$corner.sdc
file mkdir [file dirname $model_sdc]
set out [open $model_sdc w]
puts $out [join $model_lines \n]
close $out

utl::teeStringBegin
read_sdc $model_sdc
set log [utl::teeStringEnd]
foreach line [split $log "\n"] {
  if {[string match {*WARNING STA-*} $line] || [string match {*ERROR*} $line]} {
    stop "constraints: $line"
  }
}

# timing model
set model $build_dir/views/rdp_${mode}_$corner.lib
write_timing_model -library_name rdp_${mode}_$corner_suffix($corner) $model.tmp

# setup and hold of the inputs with the derates
# write_timing_model takes the paths behind its setup and hold values at nominal delay,
# and a derate at the top reaches its delay arcs but not its checks. That left the
# inputs 0.19 ns optimistic in setup and hold at the slow corner. Each value is taken
# again from the routed paths with the constraints' derates, as the writer forms it
# (data path less clock latency plus the library's check). Paths bounded by
# set_max_delay (the resets) keep the writer's value.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    dict set clock_ports [sta::get_name $clock] [sta::get_full_name $source]
  }
}
set margins {}
foreach port [all_inputs] {
  set name [sta::get_full_name $port]
  if {$name in [dict values $clock_ports]} continue
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup_rising" : "hold_rising"}]
    foreach edge {rise fall} {
      foreach end [sta::find_timing_paths -${edge}_from $port -path_delay $side \
                     -group_path_count 1000000 -endpoint_path_count 1] {
        if {[$end is_path_delay] || ![$end is_check] || [$end target_clk] eq "NULL"} continue
        if {[[$end pin] is_top_level_port]} continue
        set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
        set latency [$end target_clk_delay]
        set value [expr {($side eq "max" ? $data - $latency : $latency - $data) + [$end margin]}]
        set key [list $name [dict get $clock_ports [sta::get_name [$end target_clk]]] $check $edge]
        if {![dict exists $margins $key] || $value > [dict get $margins $key]} {
          dict set margins $key $value
        }
      }
    }
  }
}

set in [open $model.tmp]
set lines [split [read $in] \n]
close $in
set pin ""
set related ""
set type ""
set edge ""
set used {}
set unchanged {}
set patched {}
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
  regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
  regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> edge
  if {$edge ne "" && [regexp {^(\s*values\(")[^"]*("\);.*)$} $line -> head tail]} {
    set key [list $pin $related $type $edge]
    if {[dict exists $margins $key]} {
      set line $head[format %.5f [expr {[dict get $margins $key] * 1e9}]]$tail
      dict set used $key 1
    } else {
      lappend unchanged [join $key /]
    }
    set edge ""
  }
  lappend patched $line
}
dict for {key value} $margins {
  if {![dict exists $used $key]} {
    stop "the model has no [lindex $key 2] [lindex $key 3] arc on [lindex $key 0] from [lindex $key 1]"
  }
}
set out [open $model.tmp w]
puts -nonewline $out [join $patched \n]
close $out
file rename -force $model.tmp $model
puts "views: [dict size $used] setup and hold values from derated paths, kept as written: [join $unchanged {, }]"
