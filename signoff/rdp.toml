include = ["signoff/rdp.limits.toml", "signoff/feed.toml"]
design = "design.json"
patience = 4

# The base revision is the base flow's routed database; another folder is judged with
# -D build=PATH.
[vars]
build = "build/rdp"
# Timing judges the hand-off constraints of the routed build. An early run, before
# routing, judges the flow's own with -D handoff=constraints.
handoff = "$build/views"

[files]
synth = "$build/1_synth.v"
odb = "$build/6_final.odb"
gds = "$build/6_final.gds"

[[mode]]
name = "func"
sdc = ["$handoff/rdp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["$handoff/rdp_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after placement"

# port budgets that the specification leaves to the block
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "map_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "tgt_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through a two-flop synchroniser in their own domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
reason = "scan mode hands the pin resets straight to the flops, which the tester holds inactive while shifting"

# each domain's view of the other's reset
[[crossing]]
scheme = "synchroniser"
from = ["u_reset_core.released", "u_reset_ring.released"]
reason = "a synchronised copy of the other domain's reset, read as a level"

# settings and status handshakes
# The request and acknowledge registers take the names that synthesis gives them
# (ack, req, sack, sreq at the top of the netlist).
[[crossing]]
scheme = "synchroniser"
from = ["req", "ack", "u_config.wants_load", "sreq", "sack"]
reason = "four-phase request and acknowledge of the settings copy and of the status snapshot, and the core's load request after its reset"

[[crossing]]
scheme = "qualified"
from = ["staged"]
gated_by = ["u_config.req_sync"]
reason = "staged settings are held while the request is high and copied once the synchronised request is seen"

[[crossing]]
scheme = "qualified"
from = ["status_hold"]
gated_by = ["u_ring.sreq_sync"]
reason = "the status snapshot is held while its request is high and copied once the synchronised request is seen, and a copy is shown only after three more ring edges without a core reset"

# status snapshot under a core reset in each ring period around the copy
[[extra_bench]]
top = "rdp_status_tb"
files = ["tb/rdp_status_tb.sv"]
plusargs = ["+seed=1"]

# workload power of release 1.2, 16% under the 47.9 mW of release 1.1, and its clock
# network, which must not exceed the 25.5 mW of release 1.1
# the 132 MHz grade: report.json gives period_ns as clk_core's, the first clock of
# design.json, whose period the specification's limits allow up to 8.333 ns
[[goal]]
figure = "period_ns"
max = 7.575

[[goal]]
figure = "power_mw"
max = 40.0

[[goal]]
figure = "clock_power_mw"
max = 25.5

# block's share of the 3% IR drop per rail
# The locked limits already set ir_drop_pct, so [limits] cannot tighten it, and the 1%
# stands here as a goal on the worse rail.
[[goal]]
figure = "ir_drop_pct"
max = 1

# DRC
# The kit's extra rules took 3 h 10 min of the 3 h 44 min DRC of run c5 (record run,
# every rule clean). They are left out, as a release of over 10,000 cells leaves them
# out, and the main, back-end and well decks run in full on every layout.
[decks]
extra_rules = false

# own checks, each seen to fail on a planted fault
[[fault]]
name = "flipped_bank"
build = "openroad -no_init -no_splash -exit tests/faults/flip_bank.tcl"
command = "make check-floorplan PLACED_DB=build/rdp/3_place.odb"
says = "FAIL macro_orientation"
needs = ["build/rdp/3_place.odb"]

[[fault]]
name = "short_scan_chain"
build = "openroad -no_init -no_splash -exit tests/faults/skip_scan_flop.tcl"
command = "make check-scan PLACED_DB=build/rdp/3_place.odb"
says = "FAIL chain 3"
needs = ["build/rdp/3_place.odb"]

# a real flop off its chain, among the spare flops that both scan checks leave out
[[fault]]
name = "flop_off_chain"
build = "openroad -no_init -no_splash -exit tests/faults/flop_off_chain.tcl"
command = "make check-floorplan PLACED_DB=build/rdp/3_place.odb"
says = "1 scan flops on no chain"
needs = ["build/rdp/3_place.odb"]

[[fault]]
name = "flop_off_chain_shift"
build = "openroad -no_init -no_splash -exit tests/faults/flop_off_chain.tcl"
command = "make check-scan PLACED_DB=build/rdp/3_place.odb"
says = "FAIL chain 3"
needs = ["build/rdp/3_place.odb"]

[[fault]]
name = "sorter_copy_differs"
patch = "tests/faults/sorter_copy.patch"
command = "make rtl-equiv"
says = "unproven $equiv cells"

[[fault]]
name = "unreset_fifo_count"
patch = "tests/faults/xcheck_count_reset.patch"
command = "make check-x"
says = "FAIL tgt_valid is x"

[[fault]]
name = "crossing_test_missing"
patch = "tests/faults/bench_no_reset_sweep.patch"
command = "make bench-120"
says = "bench_grade: FAIL design.json has 4 of the 5 crossing tests"

[[fault]]
name = "status_shown_at_copy"
patch = "tests/faults/status_shown_at_copy.patch"
command = "make bench-status"
says = "bench_status: FAIL"

[[fault]]
name = "status_commit_unchecked"
patch = "tests/faults/status_commit_unchecked.patch"
command = "make bench-status"
says = "bench_status: FAIL"

[[fault]]
name = "model_slow_parasitics"
build = "sh tests/faults/model_slow_parasitics.sh"
command = "make check-models MODEL_DIR=build/rdp/views"
says = "FAIL func fast clk_core capacitance"
needs = ["build/rdp/6_final.odb", "build/rdp/views/rdp_slow.spef", "build/rdp/views/rdp_typ.spef", "build/rdp/views/rdp_fast.spef", "build/rdp/views/rdp_func.sdc"]
