# outline
# The die is W by 2W/3 with a notch of W/3 by H/3, so W is kept a multiple of 0.045 um
# to put every corner on the 0.005 um manufacturing grid.
set die_width 2779.2
# The core margins keep the site grid (0.48 um) and the row grid (3.78 um) on the die origin.
set core_margin_x 10.08
set core_margin_y 11.34
set target_utilization 52.0

# macros
set macro_halo 10.08
set bank_channel 120.0
set bank_gap 20.0
set list_a_x 150.0
set list_b_x 900.0

# placement
set place_density 0.60
set channel_density 0.50
set bank_address_padding 4
# distance of the pin registers from their pins, in um
set pin_register_depth 12.0

# longest unbuffered wire, from the repeater spacing of sg13g2_buf_4 on Metal2 at the
# slow corner with room for detours round the bank channels
set max_wire_length 500

# buffer at each signal port
set port_buffer sg13g2_buf_4
# share of each capacitance limit kept free in repairs, in percent
set cap_margin 20

# tightest SRAM input slew of the three corners, in ns
set sram_input_slew 0.38

# clock tree
set cts_cluster_size 8
set clock_fanout_limit 8
set cts_cluster_diameter 60
set cts_buffer_distance 200
set gate_span 4000
# largest group of free registers on one branch buffer, in um
set branch_span 300
# slew at a leaf driver's output, slow corner, about 120 ps at the typical one
set clock_leaf_slew 0.2
set bank_address_leaf_limit 7

# routing
set signal_layers Metal2-Metal5
# A hold margin of 0.05 ns left SRAM data inputs 0.08 ns short at sign-off, whose
# extraction differs from the flow's estimates.
set hold_margin 0.1
set setup_margin 0.05
# share of the paths with slack on which cells are sized down, in percent
set recover_power_paths 100
