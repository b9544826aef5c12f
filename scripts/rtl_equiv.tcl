# equivalence of the RTL with an earlier release's (yosys -c)
# GOLD_DIR holds the earlier release's RTL files under the names of design.json. Both
# designs are flattened with the kit's cells and macros as black boxes and asynchronous
# resets taken as synchronous, registers are matched by name, and the register copies
# of release 1.4 are each matched with the one register that they copy. Each matched
# signal is then proved from the matched signals of the cycle before, which is an
# induction on the register correspondence. Registers without a reset are taken to
# start equal.
yosys -import

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set gold_dir $::env(GOLD_DIR)
set work $::env(EQUIV_WORK)
set json [open design.json]
set files [regexp -all -inline {"rtl/[a-z_0-9]+\.sv"} [read $json]]
close $json
set files [lmap file $files {string trim $file \"}]

# Every flop behind a clock gate becomes an enable flop on the gate's clock, with scan
# shift off, so that designs that gate the same registers at different places compare.
proc read_design {name paths} {
  global platform work
  read_liberty -lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist} {
    read_liberty -lib $platform/lib/${macro}_slow_1p08V_125C.lib
  }
  read_slang --top rdp --ignore-assertions {*}$paths
  hierarchy -top rdp
  yosys proc
  memory_map
  flatten
  delete -port w:scan_en
  connect -set scan_en 1'b0
  opt_clean
  write_json $work/$name.json
  exec python3 tests/formal/gated_flops.py $work/$name.json $work/${name}_enable.json rdp 2 >@ stdout
  design -reset
  read_json $work/${name}_enable.json
  dffunmap
  hierarchy -top rdp
  async2sync
  yosys rename rdp $name
  design -stash $name
}

read_design gold [lmap file $files {file join $gold_dir $file}]
read_design gate $files
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
yosys cd equiv

# copies and the register that each one copies
set copies {
  {u_sorter_a u_sorter_b} g_group 6 {valid_copy new_valid key_copy new_key idx_copy new_idx dbin_copy new_dbin}
  u_sweep g_window 6 {lo_copy win_lo hi_copy win_hi dbin_copy win_dbin half_copy win_half tol_copy win_tol_d}
  u_target g_stall 4 {stall_copy stall}
  u_map_input g_cell 2 {data_copy cell_data}
  u_map_input g_start 4 {start_copy sweep_start}
  u_writer g_even 2 {data_copy even_data}
}
set pairs 0
foreach {units block count names} $copies {
  foreach unit $units {
    for {set index 0} {$index < $count} {incr index} {
      foreach {copy original} $names {
        equiv_add $unit.${original}_gold "$unit.$block\[$index\].${copy}_gate"
        incr pairs
      }
    }
  }
}
puts "register copies matched: $pairs"

yosys cd ..
equiv_simple
equiv_status -assert
puts "PASS the RTL is equivalent to the earlier release's"
