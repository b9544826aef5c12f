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

# global placement, timing-driven
# Timing weights draw each read mux and phase unit to its group's channel mouths and
# bank_address between them. Fences for those units made the placer diverge (GPL-0307).
source $flow_dir/rdp/units.tcl
set pin_registers [hold_pin_registers $pin_register_depth]
global_placement -density $place_density -skip_io -timing_driven
release_pin_registers $pin_registers
report_units [label_units] $build_dir/reports/place_units.rpt

# scan chains
source $flow_dir/rdp/scan_chains.tcl
check_constraints

# spare cells, after the chains so that they join none
source $flow_dir/rdp/spares.tcl

# list read-data buffers
# The Doppler revision reads the peak record's Doppler bin and offset sign beside each
# list and sends its seam term 1,650 um to the flag. Read behind the weak repeater
# that repair left on one such bit, that term missed 132 MHz by 0.66 ns (run g4), and a
# tap on a bare pin took the SRAM output over its 64 fF. Each of these pins therefore
# drives one strong buffer at the pin, which the revision reads behind. The buffers are
# kept from sizing and removal.
set list_pin_buffer sg13g2_buf_8
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set list_pin_buffers {}
foreach map {a b} {
  foreach bit $record_bits {
    set net [find_net "list_$map\[$bit\]"]
    set source [net_driver $net]
    if {![[[$source getInst] getMaster] isBlock]} {
      stop "list_$map\[$bit\] is not driven by its SRAM"
    }
    set pin_name "[[$source getInst] getName]/[[$source getMTerm] getName]"
    lassign [$source getAvgXY] found x y
    insert_buffer -net [get_nets -of_objects [get_pins $pin_name]] -buffer_cell $list_pin_buffer \
      -location [list [expr {double($x) / $unit}] [expr {double($y) / $unit}]] \
      -buffer_name list_${map}_pin_buffer -net_name list_${map}_pin_net
    # the named net keeps its loads behind the buffer, and the pin gets the new net
    set loads [lmap iterm [[$source getNet] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    set buffer [[net_driver $net] getInst]
    if {[llength $loads] != 1 || [lindex $loads 0] ne $buffer || [[$buffer getMaster] getName] ne $list_pin_buffer} {
      stop "$pin_name does not drive one $list_pin_buffer ahead of list_$map\[$bit\]"
    }
    lappend list_pin_buffers $buffer
  }
}
global_connect
foreach inst $list_pin_buffers {
  foreach pin {VDD VSS} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      stop "[$inst getName]/$pin is on no supply net"
    }
  }
  $inst setDoNotTouch 1
}
puts "list read-data buffers: [llength $list_pin_buffers]"

# port buffers
# Every signal port meets one buffer at its pin, so that the top sees the input load and
# output drive of a known cell whatever logic lies behind; the port registers held at
# their pins would otherwise meet the ports directly. Clock ports keep their trees.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
check_port_buffers

# buffering and sizing
# The SRAM data outputs have the lowest capacitance limit of any driver (64 fF), and
# their routed loads came out up to 18% above the placement estimate (run c5), so every
# net is repaired to 80% of its capacitance limit.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -cap_margin $cap_margin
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
