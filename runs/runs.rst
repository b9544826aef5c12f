Runs
====

One row a run of the full design (``PEAKS`` = 48 unless stated), slow corner,
eight threads. Stage is the last stage reached. Area is the standard cell area
as placed. Records of the runs that decided something are in Synthesis and
sizing, Placement of the full design, Clock tree, routing and the first
sign-off runs, Timing closure, ECO revision on the closed base, Settings
copy fix, Power, Power estimate and Clock gating, and the record and release
runs of each release in Releases. Timing after routing is on extracted wires,
as sign-off extracts them.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 10 10 10 10 10

   * - run
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (mm2)
   * - synthesis at ``PEAKS`` = 64
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not recorded
   * - synthesis at ``PEAKS`` = 48
     - synthesis
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - 0.700
   * - W = 2,640, hard channel blockages
     - detailed placement failed
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not recorded
   * - W = 2,640, no setup repair
     - placement
     - -8.37
     - -12,162
     - not timed
     - not run
     - not run
     - 0.928
   * - W = 2,748.375, setup repair, ripple carry
     - placement
     - -2.83
     - -656
     - not timed
     - not run
     - not run
     - 0.933
   * - same, clock tree and global route (scratch trial)
     - global route
     - -1.65 after the tree
     - -202 after the tree
     - +0.04 (fast)
     - 0
     - not run
     - 1.041
   * - parallel-prefix carry
     - placement
     - -2.36
     - -214
     - not timed
     - not run
     - not run
     - 0.935
   * - RTL fixes, scan enables buffered
     - placement
     - -2.09
     - -484
     - not timed
     - not run
     - not run
     - 0.975
   * - same placement, clock tree and repair (scratch)
     - clock tree
     - -0.12
     - -0.37
     - +0.04 (fast)
     - not run
     - not run
     - 1.081
   * - c2cb2f7, detector rewritten for Icarus (CI run)
     - placement
     - -2.76
     - -909
     - not timed
     - not run
     - not run
     - 0.976
   * - c2cb2f7 placement, clock tree and repair (scratch)
     - clock tree
     - -0.28
     - -0.68
     - +0.04 (fast)
     - not run
     - not run
     - 1.079
   * - ccb0d7d RTL, Metal3 adjustment 0.5
     - global route stopped
     - -0.28 after the tree
     - -0.68 after the tree
     - +0.04 (fast)
     - 127
     - not run
     - not recorded
   * - d896e2a, one-hot sorter reads, Metal3 at 0.3
     - detailed route, GDS
     - -2.06 (sign-off)
     - -129 (sign-off)
     - -0.07 (fast, sign-off)
     - 0
     - 0
     - not recorded
   * - dca9c4a, W = 2,748.375
     - clock tree
     - -0.06 after the tree
     - -0.06
     - +0.03 (fast)
     - not run
     - not run
     - not recorded
   * - ab4d3b7, W = 2,779.2
     - GDS, sign-off run
     - -2.23 (sign-off)
     - -165 (sign-off)
     - +0.04 (fast)
     - 0
     - 0 (kit decks, 3 h 34 min)
     - 1.116
   * - ab4d3b7 routing, repair in the extracting session
     - detailed route stopped (DRT-1010)
     - +0.01 before routing
     - 0.0 before routing
     - +0.10 (fast) before routing
     - not run
     - 83 nets unreadable
     - not recorded
   * - same, SRAM and port nets routed again
     - detailed route stopped
     - not timed
     - not timed
     - not timed
     - not run
     - 602,997 in the first pass
     - not recorded
   * - extraction in its own session, two rounds without estimates
     - GDS, sign-off run without DRC
     - -1.02 (sign-off)
     - -149 (sign-off)
     - +0.10 (fast, sign-off)
     - 0
     - 0 (router)
     - 1.126
   * - three rounds with estimates (flow of this record)
     - GDS, sign-off run without DRC
     - -1.29 (sign-off)
     - -9.42 (sign-off)
     - +0.07 (fast)
     - 0
     - 0 (router), decks not run
     - 1.127
   * - ECO patch and repair on the three-round base
     - ECO GDS, sign-off run without DRC
     - -3.70
     - -42.9
     - +0.07 (fast)
     - 0
     - 0 (router), decks not run
     - not recorded
   * - c1, f9e2b7d, pin registers held, 500 um wire bound, closure stage of 8404051
     - closure stage
     - -0.255
     - -0.48
     - +0.100 (fast)
     - 0
     - 0 (router), decks not run
     - 1.004
   * - c2, bank channels cleared of logic (trial, not kept)
     - placement
     - -0.81
     - -17.8
     - not timed
     - not run
     - not run
     - 1.055
   * - c3, 8404051, clock gates cloned beside their registers
     - closure stage
     - -0.456
     - -2.16
     - +0.090 (fast)
     - 0
     - 0 (router) up to the post-route repair, decks not run
     - 1.004 (placement of c1)
   * - c4, c9f0b5e without its setup margin, closure stage repairs slew over 1.0 ns
     - closure stage
     - -0.351
     - -1.63
     - +0.097 (fast)
     - 0
     - not recorded, decks not run
     - 1.004 (placement of c1)
   * - c5, c9f0b5e, closure stage repairs setup to +0.3 ns
     - sign-off
     - -0.398
     - -1.36
     - +0.088 (fast)
     - 0
     - 0 (router), decks clean
     - 1.184 (routed, sign-off)
   * - c5 with the sizing stage of 34160a6 (trial on a copy, not signed off)
     - sizing stage, one round
     - +0.069
     - 0
     - +0.095 (fast)
     - 0
     - 0 (router), decks not run
     - not recorded
   * - c6, 34160a6, whole flow from synthesis, sizing stage (record run)
     - sign-off
     - +0.021
     - 0
     - +0.076 (fast)
     - 0
     - 0 (router), main decks clean
     - 1.199 (routed, sign-off)
   * - e4, Doppler ECO on c6 (ECO run; release 1.0.1 from the hand-off constraints)
     - sign-off
     - +0.022
     - 0
     - +0.074 (fast)
     - 0
     - 0 (router), main decks clean
     - 1.201 (routed, sign-off, release run of 1.0.1)
   * - c6f, settings copy fix on c6 (record run of release 1.1)
     - sign-off
     - +0.024
     - 0
     - +0.074 (fast)
     - 0
     - 0 (router), main decks clean
     - 1.200 (routed, sign-off)
   * - e4f, settings copy fix on e4 (record run of release 1.1)
     - sign-off
     - +0.025
     - 0
     - +0.075 (fast)
     - 0
     - 0 (router), main decks clean
     - 1.202 (routed, sign-off)
   * - p1, c211101, release 1.2 RTL, planned tree without branches, 14.87 mW estimated at the clock stage
     - routing stopped (port registers 0.75 ns apart)
     - +0.009 after the tree
     - 0 after the tree
     - +0.098 (fast)
     - not run
     - not run
     - 1.028 (placement)
   * - p2, 7f6c037 to the closure stage, sizing stage of 367774a, branches of the free registers, 14.64 mW estimated at the clock stage, 15.22 mW signed off (record run of 6151675)
     - sign-off
     - +0.142
     - 0
     - +0.076 (fast)
     - 0
     - 0 (router), main decks clean
     - 1.095 (routed, sign-off)
   * - r12, the release build: every stage of 3d15d14 from an empty build folder (release 1.2), 15.22 mW signed off (record run at c3d50fa)
     - sign-off
     - +0.134
     - 0
     - +0.076 (fast)
     - 0
     - 0 (router), main decks clean
     - 1.095 (routed, sign-off)
   * - r12e, the Doppler ECO on r12, 76 cells added or moved, 15.23 mW
     - sign-off
     - +0.134
     - 0
     - +0.075 (fast)
     - 0
     - 0 (router), main decks clean
     - 1.096 (routed, sign-off)
   * - r13a, base with 850 spare cells from placement (2d36a7e), supplies of spares unconnected; sign-off failed grid and IR only
     - sign-off
     - +0.118
     - 0
     - +0.089 (fast)
     - 0
     - 0 (router), main decks clean
     - 1.113 (routed, sign-off)
   * - r13b, r13a built again with the spares' supplies connected (ec416ef); grid, IR, power, placement, routing, slack, clocks and electrical passed, other checks not run
     - sign-off (eight checks)
     - +0.107
     - 0
     - +0.100 (fast)
     - 0
     - 0 (router), DRC not run
     - 1.113 (routed, sign-off)
   * - r13e1 to r13e8, metal-only Doppler ECO on r13a, mapping and routing method (run record Spare cells and the metal-only ECO)
     - scratch route
     - not timed
     - not timed
     - not timed
     - 0
     - 13 to 2 router markers
     - 1.113 (no cell changed)
   * - r13e9, metal-only Doppler ECO on r13a, 92 spares, 230 nets rewired, Via3 to Metal5 unchanged
     - ECO route
     - -1.944 (patch path)
     - -6.17
     - +0.100 (fast)
     - 0
     - 0 (router's checker around each change)
     - 1.113 (no cell changed)
   * - r13e10 to r13e12, metal-only Doppler ECO on r13a with the spare pin access check, 91 spares
     - ECO route
     - -0.167 (r13e12, patch path)
     - -0.17
     - +0.100 (fast)
     - 0
     - 0 (router's checker around each change)
     - 1.113 (no cell changed)
   * - r13e13 and r13e14, metal-only Doppler ECO on r13b, wrap terms of NAND, NOR and inverters, 95 spares
     - ECO route, stopped
     - not timed
     - not timed
     - not timed
     - 0
     - 1 (router's checker on the spliced wiring)
     - 1.113 (no cell changed)
   * - r13e15 to r13e18, metal-only Doppler ECO on r13b in a copy of the flow, list buffers, keepouts, spare swaps, stricter pin access check
     - ECO route
     - -1.753 (r13e18, patch path)
     - -8.07
     - +0.100 (fast)
     - 0
     - 0 (r13e18, router's checker on the spliced wiring)
     - 1.113 (no cell changed)
   * - r13c, base with the second spare plan, 920 spares, from placement (a641271); sign-off failed electrical only (one SRAM data output at 64.83 fF)
     - sign-off
     - +0.135
     - 0
     - +0.076 (fast)
     - 0
     - 0 (router), main decks clean
     - 1.114 (routed, sign-off)
   * - r13e19 to r13e23, metal-only Doppler ECO on r13c (run record Spare cells and the metal-only ECO)
     - ECO route
     - +0.208 (r13e23, patch path)
     - 0
     - +0.101 (fast)
     - 0
     - 0 (router's checker on the spliced wiring)
     - 1.114 (no cell changed)
   * - r13d, r13c built again from sizing with a margin on the SRAM data outputs (14e4e31); record run SIGNOFF PASS
     - sign-off
     - +0.137
     - 0
     - +0.076 (fast)
     - 0
     - 0 (router), main decks clean
     - 1.114 (routed, sign-off)
   * - r13e24 to r13e27, metal-only Doppler ECO on r13d; r13e24's record run failed parasitics, electrical and frozen, r13e25 and r13e27 stopped on antennas, r13e26 on a join
     - ECO route
     - +0.208 (r13e24, patch path)
     - 0
     - +0.101 (fast)
     - 0
     - 0 (router's checker on the spliced wiring)
     - 1.114 (no cell changed)
   * - r13e28, metal-only Doppler ECO on r13d (49d2a18), 110 spares, 266 nets rewired, masks Metal1, Via1, Metal2, Via2, Metal3; record run SIGNOFF PASS
     - sign-off
     - +0.137
     - 0
     - +0.075 (fast)
     - 0
     - 0 (router), main decks clean
     - 1.114 (no cell changed)
   * - release build of 1.3: every stage of d952223 from an empty build folder, equal to r13d byte for byte; release runs SIGNOFF PASS at d952223 and d268757
     - sign-off
     - +0.137
     - 0
     - +0.076 (fast)
     - 0
     - 0 (router), main decks clean
     - 1.114 (routed, sign-off)
   * - Doppler revision of the 1.3 release build, equal to r13e28 byte for byte; release runs SIGNOFF PASS
     - sign-off
     - +0.137
     - 0
     - +0.075 (fast)
     - 0
     - 0 (router), main decks clean
     - 1.114 (no cell changed)
   * - g0: release 1.3's RTL and flow with the constraints at 7.575 ns
     - placement
     - -0.077
     - -1.3
     - not timed
     - 0
     - not run
     - 1.05 (placed, flow)
   * - g1: register copies of the sorters' broadcast and window registers and of the stall, 7.575 ns
     - clock tree
     - -0.237
     - -89.8
     - +0.097 (fast)
     - not run
     - not run
     - 1.15 (tree, flow)
   * - g2c: g1, write-word and sweep-start copies, at most eight registers a clock gate
     - clock tree
     - -0.206
     - -80.6
     - +0.095 (fast)
     - not run
     - not run
     - 1.22 (tree, flow)
   * - g2d: g2c with the clock gates as before, four threads at the tree
     - clock tree
     - -0.338
     - -93.3
     - +0.079 (fast)
     - not run
     - not run
     - 1.16 (tree, flow)
   * - g3: g2d, one clock gate on each group of eight sorter entries with a registered enable; routed after the layer adjustment change
     - sizing
     - -0.130
     - -0.13
     - +0.042 (fast)
     - 0 (second global route)
     - 0 (router)
     - 1.20 (tree, flow)
   * - g3s: g3's sized base, skew stage, final, views and sign-off at 48d40b3; SIGNOFF PASS rdp: 30 passed (recorded)
     - sign-off
     - +0.085
     - 0
     - +0.012 (fast)
     - 0
     - 0 (router), main decks clean
     - 1.230 (routed, sign-off)
   * - Doppler revision of g3s: SIGNOFF FAIL rdp_eco (slack, electrical, equiv, rtl, gatesim, faults)
     - sign-off
     - -0.645
     - -1.59
     - +0.012 (fast)
     - 0
     - 0 (router), main decks clean
     - 1.230 (no cell changed)
   * - g4: g3's tree database routed again with the spare outputs under Metal2 blockages, through sign-off at 3dd8d5d; SIGNOFF PASS rdp: 30 passed (recorded)
     - sign-off
     - +0.051
     - 0
     - +0.057 (fast)
     - 0
     - 0 (router), main decks clean
     - 1.231 (routed, sign-off)
   * - Doppler revision of g4 at 2c81d9e: SIGNOFF FAIL rdp_eco (slack at the seam flag, electrical; faults and record wait for the layer hashes)
     - sign-off
     - -0.664
     - -0.66
     - +0.057 (fast)
     - 0
     - 0 (router), main decks clean
     - 1.231 (no cell changed)
   * - g5: full build with the status fix and the list pin buffers, base stages at 8f59589, sign-off at 6ea4456 and b31843d: SIGNOFF FAIL rdp: 29 passed, failed: faults (the fault sorter_copy_differs, whose clean run compared with release 1.3's RTL); at decbbf4: SIGNOFF PASS rdp: 30 passed (recorded)
     - sign-off
     - +0.056
     - 0
     - +0.101 (fast)
     - 0
     - 0 (router), main decks clean
     - 1.237 (routed, sign-off)
   * - Doppler patch of g5 at 6ea4456 (the patch's own timing on its extracted wires, no sign-off run)
     - patch route
     - -1.038
     - -1.73
     - +0.100 (fast)
     - 0
     - 0 (metal ECO check)
     - no cell changed, 97 spares
   * - Doppler patch of g5 at c381270, taken back
     - patch route
     - -3.012
     - -6.62
     - +0.101 (fast)
     - 0
     - 0 (metal ECO check)
     - no cell changed, 119 spares
   * - Doppler patch of g5 at 7884705 (four threads), NAND mux where each edge enable's decode ends
     - patch route
     - -1.495
     - -5.88
     - +0.099 (fast)
     - 0
     - 0 (metal ECO check)
     - no cell changed, 111 spares
   * - Doppler patch of g5, held decode inputs, first run (script between 7884705 and 52efb64): stopped on an antenna ratio of 254
     - patch route
     - -
     - -
     - -
     - 0
     - 1 antenna violation
     - -
   * - Doppler patch of g5, held decode inputs with repeaters, second run (script between 7884705 and 52efb64)
     - patch route
     - -0.168
     - -0.19
     - +0.099 (fast)
     - 0
     - 0 (metal ECO check)
     - no cell changed, 101 spares
   * - Doppler patch of g5 at 52efb64, select correction behind the buffer
     - patch route
     - +0.056
     - 0
     - +0.100 (fast)
     - 0
     - 0 (metal ECO check)
     - no cell changed, 101 spares
   * - Doppler revision of g5, patch of 52efb64, sign-off at 597a603: SIGNOFF PASS rdp_eco: 31 passed (recorded)
     - sign-off
     - +0.056
     - 0
     - +0.100 (fast)
     - 0
     - 0 (router), main decks clean
     - 1.237 (no cell changed)
