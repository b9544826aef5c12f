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
* The free registers of each clock are grouped by place, as a gate's
  registers are, and each group hangs on an ``sg13g2_buf_2`` branch buffer that
  stands where a gate would (300 um groups: 15 branches for 266 registers of
  ``clk_core``, 8 for 115 of ``clk_ring``). Every register then sees a trunk,
  a branch and a subtree. The SRAM clock pins stay on the trunk.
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

Runs p1 and p2
--------------

Run p1 is the flow of c211101 (the RTL with its clock gating) with the tree
above but without branches. Its clock stage met setup (+0.009 ns) and hold
(+0.098 ns) with 165 hold buffers, and the project's estimate read 14.87 mW
on the workload (``make power-estimate POWER_STAGE=4_cts``), against 47.13 mW
on the clock stage of c6. Routing was stopped after a few minutes, because the
free registers, the ``map_*`` pin registers among them, were clocked about
0.5 ns before the gated ones. At the slow corner the ``map_data`` registers
arrived at 2.09 to 2.16 ns and the ``tgt_data`` registers at 2.84 to 2.88 ns,
so the ``map_*`` side lay about 0.5 ns from the mean of the port registers,
the limit of sign-off's clock check for a block with macros.

Run p2 adds the branches. The insertion delays below are read at the typical
corner by ``scripts/clock_report.tcl`` on placement parasitics, for p2 on its
clock stage and for c6 on its final database (run record Timing closure).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - sinks of ``clk_core``
     - c6 mean (ns)
     - c6 spread (ns)
     - p2 mean (ns)
     - p2 spread (ns)
   * - free flops
     - 2.048
     - 0.438
     - 1.701
     - 0.414
   * - gated flops
     - 2.220
     - 0.214
     - 1.849
     - 0.461
   * - SRAM clocks
     - 2.232
     - 0.138
     - 1.391
     - 0.229
   * - all registers
     - 2.190
     - 0.438
     - 1.844
     - 0.774

The port registers of ``clk_core`` now lie within 0.28 ns at the slow corner
(``map_data`` 2.46 ns, ``tgt_valid`` 2.45 ns, ``tgt_data`` 2.72 to 2.76 ns).
The spread over all registers is wider than in c6, because the tree builder
balances neither the subtrees behind the gates against each other nor the
SRAM clocks, which are left early on purpose. The clock stage needed 722 hold
buffers (c6: 1,038) and ended at -0.047 ns of setup, on paths from
``scan_mode`` into the staged reset that only the flow times (sign-off holds
``scan_mode`` at 0 in ``func``), and +0.100 ns of hold.

First sign-off run of p2
------------------------

The first ``signoff run signoff/rdp.toml --record`` on p2's routed database
was stopped after 12 minutes, once its failures were known, and wrote no
record. Power was 15.22 mW on the workload (the project's estimate on the
clock stage: 14.64 mW), IR drop, setup and hold in every mode and corner, the
clock checks, equivalence with the RTL, the bench on the netlist and routing
passed, and two checks failed:

* ``electrical``: two SRAM data outputs drove more than their 64 fF,
  ``u_group_b.bank0`` ``A_DOUT[54]`` 69.81 fF and ``u_group_a.bank3``
  ``A_DOUT[8]`` 65.16 fF at the slow corner. Their capture registers lay
  about 250 um from the pins. The flow's own extraction read them over the
  limit too, but the sizing stage resized only and never looked at
  capacitance. A first fix called ``repair_design`` in each round, which
  found both nets but left them, since the stage loads only the extracted
  parasitics and the resizer saw no wire on them (``EST-0027``). The stage
  now puts an ``sg13g2_buf_4`` beside the pin of every driver over its limit,
  routes the changed nets and repeats its round until none is left.
* ``sdc``: the ring ports' budgets read 75 ps short at the slow corner
  (``[-0.075, 17.92] ns`` against the mean arrival, for 0 and 18 ns). The
  register that ``at_mean_arrival`` takes for ``clk_ring`` is the one nearest
  the mean at every corner, but the ring's free registers and those behind
  its two gates scale apart with the corner, and no register lies within 5 ps
  of the mean at all three. The hand-off constraints
  (``flow/rdp/handoff_sdc.tcl``) now give such a port a ``-max`` delay from
  the nearest register at or after the mean at every corner and a ``-min``
  delay from the nearest at or before it, so that each budget holds in full.
  The flow keeps the one reference pin, which the ring's 22 ns of slack
  leaves room for.

The sizing stage was run again on the closure stage's database of p2, so p2's
stages up to the closure stage are those above.
