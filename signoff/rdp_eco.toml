include = ["signoff/rdp_eco.limits.toml", "signoff/feed.toml"]
design = "$source/source/design.json"
patience = 4

# The Doppler revision is the Doppler ECO's routed database, in the folder that also
# holds the patched RTL and its synthesis ($source); $base is the base flow's database.
# Others are judged with -D.
[vars]
build = "build/rdp_eco"
source = "$build"
base = "build/rdp"
# Timing judges the hand-off constraints of the routed build. An early run, before
# routing, judges the flow's own with -D handoff=constraints.
handoff = "$build/views"

[files]
synth = "$source/1_synth.v"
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
files = ["$source/source/tb/rdp_status_tb.sv"]
plusargs = ["+seed=1"]

# frozen parts of the base flow's routed database
# The revision is a metal-only change of the base: the same cells in the same places,
# fill included, and every layer held but the planned masks Metal2, Metal3, Via1, Via2
# and Metal1, whose only changes are the bottom plates of new vias on cell pins.
# Placement is covered by base_layers. Logic and netlist change by design and are proved
# by equiv against the resynthesised RTL.
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
except = ["spare_stage_a_1"]
reason = "the spare flop that becomes the seam flag of bank_address is a new sink on the recorded leaf of u_bank_address.u_gate"

# the specification's bound on the patch, which a metal-only change keeps at zero
[[goal]]
figure = "eco_cells_added_or_moved"
value = "cells_added + cells_moved"
max = 300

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

# own checks of the revision, each seen to fail on a planted fault
[[fault]]
name = "eco_flag_far_leaf"
build = "openroad -no_init -no_splash -exit tests/faults/eco_far_leaf.tcl"
command = "make eco-check ECO_DB=build/rdp_eco/6_final.odb"
says = "FAIL leaf"
needs = ["build/rdp_eco/6_final.odb", "build/rdp/6_final.odb", "build/rdp/reports/eco_leaf.rpt", "build/rdp/reports/scan_chains.rpt"]

[[fault]]
name = "eco_flag_off_chain"
build = "openroad -no_init -no_splash -exit tests/faults/eco_flag_off_chain.tcl"
command = "make eco-check ECO_DB=build/rdp_eco/6_final.odb"
says = "FAIL chain"
needs = ["build/rdp_eco/6_final.odb", "build/rdp/6_final.odb", "build/rdp/reports/eco_leaf.rpt", "build/rdp/reports/scan_chains.rpt"]

[[fault]]
name = "eco_flag_no_shift"
build = "openroad -no_init -no_splash -exit tests/faults/eco_flag_no_shift.tcl"
command = "make eco-check-scan ECO_DB=build/rdp_eco/6_final.odb"
says = "scan_shift: FAIL"
needs = ["build/rdp_eco/6_final.odb", "build/rdp/6_final.odb", "build/rdp/reports/eco_leaf.rpt", "build/rdp/reports/scan_chains.rpt"]

[[fault]]
name = "eco_moved_bank"
build = "openroad -no_init -no_splash -exit tests/faults/eco_moved_bank.tcl"
command = "make eco-check ECO_DB=build/rdp_eco/6_final.odb"
says = "FAIL macros"
needs = ["build/rdp_eco/6_final.odb", "build/rdp/6_final.odb", "build/rdp/reports/eco_leaf.rpt", "build/rdp/reports/scan_chains.rpt"]

[[fault]]
name = "eco_flipped_bank"
build = "env PLACED_DB=build/rdp_eco/6_final.odb openroad -no_init -no_splash -exit tests/faults/flip_bank.tcl"
command = "make eco-check ECO_DB=build/rdp_eco/6_final.odb"
says = "FAIL macros"
needs = ["build/rdp_eco/6_final.odb", "build/rdp/6_final.odb", "build/rdp/reports/eco_leaf.rpt", "build/rdp/reports/scan_chains.rpt"]

# the masks of a respin against the released base GDS
[[fault]]
name = "base_gds_differs"
build = "python3 tests/faults/gds_layer_change.py build/rdp/6_final.gds build/rdp/6_final.gds Metal4 --move"
command = "make check-base-layers"
says = "layer_hashes: FAIL 1 of"
needs = ["build/rdp/6_final.gds", "signoff/base_layers.txt"]

[[fault]]
name = "mask_outside_plan"
build = "python3 tests/faults/gds_layer_change.py build/rdp_eco/6_final.gds build/rdp_eco/6_final.gds Metal4"
command = "make check-masks"
says = "outside the allowed set: Metal4"
needs = ["build/rdp_eco/6_final.gds", "signoff/base_layers.txt"]

