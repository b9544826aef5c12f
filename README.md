# Navsari-RDP

Navsari-RDP is the dual-slope range-Doppler pairing engine of a 24 GHz radar
SoC. It takes the two chirp-slope maps of each frame (128 range by 32 Doppler
cells each) from the Doppler FFT, finds thresholded local maxima with sub-bin
offsets, projects each peak along its coupling line to a key, sorts the keys,
pairs the two maps under three fold hypotheses and two seam-crossing ones,
checks each candidate's interpolated phase, and sends the accepted pairs to
the tracking CPU as 64-bit target records. It is one flat block, `rdp`, on
IHP SG13G2 with ten SRAMs, clocked at 120 MHz (`clk_core`) with a 25 MHz
settings ring (`clk_ring`).

![placement by unit](runs/3_place_units.png)

The picture is the placement of run c6, on which the signed-off layout is
built, from `make units-picture`. Each cell has the colour of the unit whose
registers it feeds, the SRAMs are outlined and named, and the cells of no
unit are grey by kind: repair and port buffers, and 48 gates that reach only
ports. It shows the data flow from the map pins at the notch through the two
bank groups to the sorters, the sweep and the target pins on the south edge.
`runs/6_final_units.png` (`make routed-picture`) is the routed database in
the same colours, with the hold cells and the clock tree and the Metal5 and
TopMetal1 straps of the grid.

## Targets and results

Release 1.1 is the current release. Both revisions are the routed databases of
release 1.0.1 with a functional ECO, the settings copy fix (run record
Settings copy fix): a ring reset during a settings handshake now leaves the
core with its earlier settings or the whole new ones, and status bit `copied`
tells the host which. The base revision is run c6 with the fix (run c6f) and
the Doppler revision run e4 with the fix (run e4f).

Both revisions of release 1.1 are **signed off**. The complete `signoff run
--record` of each, DRC included, ended `SIGNOFF PASS rdp: 31 passed` and
`SIGNOFF PASS rdp_eco: 31 passed` (record runs of 1.1, from a checkout of
e9b7009). They wrote `runs/signoff.csv`, and
their verdict lines are in `runs/signoff_11.txt`.

| target | limit | `rdp` (c6f) | `rdp_eco` (e4f) |
|---|---|---|---|
| setup, `func`, slow / typical / fast | WNS >= 0 | +0.024 / +2.077 / +2.613 ns | +0.025 / +2.079 / +2.614 ns |
| hold, `func`, slow / typical / fast | WNS >= 0 | +0.258 / +0.144 / +0.074 ns | +0.261 / +0.146 / +0.075 ns |
| setup and hold, `shift` | WNS >= 0 | +11.89 ns slow, +0.074 ns fast | +11.89 ns slow, +0.075 ns fast |
| slew, capacitance, fanout | Liberty limits, 8 | 0 pins over, worst 63.47 fF of 64 | 0 pins over, worst 63.47 fF of 64 |
| clock slew at the typical corner | 150 ps | 122.8 ps, 0 of 8,609 pins over | 122.8 ps, 0 of 8,610 pins over |
| port-register skew, `clk_core` | 0.5 ns | 0.287 ns | 0.286 ns |
| IR drop per rail | 3% | 0.071% (0.85 mV) | 0.071% (0.85 mV) |
| power on the workload | none | 47.9 mW | 47.9 mW |
| DRC (main decks), LVS, antennas, routing | none | none | none |
| equivalence with the synthesised RTL of 1.1, netlist against the RTL | proved | proved; passes with 129 of 29,179 compare points on random cycles | proved; 129 of 29,182 on random cycles |
| cells added or moved from the base flow's database | 300 | 40 | 127 (the Doppler patch and the fix) |
| frozen ports, pins, pin order, outline, clock tree | kept | kept, 5 new sinks listed | kept, 6 new sinks listed |
| new flops on leaves of the base of their clock, in their clock's chain, macros unmoved | own checks | pass (`make fix-checks`) | pass (`make eco-checks`) |
| testbench, RTL and both netlists; coverage; mutants | every run; 90%; 85% and 70% | 16 of 16, 24 gate-level runs; 100% lines, 99.7% branches; 93.3% and 95% | 16 of 16, 24 gate-level runs; 100% lines, 99.2% branches; 93.3% and 95% |

The tables below are the figures of release 1.0.1 (runs c6 and e4), from
which release 1.1 differs only by the patch.

The base revision `rdp` of release 1.0.1 is **signed off**: the complete `signoff run
signoff/rdp.toml --record` on the routed database of run c6 (flow of commit
34160a6, run from a checkout of ff3fb03), DRC included, ended `SIGNOFF PASS
rdp: 30 passed` (record run). Its verdict
lines are in `runs/signoff_c6.txt`. The figures below are from the record run
unless the last column names another. The run record Timing closure gives the
diagnosis and the runs behind them.

| target | limit | measured | run |
|---|---|---|---|
| core clock 120 MHz, setup at the slow corner, `func` | WNS >= 0 | +0.021 ns (run c5: -0.398 ns) | record run |
| setup at the typical and fast corners, `func` | WNS >= 0 | +2.08 ns, +2.61 ns | record run |
| setup in `shift`, every corner | WNS >= 0 | +11.9 ns at the slow corner | record run |
| hold, every corner, both modes | WNS >= 0 | +0.076 ns fast, +0.145 ns typical, +0.260 ns slow (`func`; `shift` the same to 0.1 ps) | record run |
| slew | Liberty limits, SRAM inputs in their table range | met at every corner, worst SRAM input 0.400 ns slow (limit 0.595), 0.237 ns typical (0.476), 0.146 ns fast (0.38) | record run |
| capacitance | Liberty limits | met, worst 63.47 fF against 64 fF (`u_group_b.bank1` `A_DOUT[33]`, slow corner) | record run |
| fanout | 8 | met, clocks included (worst 8) | record run |
| port buffers | a buffer at every port | 0 ports meet logic directly | record run |
| clock slew | 150 ps at the typical corner | 122.4 ps, 0 of 8,604 pins over | record run |
| clock skew, port registers | 0.5 ns | 0.286 ns at the slow corner | record run |
| port budgets (map 3.0 ns, target 4.5 ns, ring 18 ns) | the specification's | met (sdc, constrained) | record run |
| static IR drop per rail | 3% | 0.051% (0.61 mV) on VDD, 0.071% (0.85 mV) on VSS | record run |
| power on the workload | none | 47.9 mW at the typical corner, 25.5 mW of it in the clock network | record run |
| DRC | no violation | clean, the kit's main decks (590 rules); extra rules and density not run | record run |
| LVS, antennas, routing opens and shorts | none | none | record run |
| equivalence of the final netlist with the synthesised one | proved | proved | record run |
| final netlist against the RTL | proved | passes; 129 of 29,164 compare points rest on 20,000 random cycles rather than a proof | record run |
| hold cells | about 330 on SRAM inputs | 40 on SRAM inputs, 1,465 in all | `make hold-cells`, c6 |
| utilization, cells and macros over the notched core | 52% | 52.67% at placement, 50.4% routed over the core's bounding box | `make check-floorplan` on c6, record run |
| outline | 3:2, northeast notch W/3 by H/3 | 2,779.2 x 1,852.8 um, notch 926.4 x 617.6 um, bounding box 5.149 mm2 | record run, `make check-floorplan` |
| cells | about 32,000 (planned) | 36,302 logic cells at the first synthesis, 46,329 mapped cells with buffers and ties aside | run record Synthesis and sizing, record run |
| pairing time at 64 peaks per map | 4,096 cycles (3,072 at `PEAKS` = 48) | 2,600 cycles | record run |
| testbench, RTL and both netlists | every run passes | 16 of 16 bench items, 24 gate-level runs | record run |
| coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 | 100% lines, 99.7% branches; 93.3% and 95% | record run |
| scan chains | 8 chains, 0 to 6 on `clk_core`, 7 on `clk_ring` | 1,200 flops on each of chains 0 to 6, 204 on chain 7, 0011 passes every chain | `make check-scan`, c6 |
| no unknown control output after reset | none | none in 200 core cycles | `make check-x` |

Three mutants survive the bench (`u_config.active` and `u_detector.cell_end`
never reset, and list A's read enable stuck at 1), and the scores are above
their bars. The first two break the rule that a domain's state clears at once
in its reset: two assertions in `rtl/rdp.sv` check it, and the bench fails on
each mutant applied by hand. Sign-off's mutant class simulates a netlist
without assertions, so they stay survivors there. The third changes no port in
any run; a proof that the list's consumer never sees it was undecided, so it
stays a miss. The run record Mutant survivors gives the runs.
The DRC of the record run leaves out the
kit's optional extra rules, as sign-off does at a release for a design of over
10,000 cells; on run c5 they took 3 h 10 min and found nothing. Density is
not checked, because the layout has no fill.

The ECO revision `rdp_eco` is **signed off**: it is built by `make
eco-final` as a patch of run c6's routed database (run e4), and the complete
`signoff run signoff/rdp_eco.toml --record` on it, DRC included, ended
`SIGNOFF PASS rdp_eco: 31 passed` (ECO run, checkout 363249c; verdict lines in
`runs/signoff_eco_c6.txt`). The run record ECO revision gives the patch and
its runs.

| ECO target | limit | measured | run |
|---|---|---|---|
| equivalence with the resynthesised ECO RTL | proved | proved, and the final netlist against the patched RTL passes | ECO run |
| setup, `func` | WNS >= 0 | +0.022 ns slow, +2.08 ns typical, +2.61 ns fast; the patched paths +0.506 ns at the slow corner | ECO run, run record ECO revision |
| hold, every corner, both modes | WNS >= 0 | +0.076 ns fast, +0.145 ns typical, +0.260 ns slow; the patched paths +0.163 ns fast | ECO run, run record ECO revision |
| slew, capacitance, fanout, port buffers | as the base | met, as in the base | ECO run |
| clock slew | 150 ps | 122.4 ps, 0 of 8,605 pins over | ECO run |
| cells added and moved | 300 | 87 | ECO run (goal) |
| frozen ports, pins, pin order, outline, clock tree | kept | kept | ECO run |
| seam flag on the recorded leaf of `u_bank_address.u_gate`, in a `clk_core` chain, no macro moved | own checks | leaf with 7 sinks, chain 2 (1,201 flops), 0011 passes every chain, 10 macros unmoved | `make eco-checks` on e4 |
| DRC, LVS, antennas, routing | none | none (the kit's main decks, as for the base) | ECO run |
| IR drop, power | 3% per rail | 0.071% (0.85 mV) on VSS, 0.051% on VDD; 47.9 mW on the workload, as in the base | ECO run |

## Release 1.1

Release 1.1 is commit a2a6f3a. In a clean clone of it beside the folder of the
locked limits, with `build/` a copy of the build folders of runs c6, e4, c6f
and e4f, `make signoff THREADS=8 SIGNOFF_FLAGS=--release` found every stage
up to the views up to date and ran both release runs side by side:
`SIGNOFF PASS rdp: 32 passed` and `SIGNOFF PASS rdp_eco: 32 passed`, `lock`
and `record` among them, in 26 min. The own checks passed there (floorplan,
scan shift of all three databases, four-state, the new flops' leaves and
chains and the seam flag's leaf, macros unmoved, the timing models of both
revisions), and both hand-off sets were written. A second `make` of every
stage up to the views found all of them up to date. The release runs give the
figures of the record runs above: setup +0.024 ns and hold +0.074 ns for
`rdp`, +0.025 ns and +0.075 ns for `rdp_eco`, and 40 and 127 cells added from
the base flow's database. The verdict lines are in `runs/release_11.txt`.
`.ci/run` passed on a clean clone of a2a6f3a with an empty HOME.

## Release 1.0.1

Release 1.0.1 leaves the RTL's logic, the floorplan and the routed databases of
both revisions as they were in 1.0: the synthesised netlist, the routed
databases and the final netlists are the same byte for byte (md5), and only
the GDS headers carry new dates. It changes what is handed over and how it is
checked:

* hand-off constraints of each mode in plain SDC, which both sign-off
  configurations now time, and timing models of both modes at every corner,
  checked against the routed netlist by `make check-models`;
* the abstract's clock pins as `USE CLOCK`, with every pin checked against the
  netlist;
* a hand-off set of each revision with its manifest (`make handoff`,
  `make eco-handoff`);
* assertions for the reset rule that two surviving mutants break, core resets
  at the end of map A in the bench, and the run record Mutant survivors;
* stage hashes without the checkout's folder, and the placement and routed
  pictures by unit.

Release 1.0.1 is commit 0c56331. In a clean clone of it beside the folder of
the locked limits, with `build/` a copy of the build folders of runs c6 and
e4, `make signoff THREADS=8 SIGNOFF_FLAGS=--release` found every stage up to
the views up to date except the ECO's source copy and synthesis, which it
redid because the bench had changed, ran both release runs side by side, the
own checks and the hand-off sets. The base run ended `SIGNOFF PASS rdp: 31
passed` in 31 min, `lock` and `record` among them. The ECO revision's run was
stopped by the kernel's out-of-memory killer after 16 min, as ECO runs of the
next release shared the machine, and was repeated alone with the same command
line: `SIGNOFF PASS rdp_eco: 32 passed` in 18 min. `make checks eco-checks`
passed there (floorplan, scan shift of both revisions, four-state, model checks
of both revisions, seam flag leaf and chain, macros unmoved), and a second
`make` of every stage up to the views found all of them up to date. The
synthesised netlist, the routed databases and the final netlists have the md5
sums of release 1.0. Timed from the hand-off constraints, setup is +0.021 ns
and hold +0.075 ns for the base, +0.022 ns and +0.074 ns for the ECO revision.
The verdict lines are in `runs/release_101.txt`.

## Release 1.0

Release 1.0 is commit 9a876c8. From a clean clone of it, with `build/` linked
to the build folder of runs c6 and e4, the steps of `make signoff
THREADS=8 SIGNOFF_FLAGS=--release` were run: every base stage and its views
were found up to date, synthesis of both revisions was redone (its stage
command names the checkout's folder), the base's giving the same netlist, since
every stage after it was found up to date, and the ECO
patch was redone and gave the same routed database and netlist byte for byte
(its GDS was written again, with a new date in its header).
The two release runs were started side by side rather than one after the
other, and `make checks eco-checks THREADS=8` in the same clone passed
(floorplan, scan shift of both revisions, four-state, seam flag leaf and
chain, macros unmoved):

| revision | release run | verdict |
|---|---|---|
| `rdp` | `signoff run signoff/rdp.toml --release -j 6` | SIGNOFF PASS, 30 passed, in 24 min |
| `rdp_eco` | `signoff run signoff/rdp_eco.toml --release -j 8` | SIGNOFF PASS, 31 passed, in 25 min |

Their verdict lines are in `runs/release_rdp.txt` and `runs/release_eco.txt`.
`lock` is N/A in both, because the clone lies outside the folder that holds
the locked limits; it passed in both record runs. The open points of the
release are the unchecked items in Navsari-RDP integration, section Sign-off
status.

## Repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, `PEAKS` in `rtl/rdp_pkg.sv` |
| `tb/` | reference model (`rdp_model.sv`) and the self-checking testbench |
| `tests/cases/` | directed frames written for this project |
| `tests/scan/`, `tests/xcheck/`, `tests/faults/`, `tests/formal/` | the project's own scan and four-state checks, the faults that show them failing, and the list read proof of the run record Mutant survivors |
| `constraints/` | SDC for the functional mode (`rdp_func.sdc`) and scan shift (`rdp_shift.sdc`) |
| `flow/` | Yosys synthesis and the OpenROAD flow, one Tcl file per stage in `flow/rdp/` |
| `signoff/` | sign-off configurations of both revisions, the specification's limits and the pending list |
| `scripts/` | floorplan, scan shift, four-state, hold-cell, clock and ECO checks, and the power estimate |
| `doc/` | specification, interface (ports, ring register map, pin order, ECO revision), integration notes and design review |
| `runs/` | run records, `signoff.csv`, the placement and routed pictures |

## Building

The flow needs the tools of the machine image: `signoff` (the sign-off
command, version 1.6), OpenROAD, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, and the IHP SG13G2 kit with the ORFS platform files in
`$FLOW_HOME/platforms/ihp-sg13g2`. Every stage writes its database to its
build folder and is redone only when the content of its inputs changes.

```
make synth floorplan place     # base flow through placement, on the RTL of release 1.0.1
make cts route post-route closure sizing final  # clock tree, routing, repairs on extracted wires, GDS (build/rdp)
make eco-source eco-synth eco-route eco-final  # the Doppler ECO on the routed base (build/rdp_eco)
make fix-synth fix-final eco-fix-final  # the settings copy fix on both (build/rdp_fix, build/rdp_eco_fix)
make fix-views eco-fix-views   # hand-off constraints, timing models by mode and corner, parasitics, abstract
make checks eco-checks         # floorplan, scan, four-state, new flops' leaves and chains, macros, timing models
make signoff                   # every level, both revisions, the sign-off runs, own checks and hand-off sets
make signoff SIGNOFF_FLAGS=--release  # the same with the release bars
make handoff eco-handoff       # each revision's hand-off set with its manifest
make units-picture routed-picture  # placement and routed pictures by unit
make power-estimate POWER_STAGE=4_cts  # workload power of a database before routing, typical corner
```

`rtl/` is the RTL of release 1.1. The base flow synthesises it with
`eco/settings_copy.patch` taken out, which is the RTL of release 1.0.1, and
the Doppler ECO's source copy adds the patches of `eco/` to `rtl/`. The
netlist of `build/rdp_fix` equals `rtl/`, and that of `build/rdp_eco_fix` the
Doppler copy; Navsari-RDP integration, section Revisions, gives every build
folder. `make fix-views` writes the hand-off views of the base revision to
`build/rdp_fix/views/`, and `make eco-fix-views` those of the Doppler revision
to `build/rdp_eco_fix/views/`. `make handoff` gathers the views, the sign-off
report, the timing, DRC, IR drop and power reports and a manifest with the
checksum and origin of each file in `build/rdp_fix/handoff/` (`make
eco-handoff`: in `build/rdp_eco_fix/handoff/`). Navsari-RDP integration,
sections Views and Hand-off set, describes them.

| view | file in `views/` |
|---|---|
| layout | `rdp.gds` |
| abstract, notched outline on the OVERLAP layer, clocks as `USE CLOCK` | `rdp.lef` |
| netlist with scan, without fillers and antenna diodes | `rdp.v` |
| constraints of each mode, plain SDC with the reference pins named | `rdp_func.sdc`, `rdp_shift.sdc` |
| timing models, each mode at each corner | `rdp_func_slow.lib`, `rdp_func_typ.lib`, `rdp_func_fast.lib`, `rdp_shift_slow.lib`, `rdp_shift_typ.lib`, `rdp_shift_fast.lib` |
| parasitics | `rdp_slow.spef`, `rdp_typ.spef`, `rdp_fast.spef` |

`THREADS` sets the thread count of every OpenROAD stage (default 8). Runs are
repeatable only at a fixed count, and the count is part of each stage's
command, so a target made with another `THREADS` redoes every stage before it.
A stage's hash holds the content of its inputs and its command with paths
relative to the checkout, so a clone in another folder with the same build
folder finds every stage up to date.

`make power-estimate` simulates the bench's workload on the netlist of
`$(BUILD)/$(POWER_STAGE).odb` and gives its power at the typical corner in
`reports/power_estimate_<stage>.txt`, in about 8 min at four threads. Against
sign-off's 47.887 mW on the routed database of c6f it read 47.672 mW on that
database with placement estimates and 47.132 mW on the clock-tree database of
c6 (run record Power estimate).

## Testing

The test command is `.ci/run`, which runs `make ci`: the testbench, coverage
and mutants through `signoff`, the flow through placement, `signoff run
--early` on the placed database, the floorplan, scan and four-state checks,
and for the ECO revision the testbench on the patched RTL and `signoff run
--early` on its synthesised netlist (`make eco-ci`). The bench's runs include
the ring reset sweep over the settings handshake (`+test=reset_sweep`). It
took 14 min on 8 threads on a clean clone of 65d294f, with an empty HOME.