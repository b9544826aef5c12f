yosys -import

set top $::env(TOP)
set out_dir $::env(OUT_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cell_lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_libs {}
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
  lappend macro_libs $platform/lib/${macro}_slow_1p08V_125C.lib
}

# kit cells and macros stay black boxes
read_liberty -lib -overwrite $cell_lib
foreach lib $macro_libs {
  read_liberty -lib -overwrite $lib
}

read_slang --top $top --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top

# register arrays as single registers
# Mapped later, the detector's line buffer was widened into one 1,008-bit word first,
# and its flops lost the element names of the RTL.
yosys proc
yosys memory_map

# register copies
# The sorters' broadcast and window registers, the pipeline stall, the sweep start and
# the bank groups' write words have one copy for each region that they drive. The copies have equal
# inputs, and the merge of equal cells would take each set back to one register that
# drives the whole die, so they are kept, and synthesis stops below if fewer reach the
# netlist than the RTL holds: 2 sorters x 6 groups x 27 bits, 6 window copies x 42 bits,
# 4 stall copies, 4 start copies and 2 write words x 64 bits.
set register_copies 712
setattr -set keep 1 w:u_sorter_*_copy w:u_sweep.*_copy %u w:u_target.*_copy %u w:u_map_input.*_copy %u w:u_writer.*_copy %u %ci1:+\$dff,\$adff,\$aldff\[Q\] t:\$*dff* %i

# bank address outputs
# The later revision patches the bank and neighbour selection on the routed database,
# so these nets must survive as nets instead of being merged into the SRAM input logic.
setattr -set keep 1 w:read_a w:read_b w:addr_a w:addr_b w:select_a w:select_b

# CORDIC stage registers kept bit for bit
# Some bits of the phase units' CORDIC vectors hold one value in every reachable state
# (z bits of the fold and the first rotations). Synthesis would replace those registers
# by constants and fold the logic that reads them, and the netlist would then match
# the RTL only under a reachability invariant that a register-by-register proof lacks.
# The registers are held as an opaque cell through generic synthesis and mapped with
# the other flops afterwards.
read_verilog -lib -DKEPT_DFF [file join [file dirname [info script]] kept_dff.v]
techmap t:\$dff w:u_phase_*.vector_* %ci1:+\$dff\[Q\] %i
chtype -map \$_DFF_P_ kept_dff t:\$_DFF_P_
select -assert-min 1 t:kept_dff

# generic synthesis
synth -top $top -flatten -run :fine

# carry chains as parallel-prefix trees
# The default ripple carry of the CORDIC and the 16-bit key compares misses the period
# at the slow corner by about 3 ns after placement.
techmap -map +/techmap.v -map +/choices/han-carlson.v
synth -top $top -run fine:check
chformal -remove
delete t:\$print
opt -purge

# the kept CORDIC registers become plain flops again
chtype -map kept_dff \$_DFF_P_ t:kept_dff

# flops keep the names of their registers
splitnets
yosys rename -wire t:*DFF*

# registers and logic at the slow corner
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdf*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# core period from the functional constraints, in ps for the mapper
set sdc [open [file join [file dirname [info script]] .. constraints rdp_func.sdc]]
set sdc_text [read $sdc]
close $sdc
if {![regexp -line {^set core_period ([0-9.]+)$} $sdc_text -> core_period]} {
  error "no core period in constraints/rdp_func.sdc"
}
set abc_delay [expr {round($core_period * 1000)}]

set constraints [open $out_dir/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints

# the area recipe (strash, dch, map) gives faster logic on this kit than the speed recipe
abc -liberty $cell_lib {*}$dont_use_args -constr $out_dir/abc.constr -D $abc_delay \
  -script "+strash;dch;map -B 0.9;topo;stime -c;upsize -c;dnsize -c"

# netlist clean-up
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert
select -assert-count $register_copies a:keep t:sg13g2_df* %i
set stat_args [list -liberty $cell_lib]
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}
tee -o $out_dir/synth_stat.txt stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
