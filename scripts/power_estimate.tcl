# usage: scripts/power_estimate.sh, which sets BUILD_DIR, THREADS and the POWER_* variables
source [file dirname [info script]]/../flow/rdp/setup.tcl
set stage $::env(POWER_STAGE)
read_views typ
read_db $build_dir/$stage.odb
source $platform/setRC.tcl
read_constraints 1

# parasitics
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics "SPEF [file normalize $::env(POWER_SPEF)]"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}

# activity of the workload
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
with_output_to_variable annotation { report_activity_annotation }
set pins 0
set annotated 0
foreach line [split $annotation "\n"] {
  if {[string trim $line] eq ""} continue
  if {![regexp {^\s*(\w+)\s+(\d+)\s*$} $line -> source count]} {
    stop "activity annotation: unparsed line '$line'"
  }
  incr pins $count
  if {$source eq "saif"} {
    incr annotated $count
  }
}
if {$pins == 0} {
  stop "activity annotation: no pins counted"
}
set share [expr {100.0 * $annotated / $pins}]
if {$share < 90.0} {
  stop [format "only %d of %d pins (%.1f%%) have activity from the simulation" $annotated $pins $share]
}

# groups
# design_power gives internal, switching, leakage and total of the whole design, then of
# the sequential, combinational, clock, macro and pad groups, in W.
set scene [sta::cmd_scene]
set figures [sta::design_power $scene]
if {[llength $figures] != 24} {
  stop "design_power gave [llength $figures] figures, not 24"
}
set rows {}
foreach {name index} {clock 3 sequential 1 combinational 2 macro 4 total 0} {
  set row [format "%-15s" $name]
  foreach value [lrange $figures [expr {4 * $index}] [expr {4 * $index + 3}]] {
    append row [format "%12.3f" [expr {1000.0 * $value}]]
  }
  lappend rows $row
}

set out [open $::env(POWER_REPORT) w]
puts $out "Power estimate of $build_dir/$stage.odb"
puts $out "workload    $::env(POWER_WORKLOAD), [format %.3f [expr {$::env(POWER_DURATION) / 1e6}]] us simulated"
puts $out "corner      typ_1p20V_25C, constraints [file tail $sdc_file] with propagated clocks"
puts $out "parasitics  $parasitics"
puts $out [format "activity    %d of %d pins annotated from the simulation (%.2f%%)" $annotated $pins $share]
puts $out ""
puts $out [format "%-15s%12s%12s%12s%12s" "group (mW)" internal switching leakage total]
puts $out [join $rows "\n"]
close $out

# power of each instance, largest first
set table {}
foreach inst [get_cells *] {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {[$master isFiller] || [regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} [$master getType]]} continue
  lappend table [list [get_full_name $inst] [$master getName] {*}[sta::instance_power $inst $scene]]
}
set out [open [file rootname $::env(POWER_REPORT)].tsv w]
puts $out "instance\tcell\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
foreach row [lsort -real -decreasing -index 5 $table] {
  puts -nonewline $out "[lindex $row 0]\t[lindex $row 1]"
  foreach value [lrange $row 2 5] {
    puts -nonewline $out [format "\t%.6f" [expr {1000.0 * $value}]]
  }
  puts $out ""
}
close $out
