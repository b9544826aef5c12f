# clocks
create_clock -name clk_core -period 40.0 [get_ports clk_core]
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

# scan shift: every flop takes its chain input, resets bypass their synchronisers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {tgt_valid tgt_data[*]}]
source /opt/signoff/sdc.tcl

# scan chains 0 to 6 on the core clock
set core [at_mean_arrival clk_core]
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 10.0 $core_chains
set_input_delay {*}$core -min 0.0 $core_chains
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# scan chain 7 on the ring clock
set ring [at_mean_arrival clk_ring]
set_input_delay {*}$ring -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0.0 [get_ports {scan_out[7]}]

# test controls
set_input_delay {*}$core -max 10.0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en scan_mode}]

# functional ports, held by the tester during shift
set map_inputs [get_ports {map_valid map_data[*] map_slope map_frame tgt_ready}]
set_input_delay {*}$core -max 10.0 $map_inputs
set_input_delay {*}$core -min 0.0 $map_inputs
set_output_delay {*}$core -max 10.0 [get_ports {map_ready tgt_valid tgt_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {map_ready tgt_valid tgt_data[*]}]
set ring_inputs [get_ports {ring_in ring_shift ring_capture ring_update}]
set_input_delay {*}$ring -max 10.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 10.0 [get_ports ring_out]
set_output_delay {*}$ring -min 0.0 [get_ports ring_out]

# resets
set_input_delay {*}$core 0.0 [get_ports rst_core_n]
set_input_delay {*}$ring 0.0 [get_ports rst_ring_n]
# In test mode the reset pins drive every flop directly and are held inactive while
# shifting, so they are bounded to half a shift period instead of timed against their clocks.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports {rst_core_n rst_ring_n}]
# The tester releases the resets long before the first shift edge, so no removal check applies.
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]

# ring and core crossings
# No chain crosses between the clocks, and the functional crossings stay behind their
# synchronisers, so any path between the clocks is bounded to one shift period.
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Same in the other direction.
set_max_delay -ignore_clock_latency 40.0 -from [get_clocks clk_ring] -to [get_clocks clk_core]
# The two tester clocks have no fixed phase, so there is no hold relation between them.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Same in the other direction.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
