Releases
========

A release is a commit from which both revisions of the block are built and
signed off, the base revision ``rdp`` and the Doppler revision ``rdp_eco``,
which is the Doppler ECO patched onto the base's routed database. Each
revision is judged twice. The record runs (``signoff run --record``, DRC
included) judge the databases as built and write ``runs/signoff.csv``. The
release runs (``signoff run --release``, through ``make signoff THREADS=8
SIGNOFF_FLAGS=--release``) start from a clean clone of the release commit
beside the folder of the locked limits, and a later commit records them.

.. list-table::
   :header-rows: 1
   :widths: 12 14 18 14 42

   * - release
     - commit
     - release runs recorded in
     - runs
     - release runs
   * - 1.0
     - 9a876c8
     - 7c3e565
     - c6, e4
     - SIGNOFF PASS, ``rdp`` 30 and ``rdp_eco`` 31 passed
   * - 1.0.1
     - 0c56331
     - 6f10e7d
     - c6, e4
     - SIGNOFF PASS, ``rdp`` 31 and ``rdp_eco`` 32 passed
   * - 1.1
     - a2a6f3a
     - 65d294f
     - c6f, e4f
     - SIGNOFF PASS, ``rdp`` 32 and ``rdp_eco`` 32 passed
   * - 1.2
     - bd661e9
     - 15538ab
     - release build (r12, r12e)
     - SIGNOFF PASS, ``rdp`` 31 and ``rdp_eco`` 32 passed
   * - 1.3
     - d268757
     - 9f1f187
     - r13d, r13e28 (the release build equals them)
     - SIGNOFF PASS, ``rdp`` 31 and ``rdp_eco`` 32 passed

A release is rebuilt from its commit (``git checkout a2a6f3a`` for 1.1,
``bd661e9`` for 1.2 or ``d268757`` for 1.3), then
``make signoff THREADS=8 SIGNOFF_FLAGS=--release``, ``make checks eco-checks``
and ``make handoff eco-handoff``. The stage targets and build folders are those
of the commit. Release 1.1 builds the fixed revisions in ``build/rdp_fix`` and
``build/rdp_eco_fix`` (``make fix-final eco-fix-final``, ``make fix-views
eco-fix-views``, with ``make fix-checks`` inside ``make checks``), on top of
the base flow in ``build/rdp`` and the Doppler ECO in ``build/rdp_eco``. From
release 1.0.1 on, a stage's hash holds paths relative to the checkout, so a
clone with a copy of the build folders finds every stage up to date.

What sign-off and the project's own checks leave out in every release is
listed in Navsari-RDP integration, section Sign-off status, and in section
Unchecked below.

Release 1.0
-----------

Release 1.0 is commit 9a876c8. Its base revision is the routed database of
run c6 (flow of commit 34160a6), and its Doppler revision is run e4, the ECO
patched onto that database. The run records Timing closure and ECO revision
on the closed base give the diagnosis and the runs behind them.

Record runs
~~~~~~~~~~~

The record run of c6, ``signoff run signoff/rdp.toml --record`` from a
checkout of ff3fb03, DRC included, ended ``SIGNOFF PASS rdp: 30 passed``
(verdict lines in ``runs/signoff_c6.txt``). The ECO run of e4, ``signoff run
signoff/rdp_eco.toml --record`` from a checkout of 363249c, ended ``SIGNOFF
PASS rdp_eco: 31 passed`` (``runs/signoff_eco_c6.txt``). The figures of the
base are from the record run unless the last column names another run or
check.

.. list-table::
   :header-rows: 1
   :widths: 26 20 38 16

   * - target
     - limit
     - measured
     - run
   * - setup, ``func``, slow corner (120 MHz)
     - WNS >= 0
     - +0.021 ns (run c5: -0.398 ns)
     - record run
   * - setup, ``func``, typical and fast corners
     - WNS >= 0
     - +2.08 ns, +2.61 ns
     - record run
   * - setup, ``shift``
     - WNS >= 0
     - +11.9 ns at the slow corner
     - record run
   * - hold, every corner, both modes
     - WNS >= 0
     - +0.076 ns fast, +0.145 ns typical, +0.260 ns slow in ``func``,
       ``shift`` within 0.1 ps of it
     - record run
   * - slew
     - Liberty limits, SRAM inputs in their table range
     - met at every corner, worst SRAM input 0.400 ns slow (limit 0.595),
       0.237 ns typical (0.476), 0.146 ns fast (0.38)
     - record run
   * - capacitance
     - Liberty limits
     - met, worst 63.47 fF of 64 fF (``u_group_b.bank1`` ``A_DOUT[33]``,
       slow corner)
     - record run
   * - fanout
     - 8
     - met, clocks included (worst 8)
     - record run
   * - port buffers
     - a buffer at every port
     - 0 ports meet logic directly
     - record run
   * - clock slew, typical corner
     - 150 ps
     - 122.4 ps, 0 of 8,604 pins over
     - record run
   * - clock skew, port registers
     - 0.5 ns
     - 0.286 ns at the slow corner
     - record run
   * - port budgets (map 3.0 ns, target 4.5 ns, ring 18 ns)
     - the specification's
     - met (``sdc``, ``constrained``)
     - record run
   * - static IR drop per rail
     - 3%
     - 0.051% (0.61 mV) on VDD, 0.071% (0.85 mV) on VSS
     - record run
   * - power on the workload
     - none
     - 47.9 mW at the typical corner, 25.5 mW of it in the clock network
     - record run
   * - DRC
     - no violation
     - clean on the kit's main decks (590 rules), extra rules and density
       not run
     - record run
   * - LVS, antennas, routing opens and shorts
     - none
     - none
     - record run
   * - final netlist against the synthesised one
     - proved
     - proved
     - record run
   * - final netlist against the RTL
     - proved
     - passes, with 129 of 29,164 compare points resting on 20,000 random
       cycles
     - record run
   * - hold cells
     - about 330 on SRAM inputs
     - 40 on SRAM inputs, 1,465 in all
     - ``make hold-cells`` on c6
   * - utilization over the notched core
     - 52%
     - 52.67% at placement, 50.4% routed over the core's bounding box
     - ``make check-floorplan`` on c6, record run
   * - outline
     - 3:2, northeast notch W/3 by H/3
     - 2,779.2 x 1,852.8 um, notch 926.4 x 617.6 um, bounding box 5.149 mm2
     - ``make check-floorplan``, record run
   * - cells
     - about 32,000 (planned)
     - 36,302 logic cells at the first synthesis, 46,329 mapped cells with
       buffers and ties aside
     - run record Synthesis and sizing, record run
   * - pairing time at 64 peaks per map
     - 4,096 cycles (3,072 at ``PEAKS`` = 48)
     - 2,600 cycles
     - record run
   * - testbench on the RTL and both netlists
     - every run passes
     - 16 of 16 bench items, 24 gate-level runs
     - record run
   * - coverage, mutants
     - 90% of lines and branches, 85% of 30 and 70% of 20
     - 100% of lines, 99.7% of branches, 93.3% and 95%
     - record run
   * - scan chains
     - 8 chains, 0 to 6 on ``clk_core``, 7 on ``clk_ring``
     - 1,200 flops on each of chains 0 to 6, 204 on chain 7, 0011 passes
       every chain
     - ``make check-scan`` on c6
   * - unknown control outputs after reset
     - none
     - none in 200 core cycles
     - ``make check-x``

The run record ECO revision on the closed base gives the patch of e4. The
figures below are from the ECO run unless the last column names another.

.. list-table::
   :header-rows: 1
   :widths: 26 20 38 16

   * - target
     - limit
     - measured
     - run
   * - equivalence with the resynthesised ECO RTL
     - proved
     - proved, and the final netlist passes against the patched RTL
     - ECO run
   * - setup, ``func``
     - WNS >= 0
     - +0.022 ns slow, +2.08 ns typical, +2.61 ns fast, the patched paths
       +0.506 ns slow
     - ECO run, run record ECO revision on the closed base
   * - hold, every corner, both modes
     - WNS >= 0
     - +0.076 ns fast, +0.145 ns typical, +0.260 ns slow, the patched paths
       +0.163 ns fast
     - ECO run, run record ECO revision on the closed base
   * - slew, capacitance, fanout, port buffers
     - as the base
     - met, as in the base
     - ECO run
   * - clock slew
     - 150 ps
     - 122.4 ps, 0 of 8,605 pins over
     - ECO run
   * - cells added and moved
     - 300
     - 87
     - ECO run (goal)
   * - frozen ports, pins, pin order, outline, clock tree
     - kept
     - kept
     - ECO run
   * - seam flag on the recorded leaf of ``u_bank_address.u_gate``, in a
       ``clk_core`` chain, no macro moved
     - own checks
     - leaf with 7 sinks, chain 2 (1,201 flops), 0011 passes every chain,
       10 macros unmoved
     - ``make eco-checks`` on e4
   * - DRC, LVS, antennas, routing
     - none
     - none, on the kit's main decks as for the base
     - ECO run
   * - IR drop, power
     - 3% per rail
     - 0.071% (0.85 mV) on VSS, 0.051% on VDD, 47.9 mW on the workload as
       in the base
     - ECO run

Release runs
~~~~~~~~~~~~

The steps of ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` were run in
a clean clone of 9a876c8 with ``build/`` linked to the build folder of runs c6
and e4. Every base stage and its views were up to date. Synthesis of both
revisions was redone, because the stage command of 1.0 names the checkout's
folder, and the base's gave the same netlist, since every stage after it was
found up to date. The ECO patch was redone and gave the same routed database
and netlist byte for byte, with a new date in the header of its GDS. The two
release runs were started side by side, and ``make checks eco-checks
THREADS=8`` in the same clone passed (floorplan, scan shift of both
revisions, four-state, seam flag leaf and chain, macros unmoved).

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - revision
     - release run
     - verdict
   * - ``rdp``
     - ``signoff run signoff/rdp.toml --release -j 6``
     - SIGNOFF PASS, 30 passed, 24 min
   * - ``rdp_eco``
     - ``signoff run signoff/rdp_eco.toml --release -j 8``
     - SIGNOFF PASS, 31 passed, 25 min

The verdict lines are in ``runs/release_rdp.txt`` and
``runs/release_eco.txt``. ``lock`` is N/A in both, because the clone lies
outside the folder of the locked limits. It passed in both record runs.

Release 1.0.1
-------------

Release 1.0.1 is commit 0c56331. It keeps the RTL's logic, the floorplan and
the routed databases of runs c6 and e4. The synthesised netlist, the routed
databases and the final netlists have the md5 sums of release 1.0, and only
the GDS headers carry new dates. The figures of release 1.0 stand for it,
except the timing below. It changes what is handed over and how it is
checked:

* hand-off constraints of each mode in plain SDC, which both sign-off
  configurations time, and timing models of both modes at every corner,
  checked against the routed netlist by ``make check-models``
* clock pins of the abstract as ``USE CLOCK``, with every pin checked against
  the netlist
* a hand-off set of each revision with its manifest (``make handoff``,
  ``make eco-handoff``)
* assertions for the reset rule that two surviving mutants break, core resets
  at the end of map A in the bench, and the run record Mutant survivors
* stage hashes without the checkout's folder, and the placement and routed
  pictures by unit

Release runs
~~~~~~~~~~~~

In a clean clone of 0c56331 beside the folder of the locked limits, with
``build/`` a copy of the build folders of runs c6 and e4, ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release`` found every stage up to the views up to
date except the ECO's source copy and synthesis. These were redone because
the bench had changed. The ECO revision's run was stopped by the kernel's
out-of-memory killer after 16 min, while ECO runs of the next release shared
the machine, and it was repeated alone with the same command line. ``make
checks eco-checks`` passed there (floorplan, scan shift of both revisions,
four-state, model checks of both revisions, seam flag leaf and chain, macros
unmoved), and a second ``make`` of every stage up to the views found all of
them up to date. The verdict lines are in ``runs/release_101.txt``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``rdp`` (c6)
     - ``rdp_eco`` (e4)
   * - release run
     - SIGNOFF PASS, 31 passed, 31 min, ``lock`` and ``record`` among them
     - SIGNOFF PASS, 32 passed, 18 min (repeated alone), ``lock`` and
       ``record`` among them
   * - setup, ``func``, slow, from the hand-off constraints
     - +0.021 ns
     - +0.022 ns
   * - hold, fast, from the hand-off constraints
     - +0.075 ns
     - +0.074 ns
   * - netlists and routed databases
     - md5 of release 1.0
     - md5 of release 1.0
   * - own checks, hand-off set
     - pass, written
     - pass, written

Release 1.1
-----------

Release 1.1 is commit a2a6f3a. Both revisions are the routed databases of
release 1.0.1 with a functional ECO, the settings copy fix. A ring reset
during a settings handshake now leaves the core with its earlier settings or
the whole new ones, and status bit ``copied`` tells the host which. The base
revision is run c6 with the fix (run c6f), and the Doppler revision run e4
with the fix (run e4f). The run record Settings copy fix (release 1.1) gives
the cause, the patch and its runs.

Record runs
~~~~~~~~~~~

The complete record runs of both revisions, DRC included, ran side by side
from a checkout of e9b7009 and ended ``SIGNOFF PASS rdp: 31 passed`` and
``SIGNOFF PASS rdp_eco: 31 passed``. They wrote ``runs/signoff.csv``, and
their verdict lines are in ``runs/signoff_11.txt``. The figures below are
from these runs unless the row names another check.

.. list-table::
   :header-rows: 1
   :widths: 28 16 28 28

   * - target
     - limit
     - ``rdp`` (c6f)
     - ``rdp_eco`` (e4f)
   * - setup, ``func``, slow, typical, fast
     - WNS >= 0
     - +0.024, +2.077, +2.613 ns
     - +0.025, +2.079, +2.614 ns
   * - hold, ``func``, slow, typical, fast
     - WNS >= 0
     - +0.258, +0.144, +0.074 ns
     - +0.261, +0.146, +0.075 ns
   * - setup and hold, ``shift``
     - WNS >= 0
     - +11.89 ns slow, +0.074 ns fast
     - +11.89 ns slow, +0.075 ns fast
   * - slew, capacitance, fanout
     - Liberty limits, 8
     - 0 pins over, worst 63.47 fF of 64
     - 0 pins over, worst 63.47 fF of 64
   * - clock slew, typical corner
     - 150 ps
     - 122.8 ps, 0 of 8,609 pins over
     - 122.8 ps, 0 of 8,610 pins over
   * - port-register skew, ``clk_core``
     - 0.5 ns
     - 0.287 ns
     - 0.286 ns
   * - IR drop per rail
     - 3%
     - 0.071% (0.85 mV)
     - 0.071% (0.85 mV)
   * - power on the workload
     - none
     - 47.9 mW
     - 47.9 mW
   * - DRC (main decks), LVS, antennas, routing
     - none
     - none
     - none
   * - equivalence with the synthesised RTL of 1.1, netlist against the RTL
     - proved
     - proved, passes with 129 of 29,179 compare points on random cycles
     - proved, 129 of 29,182 on random cycles
   * - cells added or moved from the base flow's database
     - 300
     - 40
     - 127 (the Doppler patch and the fix)
   * - frozen ports, pins, pin order, outline, clock tree
     - kept
     - kept, 5 new sinks listed
     - kept, 6 new sinks listed
   * - new flops on leaves of the base of their clock, in their clock's
       chain, macros unmoved
     - own checks
     - pass (``make fix-checks``)
     - pass (``make eco-checks``)
   * - testbench on the RTL and both netlists, coverage, mutants
     - every run, 90%, 85% and 70%
     - 16 of 16, 24 gate-level runs, 100% of lines, 99.7% of branches,
       93.3% and 95%
     - 16 of 16, 24 gate-level runs, 100% of lines, 99.2% of branches,
       93.3% and 95%
   * - pairing time at 64 peaks per map
     - 4,096 cycles (3,072 at ``PEAKS`` = 48)
     - 2,600 cycles
     - 2,600 cycles

Release runs
~~~~~~~~~~~~

In a clean clone of a2a6f3a beside the folder of the locked limits, with
``build/`` a copy of the build folders of runs c6, e4, c6f and e4f, ``make
signoff THREADS=8 SIGNOFF_FLAGS=--release`` found every stage up to the views
up to date and ran both release runs side by side in 26 min. Both ended SIGNOFF
PASS with 32 checks passed, ``lock`` and ``record`` among them, and gave the
figures of the record runs, among them setup +0.024 ns and hold +0.074 ns for
``rdp``, +0.025 ns and +0.075 ns for ``rdp_eco``, and 40 and 127 cells added
from the base flow's database. The own checks passed there (floorplan, scan
shift of all three databases, four-state, the new flops' leaves and chains and
the seam flag's leaf, macros unmoved, the timing models of both revisions), and
both hand-off sets were written. A second ``make`` of every stage up to the
views found all of them up to date. ``.ci/run`` passed on a clean clone of
a2a6f3a with an empty HOME. The verdict lines are in ``runs/release_11.txt``.

Release 1.2
-----------

Release 1.2 is commit bd661e9, a lower-power grade of the block with the same
function, ports, pins, outline, macros, grid and targets. Its base is
implemented again from ``rtl/`` (the settings copy fix in the RTL), with more
clock gating in the RTL and a planned clock tree, and the Doppler ECO is
applied again to the new routed base. The run records Power, Clock gating and
Clock tree give the diagnosis, the changes and the runs behind them.

Run p2 was the first base of 1.2 to be signed off. Its database was built in
steps at several commits (7f6c037 to the closure stage, the sizing stage of
367774a), and its record runs from a checkout of 6151675 ended ``SIGNOFF PASS
rdp: 30 passed`` and ``SIGNOFF PASS rdp_eco: 31 passed``, with setup +0.142 ns
and 15.22 mW.

Release runs
~~~~~~~~~~~~

In a clean clone of 3d15d14 in ``/work/rel12`` beside the folder of the locked
limits, with no build folder, ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` rebuilt both revisions, from synthesis to the views
and hand-off sets, in 3 h 10 min. Synthesis, floorplan and placement had the
stage hashes of p2's build folder, and the routing log matched p2's up to the
first iteration of detailed routing, which found 6,413 violations at 60%
against 6,412 in p2. Every later stage followed from there. Both release runs passed every check except
``record``: the rebuilt base had 5,758 excepted endpoints against 5,756 in the
record of p2, and the Doppler revision 5,760 against 5,758, and the record
check wants the counts of exceptions exact. Every other recorded figure was
within its 2%. The own checks passed and both hand-off sets were written. A
second ``make`` of every stage up to the views found all of them up to date.

Whether the router repeats itself exactly at 8 threads was not settled. A
second route of the release build's clock-stage database was started and
stopped before detailed routing, to leave memory to the sign-off runs.

The rebuilt databases (runs r12 and r12e) were then recorded with ``signoff
run --record`` of both configurations at c3d50fa, which ended ``SIGNOFF PASS
rdp: 30 passed`` and ``SIGNOFF PASS rdp_eco: 31 passed``, and bd661e9 commits
their ``runs/signoff.csv``. c3d50fa differs from 3d15d14 by a frame of the
``edges`` case, the activity check ``make check-gating`` and documents, and no
stage of the layout reads them. In the same clone at bd661e9 ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release`` found every stage up to date and ended
``SIGNOFF PASS rdp: 31 passed`` and ``SIGNOFF PASS rdp_eco: 32 passed``, with
``lock`` and ``record`` among the checks passed. The own checks passed there
(floorplan, scan shift of both revisions, four-state, clock gate activity, the
seam flag's leaf and chain, macros unmoved, the timing models of both
revisions), and both hand-off sets were written, their manifests naming
bd661e9. The verdict lines are in ``runs/release_12.txt``.

.. list-table::
   :header-rows: 1
   :widths: 28 16 28 28

   * - target
     - limit
     - ``rdp`` (r12)
     - ``rdp_eco`` (r12e)
   * - power on the workload, typical corner
     - 40.0 mW (goal)
     - 15.22 mW, 3.68 mW of it in the clock network
     - 15.23 mW, 3.69 mW in the clock network
   * - setup, ``func``, slow, typical, fast
     - WNS >= 0
     - +0.134, +1.760, +2.423 ns
     - +0.134, +1.757, +2.421 ns
   * - hold, ``func``, slow, typical, fast
     - WNS >= 0
     - +0.275, +0.167, +0.076 ns
     - +0.275, +0.167, +0.075 ns
   * - setup and hold, ``shift``
     - WNS >= 0
     - +11.96 ns slow, +0.076 ns fast
     - +11.95 ns slow, +0.076 ns fast
   * - clock slew, typical corner
     - 150 ps
     - 143.2 ps
     - 143.2 ps
   * - port-register skew, ``clk_core``
     - 0.5 ns
     - 0.473 ns
     - 0.474 ns
   * - IR drop, worst rail, at the top's feed points
     - 1% (goal, the block's share of 3%)
     - 0.100% (1.20 mV)
     - 0.100% (1.20 mV)
   * - DRC (main decks), LVS, antennas, routing
     - none
     - none
     - none
   * - cells added or moved from the base's database
     - 300
     - -
     - 76
   * - testbench, coverage, mutants
     - every run, 90%, 85% and 70%
     - 16 of 16, 24 gate-level runs, 100% of lines, 99.7% of branches,
       93.3% and 95%
     - 16 of 16, 24 gate-level runs, 100% of lines, 99.1% of branches,
       93.3% and 95%
   * - cell area, utilization of the core box
     - 52% at placement
     - 1.095 mm2, 48.3%
     - 1.096 mm2, 48.3%

Release 1.3
-----------

Release 1.3 is commit d268757. It puts 920 spare cells into the base and makes
the Doppler ECO a metal-only change on them, with the function, ports, pins,
outline, macros, grid and targets of release 1.2. Its record runs are r13d
and r13e28 (run record Spare cells and the metal-only ECO):

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - figure
     - ``rdp`` r13d (14e4e31)
     - ``rdp_eco`` r13e28 (49d2a18)
   * - record run
     - ``SIGNOFF PASS rdp: 30 passed``
     - ``SIGNOFF PASS rdp_eco: 31 passed``
   * - setup, slow / typical / fast
     - +0.137 / +1.779 / +2.444 ns
     - +0.137 / +1.779 / +2.444 ns
   * - hold, fast
     - +0.076 ns
     - +0.075 ns
   * - power on the workload
     - 15.23 mW, 3.69 mW in the clock network
     - 15.24 mW, 3.69 mW in the clock network
   * - clock slew; port-register skew
     - 135.2 ps; 0.455 ns
     - 135.3 ps; 0.455 ns
   * - cells added or moved by the ECO; spares used
     - -
     - 0; 110 of 920
   * - masks changed by the ECO
     - -
     - Metal1, Via1, Metal2, Via2, Metal3

The first build r13a failed only the supply grid and IR, and r13b passed the
eight checks that it was judged on. r13c failed one SRAM data output's
capacitance, which the sizing margin of 14e4e31 mended in r13d. The layer
hashes of r13d's GDS were then written to ``signoff/base_layers.txt``.

Release runs
~~~~~~~~~~~~

In a clean clone of d952223 in ``/work/rel13`` beside the folder of the
locked limits, with no build folder, ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` rebuilt both revisions, from synthesis to the views
and hand-off sets, in 2 h 36 min. Every stage from synthesis to the final
database gave the databases and netlists of r13d byte for byte, the ECO gave
those of r13e28, and both release runs ended ``SIGNOFF PASS`` with ``record``
passed (``rdp`` 31 and ``rdp_eco`` 32 checks). Their reports hold every
figure of the record runs, apart from the run time of the RTL simulation. The
base GDS matched the layer hashes on all 34 layers, and the Doppler GDS
differed from them on Metal1, Via1, Metal2, Via2 and Metal3 alone. The own
checks passed, and both hand-off sets were written. The run record
Repeatability of the release 1.2 rebuild, section Release 1.3 rebuild, gives
the comparison.

d268757 differs from d952223 in documents alone. In the same clone and build
folder at d268757, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` found
every stage up to date and ended ``SIGNOFF PASS rdp: 31 passed`` and
``SIGNOFF PASS rdp_eco: 32 passed``, with ``lock`` and ``record`` among the
checks passed. The own checks passed there (floorplan, scan shift of both revisions,
four-state, clock gate activity, the seam flag's leaf and chain, macros
unmoved, the timing models of both revisions, the base layer hashes and the
Doppler masks), and both hand-off sets were written, their manifests naming
d268757. The verdict lines are in ``runs/release_13.txt``.

.. list-table::
   :header-rows: 1
   :widths: 28 16 28 28

   * - target
     - limit
     - ``rdp`` (release build, as r13d)
     - ``rdp_eco`` (release build, as r13e28)
   * - power on the workload, typical corner
     - 40.0 mW (goal)
     - 15.23 mW, 3.69 mW of it in the clock network
     - 15.24 mW, 3.69 mW in the clock network
   * - setup, ``func``, slow, typical, fast
     - WNS >= 0
     - +0.137, +1.779, +2.444 ns
     - +0.137, +1.779, +2.444 ns
   * - hold, ``func``, slow, typical, fast
     - WNS >= 0
     - +0.278, +0.168, +0.076 ns
     - +0.278, +0.168, +0.075 ns
   * - setup and hold, ``shift``
     - WNS >= 0
     - +11.89 ns slow, +0.076 ns fast
     - +11.89 ns slow, +0.075 ns fast
   * - clock slew, typical corner
     - 150 ps
     - 135.2 ps
     - 135.3 ps
   * - port-register skew, ``clk_core``
     - 0.5 ns
     - 0.455 ns
     - 0.455 ns
   * - IR drop, worst rail, at the top's feed points
     - 1% (goal, the block's share of 3%)
     - 0.107% (1.28 mV)
     - 0.107% (1.28 mV)
   * - DRC (main decks), LVS, antennas, routing
     - none
     - none
     - none
   * - cells added or moved from the base's database
     - 300
     - -
     - 0 (110 spares connected)
   * - masks changed from the base
     - planned: Metal1, Via1, Metal2, Via2, Metal3
     - -
     - Metal1, Via1, Metal2, Via2, Metal3
   * - testbench, coverage, mutants
     - every run, 90%, 85% and 70%
     - 16 of 16, 24 gate-level runs, 100% of lines, 99.7% of branches,
       93.3% and 95%
     - 16 of 16, 24 gate-level runs, 100% of lines, 99.1% of branches,
       93.3% and 95%
   * - cell area, utilization of the core box
     - 52% at placement
     - 1.114 mm2, 48.7%
     - 1.114 mm2, 48.7%

Unchecked
---------

* The DRC of every record and release run leaves out the kit's extra rules,
  as sign-off does at a release for a design of over 10,000 cells. On run c5
  they took 3 h 10 min and found nothing. Density is not checked, because the
  layout has no fill.
* Three mutants survive the bench (``u_config.active`` and
  ``u_detector.cell_end`` never reset, and list A's read enable stuck at 1),
  and the scores are above their bars. The first two break the rule that a
  domain's state clears at once in its reset. Two assertions in the RTL check
  it from release 1.0.1 on, and the bench fails on each mutant applied by
  hand, but sign-off's mutant class simulates a netlist without assertions,
  so they stay survivors there. The third changes no port in any run, and a
  proof that the list's consumer never sees it was undecided, so it stays a
  miss (run record Mutant survivors).
