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

![placed layout](runs/3_place.png)

The picture is the placed design at commit c2cb2f7 (cells white, SRAMs
hatched, supply stripes left out), from `make place picture`.

## Targets and results

The design is **not signed off**. Figures below come from the runs named in
the last column. The flow has been run through placement on the full design,
and the clock stage has been run on that placement in a scratch build, but
routing, GDS and the full `signoff run` have not been run yet.

| target | limit | measured | run |
|---|---|---|---|
| core clock, slow corner, placed (setup) | WNS >= about -0.42 ns before routing | placement: -2.76 ns, TNS -909 ns at commit c2cb2f7 (the CI run), -2.09 ns, TNS -484 ns at 4229c32; after the clock tree and repair: -0.28 ns, TNS -0.68 ns on the c2cb2f7 placement (-0.12 ns on 4229c32) | run record Placement of the full design |
| hold, fast corner, after the clock tree | >= 0 | +0.04 ns (571 hold buffers, c2cb2f7) | same record |
| pairing time at 64 peaks per map | 4,096 cycles (64 x `PEAKS` = 3,072 at the chosen size) | 2,600 cycles | `signoff run --only bench`, `+test=workload` (c2cb2f7) |
| utilization, standard cells and macros over the notched core | 52% | 53.04% at placement (c2cb2f7) | `make check-floorplan` on the placed database |
| outline | 3:2, northeast notch W/3 by H/3 | 2,748.375 x 1,832.250 um, notch 916.125 x 610.750 um | `make check-floorplan` |
| cells | about 32,000 (planned) | 36,302 at `PEAKS` = 48, first synthesis | run record Synthesis and sizing |
| testbench | every run passes | 12 of 12 runs pass | `signoff run --only lock,design,bench` |
| line and branch coverage | 90% | 100% lines, 99.5% branches | `signoff run --only coverage` |
| mutants | 85% of 30, 70% of 20 control | 90% and 90% | `signoff run --only mutants` |
| constraints before routing | `signoff run --early` | PARTIAL, no failure (lock, sdc, constrained, exceptions pass) | `make early` |
| scan chains | 8 chains, 0 to 6 on `clk_core`, 7 on `clk_ring` | 1,173 to 1,174 flops on chains 0 to 6 and 204 on chain 7, 0011 pattern passes every chain (c2cb2f7) | `make check-scan` |
| no unknown control output after reset | none | none in 200 core cycles | `make check-x` |
| routed timing in both modes and corners, port budgets, IR drop, DRC, LVS | the specification's | not measured yet | |

Open items, each with its figure, are listed in `signoff/pending`.

## Repository

| path | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, `PEAKS` in `rtl/rdp_pkg.sv` |
| `tb/` | reference model (`rdp_model.sv`) and the self-checking testbench |
| `tests/cases/` | directed frames written for this project |
| `tests/scan/`, `tests/xcheck/`, `tests/faults/` | the project's own scan and four-state checks, and the faults that show them failing |
| `constraints/` | SDC for the functional mode (`rdp_func.sdc`) and scan shift (`rdp_shift.sdc`) |
| `flow/` | Yosys synthesis and the OpenROAD flow, one Tcl file per stage in `flow/rdp/` |
| `signoff/` | sign-off configuration, the specification's limits and the pending list |
| `scripts/` | floorplan, scan shift and four-state checks |
| `doc/` | specification, interface (ports, ring register map, pin order) and design review |
| `runs/` | run records and the layout picture |

## Building

The flow needs the tools of the machine image: `signoff` (the sign-off
command, version 1.6), OpenROAD, Yosys with read_slang, Verilator, Icarus
Verilog, KLayout, and the IHP SG13G2 kit with the ORFS platform files in
`$FLOW_HOME/platforms/ihp-sg13g2`. Every stage writes its database to
`build/rdp/` and is redone only when the content of its inputs changes.

```
make synth floorplan place     # through placement
make cts route final           # clock tree, routing, GDS
make signoff                   # every stage, then the full sign-off run
make checks                    # floorplan, scan shift and four-state checks
make picture                   # layout picture of a stage
```

`THREADS` sets the thread count of every OpenROAD stage (default 8). Runs are
repeatable only at a fixed count.

## Testing

The test command is `.ci/run`, which runs `make ci`: the testbench, coverage
and mutants through `signoff`, the flow through placement, `signoff run
--early` on the placed database, and the floorplan, scan and four-state
checks. It took 11 minutes on 8 threads on a clean clone.
