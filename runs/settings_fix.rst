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

RUNS_TABLE

Equivalence
-----------

EQUIV_TEXT

Unchecked
---------

UNCHECKED_TEXT
