# clocks
# The core period is the 132 MHz grade's. The 120 MHz grade's hand-off set is written
# from this file with RDP_CORE_PERIOD at 8.333, and every bound below follows it.
set core_period 7.575
if {[info exists ::env(RDP_CORE_PERIOD)]} {
  set core_period $::env(RDP_CORE_PERIOD)
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode: scan shift and test mode off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {tgt_valid tgt_data[*]}]
source /opt/signoff/sdc.tcl

# map stream
set core [at_mean_arrival clk_core]
set map_inputs [get_ports {map_valid map_data[*] map_slope map_frame}]
set_input_delay {*}$core -max 3.0 $map_inputs
set_input_delay {*}$core -min 0.0 $map_inputs
set_output_delay {*}$core -max 3.0 [get_ports map_ready]
set_output_delay {*}$core -min 0.0 [get_ports map_ready]

# target stream
set_input_delay {*}$core -max 4.5 [get_ports tgt_ready]
set_input_delay {*}$core -min 0.0 [get_ports tgt_ready]
set_output_delay {*}$core -max 4.5 [get_ports {tgt_valid tgt_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {tgt_valid tgt_data[*]}]

# settings ring
set ring [at_mean_arrival clk_ring]
set ring_inputs [get_ports {ring_in ring_shift ring_capture ring_update}]
set_input_delay {*}$ring -max 18.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 18.0 [get_ports ring_out]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out]

# scan ports, idle in this mode
set_input_delay {*}$core -max 3.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max 3.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$ring -max 3.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 3.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[7]}]

# resets
set_input_delay {*}$core 0.0 [get_ports rst_core_n]
set_input_delay {*}$ring 0.0 [get_ports rst_ring_n]
# The reset pins are asynchronous and reach only the reset synchronisers here, so they are
# bounded to one core period instead of timed against their clocks.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_core_n rst_ring_n}]
# Removal is covered by the two-flop release of each synchroniser, so no hold check applies.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# ring and core crossings
# Settings and status cross through a request and acknowledge handshake whose synchronisers
# add at least two destination cycles, so the held data needs only a bound of one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Same handshake in the other direction.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk_ring] -to [get_clocks clk_core]
# The synchronisers resolve the crossings, so the unrelated clocks have no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Same in the other direction.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
