source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/extract.tcl
read_db $build_dir/6_final.odb

# parasitics from the routed wires, as sign-off extracts them
# One extraction serves every corner, since the corners differ only in the capacitance
# unit of the header. It runs in a folder of its own, so that the closure stage's
# parasitics, which the ECO reads, are left as they are.
set stage_dir $build_dir
set build_dir $stage_dir/views/parasitics
file mkdir $build_dir
write_extracted
set build_dir $stage_dir
foreach corner {slow typ fast} {
  file rename -force $build_dir/views/parasitics/5_2_$corner.spef $build_dir/views/rdp_$corner.spef
}
file delete -force $build_dir/views/parasitics
