Placement of the full design
============================

Every run below is the whole design at ``PEAKS`` = 48 on the notched
floorplan, with the ten SRAMs, scan flops swapped in before placement and the
chains stitched by location after global placement. Timing is at the slow
corner with placement parasitics, ideal clocks, 0.25 ns of setup uncertainty
and 5% derates on cells and nets, eight threads.

First runs
----------

The first run at W = 2,640 um stopped in detailed placement.

::

   [INFO DPL-0035]  u_group_a.bank1.u_macro_5188
   [ERROR DPL-0036] Detailed placement failed.

The cells that could not be placed were tie cells and buffers at the SRAM
pins. The channel density limits had been written as hard blockages, which the
legaliser treats as full, so the cells that repair put at the pins had nowhere
to go. The blockages were made soft, which limits only the global placer.

The same outline then placed at 56.35% utilization against the 52% target
(floorplan check), so W was raised to 2,748.375 um, the width at which the
placed cell area gives 52%.

Setup repair and carry trees
----------------------------

Without timing repair the worst path was the sorter insertion loop at
-8.37 ns, with its broadcast net through long chains of ``sg13g2_buf_1``
fanout buffers. Setup repair was added to the placement stage. Its worst path
was then the CORDIC of the phase units, two dependent 18-bit additions mapped
as ripple carry:

::

   u_phase_a.vector_3[33] ... 44 cells ... u_phase_a.vector_5[49]   -2.84 ns

Synthesis now maps every carry chain as a Han-Carlson parallel-prefix tree
(Yosys ``+/choices/han-carlson.v``), which shortens the adders and the key
comparators alike for 0.3% more cell area.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - run
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
     - utilization
   * - W = 2,640, no setup repair
     - -8.37
     - -12,162
     - 3,079
     - 56.35%
   * - W = 2,748.375, no setup repair
     - -7.99
     - -12,050
     - not recorded
     - 52.0%
   * - setup repair, ripple carry
     - -2.83
     - -656
     - 662
     - 52.0%
   * - setup repair, parallel-prefix carry
     - -2.36
     - -214
     - not recorded
     - 52.09%

The remaining paths, grouped by unit, are the sweep's priority encoder into
the combinational read of sorter B (-2.37 ns), the detector's last division
step and fine-position add (-2.20 ns), the sweep's window arithmetic
(-1.57 ns), the phase units (-0.70 ns), sorter A's insertion (-0.59 ns) and
one SRAM input of group B (-0.24 ns). The first three are long paths in the
RTL and were fixed there.

RTL fixes and buffered scan enables
-----------------------------------

The sweep now registers the encoded B entry before it reads sorter B, and
registers the pass offsets of the window beside the A key. The detector
divides one quotient bit per stage. Both keep every record and count exact
(12 of 12 bench runs pass, ``bench_pair_cycles`` 2,600). In the same run the
flow stopped holding ``scan_en`` and ``scan_mode`` by case analysis, because
their nets of about 8,000 pins were left unbuffered (the global router warned
of ``scan_en`` with 8,254 terminals). They are now timed as core inputs in the
flow, which adds their buffer trees and times the shift paths for hold.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - run
     - WNS (ns)
     - TNS (ns)
     - cells after synthesis
     - utilization
   * - before the RTL fixes
     - -2.36
     - -214
     - 43,411
     - 52.09%
   * - after the RTL fixes, scan enables buffered
     - -2.09
     - -484
     - 45,822
     - 53.02%

The worst paths now, by unit:

::

   stall -> ... 16 cells ... u_group_b.bank2.u_macro/A_MEN      -2.09 ns
   ... -> u_group_a.bank0.u_macro                                -1.69 ns
   u_target (141 endpoints)                                      -1.27 ns
   u_detector peak test -> found_left                            -1.23 ns
   u_sorter_a insertion (437 endpoints)                          -1.06 ns
   u_sweep, u_phase_a, u_phase_b                                 -0.89 ns

The stall register drives every stage gate of the candidate pipeline and the
enables of all ten SRAMs across the die, and the SRAM enables need 0.58 ns of
setup. A registered copy of the stall beside each bank group is the next RTL
change. The detector's peak test needs its own stage. Placed timing is still
short of the -0.42 ns that routing needs, so routing has not been started on
this placement.

The next commit (c2cb2f7) only rewrote two assignments of the detector so
that Icarus elaborates them. Its synthesis is equivalent but not identical,
and the CI run of that commit placed with WNS -2.76 ns and TNS -909 ns at
53.04%. Its worst paths were the sweep window (``u_sweep.read_key`` onward,
-2.76 ns), the group B SRAM inputs (-2.07 ns), sorter A (-1.67 ns, 970
endpoints), the detector peak test (-1.33 ns) and the map input's peak
counters (-1.25 ns). Placement-stage repair therefore moves by more than half
a nanosecond between equivalent netlists, and the figures after the clock
tree are the ones to judge.

Clock tree on the current placement
-----------------------------------

The clock stage (``flow/rdp/clock.tcl``) was run on the 4229c32 placement
(WNS -2.09 ns), in a scratch build, six threads. The tree has leaves of at
most 8 sinks. The SDC is read again with the tree built, and setup and hold
are then repaired at both corners.

::

   [INFO CTS-0037] Total number of delay buffers: 238
   [INFO RSZ-0046] Found 766 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 698 hold buffers.
   setup_wns_slow -0.123
   setup_tns_slow -0.370
   hold_wns_fast 0.038
   hold_wns_slow 0.054

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS, fast (ns)
   * - placement
     - -2.09
     - -484
     - not timed
   * - clock tree and repair
     - -0.12
     - -0.37
     - +0.04
   * - the same stage on the c2cb2f7 placement (-2.76 ns), eight threads
     - -0.28
     - -0.68
     - +0.04

On the c2cb2f7 placement the stage inserted 218 delay buffers in the tree and
571 hold buffers, and the leaf below was again the smallest.

The smallest leaf of the ``bank_address`` stage gate has 6 sinks
(``clknet_3_7_0_u_bank_address.stage_clock``), so it can take the flop of the
later revision. The hold buffers include those of the shift paths, which the
flow now times, so they are more than the budget of about 330 for the SRAM
inputs alone; the split by endpoint has not been counted. The clock reaches
the registers 1.5 to 3.3 ns after the clock pin (setup skew 2.05 ns between a
clock gate and its registers, as reported by ``report_clock_skew``), which is
large and will be looked at before routing. This run is a scratch run of the
committed script and has not yet been made a stage of the main build.

Trial of the later stages
-------------------------

The clock tree and global routing were tried on the earlier placement with
ripple carry (before the RTL fixes), in a scratch build, to exercise their
scripts. The tree was built with leaves of at most 8 sinks, and the smallest
leaf of the ``bank_address`` stage gate had 6 sinks
(``clknet_3_7_0_u_bank_address.stage_clock``). After the tree and repair,
setup WNS was -1.65 ns and TNS -202 ns, and hold WNS at the fast corner was
+0.04 ns. Global routing then finished with no overflow:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          262869         97073           36.93%             0 /  0 /  0
   Metal3          485662        186050           38.31%             0 /  0 /  0
   Metal4          644019        120803           18.76%             0 /  0 /  0
   Metal5          822748        128976           15.68%             0 /  0 /  0
   Total          2215298        532902           24.06%             0 /  0 /  0

That trial placement still had ``scan_en`` unbuffered, so its figures only
show that the scripts run and that the channels route. They are not the
design's clock or routing results.
