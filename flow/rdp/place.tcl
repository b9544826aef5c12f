source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair.tcl
read_stage 2_floorplan
read_constraints

# room for the revision
# Cells of bank_address are padded so that their region stays near half density and the
# later revision can add its cells beside them without moving many others.
set bank_address_cells [get_cells -quiet u_bank_address.*]
if {![llength $bank_address_cells]} {
  stop "no cells of u_bank_address found"
}
set_placement_padding -instances $bank_address_cells -left $bank_address_padding -right $bank_address_padding

# global placement
global_placement -density $place_density -skip_io

# scan chains
source $flow_dir/rdp/scan_chains.tcl
check_constraints

# buffering and sizing
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI

# legal placement
if {[catch {detailed_placement} message]} {
  save_stage 3_place_failed
  stop "detailed placement: $message"
}

# setup repair on placement parasitics
# Hold waits for the clock tree, whose skew decides it.
estimate_parasitics -placement
repair_setup
if {[catch {detailed_placement} message]} {
  save_stage 3_place_failed
  stop "detailed placement: $message"
}
optimize_mirroring
set placement_report $build_dir/reports/place_check.rpt
if {[catch {check_placement -verbose -report_file_name $placement_report} message]} {
  stop "illegal placement: $message"
}

# supplies of the new cells
global_connect
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    stop "supply $net is not connected: $message"
  }
}

# timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max > $build_dir/reports/place_timing.rpt
report_tns >> $build_dir/reports/place_timing.rpt
report_worst_slack -max
report_tns
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  > $build_dir/reports/place_paths.rpt
report_design_area
save_stage 3_place
