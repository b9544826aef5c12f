Navsari-RDP integration
=======================

The block ``rdp`` is placed in the radar SoC as a hard macro. It is one flat
block on IHP SG13G2 with a notched outline, ten SRAMs, two asynchronous clocks
and one supply pair on TopMetal1. Two revisions are built on the same
floorplan, the base revision and the ECO revision ``rdp_eco``, and they share
the outline, the pins and the clock tree. Ports, protocols and the ring
register map are given in Navsari-RDP interface, and the function, the
floorplan and the limits in Navsari-RDP specification.

The current release of the block is 1.3. It keeps the ports, pins, outline
and supply grid of release 1.2, puts 920 spare cells into the base revision
and makes the Doppler revision a metal-only change of that base. The figures
below are those of the record runs of release 1.3, run r13d for the base
revision (commit 14e4e31) and run r13e28 for the Doppler revision (commit
49d2a18), which the run record Spare cells and the metal-only ECO describes.
A figure that was not measured on release 1.3 is given as release 1.2's,
from its record runs r12 and r12e, and says so. Other figures of releases 1.1
and 1.2 are kept only for comparison, and each is labelled with its run.

Outline
-------

The die is a 3:2 rectangle, W wide and H = 2W/3 tall, with its northeast
corner notched out for the FFT's buffer memory. The notch is W/3 wide and H/3
tall. W is 2,779.2 um, a multiple of 0.045 um, so that every corner of the die
lies on the 0.005 um manufacturing grid. Coordinates in this document are in um
from the die's southwest corner.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - item
     - value
   * - die, bounding box
     - 2,779.2 x 1,852.8 um (5.149 mm2)
   * - notch
     - 926.4 x 617.6 um, inner corner at (1,852.8, 1,235.2)
   * - die area without the notch
     - 4.577 mm2 (16W^2/27)
   * - core
     - (10.08, 11.34) to (2,769.12, 1,840.86), with its corner at the notch
       at (1,842.72, 1,220.94)
   * - core area without the notch
     - 4.473 mm2
   * - core inset from the die edge
     - 10.08 um on the west and east edges and the notch's vertical edge,
       11.34 um on the south edge, 11.94 um on the north edge and 14.26 um on
       the notch's horizontal edge
   * - utilization after routing, cells and macros
     - 54.9% of the notched core, 48.7% of the core's bounding box
       (record runs r13d and r13e28), against 54.5% and 48.3% in r12

The core is the die inset by 10.08 um on the vertical edges and 11.34 um on
the horizontal ones. Its north edge and the notch's horizontal edge are then
pulled in to the row grid (3.78 um pitch from the core's south edge), which
gives the larger insets there. The die and core figures above are read from
the final DEF of r13d and from ``make check-floorplan`` on its placement. The
die area, rows, pins and stripes of r13d equal those of r13e28, compared item
by item, and they are unchanged from release 1.2 (r12) and release 1.1 (c6f),
since release 1.3 keeps the floorplan.

The routed design has 1.114 mm2 of standard cells and 1.343 mm2 of macros in
both record runs of release 1.3 (1.095 mm2 of standard cells in r12). The
standard cells include the antenna diodes and the 920 spare cells with their
920 tie cells, which take 0.019 mm2. Sign-off divides the cells and macros by
the core's bounding box (5.048 mm2), and the specification by the notched
core. The specification's 52% applies at placement, where the outline was set
(51.98% with ``make check-floorplan`` at dca9c4a, 53.01% on the placement of
r12 and 53.45% on that of r13d, spares included), before the clock tree, the
hold cells and the repair buffers are added.

The notch lies outside the die polygon. The LEF abstract has the bounding box
as its size, and gives the notched outline as a polygon on the OVERLAP layer.
Its obstructions are the drawn shapes of Metal1 to TopMetal1 and leave the
notch free on every layer. Nothing of the block is on TopMetal2. This holds
for the abstracts of both r13d and r13e28.

Pins
----

Signal pins lie on four edges, each 0.2 um wide and 1 um deep with its outer
end on the die edge, on an 8 um pitch. The table gives the centre of the first
and the last pin of each group along its edge, and the order runs from the
first. The bit order within each group is given in Navsari-RDP interface,
section Pin order.

.. list-table::
   :header-rows: 1
   :widths: 20 9 7 17 47

   * - edge
     - layer
     - pins
     - first to last
     - order
   * - notch, vertical edge (x = 1,852.8)
     - Metal3
     - 21
     - y = 1,255.2 to 1,415.2
     - ``clk_core``, ``map_valid``, ``map_ready``, ``map_slope``,
       ``map_frame``, ``map_data[0]`` to ``[15]``
   * - notch, horizontal edge (y = 1,235.2)
     - Metal2
     - 17
     - x = 1,872.8 to 2,000.8
     - ``rst_core_n``, ``map_data[16]`` to ``[31]``
   * - south (y = 0)
     - Metal2
     - 66
     - x = 1,125.44 to 1,645.44
     - ``tgt_valid``, ``tgt_ready``, ``tgt_data[0]`` to ``[63]``
   * - west (x = 0)
     - Metal3
     - 25
     - y = 1,082.16 to 1,274.16
     - ``clk_ring``, ``rst_ring_n``, ``ring_in``, ``ring_out``,
       ``ring_shift``, ``ring_capture``, ``ring_update``, ``scan_en``,
       ``scan_mode``, ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``

Both notch groups start 20 um from the notch's inner corner. The south group is
centred between the two bank groups, and the west group starts 40.32 um above
the top of group A (y = 1,041.84). No pin lies on the north or east edges. The
positions are read from the final DEF and the abstract of r13d. Those of
r13e28 are the same, and so are those of r12 and c6f and of the floorplan
script that places them.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the
vertical TopMetal1 stripes of its power grid, 4.0 um wide on a 75.6 um pitch
for each net, with ``VDD`` and ``VSS`` alternating 37.8 um apart. The stripes
run over the height of the core west of the notch, and end just below the
notch east of it. The final DEF of r13d has 36 ``VDD`` and 37 ``VSS`` stripes,
the first ``VSS`` stripe centred at x = 23.68 and the first ``VDD`` stripe at
x = 61.48, as those of r13e28 and r12 have. The SRAM supplies join inside the
block (``VDD!`` and ``VDDARRAY!`` to ``VDD``, ``VSS!`` to ``VSS``), so the top
provides no second supply.

The block uses every layer up to TopMetal1. Nothing is drawn on TopMetal2,
which is left to the top level for its grid and for wires over the block. The
top feeds the block through horizontal TopMetal2 straps that cross the
stripes, joined to every stripe of their net by a TopVia2 array in the
crossing.

Top-level straps
~~~~~~~~~~~~~~~~

The top must provide the straps below over the block. Heights are the centres
of the straps, in um from the die's southwest corner.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - ``VDD``
     - ``VSS``
   * - layer, direction
     - TopMetal2, horizontal
     - TopMetal2, horizontal
   * - width
     - 10 um
     - 10 um
   * - pitch
     - 150 um
     - 150 um
   * - first strap
     - y = 75
     - y = 150
   * - straps over the block
     - 12, y = 75 to 1,725
     - 12, y = 150 to 1,800
   * - crossings with the block's stripes (feed points)
     - 384
     - 396

The two rails alternate 75 um apart, as the block's stripes do, and take 20 um
of every 150 um of TopMetal2 (13%), so most of the layer over the block
remains for the top's wires. The block's own drop does not call for a finer
pitch. A stripe carries about 0.35 mA (12.7 mA, the 15.23 mW of the record run
r13d at 1.2 V, over 36 ``VDD`` stripes), and between two straps 150 um apart
it has 0.79 ohm (4 um of TopMetal1 at 0.021 ohm/sq), so a uniformly loaded span
drops about 3 uV at its middle. The width and pitch are therefore the top's
choice for its own share of the drop, and sign-off measures the block with the
ones given.

Straps above y = 1,235.2 cross the notch, where the block has no stripes.
East of the notch the stripes end at y = 1,233.56, so they meet only the eight
lowest straps of each rail. Another offset serves as well, as long as every
strap lies wholly on the stripes that it crosses, but the feed points must
then be written again with that offset.

``signoff/feed.toml`` gives sign-off the feed points, one at the centre of
each crossing on the TopMetal1 stripe, and both sign-off configurations
include it. ``make feed-points`` writes it with ``scripts/feed_points.tcl``
from the TopMetal1 stripes of the routed database (``build/rdp/6_final.odb``,
or ``ROUTED_DB``), and stops if a rail has no stripes or no crossing. The
Doppler ECO leaves the grid as the base flow built it, so one file serves both
revisions. The stripes are those of release 1.1, so the points are unchanged,
and the record runs r13d and r13e28 fed 384 ``VDD`` and 396 ``VSS`` points, as
those of release 1.2 did. Sign-off feeds each point over a square of the
stripe's width (4 x 4 um), a little less than the 4 x 10 um crossing.

IR drop
~~~~~~~

The specification limits the static drop on each rail to 3% of the supply
(36 mV at 1.2 V). The top's drop from its bumps down to the TopMetal1 stripes
adds to the block's, so the 3% is shared between the levels. The block keeps
its drop within 1% (12 mV) and leaves 2% (24 mV) to the top's grid and bumps.
The top takes the larger share because its path carries the whole chip's
current through the bumps and over millimetres of TopMetal2, while the
block's path runs at most 140 um along a stripe from a feed point (at the
south end of a ``VSS`` stripe) before it goes down to the cells and the
SRAMs. The locked limits already set the bar at
3%, which a configuration cannot set again, so the 1% stands in both sign-off
configurations as a goal on ``ir_drop_pct``, the worse of the two rails.

The record runs r13d and r13e28 feed each rail at the crossings, as the record
runs of release 1.2 did and the feed run did on release 1.1's base revision
(c6f).

.. list-table::
   :header-rows: 1
   :widths: 22 8 17 17 17 19

   * - figure
     - limit
     - ``rdp`` (r13d)
     - ``rdp_eco`` (r13e28)
     - release 1.2, ``rdp`` (r12)
     - release 1.1, ``rdp`` (c6f, feed run)
   * - static IR drop, ``VDD``
     - 1%
     - 0.049% (0.59 mV)
     - 0.049% (0.59 mV)
     - 0.046% (0.55 mV)
     - 0.056% (0.67 mV)
   * - static IR drop, ``VSS``
     - 1%
     - 0.107% (1.28 mV)
     - 0.107% (1.28 mV)
     - 0.100% (1.20 mV)
     - 0.072% (0.86 mV)

In both record runs of release 1.3 the worst ``VDD`` drop is at a buffer of
the ``clk_core`` tree (``clkbuf_4_10_0_clk_core_root16453``, an
``sg13g2_buf_16``), and the worst ``VSS`` drop at a repair buffer beside it
(``wire17372``), about 5 um away. In release 1.2 the worst drop of both rails
was at one buffer of the ``clk_core`` tree
(``clkbuf_4_10_0_clk_core_root16428``).

Power
-----

Sign-off measures the block's power on the final netlist with its extracted
parasitics, at the typical corner and with the activity of the bench's
workload, the workload test with seed 1. It runs 389.3 us at 120 MHz, five
frames with 40,960 map cells in all, and the map input takes a cell in 88% of
the ``clk_core`` cycles. The figure is the block's draw on this workload, not a
bound for every workload.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - figure
     - goal, from release 1.2
     - ``rdp`` (r13d)
     - ``rdp_eco`` (r13e28)
     - release 1.2, ``rdp`` (r12)
     - release 1.1, ``rdp`` (c6f)
   * - power on the workload
     - at most 40.0 mW
     - 15.23 mW
     - 15.24 mW
     - 15.22 mW
     - 47.89 mW
   * - clock network
     - at most 25.5 mW
     - 3.69 mW
     - 3.69 mW
     - 3.68 mW
     - 25.48 mW
   * - SRAMs
     - none
     - 2.56 mW
     - 2.56 mW
     - 2.56 mW
     - 2.56 mW

Every figure is from the record run of its revision, and both record runs of
release 1.3 hold the goals of the sign-off configurations (``power_mw`` and
``clock_power_mw``). The spare cells and their tie cells leak about 0.25 uW by
the Liberty tables, against 17.9 uW of leakage for the whole block in the
record run r13d. The clock network draws less than in release 1.1 because of
the gating added to the RTL and the planned tree of section Clocks (run
records Power and Clock gating).

Clocks
------

The top supplies two clocks. They are asynchronous to each other, and the
block assumes no phase or frequency relation between them beyond their
periods. The domains meet only in the settings and status handshakes and in
each domain's view of the other's reset, whose control signals pass through
two-flop synchronisers.

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 14 28

   * - clock
     - pin
     - ``func``
     - ``shift``
     - loads
   * - ``clk_core``
     - first pin of the notch's vertical edge
     - 7.575 ns (132 MHz), 8.333 ns in the 120 MHz grade
     - 40 ns
     - every flop outside the ring domain, the ten SRAMs, scan chains 0 to 6
   * - ``clk_ring``
     - first pin of the west group
     - 40 ns (25 MHz)
     - 40 ns
     - ring segment and its synchronisers, scan chain 7

In r13d, as in release 1.2, each clock pin drives one root buffer, an
``sg13g2_buf_16`` at the mean place of the clock's sinks near the middle of
the clocked area, so the top sees one buffer input per clock pin, behind the
wire from the pin to that buffer. Below the root an H-tree of ``sg13g2_buf_8``
leads to leaves with at most 8 sinks each. Most leaf drivers are sized down
from ``sg13g2_buf_8`` to ``sg13g2_buf_2`` or ``sg13g2_buf_4`` where the slew
allows, and the free registers of each clock hang on branch buffers grouped
by place. The tree has no delay buffers, no dummy loads and no clones of the
clock gates. The SRAM clock pins stay on the trunk and are clocked earlier
than the registers on purpose, because their read paths gain from the earlier
clock and their inputs have setup to spare. The spare flops are no sinks,
since their clock pins are tied. From release 1.3 each leaf driver is sized
for 85% of the slew bound that the clock stage gives it, which lowers the
worst clock slew from 143.2 ps (r12) to 135.2 ps (r13d). The run record Clock
tree gives the settings and the trials behind them, and the run record Spare
cells and the metal-only ECO, section Clock slew, the sizing of the leaf
drivers.

The constraints carry 250 ps of setup and 50 ps of hold uncertainty on both
clocks and 5% on-chip variation. Port delays count from the mean arrival of
each clock at the block's registers (a reference pin inside the block) rather
than from the clock pin, so the insertion delay of the block's clock tree lies
outside the port budgets and has to be balanced at the top. The mean arrivals
below are those of the record run r13d, the same in both modes, and those of
r13e28 are within 1.2 ps of them. Release 1.2's ``clk_core`` arrived at
2.502 ns (r12) and release 1.1's at 3.110 ns (c6f) at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - clock
     - slow
     - typical
     - fast
   * - ``clk_core``
     - 2.494 ns
     - 1.541 ns
     - 1.004 ns
   * - ``clk_ring``
     - 1.338 ns
     - 0.826 ns
     - 0.535 ns

In the record runs of release 1.3 the port registers of ``clk_core`` lie
within 0.455 ns of their mean arrival at the slow corner in both revisions,
against a limit of 0.5 ns (0.473 ns in r12 and 0.474 ns in r12e), and those
of ``clk_ring`` within 0.279 ns (r13d) and 0.280 ns (r13e28), against 1.2 ns.
The slowest clock pin at the typical corner has 135.2 ps (r13d) and 135.3 ps
(r13e28) of slew, against 150 ps. The clock skew, reported without a limit, is
1.023 ns in both (1.011 ns in r12 and r12e, 0.571 ns in c6f), because the tree
builder balances neither the gated subtrees against each other nor the SRAM
clocks.

Resets
------

Both resets are active low, assert asynchronously and release through two
flops of their own clock. The top may assert either alone and release them in
either order.

.. list-table::
   :header-rows: 1
   :widths: 14 24 12 22 28

   * - reset
     - pin
     - domain
     - release
     - minimum length
   * - ``rst_core_n``
     - first pin of the notch's horizontal edge
     - ``clk_core``
     - ``u_reset_core``, two ``clk_core`` flops
     - 3 ``clk_ring`` periods (120 ns), both clocks running
   * - ``rst_ring_n``
     - second pin of the west group
     - ``clk_ring``
     - ``u_reset_ring``, two ``clk_ring`` flops
     - 3 ``clk_ring`` periods (120 ns), both clocks running

The minimum length lets the other domain see the reset through its own
synchroniser. After a core reset the core loads the ring's staged settings,
and ``map_ready`` rises only after that load, so the ring must be out of reset
before the block accepts map cells. A ring reset during a settings handshake
leaves the core with either its earlier or its new settings, and status
``copied`` tells which (Navsari-RDP interface, section Concurrent requests).
With ``scan_mode`` = 1 the synchronisers are bypassed and the reset pins act
on the flops directly.

Scan access
-----------

Every flop of the design is a scan flop, stitched by location into eight
chains, and no chain crosses a clock domain. The base's 58 spare flops are
scan flops too, but they join no chain, and their clock, data and scan data
are tied. In the ``shift`` mode the top holds ``scan_en`` = 1 and
``scan_mode`` = 1 and runs both clocks at 40 ns. In ``func`` it holds both
at 0. ``scan_en`` and ``scan_mode`` are buffered from their pins and belong to
no chain. In scan mode every SRAM has ``MEN`` = 0.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 14 30

   * - chain
     - input
     - output
     - clock
     - flops, base revision (r13d)
   * - 0 to 6
     - ``scan_in[n]``
     - ``scan_out[n]``
     - ``clk_core``
     - 1,218 on chains 0, 2 and 4, 1,219 on the others
   * - 7
     - ``scan_in[7]``
     - ``scan_out[7]``
     - ``clk_ring``
     - 207

The chain lengths are from ``make check-scan`` on the placement of r13d, in
which a 0011 pattern passes every chain. The floorplan and scan checks find
all 8,737 scan flops of the design on the chains and count the 58 spare flops
apart. The chains are as long as in r12. The Doppler revision takes a spare
flop of the base (``spare_stage_b_1``) as its seam flag, the register
``u_bank_address.seam_crossing`` of the patched RTL, and joins it to chain 2
ahead of ``u_bank_address.g_map[1].bin[4]``. Chain 2 then grows from 1,218 to
1,219 flops, and ``make eco-checks`` on the final database of r13e28 shifts
every chain with the same pattern, which passes. Of the test modes only
``shift`` is constrained, and capture with ``scan_mode`` = 1 is not timed. The
project produces no test patterns.

Port budgets
------------

External delays are given at the slow corner as a maximum, and the minimum is
0 ns for every port. Inputs are driven by an ``sg13g2_buf_4``, and outputs are
loaded with 10 fF, the ``tgt_valid`` and ``tgt_data`` outputs with 20 fF. The
``func`` budgets of the map, target and ring ports are the specification's,
and the others are the block's own.

.. list-table::
   :header-rows: 1
   :widths: 28 14 24 34

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - ``map_*``
     - ``clk_core``
     - 3.0 ns in and out
     - 10 ns in and out
   * - ``tgt_*``
     - ``clk_core``
     - 4.5 ns in and out
     - 10 ns in and out
   * - ``ring_*``
     - ``clk_ring``
     - 18 ns in and out
     - 10 ns in and out
   * - ``scan_in``, ``scan_out`` bits 0 to 6
     - ``clk_core``
     - 3.0 ns in and out
     - 10 ns in and out
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``clk_ring``
     - 3.0 ns in and out
     - 10 ns in and out
   * - ``scan_en``, ``scan_mode``
     - ``clk_core``
     - held at 0
     - held at 1, 10 ns in
   * - ``rst_core_n``, ``rst_ring_n``
     - none
     - 8.333 ns from the pin, no removal check
     - 20 ns from the pin, no removal check

The sign-off check of the constraints finds every budget of the specification
applied at every corner (record runs r13d and r13e28), and the hand-off
constraints widen those of ``clk_ring`` by 68 ps in r13d and 69 ps in r13e28
(section Constraints). How much of each period is left inside the block is
given in Navsari-RDP interface, section Ports.

Views
-----

``make views`` builds the hand-off views of the base revision from its final
database in ``build/rdp/views``, and first remakes every stage before it whose
inputs changed. ``make eco-views`` builds the same set for the ECO revision in
``build/rdp_eco/views``. Each view is written in an OpenROAD session of its
own: one extraction for every corner, the constraints of each mode, a timing
model for each mode and corner, and the abstract.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - view
     - modes and corners
     - file in ``views/``
   * - constraints (SDC)
     - ``func``, ``shift``
     - ``rdp_func.sdc``, ``rdp_shift.sdc``
   * - timing model (Liberty)
     - each mode at slow, typical and fast
     - ``rdp_func_slow.lib`` to ``rdp_shift_fast.lib``
   * - parasitics (SPEF)
     - slow, typical, fast
     - ``rdp_slow.spef``, ``rdp_typ.spef``, ``rdp_fast.spef``
   * - abstract (LEF)
     -
     - ``rdp.lef``
   * - layout (GDS)
     -
     - ``rdp.gds``, copied from ``6_final.gds``
   * - netlist (Verilog)
     -
     - ``rdp.v``, copied from ``6_final.v``

The slow corner is 1.08 V at 125 C and the typical corner 1.20 V at 25 C. The
fast corner is 1.32 V, with the cells' models at -40 C and the SRAMs' at -55 C
as the kit provides them.

Constraints
~~~~~~~~~~~

The hand-off constraints are the ones that sign-off times. Both sign-off
configurations read them from the build folder, not from ``constraints/``, and
an early run before routing, which has no hand-off files yet, takes the flow's
own with ``-D handoff=constraints``.

Each revision has two sets, one for each grade. ``views/rdp_MODE.sdc`` is the
132 MHz grade (``clk_core`` at 7.575 ns) and is the set that sign-off times.
``views_120/rdp_MODE.sdc`` is the 120 MHz grade, written by ``make views-120``
from the same sources with ``RDP_CORE_PERIOD`` = 8.333, so that every bound
that follows the core period is at 8.333 ns. Its first line names the grade.
``make timing-120`` times each revision on that set in a sign-off run of its
own. A top that runs the block at 120 MHz reads ``views_120``. The timing
models and parasitics are the same for both grades.

``flow/rdp/handoff_sdc.tcl`` reads the routed database with the parasitics of
all three corners, sources ``constraints/rdp_MODE.sdc`` with the clock tree
built, as sign-off does, and writes every SDC command of it as plain SDC. Tcl
variables, the procedures of the sign-off command and the condition on
``clock_tree_built`` are gone, the clocks are propagated, the mode's case
analysis is kept, and each port delay names its reference pin. The comments of
the source are carried over, and the first line names the script and the files
that the file was written from. The file is then read alone in ``sta`` on the
final netlist. The step stops on any warning, or if that session holds other
constraints than the flow's session did (``write_sdc`` of both compared).

Port delays count from the register clock pin that ``at_mean_arrival``
chooses with all three corners loaded, the register nearest the mean arrival
at every corner. A top that reads the block flat names these pins with the
block's instance path in front. The pins below are those of the hand-off
constraints of release 1.3 (views of r13d and r13e28), the same in both
revisions. Those of release 1.2 were other registers.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - revision
     - clock
     - reference pin, both modes
   * - ``rdp``, ``rdp_eco``
     - ``clk_core``
     - ``u_sorter_a.entry_key[520]$_DFF_P_/CLK``
   * - ``rdp``, ``rdp_eco``
     - ``clk_ring``
     - ``u_ring.status[5]$_DFF_PN0_/CLK``

The timer keeps one reference pin for a port's ``-max`` and ``-min`` delays.
Where that pin lies more than 5 ps from the mean arrival at some corner,
``flow/rdp/handoff_sdc.tcl`` raises the port's ``-max`` delay (an input's) or
lowers its ``-min`` delay (an output's) by the pin's worst offset over the
corners, rounded up to the picosecond, so that the budget holds in full at
every corner. In release 1.3 only the ``clk_ring`` pin lies that far, before
the mean in both revisions, and its worst offset rounds up to 68 ps in r13d
and 69 ps in r13e28 (77 ps in release 1.2). The ring inputs and
``scan_in[7]`` therefore carry ``-max`` delays of 18.068 and 3.068 ns in
``func`` and 10.068 ns in ``shift``, and ``ring_out`` and ``scan_out[7]`` a
``-min`` delay of -0.068 ns in both modes, in the views of r13d. Those of
r13e28 are 1 ps wider (18.069, 3.069, 10.069 and -0.069 ns). The ports of
``clk_core`` keep their budgets.

The record runs r13d and r13e28 time these hand-off files, which both list
among their inputs. Timing from the hand-off files was compared with that of
the sign-off runs only on the views of c6 and e4 (release 1.0.1), within
1.9 ps, and not on those of releases 1.2 and 1.3.

The lines of a hand-off file fall into three groups. The top replaces the
block's assumptions about its surroundings with its own.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - lines
     - at the top
   * - ``create_clock``, ``set_clock_uncertainty``, ``set_propagated_clock``,
       ``set_timing_derate``, ``set_case_analysis``, ``set_max_delay``,
       ``set_false_path``
     - the mode as signed off, kept for the block's own paths
   * - ``set_driving_cell`` (``sg13g2_buf_4`` on every input, the clocks
       included) and ``set_load`` (10 fF, 20 fF on ``tgt_valid`` and
       ``tgt_data``)
     - the block's assumptions, replaced by the top's drivers and loads
   * - ``set_input_delay``, ``set_output_delay``
     - the port budgets, replaced by the top's own paths to and from the pins

The SDC that ``make final`` writes (``6_final.sdc``) is not a hand-off view,
because it leaves ``scan_en`` and ``scan_mode`` free instead of holding them
at the mode's values.

Timing models
~~~~~~~~~~~~~

Each model is written by ``write_timing_model`` in a session of one corner,
on the routed database with that corner's parasitics, under the mode's
hand-off constraints with the ``set_driving_cell`` lines left out. A driving
cell on a clock port would count into every arc of the model, and the top has
its own drivers. The library is named after mode and corner
(``rdp_func_slow_1p08V_125C``, ``rdp_shift_fast_1p32V_m40C`` and so on), and
its cell is ``rdp``. The ``func`` models hold ``scan_en`` and ``scan_mode`` at
0, the ``shift`` models at 1.

``write_timing_model`` gives the setup and hold values of the inputs at
nominal delay, without the 5% derates of the constraints, and a derate at the
top reaches the model's delay arcs but not its checks. Those values are
therefore taken again from the routed paths with the derates. For each input,
data edge and clock, setup is the largest data path less clock latency plus
the library's setup time, and hold the largest clock latency less data path
plus the hold time. Without this the inputs of the models of c6 (release
1.0.1) read 0.19 ns optimistic at the slow corner. The clock-to-output arcs
stay nominal and take the top's derate like any cell.

The models leave out:

* the paths between registers inside the block, the clock-gating checks of
  its clock gates and the crossings between ``clk_core`` and ``clk_ring``,
  which the block's sign-off covers;
* the bound on the reset pins. The constraints bound ``rst_core_n`` and
  ``rst_ring_n`` by ``set_max_delay`` without clock latency (8.333 ns in
  ``func``, 20 ns in ``shift``), and the model gives them a recovery check
  against the clock at nominal delay instead, which reads 0.38 to 2.34 ns more
  slack than the bound in the models of r13d (0.38 to 2.30 ns in r13e28, and
  0.39 to 2.42 ns in r12), by the model check of section Model check;
* input slew. Setup and hold are single values, and clock-to-output delays
  depend on the load alone, so the slew of the top's drivers, on the clock
  pins above all, is not seen (up to 0.10 ns at the slow corner with
  ``sg13g2_buf_4`` drivers in the models of c6 of release 1.0.1, not measured
  on releases 1.2 and 1.3);
* pulse-width checks, and the clock tree itself, which the model gives only as
  its insertion delay (``min_clock_tree_path`` and ``max_clock_tree_path``,
  1.41 to 2.58 ns on ``clk_core`` at the slow corner in the models of r13d
  and r13e28, 1.39 to 2.58 ns in those of r12 and r12e);
* capture with ``scan_mode`` = 1, which has no constraints.

The models list ``VDD`` and ``VSS`` as input pins of no capacitance, and the
abstract gives them as the supply pins.

The top supplies both clocks at the mode's periods, balanced to the models'
insertion delay, holds ``scan_en`` and ``scan_mode`` at the mode's values, and
times the reset pins flat or within the block's bound from the pin. Internal
paths need no timing at the top, since the block is signed off with the same
constraints.

Model check
~~~~~~~~~~~

``make check-models`` checks the base's models against its routed netlist,
and ``make eco-check-models`` those of the ECO revision. They run from
``make checks`` and ``make eco-checks``. For each mode and corner the hand-off
constraints are timed in two sessions: in ``sta`` on the model, instanced in a
wrapper with the block's ports, and in OpenROAD on the routed database with
the corner's parasitics. The reference pins lie inside the block, so the
wrapper's port delays add the latency that the netlist session measures at
them, late for ``-max`` and early for ``-min``, as the timer does.

Each port's worst setup and hold slack of input-to-register,
register-to-output and input-to-output paths, and each input's capacitance,
must agree. A slack may differ by 2% of the mode's shortest period (0.167 ns
in ``func``, 0.8 ns in ``shift``), and a capacitance by 0.1 fF, the step in
which the model gives it. The setup of ports that a ``set_max_delay`` bounds,
the resets, is reported but not judged. A port missing on one side, a figure
that cannot be read or a session that fails counts as a failure. The reports
are in ``build/REV/model_check/MODE_CORNER.rpt``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - corner
     - worst slack difference in the base (r13d), both modes
     - tolerance in ``func``
     - port and path, register to output, setup
   * - slow
     - 0.073 ns
     - 0.167 ns
     - ``scan_out[0]`` in ``func``, ``scan_out[1]`` in ``shift``
   * - typical
     - 0.033 ns
     - 0.167 ns
     - ``ring_out`` in ``func``, ``scan_out[7]`` in ``shift``
   * - fast
     - 0.012 ns
     - 0.167 ns
     - ``ring_out`` in both modes

Both revisions pass at every corner in both modes, the Doppler revision with
the same worst differences within 0.1 ps, and every capacitance agrees within
0.05 fF (``make check-models`` on r13d, ``make eco-check-models`` on r13e28).
In release 1.2 the worst differences were 0.075, 0.032 and 0.009 ns, all at
``ring_out`` (r12). A ``func`` model of the fast corner written from the slow
corner's parasitics is planted as a fault of sign-off. In the record run r13d
it failed the check on 54 input capacitances and one slack (``scan_out[0]``,
register to output), ``clk_core`` at 115.9 fF against 95.1 fF.

Parasitics, abstract and netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The parasitics are one extraction with the kit's rules and the via
resistances that sign-off uses (20 ohm on Via1 to Via4). The slow and fast
corners scale its capacitance by 1.12 and 0.88 through the capacitance unit in
the file header (``*C_UNIT 1.12 PF``), and the values are the same in all
three files, so a reader must honour that header.

The abstract gives ``clk_core`` and ``clk_ring`` as ``USE CLOCK``. Its step
stops if any pin differs in direction or use from the ports of the final
netlist, or if a pin is missing or added. The supplies must be ``INOUT`` with
``USE POWER`` and ``USE GROUND``.

The netlist leaves out the filler cells and the antenna diodes
(``sg13g2_antennanp``), which are in the GDS. A top-level LVS has to allow for
the diodes.

Hand-off set
~~~~~~~~~~~~

``make handoff`` gathers the hand-off set of the base revision in
``build/rdp/handoff`` and ``make eco-handoff`` that of the ECO revision in
``build/rdp_eco/handoff``, and ``make signoff`` runs both after its sign-off
runs. Each set is written by ``scripts/handoff.py`` from the revision's views
and from the folder of its last sign-off run, and it stops if a file is
missing or the sign-off report is another revision's.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``MANIFEST``
     - the revision, the commit, the sign-off run with its verdict and date,
       and every file of the set with its SHA-256, its size and the run or
       stage that made it
   * - ``views/``
     - the views above, by mode and corner, with the 132 MHz grade's
       constraints
   * - ``views_120/``
     - the 120 MHz grade's constraints of both modes
   * - ``pins.csv``
     - each pin with its direction, use, layer and centre, read from the
       abstract
   * - ``signoff/report.json``, ``signoff/summary.txt``
     - the sign-off run's report, and a summary of it: setup and hold of each
       mode and corner, DRC, IR drop, power, clock and utilization figures,
       and every check with its items
   * - ``reports/timing/``
     - the sign-off timing reports of each mode and corner: setup, hold, slew,
       capacitance and fanout
   * - ``reports/drc/``, ``reports/ir/``, ``reports/power.log``
     - the DRC result databases of the three decks, the IR drop logs of both
       rails and the power log
   * - ``masks.txt``
     - Doppler revision only: the masks in which its GDS differs from the
       base's, from ``make check-masks`` (section Revisions)

The sets gathered from the record runs hold 53 files for r13d and 54 for
r13e28. LVS has no report file of its own in the set: its result, with the
number of devices compared, is an item of the ``lvs`` check in
``summary.txt``. The ring's register map is section Ring register map of
Navsari-RDP interface, and the order of the pins on each edge is its section
Pin order, with the pins' places in section Pins above and in ``pins.csv``.

Revisions
---------

The block has two revisions with the top module ``rdp``, and they share the
outline, the pins, the pin order and the clock tree. The base revision ``rdp``
is the base flow's database, built from ``rtl/``. The Doppler revision
``rdp_eco`` changes the Doppler neighbour at the seam (Navsari-RDP interface,
section ECO revision), and is the Doppler ECO applied to the base revision's
final database. The top chooses a revision by taking its views from
``build/rdp/views`` or ``build/rdp_eco/views``, and nothing else at the top
changes.

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - build folder
     - netlist equals
     - made by
   * - ``build/rdp``
     - ``rtl/``
     - ``make final``, the base flow
   * - ``build/rdp_eco``
     - ``rtl/`` with the Doppler patches of ``eco/``
       (``build/rdp_eco/source``)
     - ``make eco-final``, the Doppler ECO script ``flow/rdp/eco.tcl`` on the
       final database of ``build/rdp``

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - target
     - action
     - output
   * - ``make final``
     - synthesises ``rtl/``, places, builds the clock tree, routes and closes
       timing, each stage with those before it, then writes the final
       database, DEF, netlist, SDC and GDS
     - ``build/rdp/``
   * - ``make eco-source``, ``make eco-synth``
     - copy ``rtl/``, the testbench and the test cases, apply the Doppler
       patches of the RTL and the reference model without fuzz, and synthesise
       the patched RTL
     - ``build/rdp_eco/source/``, ``build/rdp_eco/1_synth.v``
   * - ``make eco-bench``
     - runs the testbench on the patched RTL and model through sign-off
     - ``build/rdp_eco/signoff_bench/``
   * - ``make eco-route``, ``make eco-final``
     - map the Doppler change onto the spare cells of the base revision's
       final database, route the changed nets on Metal2 and Metal3 with every
       other net held, check the wiring against the base, then write the
       final database, DEF, netlist, SDC and GDS
     - ``build/rdp_eco/``
   * - ``make check-base-layers``, ``make check-masks``
     - compare the base GDS with the recorded layer hashes on every layer,
       and the Doppler GDS with them, where only the five planned masks may
       differ
     - ``build/rdp_eco/reports/masks.txt``
   * - ``make views``, ``make eco-views``
     - build the hand-off views of each revision (section Views)
     - ``build/rdp/views/``, ``build/rdp_eco/views/``
   * - ``make checks``
     - checks the floorplan and shifts the scan chains on the placed
       database, checks the control outputs for unknowns after reset,
       compares each clock gate's pulses on the workload with the recorded
       table, and checks the timing models
     - ``scan_shift/``, ``xcheck/``, ``gating/``, ``model_check/`` of
       ``build/rdp``
   * - ``make eco-checks``
     - check that every new flop hangs on a leaf of the base of its own clock
       with at most 8 sinks and lies on a chain of that clock, the seam flag
       on the leaf of ``u_bank_address.u_gate`` that the base recorded,
       compare the macros' places with the base, shift the chains and check
       the timing models
     - ``reports/eco_scan_chains.rpt``, ``scan_shift/``, ``model_check/`` of
       ``build/rdp_eco``
   * - ``make handoff``, ``make eco-handoff``
     - gather the hand-off set of each revision (section Hand-off set)
     - ``build/rdp/handoff/``, ``build/rdp_eco/handoff/``
   * - ``make signoff``
     - makes both revisions and their views, runs both sign-off
       configurations side by side, then the own checks and the hand-off sets
     - ``build/signoff/rdp/``, ``build/signoff/rdp_eco/``

The Doppler ECO starts from the base revision's final database, its DEF, its
extracted parasitics and its leaf report, so a new base database redoes the
ECO. From release 1.3 the specification makes the ECO a metal-only change, in
which no cell is added, removed, moved or resized, and it freezes the macros,
the pins and the clock tree. Each revision is signed off with its own
configuration, ``signoff/rdp.toml`` on ``build/rdp`` and
``signoff/rdp_eco.toml`` on ``build/rdp_eco``. The Doppler revision's
configuration keeps the bound of earlier releases, at most 300 cells added or
moved, as a goal that a metal-only change holds at zero, counted from the
final database of ``build/rdp``. It holds the ports, the pins, the pin order,
the outline, the clock tree and the base's layer hashes to that database, and
every layer from Via3 to TopMetal2 unchanged. Its only exception is the seam
flag, the spare flop ``spare_stage_b_1`` that becomes a new sink on the leaf
of ``u_bank_address.u_gate`` that the base flow records for it. Sign-off does
not freeze the macros' places, which ``make eco-checks`` compares with the
base. Both configurations include the feed points of section Supply and carry
the goals of sections Supply and Power.

Release 1.1 had laid the settings copy fix into the routed databases of
release 1.0.1 by an ECO of its own, which releases 1.2 and 1.3 no longer
need, since the fix is in ``rtl/`` (run record Releases).

From release 1.3 the base carries 920 spare cells, each with a tie cell of
its own (Navsari-RDP specification, section Spare cells), and the Doppler
revision is a metal-only change of it: the same cells in the same places,
fill included, with new wiring on Metal1 (Via1 landing plates on cell pins
only), Via1, Metal2, Via2 and Metal3. A respin from the base to the Doppler
revision orders at most those five masks, and the list that a build gives
(``build/rdp_eco/reports/masks.txt``, from ``make check-masks``) goes into
the Doppler revision's hand-off set. The masks are judged against the
per-layer shape hashes of the base GDS in ``signoff/base_layers.txt``,
written from the GDS of r13d, which every rebuilt base must match on all 34
layers. The GDS of r13e28 matches them on 29 layers and differs on exactly
the five planned masks.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Doppler revision
     - release 1.2 (r12e)
     - release 1.3 (r13e28)
   * - cells added or moved from the base
     - 76, all added
     - 0, none removed or resized
   * - spare cells used
     - none in the base
     - 110 of 920
   * - masks changed from the base
     - all
     - Metal1, Via1, Metal2, Via2, Metal3
   * - seam flag
     - a new flop on chain 2
     - ``spare_stage_b_1`` on chain 2

In r13e28 the patch rewires 266 nets: 110 new nets, the 110 tie nets of the
spares taken and 46 nets of the base. The run record Spare cells and the
metal-only ECO gives the mapping of the patch onto the spares and the runs
behind it.

Sign-off status
---------------

Release 1.3 is signed off in both revisions. Its record runs r13d and r13e28
passed with DRC included, 30 checks on the base revision and 31 on the
Doppler revision, whose configuration adds the frozen check. The release run
rebuilt both from an empty build folder, reproduced them, and ended
``SIGNOFF PASS rdp: 31 passed`` and ``SIGNOFF PASS rdp_eco: 32 passed``, with
``lock`` and ``record`` among the checks. Every release with its record and
release runs is listed in the run record Releases.

Release 1.4, the 132 MHz grade, passes sign-off in both revisions in the
record runs of g5: ``SIGNOFF PASS rdp: 30 passed`` at decbbf4 and
``SIGNOFF PASS rdp_eco: 31 passed`` at 597a603, both with ``--record``, and
the sign-off pending list is empty. Its release run of ``make signoff`` from a
clean clone has not been made, so until then a top that integrates the block
takes release 1.3's hand-off sets, at 120 MHz. The figures in the sections above are release
1.3's unless a section names the grade.

Runs
~~~~

Every figure in this document names its run, one of the runs below or a
project check with its database. The release build of 1.3 is the pair of
databases that ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` rebuilt
from an empty build folder in a clean clone of d952223. Its base revision
equals r13d and its Doppler revision equals r13e28 byte for byte in the final
database, DEF and netlist, and its base GDS matches the layer hashes of
r13d's on all 34 layers.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - run
     - database
     - checks
   * - record run of c6
     - the routed database of run c6 (releases 1.0 and 1.0.1), flow of commit
       34160a6, run from a checkout of ff3fb03
     - the complete ``signoff run signoff/rdp.toml --record``, DRC included:
       SIGNOFF PASS
   * - ECO run of e4
     - the Doppler revision e4, patched onto run c6's routed database,
       checkout of 363249c
     - the complete ``signoff run signoff/rdp_eco.toml --record``, DRC
       included: SIGNOFF PASS
   * - record runs of release 1.1
     - the routed databases of runs c6f and e4f, which are c6 and e4 with the
       settings copy fix
     - the complete ``signoff run --record`` of both configurations side by
       side from a checkout of e9b7009, DRC included: SIGNOFF PASS, 31 checks
       passed each
   * - feed run
     - the routed database of run c6f
     - ``signoff run --only power,ir,goals`` with a copy of
       ``signoff/rdp.toml`` of a3f6e11 whose build folder is that database:
       power, IR drop and the goal on ``ir_drop_pct`` pass, and the other
       three goals have no figure in so short a run
   * - record run of r12 and r12e
     - the release build of 1.2 (3d15d14), in a clean clone at c3d50fa
     - the complete ``signoff run --record`` of both configurations, DRC
       included: SIGNOFF PASS, 30 and 31 checks passed, recorded in bd661e9
   * - release run of 1.2
     - r12 and r12e, in the same clone at bd661e9
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``, every stage up to
       date: SIGNOFF PASS, ``rdp`` 31 and ``rdp_eco`` 32 checks passed
   * - record run of r13d
     - the base revision with 920 spare cells (14e4e31), built from
       placement in the project's build folder
     - the complete ``signoff run signoff/rdp.toml --record``, DRC included:
       SIGNOFF PASS, 30 checks passed
   * - record run of r13e28
     - the metal-only Doppler revision on r13d (49d2a18), 110 spares used
     - the complete ``signoff run signoff/rdp_eco.toml --record``, DRC
       included: SIGNOFF PASS, 31 checks passed
   * - first release run of 1.3
     - every stage of d952223 from an empty build folder in a clean clone
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``: SIGNOFF PASS,
       ``rdp`` 31 and ``rdp_eco`` 32 checks passed, ``record`` included, the
       own checks passed, the base GDS matched all 34 layer hashes and the
       Doppler GDS differed on the five planned masks alone
   * - release run of 1.3
     - the same build folder in the same clone at d268757
     - ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``, every stage up to
       date: SIGNOFF PASS, ``rdp`` 31 and ``rdp_eco`` 32 checks passed

Figures
~~~~~~~

The figures are those of the record runs r13d and r13e28. The first release
run of 1.3 gave every one of the 87 and 93 figures of its reports again,
apart from the run time of the RTL simulation. IR drop and power are given
in sections Supply and Power, clock arrivals and skew in section Clocks, and
the scan chains in section Scan access.

.. list-table::
   :header-rows: 1
   :widths: 28 20 26 26

   * - figure
     - limit
     - ``rdp`` (r13d)
     - ``rdp_eco`` (r13e28)
   * - setup in ``func``, slow, typical, fast
     - WNS >= 0
     - +0.137, +1.779, +2.444 ns
     - +0.137, +1.779, +2.444 ns
   * - hold in ``func``, slow, typical, fast
     - WNS >= 0
     - +0.278, +0.168, +0.076 ns
     - +0.278, +0.168, +0.075 ns
   * - setup and hold in ``shift``
     - WNS >= 0
     - +11.89 ns slow, +0.076 ns fast
     - +11.89 ns slow, +0.075 ns fast
   * - slew, capacitance, fanout
     - Liberty limits and 8, SRAM inputs in their table range
     - 0 pins over, worst capacitance 59.57 fF of 64 fF
     - 0 pins over, worst capacitance 59.57 fF of 64 fF
   * - ports
     - a buffer at each port
     - 0 ports meet logic directly
     - 0 ports meet logic directly
   * - clock slew at the typical corner
     - 150 ps
     - 135.2 ps, 0 of 8,737 pins over
     - 135.3 ps, 0 of 8,738 pins over
   * - port budgets in the constraints
     - the specification's
     - applied
     - applied
   * - cells, buffers and ties aside
     - 96,000 (the size check's ceiling), 64,000 planned by sign-off
     - 46,608
     - 46,597
   * - LVS, antennas, routing opens and shorts
     - none
     - none
     - none
   * - equivalence of the final netlist with the synthesised one, and with
       the RTL
     - proved
     - proved, and against the RTL 130 of 29,563 compare points rest on
       random cycles
     - proved, and against the RTL 130 of 29,566 compare points rest on
       random cycles
   * - DRC, the kit's main decks
     - no violation
     - clean, without the extra rules and density
     - clean, without the extra rules and density
   * - cells added or moved from the base flow's database
     - 300
     - not counted, since this is the base flow's database
     - 0, with 110 of the 920 spares connected and 266 nets rerouted
   * - frozen ports, pins, pin order, outline, clock tree, base layers and
       the layers from Via3 to TopMetal2
     - kept
     - not checked, since the configuration freezes nothing
     - kept, 1 new sink listed (the seam flag ``spare_stage_b_1``)
   * - testbench on the RTL and both netlists, coverage, mutants
     - every run, 90%, 85% and 70%
     - 16 of 16, 24 gate-level runs, 100% of lines, 99.7% of branches,
       93.3% and 95%
     - 16 of 16, 24 gate-level runs, 100% of lines, 99.1% of branches,
       93.3% and 95%
   * - pairing time on the workload
     - 3,072 cycles at ``PEAKS`` = 48
     - 2,600 cycles
     - 2,600 cycles

Open items
~~~~~~~~~~

What sign-off and the project's checks leave out:

* DRC runs the kit's main decks. The extra rules are left out, as sign-off
  does at a release for a design of over 10,000 cells, and density is not
  checked, because the layout has no fill. The top adds fill.
* The SRAMs are the kit's black boxes: DRC and LVS check their pins and the
  metal around them, not their inside.
* The check of the final netlist against the RTL passes with 130 compare
  points resting on random cycles rather than a proof (record runs of
  releases 1.2 and 1.3).
* Three mutants survive sign-off's mutant class in the record runs of releases
  1.2 and 1.3, above the bars: ``u_config.active`` and ``u_detector.cell_end`` never
  reset, and list A's read enable stuck at 1. Assertions in the RTL catch the
  first two in every bench run on the RTL, but the mutant class simulates a
  netlist without assertions. The third has no check, and the proof that its
  consumer never sees it was undecided (run record Mutant survivors).
* Of 38 hand mutants of the clock-gate enables of release 1.2, 5 survive the
  bench. They change no port and cost power only, and the clock gate activity
  check (``make check-gating``, base RTL only) fails on each of them. D7
  (``bin0_above`` loaded at every cycle) is caught by a frame of the
  ``edges`` case (run record Mutant survivors, section Clock gate enables).
* The staged reset of the ring's settings (Navsari-RDP specification, section
  Resets) rests on synchroniser timing that neither RTL nor zero-delay
  gate-level simulation models (metastability), and its scan-mode bypass is
  not exercised by the bench (run record Settings copy fix).
* Of the test modes only ``shift`` is timed. Capture with ``scan_mode`` = 1
  is not, and the project produces no test patterns.
* Both revisions of release 1.3 are measured with the feed points of
  ``signoff/feed.toml`` in their record runs, but no top-level grid has been
  analysed.
* Power is measured at the typical corner on one workload, from a simulation
  without cell delays, so glitch power, the other corners and other
  workloads are left out.
* The planned tree leaves a clock skew of about 1.0 ns (section Clocks), and
  the ``clk_core`` port registers (0.455 of 0.5 ns) lie close to their limit
  (record runs of release 1.3). The clock slew is 135.2 of 150 ps, with
  room for the seam flag's load on its leaf. The sizing stage of r12 left 4
  clock sinks over the flow's own bar of 0.235 ns at the slow corner, which
  sign-off passes, and this count was not taken on release 1.3.
* The ECO's check that a spare's pin can be reached is a rule of thumb (a
  Via1 at a track point with a way on), judged by the router's markers of
  each run. Four of the ten spares beside bank 0 of group A lie under the
  base's Metal2, so the correction of that bank's ``A_ADDR[1]`` uses a spare
  550 um away through spare repeaters, with 0.2 ns of setup left on the
  patch path (run record Spare cells and the metal-only ECO).
* The 58 spare flops' reset pins are timed in no mode, because their clock
  pins are tied. The seam flag's reset is timed in the Doppler revision.
* The repair margins are those of release 1.1, and the repair buffers take
  about 2.7 mW by the project's estimate on p2's clock stage (3.19 mW in the
  record run of p2, run record Power).
* ``make power-estimate`` gave 14.64 mW on p2's clock-stage database, 3.8%
  below sign-off (1.6% on c6's), and a database whose later stages add other
  cells will differ by another amount (run record Power estimate).

A top-level placer that reads only the abstract's size treats the notch as the
block's. It must honour the OVERLAP outline to place the FFT's buffer memory
there, and this has not been tried with a top-level flow.
