source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/extract.tcl

# One corner per session. With several corners loaded, the fast timing model
# takes the slow clock-to-output and hides hold misses at the next level.
set corner $::env(CORNER)
read_views $corner
read_db $build_dir/6_final.odb
source $platform/setRC.tcl
read_constraints 1

# The model's arcs must not include the driving cell of the clock port, so the
# drivers of the constraints are taken off here.
set_drive 0 [all_inputs]

# parasitics from the routed wires, as sign-off extracts them
write_extracted
read_spef -corner $corner $build_dir/5_2_$corner.spef
file copy -force $build_dir/5_2_$corner.spef $build_dir/views/rdp_$corner.spef

# timing model
write_timing_model -corner $corner -library_name rdp_$corner_suffix($corner) \
  $build_dir/views/rdp_$corner.lib.tmp
file rename -force $build_dir/views/rdp_$corner.lib.tmp $build_dir/views/rdp_$corner.lib

# abstract, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/rdp.lef
}
