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

![routed layout](runs/6_final.png)

The picture is the routed design (cells and wires, SRAMs hatched, supply
stripes left out), from `make picture PICTURE_STAGE=6_final`.

## Targets and results

The design is **not signed off**. The full design runs from RTL to GDS in the
make flow. The RTL is frozen at commit dca9c4a and the outline was set from it
at 52% utilization. Three sign-off runs stand behind the figures below:

- the complete `signoff run signoff/rdp.toml --record` on the routed database
  of ab4d3b7 (`runs/signoff.csv`), SIGNOFF OPEN, with DRC clean after 3 h 34 min;
- every layout, timing and logic check except DRC, the bench, coverage and
  mutants, on the database of the current flow, whose post-route stage
  repairs in three rounds on the same routing (three-round database). DRC has
  not been run on this database;
- the same checks on the ECO revision patched onto that database, with frozen
  added and rtl left out (`signoff run signoff/rdp_eco.toml`, ECO sign-off run
  without DRC).

Every open item stands in `signoff/pending` with its figure.

| target | limit | measured | run |
|---|---|---|---|
| core clock 120 MHz, setup at the slow corner, `func` | WNS >= 0 | -1.29 ns, 22 of 17,971 endpoints, TNS -9.42 ns (ab4d3b7: -2.23 ns, 544 endpoints, TNS -165 ns) | three-round database |
| setup in `shift`, every other corner | WNS >= 0 | met | three-round database |
| hold, slow, typical and fast corners, both modes | WNS >= 0 | met, +0.073 ns in the flow's extraction at the fast corner | three-round database |
| slew, capacitance and fanout | Liberty and SDC limits | 23 slew and 9 capacitance misses at the slow corner, group A's SRAM data inputs over the typical and fast limits (ab4d3b7: 49 and 23) | three-round database |
| clock slew | 150 ps | 1 clock pin over at the typical corner, 205 ps (ab4d3b7: 59) | three-round database |
| port budgets (map 3.0 ns, target 4.5 ns, ring 18 ns) | the specification's | met (sdc, constrained) | three-round database |
| static IR drop per rail | 3% | 0.056% on VDD, 0.078% (0.94 mV) on VSS | three-round database |
| power on the workload | none | 42.2 mW at the typical corner (ab4d3b7: 41.8 mW) | three-round database |
| DRC | no violation | kit decks clean, extra rules included (3 h 34 min) | ab4d3b7 |
| DRC of the three-round database | no violation | not run; the router's checker is clean | |
| LVS, antennas, routing opens and shorts | none | none | three-round database |
| equivalence of the final netlist with the synthesised one | proved | proved | three-round database |
| final netlist against the RTL | proved | 211 registers reported as differing or unmatched, where the netlist names the detector's line buffer as one vector | three-round database |
| hold cells in the chains driving SRAM inputs | about 330 | 39 (2,065 hold cells in all) | `make hold-cells`, three-round database |
| utilization, cells and macros over the notched core | 52% | 51.98% at placement | `make check-floorplan`, dca9c4a |
| outline | 3:2, northeast notch W/3 by H/3 | 2,779.2 x 1,852.8 um, notch 926.4 x 617.6 um, bounding box 5.149 mm2 | `make check-floorplan` |
| cells | about 32,000 (planned) | 36,302 logic cells at the first synthesis, 45,594 mapped cells with buffers and ties | run record Synthesis and sizing, sign-off run of ab4d3b7 |
| pairing time at 64 peaks per map | 4,096 cycles (3,072 at `PEAKS` = 48) | 2,600 cycles | ab4d3b7 |
| testbench, RTL and both netlists | every run passes | 12 of 12 runs, and gate-level runs from four starts | ab4d3b7 and three-round database |
| coverage, mutants | 90% lines and branches; 85% of 30, 70% of 20 | pass; mutants 28 of 30 and 19 of 20 | ab4d3b7 |
| ECO revision: setup at the slow corner, `func` | WNS >= 0 | -3.70 ns, 39 endpoints, into group A's read enables through the patched select and read nets | ECO sign-off run without DRC |
| ECO revision: equivalence with the resynthesised ECO RTL | proved | fails: A_ADDR[0] and [1] of banks 1 and 2 in both groups differ, cause not yet found; the gate-level runs of the ECO netlist pass | ECO sign-off run without DRC |
| ECO revision: frozen ports, pins, pin order, outline, clock tree; at most 300 cells added or moved | kept | kept (frozen passes); 111 cells added, resized or moved | ECO sign-off run, `build/rdp_eco/reports/eco_timing.rpt` |
| scan chains | 8 chains, 0 to 6 on `clk_core`, 7 on `clk_ring` | 1,194 flops on each of chains 0 to 6 and 204 on chain 7, 0011 passes every chain | `make check-scan` |
| no unknown control output after reset | none | none in 200 core cycles | `make check-x` |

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
make cts route post-route final  # clock tree, routing, three repair rounds on extracted wires, GDS
make views                     # timing models, parasitics and abstract for each corner
make eco-source eco-synth eco-route eco-final  # the ECO revision on the routed base
make signoff                   # every level, both revisions, the sign-off runs and own checks
make checks                    # floorplan, scan shift and four-state checks
make picture                   # layout picture of a stage
```

`THREADS` sets the thread count of every OpenROAD stage (default 8). Runs are
repeatable only at a fixed count, and the count is part of each stage's
command, so a target made with another `THREADS` redoes every stage before it.

## Testing

The test command is `.ci/run`, which runs `make ci`: the testbench, coverage
and mutants through `signoff`, the flow through placement, `signoff run
--early` on the placed database, and the floorplan, scan and four-state
checks. It took 13 minutes on 8 threads on a clean clone of ab4d3b7.
