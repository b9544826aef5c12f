Clock tree, routing and the first sign-off runs
===============================================

Every run below is the whole design at ``PEAKS`` = 48, eight threads, with the
flow of its commit. Timing is at the slow corner unless a corner is named.

Congestion at the channel mouths
--------------------------------

The first global route of the full design (RTL of ccb0d7d) stopped on
congestion with the layer adjustments of 0.65, 0.5, 0.15 and 0.15 on Metal2 to
Metal5.

::

   Metal3          485662        202190           41.63%             4 /  0 / 57
   Metal5          822748        160490           19.51%             5 /  0 / 60
   Total          2215298        588674           26.57%            10 /  2 / 127
   [ERROR GRT-0116] Global routing finished with congestion.

All 127 overflows were horizontal and lay at the mouths of the bank channels,
where the captured read data of both banks turns toward the phase units: at
x = 763 to 792 um beside group A's upper channel and at x = 1,951 to 1,994 um
beside group B's lower channel. Metal3 carries most of that turn, so its
adjustment was lowered to 0.3. The next global route (d896e2a) had no overflow
at 23.2% usage, and detailed routing finished with no violation in 13 minutes.

Buffer chains from setup repair
-------------------------------

On the d896e2a placement the worst path after the clock tree ran through 47
``sg13g2_buf_1`` cells named ``rebuffer*`` in a row, 5 ns of the period,
between the sweep's pending vector and ``last_cycle``. Setup repair had built
the chain and then failed on it. ``flow/rdp/repair.tcl`` now removes every
rebuffer that drives or is driven by another one after each setup repair and
repairs again without buffering. Once the nets are globally routed the
removal crashes the router (``GlobalRouter::removeNet`` inside ``mergeNet``),
so the routing and post-route repairs keep their buffers instead.

The sweep's drop count was the next path (-0.62 ns after the tree): the
prefix OR over the pending vector and the 47-input count tree in one cycle.
The vector of dropped matches is now registered before it is counted
(dca9c4a), and the count still reaches the end-of-frame record before
``done`` rises.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - run
     - placed WNS (ns)
     - after the tree (ns)
     - hold after the tree (ns)
   * - d896e2a, one-hot sorter reads
     - -2.55
     - -1.04
     - +0.02 (fast)
   * - dca9c4a, chains removed, drop count registered
     - -0.01
     - -0.06
     - +0.03 (fast)

First sign-off run on a routed database
---------------------------------------

The routed database of d896e2a (W = 2,748.375 um) was finished to GDS and run
through every layout, timing and deck check. Placement, grid, macros, routing
(no router marker, no open or short), parasitics, corners, power, IR drop,
constraints, exceptions, the SDC and LVS passed. These failed:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - failure
   * - crossings
     - the request, acknowledge and held registers are named ``req``, ``ack``,
       ``sack``, ``sreq``, ``staged`` and ``status_hold`` in the netlist, not by
       their RTL paths
   * - antenna
     - 78 nets over the ratio after detailed routing
   * - electrical
     - 163 pins over the slew limit, worst 4.23 ns, and 21 over the
       capacitance limit at the slow corner; SRAM data inputs over the typical
       corner's 0.476 ns limit
   * - slack
     - setup -2.06 ns (422 endpoints) in func at the slow corner; hold -0.08 ns
       at the slow corner and -0.07 ns (71 endpoints) at the fast one
   * - clocks
     - 7 clock pins over 150 ps of slew at the typical corner
   * - size
     - a pending row with no failure under it

The worst setup path ended on a 277 fF net of 480 um driven by one
``sg13g2_a21oi_1``, which global-route parasitics had put at 150 fF. Across
300 random nets the extracted capacitance was 0.83 of the estimate at the
median but up to 1.5 times it at the 90th percentile, so no single scale
factor on the layer RC serves. The flow now repairs once more on extracted
parasitics, made the way sign-off makes them (the kit's rules, 20 ohm vias,
capacitance scaled by 1.12 and 0.88 at the slow and fast corners), and routes
only the nets that change (``flow/rdp/post_route.tcl``). Its extraction gave
exactly sign-off's figures on this database (setup -2.0614 ns, hold
-0.0721 ns at the fast corner). The typical corner is now loaded in the flow so
that its SRAM slew limits are repaired, the hold margin is 0.1 ns, the routed
antennas are repaired in up to three rounds (78 nets to 9 in the first), and
the crossings name the registers as the netlist does.

Routing again after the repair
------------------------------

Patching only the changed nets into the routed database left wires whose pins
had moved, and the detailed router stopped on them:

::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2621.76, 850.63)
   end=(2622.24, 741.6), layer Metal2 on net net4662

Tracking new, resized and moved cells did not clear it, so the post-route stage
now routes every net again on the repaired placement. With W = 2,779.2 um
(ab4d3b7) the repair on extracted wires took setup from -3.28 ns to +0.01 ns
and hold from -0.18 ns to +0.10 ns, but once routed again the same design
measured -2.23 ns. The worst path then ran through a 0.37 pF wire of 5.5 ns
slew from one ``sg13g2_o21ai_1`` to a repeater at the SRAM address pin: the
router had taken a long detour for a net that the repair had left in one piece.

Sign-off run of ab4d3b7
-----------------------

The full ``signoff run signoff/rdp.toml`` on the routed database of ab4d3b7
passed lock, design, size, structure, bench, equivalence, antennas, crossings,
coverage, grid, placement, parasitics, corners, the gate-level bench, power,
macros, constraints, exceptions, the SDC, IR drop, routing, mutants and LVS.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - check
     - failure
   * - slack
     - setup -2.23 ns at the slow corner in ``func``, 544 endpoints; every
       hold check and every other corner and mode met
   * - electrical
     - 49 slew and 23 capacitance misses at the slow corner, on the same long
       wires
   * - clocks
     - 59 clock pins over 150 ps at the typical corner
   * - rtl
     - 211 registers of the detector's line buffer (an unpacked array) carry
       other bit names in the netlist than in the RTL, so the check pairs the
       wrong registers; the equivalence of the final and the synthesised
       netlists and the gate-level bench pass
   * - drc
     - the kit's decks had run for over an hour without a result when this
       record was written, and are not counted. On the routed database of
       d896e2a the same decks passed after 3 h 31 min (density not checked)

Power on the workload was 41.8 mW at the typical corner and the static drop
0.06% (0.68 mV) on VDD. Of the 1,928 hold cells in the database, 40 sit in the
chains that drive SRAM inputs, against the budget of about 330
(``make hold-cells``, which walks back from every macro input through delay and
hold cells). Mutants left three survivors (``u_config.active``
never reset, the list A macro's read enable stuck at 1, ``u_detector.cell_end``
never reset), and no better test was found for them. ``active`` is loaded from
the reset ``pending`` register on every clock while the sequencer idles in
reset, and ``cell_end`` from an input that is zero in reset, so both hold their
reset values from the first clock edge in reset. The read enable at the macro
pin only lets a write show its word on the list output, which no stage reads
before the next list read. These are listed as weaknesses of the mutant set,
not as tests that pass.

Repeaters and far clock sinks (rejected)
----------------------------------------

A post-route repair with ``repair_design -max_wire_length 400`` (2,334
repeaters in 1,452 nets) and a buffer beside every group of clock sinks more
than 250 um from their driver (180 groups) reached -0.22 ns before routing
again, but -5.90 ns (TNS -2,979 ns) and -0.02 ns of hold at the fast corner
after it. The clock sink buffers put many gated branches a stage later than
the registers that feed them. The change was taken out again, and the flow
stays as in ab4d3b7.

ECO script on the routed base
-----------------------------

``flow/rdp/eco.tcl`` on the routed database of ab4d3b7 found every stage flop
and kept net, added 57 gates and the flop ``u_bank_address.seam_crossing`` on
the leaf ``clknet_3_7_1_u_bank_address.stage_clock`` (5 sinks before), moved
the flop into the scan chain ahead of a stage flop on the same leaf, and
legalised the new cells with every other cell locked (783.5 um of total
displacement). Detailed routing of the changed nets did not converge: it ended
after 64 passes with 240 shorts on Metal5 over list A, where the patched
``read_a``, ``select_a`` and bank-address nets crossed the macro grid. The
incremental global router had been started after the patch.

Repair rounds that keep the routed wires
----------------------------------------

The post-route stage now repairs on extracted parasitics and routes again
only the nets that the repair changed, so that long nets keep the wires that
the repair was measured on. Each step below was run on the routed database of
ab4d3b7 (``5_route``) with the flow of the working tree, eight threads.

The first attempts stopped in the detailed router. With the repair done in the
session that had extracted the wires, the router reported non-orthogonal wires
on 83 nets, all at SRAM pins and block ports:

::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2540.64, 850.63)
   end=(2541.6, 792), layer Metal2 on net net4777

Routing those nets again as well gave 602,997 markers in the first pass, where
the original route had 18,465. The extractor reorders the wires of the
database that it reads, and the router cannot read them back. The extraction
now runs in a session of its own on the saved database and hands over SPEF
files (``extract_apart`` in ``flow/rdp/extract.tcl``). The next run started
with 9,445 markers and ended with none.

That round repaired setup from -3.28 ns to +0.01 ns and hold to +0.10 ns, and
routed 1,862 nets again, yet measured -2.30 ns once extracted. A second round
read -2.59 ns after routing. In both, the worst paths ran through buffers that
the round had added, such as ``load_slew16932`` (``sg13g2_buf_1``) driving
246 fF with 1.55 ns of slew. Nets created or changed by the resizer had no
parasitics (EST-0027) and were sized as if they had no wire. Placement
estimates are now loaded before the extracted parasitics, so that every net
that the resizer touches is estimated and every other keeps its extracted
wires. Global-route estimates in the same place stopped the resizer (EST-0104,
RSZ-0074), and so did placement estimates made before the incremental router
started or before the clock branches below were added.

Far clock sinks
---------------

The 59 clock pins over 150 ps at the typical corner sat on leaves of the gated
trees (phase units, read select, bank capture flags) whose seven sinks spread
over 0.9 to 1.9 mm from one ``sg13g2_buf_8``. Each round now groups the sinks
that lie more than 200 um from their driver within 100 um, and gives each
group an ``sg13g2_buf_8`` at its middle (321 groups in the first round, none
in the second). After two rounds without the estimates, sign-off counted one
clock pin over the limit (``cell_index[3]``, 181.8 ps, on a leaf whose near
sinks share 1.3 mm of wire with the new buffers).

Three rounds with estimates under the extracted wires
-----------------------------------------------------

With the estimates in place the post-route stage runs three rounds from the
routed database of ab4d3b7. Each extracts the database apart, adds the far
clock buffers, repairs slew, setup and hold, legalises only new and resized
cells, and routes again only the nets that changed. Figures are the flow's
own extraction at the slow corner (hold at the fast one), eight threads.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 15 15 15

   * - database
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - nets routed again
     - router markers left
   * - ``5_route``
     - -3.28
     - -205.7
     - -0.18
     - 
     - 0
   * - ``5_2_repair``
     - -1.18
     - -16.8
     - -0.14
     - 1,753
     - 0
   * - ``5_3_repair``
     - -1.16
     - -9.6
     - +0.07
     - 441
     - 0
   * - ``5_4_repair``
     - -1.29
     - -9.4
     - +0.07
     - 265
     - 0

Each round ends its repair at +0.05 ns, so the rest comes from the nets that
it routes again. The 22 endpoints still short after the third round are the
captured read data of group A on its way from ``u_select.capture_carry`` to
``cell_a`` and ``neighbour_a``, and two ``read_key`` bits of the sweep. On the
worst, the flop itself drives 0.244 pF and a ``sg13g2_a21oi_2`` 0.306 pF,
both with about 1.5 to 2 ns of slew: nets that a round resized or swapped were
estimated as short and then routed round the bank channels. A fourth round
was not run.

ECO on the three-round base
---------------------------

The ECO script now starts the incremental global router before the patch and
routes again only the nets whose pins or cells changed, as the post-route
rounds do. On the two-round database without estimates its detailed route
ended with no marker, but setup read -8.53 ns: each kept net hung on one
correction gate, such as an ``sg13g2_xor2_1`` driving 0.25 pF. The script now
repairs the patched paths on the base's extracted parasitics, with every net
of the patch estimated, since the base's parasitics of a net whose driver had
changed left it unloaded in the timer. On the three-round base:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - ECO run
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - cells added, resized or moved
   * - patch only, two-round base
     - -8.53
     - -548
     - +0.10
     - 58
   * - patch and repair, base parasitics
     - -4.17
     - -52.8
     - +0.07
     - 122
   * - patch and repair, patch nets estimated
     - -3.70
     - -42.9
     - +0.07
     - 111

Every run routed clean (no router marker, no antenna violation). The worst
ECO path starts at ``u_bank_address.g_map[0].offset[4]`` and runs through the
base's neighbour-select logic and the patch's ``select_a`` and ``read_a``
corrections into the read enables of group A (``A_REN``). The repair stopped
at -0.68 ns on its estimates, and the routed nets were longer again.

The ECO's equivalence check failed on 8 of 2,708 macro inputs: address bits 0
and 1 of banks 1 and 2 in both groups.

::

   fail macros: 8 of 2708 macro inputs differ from the synthesised netlist:
   u_group_b.bank2.u_macro/A_ADDR[0], u_group_b.bank2.u_macro/A_ADDR[1], ...

The patch inverts the kept nets ``addr_a`` and ``addr_b`` bits 0, 1, 27 and 28
as bank 0's and bank 3's word bits. Synthesis shares the read-address logic of
neighbouring banks (``addr_a[28]`` also reaches bank 2's ``A_ADDR[1]``), so
the corrections were taken to land on banks 1 and 2 as well. A trial moved
them to the bank 0 and bank 3 macro pins, gated by each bank's write enable
(61 gates and the flop, setup -1.19 ns after its repair). It made things
worse: the same 8 address pins still differed, and so did bank 0's ``A_MEN``
and 8 registers, and 6 of the 24 gate-level runs failed (record 273 of
``+test=stalls`` seed 3 read ``...0210`` for ``...01d0``). So banks 1 and 2
differ for another reason, not yet found, and the trial was reverted. The
flow keeps the patch on the kept nets, whose gate-level runs all pass.

Clock stage run again
---------------------

A ``make views`` at four threads redid the floorplan, placement and clock
stages, because the thread count is part of each stage's command, and was
stopped at routing. Made again at eight threads, the floorplan and placement
databases came out byte for byte as before (the stage hashes that follow them
matched), and the clock stage gave the same figures (setup +0.047 ns, hold
+0.093 ns at the fast corner) but a different database. The routed database
and every figure above come from the first clock-stage database, so the
routing stage and those after it are redone by the next ``make``.
