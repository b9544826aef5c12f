Clock gating (release 1.2)
==========================

Release 1.2 lowers the workload power of ``rdp`` by clock gating in the RTL,
at unchanged function and latency. The RTL change is listed here, as the
specification asks for a change after the RTL freeze. No layout has been
built from it yet, so the figures below are from synthesis and simulation.

Cause
-----

Sign-off of release 1.1 gave 47.9 mW on the workload at the typical corner.
Its power report by instance shows that a flop whose clock runs at every cycle
costs about 5.3 uW, and a gated idle one almost nothing. The flops of the
units came to the following.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - unit
     - flops
     - power (mW)
     - clock
   * - ``u_detector``
     - 2,202
     - 11.7
     - 1,552 on the line buffer's gate, enabled at every step; 650 free-running
   * - ``u_sweep``
     - 281
     - 1.38
     - free-running, although the sweep is idle outside pairing
   * - ``u_map_input``
     - 90
     - 0.48
     - free-running

In the synthesised netlist of 1.1, 1,475 flops are clocked straight by
``clk_core``.

Fix
---

The detector's line buffer becomes three row stores of 32 magnitudes,
addressed by bin with a clock gate for each column, and a window of 3 by 3
registers (Navsari-RDP specification, section Line buffer). A step clocks 192
flops instead of 1,552. Its taps are those of the shift register, so the edge
handling, the tie rule and the latency stay as they were. The detector's
stages, the sweep, the map input's holding register and peak counts, the
status counters of the settings unit and the count of targets now load
through clock gates on their load conditions (section Clock gates). Row 16 of
the design review records the fault. The change was made in four commits:

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - commit
     - change
     - flops on ``clk_core``
     - cells
   * - 958a2fb
     - RTL of release 1.1
     - 1,475
     - 46,503
   * - 11e6189
     - line buffer
     - 1,459
     - 48,161
   * - ba176f4
     - detector stages
     - 820
     - 46,865
   * - a321d62
     - sweep
     - 361
     - 46,856
   * - 40a7e85
     - map input, settings, target output
     - 266
     - 46,677

Synthesis
---------

Each row is ``flow/synth.tcl`` on the RTL of its commit, with the command of
the flow. The synthesis of 958a2fb gives the released netlist of 1.1 bit for
bit. The figures of 40a7e85 are in ``build/synth``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - 1.1 (958a2fb)
     - 40a7e85
   * - cells
     - 46,503
     - 46,677
   * - flops
     - 8,609
     - 8,737
   * - flops on ``clk_core``
     - 1,475
     - 266
   * - clock gates
     - 146
     - 196
   * - area (um2)
     - 2,093,602
     - 2,103,394 (+0.47%)
   * - sequential area (um2)
     - 421,745
     - 428,015

The line buffer alone adds 128 flops (96 store entries and 9 window registers
against 97 entries) and the three read muxes, about 1,650 cells. The
gated stages give back about 1,480 cells, the load muxes of the flops that
now sit behind a gate.

The flops left on ``clk_core`` are the synchronisers and reset synchronisers,
the pin registers, the sequencer, the cell stage, the detector's input
register and step counters and the sorters' key broadcast, all of which load
at nearly every cycle of a streaming map, and groups of fewer than 8 flops.

Activity
--------

The bench was run on the RTL with a counter on every clock gate, and the flops
behind each gate in the synthesised netlist were weighted with the share of
cycles in which its enable was high. On ``+test=workload`` the ``clk_core``
flops clocked in an average cycle come to about 2,990 for 1.1 and 610 for
40a7e85, most of the drop in the detector (about 1,380 to 180). At 5.3 uW a
flop this is about 12.6 mW less in the flops alone. It is an estimate from the
RTL, not a sign-off figure.

Checks
------

``signoff run signoff/rdp.toml --only lock,design,bench -j 4 --out
build/signoff_bench`` on 40a7e85 gave::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 41 s
   figures: bench_pair_cycles=2600

The pairing time is the same as in 1.1. ``scripts/xcheck.sh`` passes. The RTL
of each commit was also simulated beside the RTL of 1.1 under the bench, with
every port and the outputs of the detector, the sweep, the map input, the
settings and the target output compared at every clock edge. No difference was
found in the 12 runs of ``design.json``, nor for 40a7e85 in 27 more (seeds 21
to 23 of nine tests). The new detector alone was compared with the old one on
16 M cycles of random streams with small magnitudes, ties, gaps, aborted maps
and resets, without a difference. A planted fault in a tap was found at once.

The settings copy fix still comes out of ``rtl/`` and the ECO patches still
apply, each without fuzz (dry runs of the flow's ``patch`` commands), and
``make eco-bench THREADS=4 ECO_BUILD=build/eco12`` passes its 16 bench items
on the Doppler revision's RTL with pairing time 2,600.

Mutants of each new enable, 38 in all, were applied by hand (run record
Mutant survivors, section Clock gate enables). The bench catches 32 of them.
Of the six survivors, five clock a stage at every cycle and change no port
(power only), and one, ``bin0_above`` loaded at every cycle, was a miss of the
locked bench until a frame of the ``edges`` case caught it (2321a5a). ``signoff run signoff/rdp.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/signoff_mut`` passed the
five checks, with mutant scores of 93.3% and 95% as in 1.1, 100% of lines and
99.7% of branches covered.

Enable timing
-------------

An enable is timed against the gate's clock, which arrives ahead of the flops'
clock, and the critical path of 1.1 was the enable of a sorter entry's gate
(+0.024 ns at the slow corner). A check of the synthesised netlists at the
slow corner with ideal clocks, no wires and no buffers gives the following
slack at the gate inputs. The high-fanout nets are not buffered there, so the
figures only compare paths.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - gate
     - 1.1
     - 40a7e85
   * - worst sorter entry (RTL unchanged)
     - -0.05 ns
     - -0.54 ns
   * - detector store columns
     -
     - +0.18 ns and more
   * - detector found stage (``is_peak``)
     -
     - +1.97 ns
   * - other new gates
     -
     - +4.0 ns and more

The columns' enables are a decode of the bin, which here waits on the
unbuffered select net of the read muxes (386 loads). The sorter's compare,
whose RTL did not change, was mapped by ABC into a deeper chain than in 1.1,
and its unchanged enable lost 0.49 ns in this check. In the syntheses of the
three earlier commits the same check gave -2.12, -0.31 and -0.88 ns, so the
mapping of that compare moves with any change elsewhere in the flat design.
The base flow's sizing stage has closed that path before, but it is the path
to watch in the next layout.

Open
----

* No layout, gate-level simulation, equivalence check or sign-off power run
  has been made on the new RTL. The power figure of release 1.2 will come from
  its sign-off.
* Release 1.2 needs a new layout. The base flow still synthesises ``rtl/``
  with the settings copy fix taken out and lays the fix in by ECO, as for
  release 1.1.
* The scan chains, the clock tree and the ECO leaf of
  ``u_bank_address.u_gate`` are built by the flow and were not checked.
* The sorter entry enables are the likely critical paths of the next layout
  (section Enable timing).
* The bench has no case that tells the upper right neighbour of bin 31 from
  that of bin 30, and no check of clock activity (run record Mutant survivors).
