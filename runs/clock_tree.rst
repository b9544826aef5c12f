Clock tree (release 1.2)
========================

The clock tree of release 1.1 took 25.5 mW of the block's 47.9 mW (run record
Power). Its cells were chosen by the tree builder's defaults: an
``sg13g2_buf_16`` or ``sg13g2_buf_8`` at nearly every node and leaf, about 200
delay buffers that balance the SRAM clocks, about 600 dummy loads, and 293
clones of the clock gates, one for every 200 um group of a gate's registers.
Release 1.2 plans the tree instead (``flow/rdp/clock.tcl``,
``flow/rdp/clock_tree.tcl``):

* Each clock gate sits in the middle of its registers and is cloned only for
  groups more than 4 mm apart, which no gate has. A clone adds a gate and a
  subtree, and its enable net a load.
* The root of each clock is an ``sg13g2_buf_16`` at the mean place of the
  clock's sinks, so the port at the notch's inner corner (``clk_core``) or on
  the west edge (``clk_ring``) reaches the middle of the clocked area on one
  trunk wire. The root is a cell that the tree builder does not use, since it
  takes a net that already has one of its own buffers as built and leaves it
  unbuffered (``clk_ring`` drove 115 sinks from its root on the first try).
* The tree builder draws an H-tree of ``sg13g2_buf_8`` from the root, with a
  node at most 200 um from the next, and clusters the sinks by eight within
  60 um. It inserts no delay buffers and no dummy loads, and the SRAM clock
  pins count as registers, without the insertion delay of their Liberty.
  Their read paths gain from the earlier clock, and their inputs have several
  nanoseconds of setup to spare.
* Every leaf driver then becomes the smallest of ``sg13g2_buf_2`` and
  ``sg13g2_buf_4`` whose output slew at the slow corner is within 0.2 ns
  (about 120 ps at the typical corner, against the limit of 150 ps). The
  builder drives most leaves of eight flops with an ``sg13g2_buf_8``.

Trials
------

The settings were judged on one placement of the 1.1 RTL (``rtl/`` of
3dc37b1's parent), building the tree alone in a scratch session and reading
the clock group of ``report_power`` at the typical corner with OpenSTA's
default activity, which clocks every gated branch at the full rate. Setup is
the worst slack at the slow corner before any repair.

.. list-table::
   :header-rows: 1
   :widths: 28 26 12 12 12

   * - tree
     - clock cells
     - delay buffers
     - clock group (mW)
     - setup (ns)
   * - 1.1's settings, root at the port
     - 1,558 buf_16, 1,041 buf_8, 627 dummy loads
     - 156
     - 40.0
     - -2.30
   * - root in the middle, buf_4 and buf_8 only
     - 481 buf_4, 2,118 buf_8, 627 dummy loads
     - 195
     - 28.7
     - -2.31
   * - no delay buffers or dummy loads, levels balanced, nodes 200 um apart
     - 469 buf_4, 2,048 buf_8
     - 0
     - 24.7
     - -1.85
   * - the same, gate clones for 300 um groups (158 clones)
     - 511 buf_4, 1,649 buf_8
     - 0
     - 21.0
     - -1.58
   * - the same, 500 um groups (71 clones)
     - 492 buf_4, 1,552 buf_8
     - 0
     - 19.9
     - -1.43
   * - the same, no clones
     - 483 buf_4, 1,620 buf_8
     - 0
     - 19.9
     - -0.92

The clock stage of the flow with these settings, leaf sizing and timing
repair gave a clock group of 15.8 mW against 38.1 mW on the clock stage of
run c6, with setup +0.017 ns and hold +0.098 ns after repair and 26 hold
buffers (c6: 1,038). Of 1,535 leaf drivers, 1,517 became smaller.
