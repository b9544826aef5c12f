source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/repair.tcl
source [file dirname [info script]]/extract.tcl
source [file dirname [info script]]/incremental.tcl
read_stage 5_route
read_constraints 1
set block [ord::get_db_block]

# repair on the routed wires
# Global-route estimates miss some long nets by a factor of two once they are drawn,
# with their vias, so slew, setup and hold are repaired again on extracted parasitics.
# Only the nets that the repair changes lose their wires: routing every net again
# brought back detours on long nets that the repair had counted as short.

# Nets that the repair creates or changes have no extracted wires. With placement
# estimates loaded first and the extracted parasitics over them, the resizer
# estimates each net that it touches and keeps the extracted wires of the rest.
# Without the estimates such nets counted as having no wire (EST-0027): a slew
# buffer sized as sg13g2_buf_1 for no load met 246 fF once routed, and a repaired
# +0.05 ns read -2.59 ns after routing. Global-route estimates under the extracted
# ones stopped the resizer (EST-0104, RSZ-0074).
extract_apart 5_route
# Started after the estimates, the incremental router left them inconsistent
# (EST-0104).
follow_edits

note_layout

# repairs
estimate_parasitics -placement
read_spefs
timing_figures $build_dir/reports/5_2_repair_start_timing.rpt
repair_design -slew_margin 10 -cap_margin $cap_margin
# Buffers are not removed: a removal merges nets whose wires would be lost.
# Rebuffering strung up to 18 sg13g2_buf_1 in series here (2.2 ns on one path), so
# setup is repaired by sizing, pin swaps and cloning only.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 100 -skip_buffer_removal \
  -skip_buffering
repair_timing -hold -hold_margin $hold_margin -verbose

legalise_changed
unroute_changed
route_changed 5_2_repair
save_stage 5_2_repair

read_extracted
timing_figures $build_dir/reports/5_2_repair_timing.rpt
