# setup paths of the functional mode at the slow corner, by path class
# Reads CLASS_DB and, when CLASS_SPEF names the slow corner's extracted parasitics, those;
# otherwise the placement estimate. CLASS_TREE=1 times a built clock tree as propagated.
# Writes one line per class (failing endpoints, worst slack, worst path's ends) to
# CLASS_REPORT, and the worst path of each class in full beside it.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set report_file $::env(CLASS_REPORT)
set views [file dirname [file normalize $::env(CLASS_DB)]]/views

define_corners slow
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  set copy $views/${macro}_slow_1p08V_125C.lib
  if {![file exists $copy]} {
    set copy $platform/lib/${macro}_slow_1p08V_125C.lib
  }
  read_liberty -corner slow $copy
}
read_db $::env(CLASS_DB)
source $platform/setRC.tcl

set ::clock_tree_built [expr {[info exists ::env(CLASS_TREE)] && $::env(CLASS_TREE)}]
source constraints/rdp_func.sdc
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
  read_spef -corner slow $::env(CLASS_SPEF)
  set parasitics "extracted ($::env(CLASS_SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# classes, first match wins
# Each row: name, start pattern, end pattern, both regular expressions on the full pin
# or port name (an empty pattern matches anything). Registers that synthesis named
# after a top-level net belong to the unit that drives that net.
set classes {
  {bank read} {^u_group_[ab]\.bank[0-3]\.u_macro/} {}
  {list read} {^u_list_[ab]\.ram\.u_macro/} {}
  {bank and list inputs} {} {\.u_macro/}
  {map port} {^map_} {}
  {map port} {} {^map_}
  {target port} {^tgt_} {}
  {target port} {} {^tgt_}
  {ring port} {^ring_} {}
  {ring port} {} {^ring_}
  {sorter insertion loop} {} {^(u_sorter_[ab]\.|sorter_[ab]_busy|a_count)}
  {sweep step loop} {} {^(u_sweep\.|[ab]_select|cand_|sweep_|dropped_count)}
  {phase units and CORDIC} {} {^(u_phase_[ab]\.|phase_[ab])}
  {detector} {} {^(u_detector\.|peak_record|peak_index|fine_|overflow_)}
  {projection} {} {^(u_projector\.|ins_)}
  {bank capture and address} {} {^(u_group_|u_bank_address\.|u_select_|data_[ab]|side_|neighbour_|cell_[ab]|select_|addr_|address_|dbin)}
  {pair checker and target output} {} {^(u_checker\.|u_target\.|record)}
  {map input and writer} {} {^(u_map_input\.|u_writer\.|cell_data|cell_index|slope|frame_count|peaks_|peak_count)}
  {settings and status} {} {^(u_config\.|u_ring\.|staged|status_hold|sreq|active)}
}

proc path_class {start end start_clock end_clock} {
  global classes
  if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock} {
    return crossings
  }
  foreach {name start_pattern end_pattern} $classes {
    if {$start_pattern ne "" && ![regexp $start_pattern $start]} continue
    if {$end_pattern ne "" && ![regexp $end_pattern $end]} continue
    return $name
  }
  return other
}

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return ""
  }
  return [get_name $clock]
}

# worst path to every endpoint with less than one period of slack
set period [get_property [get_clocks clk_core] period]
array set count {}
array set failing {}
array set worst {}
array set worst_path {}
array set worst_end {}
set total_negative 0.0
foreach path_end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $period] {
  set slack [get_property $path_end slack]
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set class [path_class $start $end [clock_name [get_property $path_end startpoint_clock]] \
    [clock_name [get_property $path_end endpoint_clock]]]
  incr count($class)
  if {$slack < 0} {
    incr failing($class)
    set total_negative [expr {$total_negative + $slack}]
  }
  if {![info exists worst($class)] || $slack < $worst($class)} {
    set worst($class) $slack
    set worst_path($class) [list $start $end]
    set worst_end($class) $path_end
  }
}
if {![array size worst]} {
  puts "FAIL no timed path within one period"
  exit 1
}

set report [open $report_file w]
puts $report "clk_core period $period ns, slow corner, $parasitics, [expr {$::clock_tree_built ? {propagated} : {ideal}}] clocks"
set worst_slack [tcl::mathfunc::min {*}[lmap class [array names worst] {set worst($class)}]]
puts $report "worst slack [format %.3f $worst_slack] ns, total negative slack [format %.1f $total_negative] ns"
puts $report ""
puts $report [format "%-31s %9s %9s %10s  %s" class endpoints failing "worst ns" "worst path"]
foreach class [lsort [array names worst]] {
  set failed [expr {[info exists failing($class)] ? $failing($class) : 0}]
  lassign $worst_path($class) start end
  puts $report [format "%-31s %9d %9d %10.3f  %s -> %s" $class $count($class) $failed $worst($class) $start $end]
}
close $report

# worst path of each class in full
set details_file [file rootname $report_file]_paths.rpt
file delete $details_file
foreach class [lsort [array names worst]] {
  set details [open $details_file a]
  puts $details "\n# $class"
  close $details
  sta::redirect_file_append_begin $details_file
  sta::report_path_end $worst_end($class)
  sta::redirect_file_end
}

set in [open $report_file]
puts [read $in]
close $in
