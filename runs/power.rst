Power
=====

Release 1.1 draws 47.89 mW at the typical corner on the workload of its
sign-off runs, and 25.48 mW of it is in the clock network. The figures are
those of the record run of the base revision ``rdp`` (release 1.1 record runs
from a checkout of e9b7009, sign-off folder
``/var/cache/navsari-rdp/so_11/rdp``) and of the routed database of run c6f
that it signed off (``build/rdp_fix/6_final.odb``, the same bytes as the run's
input). The workload is the bench's workload test with seed 1: 389.3 us at 120
MHz, five frames and 40,960 map cells, so the map input delivers a cell in 88%
of the ``clk_core`` cycles.

The tables at the end of this record were made by::

   make power-report POWER_RUN=/var/cache/navsari-rdp/so_11/rdp \
     POWER_DB=/var/cache/navsari-rdp/r11/rdp_fix/6_final.odb POWER_OUT=runs/power_11.rst

``scripts/power_report.tcl`` reads the database with the typical Liberty and
the run's typical SPEF, traces both clocks from their ports and writes every
clock cell with its level and load (pin and wire), every clock sink with its
arrival, and the input cone of every flop outside a clock gate.
``scripts/power_tables.py`` joins this with the run's ``report.json``,
``power/instances.tsv`` and ``activity/activity.tcl``. Either stops on a
missing file, field or record. The Doppler revision's tables (run e4f, folder
``so_11/rdp_eco``, the same command) are in ``runs/power_11_eco.rst``. They
differ from the base's by at most 0.01 mW in every group (47.90 mW in all).
Release 1.2 is measured by the same command for the before-and-after table.

Where the power goes
--------------------

The clock network takes 25.48 mW, the flops 16.63 mW, the logic 3.22 mW and
the ten SRAMs 2.56 mW, as the sign-off report gives them. Internal power is
36.63 mW of the total, most of it in the clock cells and the flops' clock
pins. One branch dominates. The detector's line-buffer gate
``u_detector.u_line_gate`` and its 12 clones clock the 1,552 flops of the
97-entry, 16-bit shift register, and its enable is on in 89.0% of the cycles.
These flops take 8.81 mW and the gates with the tree below them 7.63 mW,
together 16.44 mW, a third of the block.

A flop is expensive mainly because of its clock. The 110 flops on ``clk_core``
that are outside every gate and whose Q never changes on the workload take
5.19 uW each. The stage registers of the phase units, behind gates that are on
in 6.1% of the cycles, take 0.29 uW each (0.16 mW for 547 flops), and the
sorter entries, whose gates are almost never on, 0.016 uW.

Not every ``sg13g2_buf_8`` and ``sg13g2_buf_16`` is a clock buffer. Of the
block's 2,535 and 2,073, 1,509 and 31 are repair buffers, mostly long-wire
repeaters.

Clock network
-------------

The ``clk_core`` tree has 4,049 cells in 24 levels for 8,412 registers. At the
typical corner its registers are clocked 1.873 to 2.306 ns after the port
(mean 2.045 ns), a spread of 0.434 ns, and the free flops sit 22 to 23 cells
deep. Down to level 14 the tree holds 22 trunk buffers but 33 delay buffers
and 38 buffers with a single buffer load. The gates sit at levels 15 to 24,
and the branches of the free flops are balanced against the deeper ones behind
the gates with delay buffers.

The part that no gate stops takes 15.91 mW of the 25.21 mW of ``clk_core``
(the kind table less the cells behind a gate):

======================================  =====  ==========
cells outside the gated branches        cells  power (mW)
======================================  =====  ==========
root and trunk buffers                  283    5.31
leaf buffers                            281    4.45
delay buffers (``delaybuf*``)           197    4.37
buffers with one buffer load            77     1.21
dummy loads (``clkload*``)              203    0.57
======================================  =====  ==========

Every delay buffer is an ``sg13g2_buf_16`` running at the full clock rate, at
22.2 uW each. The 460 gate instances (144 gates and 316 clones) take 0.97 mW,
and behind them 2,548 cells take 8.33 mW, 7.51 mW of it below the line-buffer
gate. Every gate instance drives an ``sg13g2_buf_16`` (read from the same
database), and 1,356 of the 1,807 leaf buffers are of that size.

Clock gating
------------

Apart from the line-buffer gate, only ``u_writer.u_gate`` (43.8%) and the
ring's copy gate (16.7%) are on in more than 6.1% of the cycles. The 96 sorter
entry gates and their 201 clones are on in at most 0.1% of the cycles and cost
0.59 mW, 0.55 mW of it in the gates and the trees below them.

Outside the gates, 1,475 flops on ``clk_core`` and 115 on ``clk_ring`` are
clocked every cycle and take 7.08 mW. The tables search each flop's input
cone, five gates deep and cut at 12 inputs, for a net that holds it (D equal
to Q whenever the net is at one value), and give the least active such net as
the flop's enable. 1,382 of the 1,590 flops have one and take 6.02 mW, and 208
load every cycle. The large groups are:

* the detector's pipeline: the four divide stages (``divide_valid[0]`` to
  ``[3]``, 372 flops), the found and peak stages (192 flops) and the quotient
  registers (59 flops on ``u_detector.quotient_valid``), loaded in 1.0% to
  5.3% of the cycles, 2.72 mW with the 16 ``centre`` flops;
* the sweep: all 281 flops of ``u_sweep`` are outside gates (1.38 mW). 54 of
  them load every cycle although their Q changes in 0.3% of the cycles, 13
  are held by ``stall``, and the rest load while ``u_sweep.running`` (7.8%) or
  less. The sweep also loads 47 top-level flops and 41 of ``u_sorter_b`` in
  at most 2.6% of the cycles (0.42 mW);
* the 81 flops whose enable is ``stall``, which never rose on the workload,
  so they load every cycle.

Repair and hold
---------------

The flow's repairs left 10,888 cells of 132,473 um2 that take 2.81 mW. The
long-wire repeaters (``wire*``, ``max_length*``) are most of it, 2,929 cells
and 2.21 mW, and 1,342 of them are ``sg13g2_buf_8``, although the 500 um limit
is derived from the spacing of ``sg13g2_buf_4``. The 6,260 fanout buffers take
0.31 mW and the 1,465 hold cells 0.26 mW.

Plan
----

Each change is estimated on the figures of release 1.1 from the per-cell costs
above: 5.2 uW for a flop clocked every cycle, about 0.3 uW for one behind a
gate on in a few percent of the cycles, about 15 uW for a leaf buffer at the
full clock rate (the buffers with one buffer load take 15.3 uW each), and 3 uW
of leaf buffer per free sink (4.45 mW for 1,485 free flops and SRAMs). The
estimates overlap, so the last row counts each saving once.

==============================================  =======================================================  ===============
change                                          figure it moves, release 1.1                             estimate
==============================================  =======================================================  ===============
line buffer written in place (RTL)              line-buffer gate, 16.44 mW                               2.5 mW
gates on the detector's pipeline stages (RTL)   639 flops, 2.72 mW, and about 1.9 mW of free leaves      0.2 mW
sweep behind gates (RTL)                        369 flops, 1.80 mW, and about 1.1 mW of free leaves      0.2 mW
planned clock tree                              free part of ``clk_core``, 15.91 mW, and gates, 0.97 mW  5 mW
planned leaves behind the line-buffer gate      tree below the gate, 7.51 mW                             3.5 mW
long-wire repeaters and hold cells              2.21 mW and 0.26 mW                                      1.6 mW
all changes                                     47.89 mW, of which clock 25.48 mW                        15 mW, clock 5
==============================================  =======================================================  ===============

After all the changes the estimate is about 15 mW: the clock network about 5
mW (a planned free part for some 930 sinks, 3.2 mW, the gates and the trees
behind them), the flops about 5 mW (the line's window and entries 1.3 mW, the
remaining free flops), the logic about 2.7 mW and the SRAMs 2.56 mW.

Line buffer
~~~~~~~~~~~

The detector needs only the 3 by 3 window around the centre cell in each step,
and the taps at the row wraps. With the window (about 12 entries, 192 flops)
shifting every step and the two rows behind it held in entries written in
turn, each behind its own gate on in 1 of 32 steps, the line takes about 1.1
mW in the window and 0.6 mW in its free leaves, 0.2 mW in the 1,360 entry
flops, 0.4 mW in about 85 gates and their feed, and 0.3 mW in two 32-way read
muxes of 16 bits. The 7.63 mW of the line gate and its tree go.

Detector pipeline and sweep
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each divide stage, the found stage and the quotient get a gate on their valid
bit, and the sweep's registers, the 54 that it loads every cycle among them, a
gate on ``u_sweep.running`` with its fetch enables inside. The flops then cost
about 0.3 uW each, and the free leaf buffers that drive them now (3 uW per
flop) go. The ``stall`` flops stay, since they load whenever the block is not
stalled.

Planned clock tree
~~~~~~~~~~~~~~~~~~

One root near the middle of the clocked area drives a trunk of
``sg13g2_buf_16`` at the top levels down to leaf clusters of at most 8 sinks,
sized for the 150 ps clock slew, with no delay buffers, no dummy loads, and a
gate clone only where a gate's enable path needs one. For the 1,945 sinks of
today's free part (1,485 flops and SRAMs, 460 gate instances) this is about
240 leaves (3.6 mW) under a trunk of about 36 buffers with 5 pF (1.5 mW),
about 5 mW in place of 16.88 mW. With 150 gate instances instead of 460 the
gates save another 0.6 mW. The tree has about six levels in place of 24, so
insertion delay should fall from 2.05 ns to about 1 ns. The same leaves behind
the line-buffer gate, if it stays, save 4 mW.

Repeaters and hold cells
~~~~~~~~~~~~~~~~~~~~~~~~

Long-wire repeaters sized to ``sg13g2_buf_4``, the size that the 500 um limit
is derived for, should save about 0.7 mW of the 2.21 mW. A tree with less skew
needs fewer hold cells, about 0.1 mW.

Not measured
------------

The plan's figures are estimates from the per-cell costs of release 1.1, not
runs. No RTL, clock tree or repair change was made or simulated, and the
timing, slew and hold of a planned tree were not checked. Power is at the
typical corner only and on the one workload of the sign-off run, whose map
input is busy in 88% of the cycles. A workload with idle frames would weigh
the free flops and the trunk more. The enables of the free flops rest on the
cone search. For 298 flops whose hold takes two nets, the share of cycles
loaded is an upper bound (the sum of both nets' shares), and those given as
loaded every cycle may hold on a net deeper than five gates. Arrivals are read
with the flow's functional constraints on the run's typical SPEF, not with
sign-off's timer settings, and the sign-off report's own clock figures
(``clock_latency_ns`` 3.110 ns, ``clock_skew_ns`` 0.571 ns) are given beside
them without a corner. The ECO revision was tabled but not diagnosed
separately.

.. include:: power_11.rst

Release 1.2
-----------

The tables below are those of run p2, the first base of release 1.2 to be
signed off (flow of commit 367774a, hand-off constraints of 6151675, record
run from a checkout of 6151675), with the RTL's clock gating (run
record Clock gating) and the planned clock tree (run record Clock tree). Its
record run, ``signoff run signoff/rdp.toml --record``, DRC included, ended
``SIGNOFF PASS rdp: 30 passed``, with the goal of at most 40.0 mW met at
15.22 mW. The project's estimate read 14.64 mW on p2's clock stage, 3.8% low,
against 1.6% low on c6's (run record Power estimate). The Doppler revision's record run, on the Doppler ECO of p2
(76 cells added or moved), ended ``SIGNOFF PASS rdp_eco: 31 passed`` at
15.23 mW. The release build of 1.2 (runs r12 and r12e, rebuilt from an empty
build folder, run record Releases) draws the same 15.22 and 15.23 mW, 3.68
and 3.69 mW of it in the clock network, and its setup at the slow corner is
+0.134 ns.

Release 1.1 against release 1.2, from the report of each record run (typical
corner for power, slow corner for setup and fast for hold):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - release 1.1 (c6f)
     - release 1.2 (p2)
   * - power on the workload (mW)
     - 47.89
     - 15.22
   * - clock network (mW)
     - 25.48
     - 3.68
   * - flops (mW)
     - 16.63
     - 5.09
   * - logic (mW)
     - 3.22
     - 3.88
   * - SRAMs (mW)
     - 2.56
     - 2.56
   * - leakage (mW)
     - 0.021
     - 0.018
   * - internal (mW)
     - 36.63
     - 10.19
   * - switching (mW)
     - 11.23
     - 5.02
   * - setup WNS, func, slow (ns)
     - 0.024
     - 0.142
   * - hold WNS, func, fast (ns)
     - 0.074
     - 0.076
   * - mean clk_core arrival, typical (ns)
     - 1.948
     - 1.548
   * - mean clk_core arrival, slow (ns)
     - 3.110
     - 2.505
   * - clock skew (ns)
     - 0.571
     - 1.001
   * - port-register skew (ns)
     - 0.287
     - 0.475
   * - clock slew, typical (ps)
     - 122.8
     - 144.7
   * - registers
     - 8,609
     - 8,737
   * - placed cells
     - 69,434
     - 67,638
   * - cell area (um2)
     - 1,200,480
     - 1,094,691
   * - utilization (%)
     - 50.38
     - 48.28
   * - IR drop, worst rail (%)
     - 0.071
     - 0.100
   * - wire length (um)
     - 4,348,894
     - 4,358,302

Power falls by 32.7 mW, 68%. The clock network takes 21.8 mW less: about 2,400 cells (legend of the
routed picture) replace 3,499, with no delay
buffers or dummy loads, leaves of ``sg13g2_buf_2`` and ``sg13g2_buf_4``, and
the line buffer's 1,552 flops no longer clocked at every step. The flops take
11.5 mW less, since 266 flops of ``clk_core`` run free instead of 1,475 and a
step of the detector clocks 192 flops instead of 1,552. The logic takes 0.66 mW
more, mostly the three read multiplexers of the line buffer's row stores.

Setup at the slow corner improved to +0.142 ns from +0.024 ns. Three figures
moved toward their limits and are still met: the clock slew at the typical
corner is 144.7 ps against 150 ps, the port registers of ``clk_core`` lie
within 0.475 ns of their mean against 0.5 ns, and the spread of all register
arrivals (sign-off's clock skew) is 1.00 ns, because the tree builder balances
neither the gated subtrees against each other nor the SRAM clocks, which are
left early on purpose. The insertion delay of ``clk_core`` fell from 3.11 to
2.50 ns at the slow corner. The IR drop is now fed at the top's TopMetal2
crossings (Navsari-RDP integration, section Supply), so 0.100% is not
comparable with 0.071%, which was fed over the whole stripes.

The tables of ``make power-report`` on the record run of p2 are in
``runs/power_12.rst``, by the same command as those of release 1.1.
