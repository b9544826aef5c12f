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

![routed layout by unit](runs/6_final_units.png)

The picture is the routed database of run c6, which release 1.1 patches, with
each cell in the colour of the unit whose registers it feeds.

## Status

Main builds release 1.2, which is in progress and not yet signed off. It is a
lower-power grade of the same block (function, ports, outline and targets),
its base implemented again from `rtl/` with a planned clock tree and more
clock gating and the Doppler ECO run again on it. The settings copy fix is
now in the RTL and has no ECO stage.

Until the record runs of 1.2 replace them, the figures below are those of
release 1.1 (commit a2a6f3a), from its record runs of e9b7009 and its release
runs of a2a6f3a, which ended SIGNOFF PASS for both revisions. Release 1.1 is
rebuilt with `git checkout a2a6f3a` and the same make commands (run record
[Releases](runs/releases.rst), which gives the runs of every release).

| target | limit | `rdp` (c6f) | `rdp_eco` (e4f) |
|---|---|---|---|
| setup, `func`, slow / typical / fast | WNS >= 0 | +0.024 / +2.077 / +2.613 ns | +0.025 / +2.079 / +2.614 ns |
| hold, `func`, slow / typical / fast | WNS >= 0 | +0.258 / +0.144 / +0.074 ns | +0.261 / +0.146 / +0.075 ns |
| setup slow / hold fast, `shift` | WNS >= 0 | +11.89 / +0.074 ns | +11.89 / +0.075 ns |
| slew, capacitance, fanout | Liberty limits, 8 | 0 pins over, worst 63.47 fF of 64 | 0 pins over, worst 63.47 fF of 64 |
| clock slew, typical corner | 150 ps | 122.8 ps, 0 of 8,609 pins over | 122.8 ps, 0 of 8,610 pins over |
| port-register skew, `clk_core` | 0.5 ns | 0.287 ns | 0.286 ns |
| IR drop per rail | 3% | 0.071% (0.85 mV) | 0.071% (0.85 mV) |
| power on the workload | none in 1.1, 40 mW goal in 1.2 | 47.9 mW | 47.9 mW |
| DRC (main decks), LVS, antennas, routing | no violation | none | none |
| equivalence with the RTL | proved | proved; against the RTL, 129 of 29,179 points rest on random cycles | proved; 129 of 29,182 points on random cycles |
| testbench; coverage; mutants | every run; 90%; 85% and 70% | 16 of 16, 24 gate-level runs; 100% lines, 99.7% branches; 93.3% and 95% | 16 of 16, 24 gate-level runs; 100% lines, 99.2% branches; 93.3% and 95% |
| pairing time at 64 peaks per map | 4,096 cycles (3,072 at `PEAKS` = 48) | 2,600 cycles | 2,600 cycles |
| utilization; outline | 52%; 3:2, notch W/3 by H/3 | 52.67% at the placement of c6; 2,779.2 x 1,852.8 um, notch 926.4 x 617.6 um | as `rdp` (outline frozen) |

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
make checks eco-checks             # floorplan, scan, four-state, ECO leaf and chain, macros, models
make handoff eco-handoff           # each revision's hand-off set with its manifest
make power-estimate POWER_STAGE=4_cts  # own workload power estimate of a stage, typical corner
make power-report                  # power and clock network tables from a sign-off run
make feed-points                   # IR drop feed points at the top's TopMetal2 crossings
```

## Testing

The test command of CI is `.ci/run`, which runs `make ci THREADS=8`: the
lock, design, bench, coverage and mutants checks of sign-off, the flow through
placement with the floorplan check and an early sign-off run, the scan shift
and four-state checks, and the Doppler revision's bench, synthesis and early
run. The last measured run took about 14 minutes (CI run of 65d294f).

## Documents

* [Navsari-RDP specification](doc/specification.rst): function, sizes, timing plan, floorplan, clocking
* [Navsari-RDP interface](doc/interface.rst): ports, streams, settings ring, pin order
* [Navsari-RDP integration](doc/integration.rst): outline, supply, clocks, views and hand-off sets, build folders of the revisions, sign-off status
* [Navsari-RDP design review](doc/design_review.rst): faults found in review and the runs that cover them
* Run records: [Runs](runs/runs.rst), [Releases](runs/releases.rst), [Synthesis and sizing](runs/synthesis.rst), [Placement of the full design](runs/placement.rst),
  [Clock tree, routing and the first sign-off runs](runs/routing.rst), [Timing closure](runs/closure.rst), [ECO revision on the closed base](runs/eco.rst),
  [Mutant survivors](runs/mutants.rst), [Settings copy fix (release 1.1)](runs/settings_fix.rst)
