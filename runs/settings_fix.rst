Settings copy fix (release 1.1)
===============================

Release 1.1 fixes a fault of the settings crossing as a functional ECO on the
routed databases of release 1.0.1, the base revision of run c6 and the Doppler
revision of run e4. The RTL change is listed here, as the specification asks
for a change after the RTL freeze.

Cause
-----

A ring reset cleared the staged settings at once, while the core could still
copy them for up to three ``clk_core`` cycles, until its synchronisers showed
req low. A reset in that window left the core's pending settings at their
defaults, and a reset that asserted as the core sampled them could leave some
bits new and some at their defaults. The specification called this a known
limit and asked the host not to reset the ring while ``pending`` was set,
which it cannot ensure, since the ring's reset comes from the CPU side at any
time. The bench's reset sweep accepted a partial copy.

The new sweep (``+test=reset_sweep``) resets the ring for 120 ns at every
core-cycle offset from 16 cycles before to 40 cycles after an update, at a
random point within each cycle, and judges each trial by a frame whose targets
tell the earlier settings, the new ones and the defaults apart in every field.
On the RTL of release 1.0.1 it fails::

   BENCH FAIL at 1647531.792 ns: ring sweep 5: the core holds the default
     settings, not 89d303431f320cc4 or 9cc2060118610d8d

Fix
---

The staged settings keep their value for two to three ``clk_ring`` edges
after the ring's reset asserts. Their reset is the ring's internal reset or'ed
with a copy of it through a ``sync_2ff`` without reset, so it asserts late and
releases with the ring's. req still falls at once, and a copy that the core
makes in the 25 ns before its synchronisers see that is of the whole new word.
A status bit, ``copied``, flips at every copy and tells the host whether the
update was taken. Navsari-RDP specification, sections Settings and crossings
and Resets, and Navsari-RDP interface, sections Ring register map and
Concurrent requests, give the windows and the outcomes, and row 15 of the
design review records the fault.

In the RTL the change is 24 lines in ``config_sync``, ``ring_segment``,
``rdp_pkg`` and ``rdp``, kept as ``eco/settings_copy.patch``. The base flow
takes the patch out of a copy of ``rtl/`` and synthesises the RTL of release
1.0.1, so that ``make`` rebuilds the databases that the ECO starts from.
Synthesis of the fixed RTL has five more flops (8,609) and about four more
gates.

Patch
-----

``flow/rdp/eco_settings.tcl`` patches a routed database in the way of the
Doppler ECO, whose placement, repair and routing it shares
(``flow/rdp/eco_common.tcl``). It finds every object by its RTL name or by
function: the staged registers by name, the copy enable at the gate input of
the pending registers' clock gate, the ring's reset at a ring flop beside
them, and each new flop's leaf below its own clock root, the nearest with
fewer than 8 sinks.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - cells
     - function
   * - ``u_ring.u_staged_reset.meta``, ``u_ring.delayed_rst_n`` (scan flops,
       reset tied inactive by one ``sg13g2_tiehi``)
     - the ring's reset, two ``clk_ring`` edges late
   * - ``sg13g2_nor2b_1``, ``sg13g2_or2_1``
     - staged reset, the ring's reset or the late copy outside scan mode, on
       the 64 ``RESET_B`` pins of the staged registers
   * - ``u_config.copied`` and a ``sg13g2_xor2_1``
     - the copy toggle on ``clk_core``
   * - ``status_hold[27]``, ``u_ring.status[30]``
     - the toggle in the status snapshot and in the ring's status copy, on
       leaves of ``u_config.u_hold_gate`` and ``u_ring.u_copy_gate``
   * - ``sg13g2_a21o_1``
     - bit 94 of the capture word, which the base captured as a constant 0

Each new flop goes into its clock's chain just ahead of a flop of its leaf.
The repair then buffers the 64-pin staged reset and mends the patched paths.

Runs
----

Both patches were made by ``make fix-final eco-fix-final THREADS=8`` from the
files of this release: run c6f on the base flow's database of run c6
(``build/rdp_fix``) and run e4f on the Doppler ECO's database of run e4
(``build/rdp_eco_fix``). The script chose the same leaves, chains and places
in both, and the repair made the same changes. Figures are from the flow's
report (``reports/eco_timing.rpt``) on extracted wires.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - c6 (release 1.0.1)
     - c6f
     - e4f
   * - cells of the patch
     - 
     - 10
     - 10
   * - cells added, resized or moved, flow's count
     - 
     - 40
     - 40
   * - setup at the slow corner, whole database
     - +0.021 ns
     - +0.024 ns
     - +0.025 ns
   * - hold at the fast corner, whole database
     - +0.100 ns
     - +0.100 ns
     - +0.100 ns
   * - patched paths, setup slow, typical, fast
     - 
     - +0.078, +3.244, +5.003 ns
     - +0.086, +3.249, +5.007 ns
   * - patched paths, hold slow, typical, fast
     - 
     - +0.581, +0.339, +0.199 ns
     - +0.580, +0.339, +0.199 ns

The worst patched path is the recovery check of a staged register's reset
(``staged[47]`` ``RESET_B``). The reset pins are bounded to one core period
from the pin, and the staged reset now passes the reset synchroniser's mux,
the ring's reset tree, the new ``sg13g2_or2_1`` and a tree of its own. On
placement estimates, before the first repair, that path read -1.621 ns with
the 64 pins on one unbuffered net. The repair inserted 28 buffers in 11 nets
and upsized 39 cells, and it read +0.021 ns. Once it was routed and extracted,
the second round found it met. Detailed routing ended with 0 violations in
both rounds, and 0 antenna violations.

The own checks pass on both databases (``make fix-checks``, ``make
eco-checks``). Every new flop is on a leaf that the base flow's database has,
of its own clock, with at most 8 sinks. The toggle is on chain 4, the
snapshot bit on chain 2 and the three ring flops on chain 7, and the other
chains are as in the base. Every chain shifts 0011 through (chain 7 now 207
flops), and no macro moved. The new faults ``fix_toggle_new_leaf`` (the
toggle on a copy of its leaf buffer) and ``fix_late_reset_off_chain`` (the
chain past the late reset flop) make the check fail on ``leaf`` and on
``chain``.

Sign-off
--------

The complete record runs of both revisions, DRC included, ran from a checkout
of e9b7009 (``signoff run signoff/rdp.toml --record`` and ``signoff run
signoff/rdp_eco.toml --record``, side by side, 24 min). Their verdict lines
are in ``runs/signoff_11.txt``::

   SIGNOFF PASS rdp: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS rdp_eco: 31 passed; not applicable: rebuilt, levels, record

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - c6 (release 1.0.1)
     - c6f
     - e4f
   * - setup, ``func``, slow
     - +0.021 ns
     - +0.024 ns
     - +0.025 ns
   * - hold, ``func``, fast
     - +0.075 ns
     - +0.074 ns
     - +0.075 ns
   * - cells added or moved from the base flow's database (goal 300)
     - 
     - 40
     - 127
   * - clock pins, clock slew at the typical corner
     - 8,604, 122.4 ps
     - 8,609, 122.8 ps
     - 8,610, 122.8 ps
   * - power on the workload
     - 47.9 mW
     - 47.9 mW
     - 47.9 mW
   * - equivalence
     - proved
     - proved with the synthesis of ``rtl/``
     - proved with the synthesis of the Doppler copy
   * - crossings
     - 8 of 8
     - 8 of 8
     - 8 of 8
   * - mutants, all and control
     - 93.3%, 95%
     - 93.3%, 95%
     - 93.3%, 95%

The frozen table holds ports, pins, pin order, outline and clock tree to the
base flow's database in both runs, with the new flops listed as the only new
sinks. The c6 column of hold is the release run of 1.0.1 from the hand-off
constraints.

Equivalence
-----------

Sign-off's equiv check proved the final netlist of c6f equal to the synthesis
of ``rtl/`` (``build/rdp_fix/1_synth.v``) and that of e4f to the synthesis of
the Doppler copy (``build/rdp_eco/1_synth.v``), with ``scan_en`` and
``scan_mode`` at 0. The new flops carry the names that synthesis gives them,
so registers match by name. The rtl check passed on both, with 129 of 29,179
and 29,182 compare points resting on 20,000 random cycles, as in release
1.0.1. The bench, the sweep included, passed on the RTL and on both netlists
in every gate-level run.

Unchecked
---------

* The mutant draw of sign-off did not land on the new logic. Eight mutants of
  it applied by hand (the late reset stuck at 0 and at 1, the scan term
  inverted, AND in place of OR, ``copied`` stuck or without reset, the hold
  and capture bits stuck) each fail the bench, and the three that bring the
  fault back fail only the sweep.
* Neither RTL simulation nor the zero-delay gate-level runs model
  metastability, so the window in which either outcome can occur rests on the
  synchronisers' timing as the specification derives it.
* The scan-mode bypass of the staged reset is not exercised by the bench.
* The sign-off run of crossings treats the new synchroniser as a path within
  ``clk_ring``, which it is; no entry was added for it.
