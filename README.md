# Navsari-RDP

Navsari-RDP is the dual-slope range-Doppler pairing engine of a 24 GHz radar
SoC. From the two chirp-slope maps of each frame (128 range by 32 Doppler
cells each) it finds thresholded local maxima with sub-bin offsets, projects
each peak along its coupling line to a key, sorts the keys, pairs the maps
under three fold and two seam-crossing hypotheses, checks each candidate's
interpolated phase, and sends accepted pairs to the tracking CPU as 64-bit
target records. It is one flat block, `rdp`, on IHP SG13G2 with ten SRAMs, at
120 MHz (`clk_core`) with a 25 MHz settings ring (`clk_ring`). Its Doppler
revision `rdp_eco` is the Doppler ECO patched onto the routed database.

![routed layout by unit with the spare cells in red](runs/6_final_units.png)

The picture is the routed base of release 1.4's record run g5, each cell in
the colour of the unit whose registers it feeds and the 920 spare cells and
their tie cells in red.

## Status

The current release is 1.3 at 120 MHz, **signed off** in both revisions at
commit d268757, and it stays the current release until 1.4 has its release
run. The main branch holds release 1.4, the 132 MHz grade (`clk_core` at
7.575 ns on the one implementation that also serves 120 MHz). Both of its
revisions pass sign-off in the record runs of g5, on the databases that those
runs built:

- The base revision `rdp`: run g5, built from an empty build folder
  (synthesis and floorplan at 4e3c9c8, the later stages at 8f59589), ended
  `SIGNOFF PASS rdp: 30 passed` at decbbf4 with `--record`. It carries the
  ring segment's status fix, with which a core reset leaves the last status
  snapshot in the ring until the first snapshot after the release (run record
  [Status snapshot under a core reset](runs/status_snapshot.rst)), and one
  `buf_8` at each SRAM pin of the list bits that the Doppler revision reads.
- The Doppler revision `rdp_eco`: the metal-only patch of 52efb64 on g5's
  routed base ended `SIGNOFF PASS rdp_eco: 31 passed` at 597a603 with
  `--record`. It takes 101 spare cells and adds or moves none, and its GDS
  differs from g5's base layer hashes (`signoff/base_layers.txt`, written from
  g5) on Metal1, Via1, Metal2, Via2 and Metal3 alone. The run record
  [Speed grade](runs/speed_grade.rst) has the patch runs on g5.
- The project's own checks passed on both: `make checks` on the base, and
  `make eco-checks check-masks check-base-layers` on the Doppler revision.
- The run of `make signoff` from a clean checkout, which signs a release
  off, has not been made for 1.4, so 1.4 is not yet released.

| target at 132 MHz | limit | `rdp` (g5) | `rdp_eco` (g5) |
|---|---|---|---|
| `clk_core` period | 7.575 ns (goal) | 7.575 ns | 7.575 ns |
| setup, `func`, slow / typical / fast | WNS >= 0 | +0.056 / +1.306 / +1.858 ns | +0.056 / +1.304 / +1.858 ns |
| hold, `func` and `shift`, fast | WNS >= 0 | +0.101 ns | +0.100 ns |
| power on the workload at 132 MHz, typical corner | 40.0 mW (goal) | 20.36 mW, clock network 5.49 mW | 20.37 mW, clock network 5.49 mW |
| clock slew, typical corner | 150 ps | 134.2 ps | 134.2 ps |
| port-register skew, `clk_core` | 0.5 ns | 0.443 ns | 0.443 ns |
| IR drop, worst rail | 1% (block's share of 3%) | 0.039% | 0.039% |
| DRC (main decks), LVS, antennas, routing | no violation | none | none |
| equivalence with the RTL | proved | proved | proved |
| cells added or moved by the ECO | 300 | - | 0 (101 of 920 spares used) |
| testbench; coverage; mutants | every run; 90%; 85% and 70% | 16 of 16, 24 gate-level runs; 100% lines, 99.7% branches; 93.3% and 90% | 16 of 16, 24 gate-level runs; 100% lines, 99.2% branches; 93.3% and 90% |
| pairing time on the workload | 3,072 cycles at `PEAKS` = 48 | 2,600 cycles, 19.7 us | 2,600 cycles |
| utilization over the notched core at placement | 52% | 55.87% (cell area 1.237 mm2 routed) | 55.87% as placed in the base |

Against g4, setup slack rose from +0.051 to +0.056 ns and hold from +0.057 to
+0.101 ns, and the clock slew fell from 145.2 to 134.2 ps, under the 140 ps
that the grade's plan keeps as a margin for the Doppler revision's added sink.
Power is 20.36 mW against 15.23 mW for release 1.3: the 10% faster clock alone
gives 16.75 mW, and the rest comes with the larger netlist (54,259 cells
against 46,667: register copies and the sorters' enable multiplexers) and its
clock network (5.49 mW against 3.69 mW). Utilization at placement is 55.87%
against the 52% that fixed the outline at RTL freeze, since the netlist has
grown since then, and the outline stays the locked one. The utilization rows
are the floorplan check's figures (`make check-floorplan`, standard cells and
macros over the notched core). Sign-off's own figure is taken after routing
over the core's bounding box: 51.1% for g5 and 48.7% for release 1.3. The
120 MHz grade's constraints are written by `make views-120` and timed by
`make timing-120`. On g4's base they gave +0.809 / +1.999 / +2.583 ns of
setup, and on g5 +0.814 ns at the slow corner in both revisions, with
+0.101 ns (base) and +0.100 ns (Doppler revision) of hold. The bench's crossing tests pass at
8.333 ns on g5's RTL (`make bench-120`, run record Speed grade), and `make bench-status`
runs the status test at both grades.

Release 1.3 puts 920 spare cells into the base and makes the Doppler ECO a
metal-only change on them (run record
[Spare cells and the metal-only ECO](runs/spares.rst)). The record runs r13d
(base) and r13e28 (Doppler revision) ended `SIGNOFF PASS rdp: 30 passed` and
`SIGNOFF PASS rdp_eco: 31 passed`. The release run rebuilt both from a clean
clone and an empty build folder, gave their databases byte for byte, and
ended `SIGNOFF PASS rdp: 31 passed` and `SIGNOFF PASS rdp_eco: 32 passed`.
Its base GDS matches the layer hashes of `signoff/base_layers.txt` on all 34
layers, and the Doppler GDS differs from them on the Metal1, Via1, Metal2,
Via2 and Metal3 masks alone. Releases 1.0 (9a876c8), 1.0.1 (0c56331), 1.1
(a2a6f3a), 1.2 (bd661e9) and 1.3 (d268757) are rebuilt by checking out their
commit, and the run record [Releases](runs/releases.rst) has the figures of
each.

| target at 120 MHz (release 1.3) | limit | `rdp` (r13d) | `rdp_eco` (r13e28) |
|---|---|---|---|
| power on the workload, typical corner | 40.0 mW (goal) | 15.23 mW, clock network 3.69 mW | 15.24 mW, clock network 3.69 mW |
| setup, `func`, slow / typical / fast | WNS >= 0 | +0.137 / +1.779 / +2.444 ns | +0.137 / +1.779 / +2.444 ns |
| hold, `func`, fast | WNS >= 0 | +0.076 ns | +0.075 ns |
| setup slow / hold fast, `shift` | WNS >= 0 | +11.89 / +0.076 ns | +11.89 / +0.075 ns |
| slew, capacitance, fanout | Liberty limits, 8 | met | met |
| clock slew, typical corner | 150 ps | 135.2 ps | 135.3 ps |
| port-register skew, `clk_core` | 0.5 ns | 0.455 ns | 0.455 ns |
| IR drop, worst rail | 1% (block's share of 3%) | 0.107%, fed at the top's straps | 0.107% |
| DRC (main decks), LVS, antennas, routing | no violation | none | none |
| equivalence with the RTL | proved | proved | proved |
| cells added or moved by the ECO | 300 | - | 0 (110 of 920 spares used) |
| masks changed by the ECO | planned: Metal1, Via1, Metal2, Via2, Metal3 | - | Metal1, Via1, Metal2, Via2, Metal3 |
| testbench; coverage; mutants | every run; 90%; 85% and 70% | 16 of 16, 24 gate-level runs; 100% lines, 99.7% branches; 93.3% and 95% | 16 of 16, 24 gate-level runs; 100% lines, 99.1% branches; 93.3% and 95% |
| pairing time on the workload | 3,072 cycles at `PEAKS` = 48 | 2,600 cycles | 2,600 cycles |
| utilization over the notched core at placement | 52% | 53.45% (cell area 1.114 mm2 routed, with 0.019 mm2 of spares) | 53.45% as placed in the base (cell area 1.114 mm2) |

The DRC leaves out the kit's extra rules, as sign-off does at a release for a
design of over 10,000 cells, and density is not checked because the layout
has no fill. What sign-off leaves out is listed in Navsari-RDP integration,
section Sign-off status.

The release 1.2 rebuild did not repeat its record run exactly, because the
placement stage numbered eight port buffers in a run-dependent order. The
step now sorts by name, and the release 1.3 rebuild repeated its record runs
byte for byte at eight threads (run record
[Repeatability of the release 1.2 rebuild](runs/rebuild.rst)).

## Building

The flow needs the tools of the machine image: the installed `signoff`
command (version 1.6), which is the project's sign-off, OpenROAD, Yosys with
read_slang, Verilator, Icarus Verilog, KLayout, and the IHP SG13G2 kit with
the ORFS platform in `$FLOW_HOME/platforms/ihp-sg13g2`. `make` creates
`build/` and redoes a stage only when its inputs or its command change. The
command holds `THREADS` (default 8), because runs repeat only at a fixed count.

```
make synth place cts route final   # base revision in build/rdp, each stage with those before it
make views                         # hand-off views of the base in build/rdp/views
make eco-final eco-views           # Doppler revision on the routed base, build/rdp_eco
make signoff THREADS=8             # both revisions, both sign-off runs, own checks, hand-off sets
make signoff THREADS=8 SIGNOFF_FLAGS=--release  # the same with the release bars
make checks eco-checks             # floorplan, scan, four-state, gate activity, ECO leaf and chain, macros, models
make check-gating                  # clock gate pulses on the workload against tests/gating/pulses.csv
make bench-120                     # the bench's clock-crossing tests at the 120 MHz grade (8.333 ns)
make bench-status                  # status snapshot under core resets, with RTL and with late synchronisers
make views-120 timing-120          # hand-off constraints at 8.333 ns in build/rdp/views_120, and a timing run on them
make path-classes CLASS_STAGE=4_cts  # setup paths by class at the slow corner, from a stage's database
make rtl-equiv                     # RTL proved equivalent to release 1.3's, the ring segment to the status fix's (RTL_FIXED)
make handoff eco-handoff           # each revision's hand-off set with its manifest
make power-estimate POWER_STAGE=4_cts  # own workload power estimate of a stage, typical corner
make power-report                  # power and clock network tables from a sign-off run
make feed-points                   # IR drop feed points at the top's TopMetal2 crossings
make base-layers                   # per-layer shape hashes of the released base GDS (signoff/base_layers.txt)
make check-base-layers check-masks # base GDS against them; Doppler GDS within the planned masks
```

## Testing

The test command of CI is `.ci/run`, which runs `make ci THREADS=8`: the
lock, design, bench, coverage and mutants checks of sign-off, the flow through
placement with the floorplan check and an early sign-off run, the scan shift,
four-state and clock gate activity checks, the status snapshot test, and the
Doppler revision's bench, synthesis and early run. The last measured run took 18.6 minutes (CI run
of e16a29e on a clean clone with an empty HOME).

The activity check (`make check-gating`) binds a pulse counter into every
`clock_gate`, runs the bench's workload and compares each gate's pulses with
`tests/gating/pulses.csv`. A gate fails at more than 1% plus 2 pulses above its
recorded count or below half of it. This catches an enable stuck at 1, which
costs power and changes no port. After a deliberate change of gating or of the
workload, `make gating-table` writes the table again.

Sign-off runs the bench at the core period of `design.json` (7.575 ns). The
same implementation also serves the 120 MHz grade, and the ratio of the core
clock to the asynchronous ring clock moves the phases at which the crossings
are hit. `make bench-120` therefore builds the bench with Verilator in
`build/rdp/bench_120` and runs the `ring`, `reset_core`, `reset_ring`,
`reset_both` and `reset_sweep` entries of `design.json` at 8.333 ns, one at a
time. A run passes only with exit status 0, a single `BENCH PASS` line and a
header line that shows the period. The target is not part of `make ci`.

The status snapshot test (`make bench-status`, `tb/rdp_status_tb.sv`) asserts
`rst_core_n` for its minimum length at 192 points around the ring's status
copy and checks that captures at the four ring edges after each assertion
return the snapshot published before it. It runs at 7.575 and 8.333 ns, once
with the RTL's synchronisers and once with `tests/cdc/sync_2ff_late.sv`, whose
first stage may take a change shortly before an edge only at the next edge,
since only that shows the ring's third-edge sample at work. Sign-off also runs the bench as an
extra bench of both configurations, so it counts for coverage and mutants.

## Documents

* [Navsari-RDP specification](doc/specification.rst): function, sizes, timing plan, floorplan, clocking
* [Navsari-RDP interface](doc/interface.rst): ports, streams, settings ring, pin order
* [Navsari-RDP integration](doc/integration.rst): outline, supply, clocks, views and hand-off sets, build folders of the revisions, sign-off status
* [Navsari-RDP design review](doc/design_review.rst): faults found in review and the runs that cover them
* Run records: [Runs](runs/runs.rst), [Releases](runs/releases.rst), [Synthesis and sizing](runs/synthesis.rst), [Placement of the full design](runs/placement.rst),
  [Clock tree, routing and the first sign-off runs](runs/routing.rst), [Timing closure](runs/closure.rst), [ECO revision on the closed base](runs/eco.rst),
  [Mutant survivors](runs/mutants.rst), [Settings copy fix (release 1.1)](runs/settings_fix.rst), [Power](runs/power.rst),
  [Power estimate](runs/power_estimate.rst), [Clock gating](runs/clock_gating.rst), [Clock tree](runs/clock_tree.rst),
  [Repeatability of the release 1.2 rebuild](runs/rebuild.rst), [Spare cells and the metal-only ECO](runs/spares.rst),
  [Speed grade](runs/speed_grade.rst), [Status snapshot under a core reset](runs/status_snapshot.rst)
