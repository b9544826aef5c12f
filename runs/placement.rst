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
RTL and are fixed there.
