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

The picture is the routed base of the first build of release 1.3 with spare
cells (run r13b), each cell in the colour of the unit whose registers it
feeds and the 48 spare clusters in red.

## Status

The current release is 1.2, **signed off** in both revisions at commit
bd661e9 (release runs of a clean clone from an empty build folder ended
`SIGNOFF PASS rdp: 31 passed` and `SIGNOFF PASS rdp_eco: 32 passed`). The
table below gives its figures. Releases 1.0 (9a876c8), 1.0.1 (0c56331), 1.1
(a2a6f3a) and 1.2 (bd661e9) are rebuilt by checking out their commit, and the
run record [Releases](runs/releases.rst) has the figures of each.

Release 1.3, in progress on main, puts 850 spare cells into the base and
makes the Doppler ECO a metal-only change on them (run record
[Spare cells and the metal-only ECO](runs/spares.rst)). It is not signed off.
The base with spares (r13b) keeps the figures of 1.2 with a worst clock slew
of 136.3 ps and a port-register skew of 0.465 ns; its first build (r13a)
passed every sign-off check but grid and IR, whose fault (spares' supply pins
on no net) r13b fixes and passes, though r13b itself was judged on eight
checks only. The Doppler revision changes no cell and no layer above Via2 and
is proved equal to the Doppler RTL, but its best run misses setup by 0.167 ns
at one SRAM enable (r13e12), and the latest stopped on one spacing marker.
Spare sites at each map's stage flops, room on the nets that the patch taps,
and the release runs that record the base's layer hashes come next.

The release 1.2 rebuild did not repeat its record run exactly. The router
repeats itself at eight threads: a second route of each clock database gave a
byte-identical routed DEF. The placement stage numbered eight port buffers in
an order that changed from run to run, because the scan step sorted Tcl
handles, and the router follows that order. The step now sorts by name (run
record [Repeatability of the release 1.2 rebuild](runs/rebuild.rst)).

| target | limit | `rdp` | `rdp_eco` | `rdp`, release 1.1 (c6f) |
|---|---|---|---|---|
| power on the workload, typical corner | 40.0 mW (1.2 goal) | 15.2 mW, clock network 3.7 mW | 15.2 mW, clock network 3.7 mW | 47.9 mW, clock network 25.5 mW |
| setup, `func`, slow / typical / fast | WNS >= 0 | +0.134 / +1.760 / +2.423 ns | +0.134 / +1.757 / +2.421 ns | +0.024 / +2.077 / +2.613 ns |
| hold, `func`, fast | WNS >= 0 | +0.076 ns | +0.075 ns | +0.074 ns |
| setup slow / hold fast, `shift` | WNS >= 0 | +11.96 / +0.076 ns | +11.95 / +0.076 ns | +11.89 / +0.074 ns |
| slew, capacitance, fanout | Liberty limits, 8 | met | met | met |
| clock slew, typical corner | 150 ps | 143.2 ps | 143.2 ps | 122.8 ps |
| port-register skew, `clk_core` | 0.5 ns | 0.473 ns | 0.474 ns | 0.287 ns |
| IR drop, worst rail | 1% (block's share of 3%) | 0.100%, fed at the top's straps | 0.100% | 0.071%, over the whole stripes |
| DRC (main decks), LVS, antennas, routing | no violation | none | none | none |
| equivalence with the RTL | proved | proved | proved | proved |
| cells added or moved by the ECO | 300 | - | 76 | - |
| testbench; coverage; mutants | every run; 90%; 85% and 70% | 16 of 16, 24 gate-level runs; 100% lines, 99.7% branches; 93.3% and 95% | 16 of 16; 100% lines, 99.1% branches; 93.3% and 95% | 16 of 16; 100% lines, 99.7% branches; 93.3% and 95% |
| pairing time at 64 peaks per map | 4,096 cycles (3,072 at `PEAKS` = 48) | 2,600 cycles | 2,600 cycles | 2,600 cycles |
| cell area; utilization (sign-off's, core box) | 52% at placement | 1.095 mm2; 48.3% | 1.096 mm2; 48.3% | 1.200 mm2; 50.4% |

The DRC leaves out the kit's extra rules, as sign-off does at a release for a
design of over 10,000 cells, and density is not checked because the layout
has no fill. The sign-off pending list is empty, and what sign-off leaves out
is listed in Navsari-RDP integration, section Sign-off status.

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
four-state and clock gate activity checks, and the Doppler revision's bench,
synthesis and early run. The last measured run took 15.1 minutes (CI run
of 8f95580 on a clean clone with an empty HOME).

The activity check (`make check-gating`) binds a pulse counter into every
`clock_gate`, runs the bench's workload and compares each gate's pulses with
`tests/gating/pulses.csv`. A gate fails at more than 1% plus 2 pulses above its
recorded count or below half of it. This catches an enable stuck at 1, which
costs power and changes no port. After a deliberate change of gating or of the
workload, `make gating-table` writes the table again.

## Documents

* [Navsari-RDP specification](doc/specification.rst): function, sizes, timing plan, floorplan, clocking
* [Navsari-RDP interface](doc/interface.rst): ports, streams, settings ring, pin order
* [Navsari-RDP integration](doc/integration.rst): outline, supply, clocks, views and hand-off sets, build folders of the revisions, sign-off status
* [Navsari-RDP design review](doc/design_review.rst): faults found in review and the runs that cover them
* Run records: [Runs](runs/runs.rst), [Releases](runs/releases.rst), [Synthesis and sizing](runs/synthesis.rst), [Placement of the full design](runs/placement.rst),
  [Clock tree, routing and the first sign-off runs](runs/routing.rst), [Timing closure](runs/closure.rst), [ECO revision on the closed base](runs/eco.rst),
  [Mutant survivors](runs/mutants.rst), [Settings copy fix (release 1.1)](runs/settings_fix.rst), [Power](runs/power.rst),
  [Power estimate](runs/power_estimate.rst), [Clock gating](runs/clock_gating.rst), [Clock tree](runs/clock_tree.rst),
  [Repeatability of the release 1.2 rebuild](runs/rebuild.rst), [Spare cells and the metal-only ECO](runs/spares.rst)
