Timing closure
==============

The three-round database of Navsari-RDP (commit 57e5a0a) keeps the routing of
ab4d3b7 and repairs it in three post-route rounds. Its sign-off run without DRC
failed setup, slew and capacitance, clock pin slew and ``rtl``. The flow was
then changed in four steps and run as c1 to c6. Every run is the whole design
at eight threads, with setup at the slow corner and hold at the fast one.
Timing after routing is on extracted wires, made as sign-off makes them.

Diagnosis of the three-round database
-------------------------------------

The tool lines here are from the sign-off run of 57e5a0a. Positions, routed
lengths and clock arrivals were read with OpenROAD on its final database and
parasitics, which give the same setup (-1.2885 ns, TNS -9.421 ns). Positions
are in um from the die origin, 10.08 um west and 11.34 um south of the core
origin used in Navsari-RDP specification, section Floorplan. Clock arrivals
are at the slow corner with the 5% derates.

Most setup, slew and capacitance misses share one cause. No vertical wire
crosses a bank and Metal5, the only layer over the macros, runs horizontally,
so a net that placement counts as straight between the two bank channels of a
group is routed round the inner end of the stack. Group A's lower channel
(banks 0 and 1) spans y 203 to 325 and its upper one y 728 to 850, both from
x 10 to 795. The 102 signal nets with pins in both channels of group A and the
111 of group B are routed at 2.06 and 1.75 times their HPWL at the median.

Setup in ``func`` at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   fail setup/func/slow_1p08V_125C: -1.2885 ns (at least 0),
     u_select.capture_carry[59]$_DFF_PN0_/Q to neighbour_a[0]$_DFF_PN0_/D;
     22 of 17971 endpoints miss, by 9.421 ns in all

===========================================  ================  ========================================  =================  ===================
endpoints                                    slack (ns)        launched by                               launch, late (ns)  capture, early (ns)
===========================================  ================  ========================================  =================  ===================
``neighbour_a``, 9 bits, ``cell_a``, 5 bits  -1.289 to -0.040  ``u_select.capture_carry[59]``, ``[62]``  3.838              3.201 to 3.514
``cell_b``, 3 bits, ``neighbour_b[29]``      -0.218 to -0.140  ``u_select.capture_carry[30]``, ``[27]``  3.767              3.153 to 3.375
``u_sweep.read_key[12]``, ``[13]``           -0.455, -0.439    ``a_select[14]``                          3.562              3.159
``u_group_a.bank1`` ``A_ADDR[1]``            -0.163            ``cell_valid``                            3.762              3.772
``u_sweep.g_census[0].queued_some[6]``       -0.003            ``sorter_b_busy``                         3.472              3.241
===========================================  ================  ========================================  =================  ===================

The worst path starts at ``u_select.capture_carry[59]`` at (423, 796), in
group A's upper channel 370 um west of its mouth. The register drives 244 fF
over 1,409 um of wire (509 um HPWL). After four fanout buffers and an inverter, the
mux gate ``_46841_`` (``sg13g2_a21oi_2``) at (429, 773) drives 306 fF over
1,440 um (477 um HPWL) to ``_46842_`` at (433, 300) in the lower channel, and
that gate drives 126 fF to ``neighbour_a[0]`` at (813, 383). The middle net's
pins lie 472 um apart, but its wire runs east to x = 867, round the banks.
These three drivers take 5.1 ns of the 8.18 ns of data delay. Group B's paths
go round the west ends of its banks (``_46197_``, 1,299 um for 496 um).

Skew adds to these misses. The launch clock comes through
``u_select.u_capture_gate`` and arrives at 3.838 ns, 0.267 ns of it in the
far-sink buffer ``clock_far_104``. The capture clock comes through
``u_select.u_select_gate`` and arrives at 3.603 ns late or 3.259 ns early. The
trees part right after ``clkbuf_0_clk_core``, so only 0.050 ns of pessimism is
removed. Of the 0.58 ns lost, 0.24 ns is the difference between the trees and
0.34 ns the early derate.

The ``read_key`` endpoints are not crossings. ``a_select[14]`` sits with
sorter A by the notch at (1,711, 1,328) and ``read_key`` at (926, 958). The
read mux spreads over the 800 um between them and ends in an
``sg13g2_nand4_1`` that drives 122 fF over 614 um in 2.0 ns. The specification
places the sorters and the sweep together in the top-left region.

Slew and capacitance
~~~~~~~~~~~~~~~~~~~~

::

   fail slew/func/slow_1p08V_125C: 23 pins over; worst wire1057/A 4.458 ns
     (at most 2.507), _57115_/Y 4.443 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 9 pins over; worst fanout16964/X
     340.9 fF (at most 300), u_group_a.bank2.u_macro/A_DOUT[14] 80.94 fF (at most 64)

The 23 slew pins lie on 12 nets. The worst, ``u_group_a.addr[10]``, runs from
``_57115_`` (``sg13g2_o21ai_1``) at (398, 769) in the upper channel to the
repeater ``wire1057`` at (398, 308) in the lower one, 1,365 um routed for
463 um of HPWL. Group A's write word reaches banks 0 and 1 through repeaters in
the upper channel, so eight ``A_DIN`` nets run 1.4 to 2.0 mm to pins about
545 um away. Those pins also miss the typical and fast limits. Five capacitance
misses are crossings of the same kind (``fanout16964`` on 1,582 um). Three are
``A_DOUT`` pins whose capture registers sit 230 to 265 um along the channel,
and one is the hold cell ``hold16303``, whose net spans the 1,155 um between
the mouths of the two groups.

Clock pin slew
~~~~~~~~~~~~~~

::

   fail slew/func/typ_1p20V_25C: 205.37 ps (at most 150),
     cell_index[3]$_DFFE_PN0P_/CLK; 1 of 8562 pins over

``cell_index[3]`` sits at (1,970, 792), a direct sink of
``clknet_6_42_0_clk_core_regs``, which one ``sg13g2_buf_8`` at (1,898, 890)
drives over 1,889 um of wire (1,280 um HPWL). The post-route rounds gave that
net's far sinks the buffers ``clock_far_13`` and ``clock_far_14`` in group B's
lower channel but left them on the original net, so the long wire stayed on
the register's net.

Clock gates
~~~~~~~~~~~

Placement spread the registers of one ``sg13g2_slgcp_1`` over up to 1.6 mm.
Arrivals are at the gate output and at the sinks.

==========================================  =======  =============  ==============  ==============
gate                                        sinks    farthest (um)  gate (ns)       sinks (ns)
==========================================  =======  =============  ==============  ==============
``u_select.u_select_gate``                  181      1,621          1.879           3.424 to 3.943
``u_select.u_capture_gate``                 65       1,223          2.349           3.547 to 3.893
``u_phase_b.gen_stage[1].u_gate``           92       1,147          2.194           3.350 to 3.891
``u_sorter_a.g_entry[*].u_gate``, 48 gates  26 each  140 to 303     3.259 to 3.481  3.570 to 3.899
``u_group_a.g_capture[0].u_gate``           64       295            2.929           3.577 to 3.594
==========================================  =======  =============  ==============  ==============

``u_select`` served both groups from one set of gates. The phase units'
stage gates reached from the channel mouths up to the lists, with 0.15 to
0.54 ns of spread across their own sinks, while gates with their registers
together stayed within 0.25 ns.

``rtl``
~~~~~~~

::

   fail registers: 211 of 8405 registers' next states differ from the RTL:
     u_detector.line[1][0], u_detector.line[1][10], ... and 206 more

The netlist named the detector's line buffer as one flat vector
(``u_detector.line[0][0]`` to ``[1007]``) instead of the RTL's array of 16-bit
entries, so the check paired the wrong registers.

Placement and repair (c1)
-------------------------

Run c1 is the flow of f9e2b7d. Synthesis keeps the RTL names of the
line-buffer registers, and the read mux is split into one ``read_select`` per
map (``u_select_a``, ``u_select_b``). Global placement is timing driven, with
the 106 registers of the map, target and ring ports held 12 um inside their
pins. Before the tree, ``repair_design`` bounds unbuffered wires at 500 um
(derived in Navsari-RDP specification, section Floorplan) and gives every SRAM
input the fast corner's 0.38 ns slew limit. One post-route repair without
far-sink clock buffers replaces the three rounds.

Placement took 3 min 41 s and met setup. After the tree c1 had 1,427 hold
cells, where the three-round database had 1,402. The resizer's closing line
(RSZ-0032) reports only its last pass, 61 here, and the earlier note of 61 hold
buffers for c1 came from it. Hold cells here are counted by name in the
database with ``make hold-cells``. Global routing ended with no overflow
at 23% usage, and detailed routing took 82 min and left no DRC or antenna
violation. After the post-route repair the worst path ran through a chain of
rebuffers that setup repair had built, into the clock gate of a sorter entry.

::

     1    0.004    0.055    0.221    8.619 ^ rebuffer18273/X (sg13g2_buf_1)
     ...
     1    0.008    0.063    0.142   10.777 ^ rebuffer18256/X (sg13g2_buf_1)
                   0.228    0.004   11.166 v u_sorter_a.g_entry[18].u_gate.u_cell/GATE (sg13g2_slgcp_1)
                                    -0.808   slack (VIOLATED)

The 18 ``sg13g2_buf_1`` take 2.2 ns. The launching register ``sorter_a_busy``
is clocked at 3.61 ns and the gate at 2.54 ns, ahead of the tree below it,
which costs the check another 1.07 ns. The closure stage, committed with
8404051 and run on c1's repaired database, bypasses every chain of rebuffers
(22 cells here) and repairs by sizing and pin swaps only. It reached
-0.255 ns.

Placement by unit
~~~~~~~~~~~~~~~~~

The flow gives each gate the unit of the registers or macro pins that it
feeds, walking back through the logic, and ``reports/place_units.rpt`` gives
each unit's mean position and 10th to 90th percentiles after global placement,
in die coordinates. The notch's inner corner is at (1,853, 1,235).

===============================  =================================  =============================
unit                             place in the specification         c1, mean x and y (um)
===============================  =================================  =============================
``u_phase_a``, ``u_phase_b``     at their groups' channel mouths    1,035, 441 and 1,681, 562
``u_select_a``, ``u_select_b``   at their groups' channel mouths    694, 702 and 1,577, 628
``u_bank_address``               between the phase units            866, 784
``u_target``, ``u_checker``      middle region near the south edge  1,302, 259 and 1,193, 679
``u_sorter_a``, ``u_sorter_b``   top-left region below the lists    1,362, 909 and 1,470, 1,323
``u_sweep``, ``u_projector``     top-left region below the lists    1,410, 1,196 and 1,011, 1,444
``u_map_input``, ``u_detector``  around the notch's inner corner    1,544, 1,034 and 614, 1,302
``u_ring``, ``u_config``         west edge above group A            892, 967 and 924, 839
===============================  =================================  =============================

In the three-round database, which held no unit of standard cells, only the
macros followed the placement table. Its target output sat 1.4 mm north of its
pins, and its phase units and ``u_select`` spread from the channel mouths up to
the lists. In c1 the target output lies by its pins and the phase units by
their channel mouths. The detector still holds the top-left region planned for
the sorters and the sweep, with sorter B and the sweep under list B and sorter
A south of them. The ring and settings stay about 0.9 mm east of their pins,
and ``bank_address`` sits at group A's upper channel mouth.

.. image:: 3_place_units.png

The picture was first made with ``make units-picture BUILD=build/c1`` on
c1's placement. The one in the repository is now c6's, made with ``make
units-picture`` on ``build/rdp``. OpenROAD
writes the placement as DEF with the unit of every cell, and KLayout colours
the cells by unit (``flow/units_picture.py``). The first pictures showed 18,627
cells as top level. They were 1,415 registers that flattening names after the
top-level net they drive (``staged``, ``active``, ``data_a``), their gates and
tie cells, and about 13,000 cells whose names the picture script read without
the DEF's escapes, so that their labels were not found. Since 1.0.1 such a
register takes the unit of most of the registers and SRAMs that feed it
(``flow/picture_units.tcl``), the names are matched without escapes, and the
cells of no unit are shown by kind: 7,861 repair buffers and 127 port buffers
at placement, and 48 gates that reach only ports.

Channels kept clear and fences (c2, not kept)
---------------------------------------------

Run c2 cleared the bank channels of logic. The placed cells were held, the
channels blocked and global placement run again incrementally. Nets crossing
the channels fell from 212 to 141, but placement WNS fell to -0.81 ns (TNS
-17.8 ns). Sorter B's insertion loop spread, and Nesterov placement stopped at
its iteration limit.

::

   [WARNING GPL-1010] GPL reached the maximum number of iterations for nesterov 300.
   Placement may have failed to converge.

Region fences for the units, inclusive and exclusive, made global placement
diverge (GPL-0304, GPL-0307). The units are therefore placed by timing-driven
placement with held pin registers, and checked by unit rather than fenced.

Clock gates beside their registers (c3)
---------------------------------------

Run c3 is the flow of 8404051 on c1's synthesis and placement, reused
unchanged. Before the tree the registers of every clock gate are grouped in
squares of 200 um, and each group gets its own copy of the gate at its middle,
except for ``u_bank_address.u_gate``, whose leaf the ECO uses. Setup repair
after global route no longer rebuffers. The 146 gates got 303 clones, and the
farthest sink from its gate came down from 1,687 um to 524 um (the bank-address
gate). After the tree c3 met setup and hold with 1,084 hold cells. Insertion
delays at the typical corner (``scripts/clock_report.tcl``) follow.

::

   clock     sinks           count     min    mean     max  spread
   clk_core  free flops       1474   1.952   2.072   2.364   0.413
   clk_core  gated flops      6886   2.090   2.204   2.317   0.227
   clk_core  gate to flop                            0.536           u_bank_address.u_gate.u_cell
   clk_ring  registers         204   0.832   0.900   0.950   0.117

The worst path after the closure stage ran from ``sorter_b_busy`` to the enable
of a clone of ``u_sorter_b.g_entry[14].u_gate``. One ``sg13g2_o21ai_1`` drives
0.12 pF to three clones beside their registers, with 1.8 ns of slew and
1.45 ns of delay. The launching register is clocked at 3.40 ns and the gate at
2.51 ns, since the gate is upstream of the leaf buffers. At the slow corner
874 pins were over 1.0 ns of slew, where the library's limit is 2.51 ns.

The clock stage of 57e5a0a, made again at eight threads, gave a different
database. The
``optimize_mirroring`` after its last detailed placement flipped one buffer
differently between two runs at the same thread count. It was removed, and
c3's clock stage, run again, gave the same bytes.

Slew bound and setup margin in the closure stage (c4, c5)
---------------------------------------------------------

Runs c4 and c5 change only the closure stage and run it on c3's repaired
database. c5 is the flow of c9f0b5e, and c4 the same flow without the setup
margin. In c4 it repairs every net over 1.0 ns of slew, with a
transition limit set for this stage only.

::

   [INFO RSZ-0039] Resized 176 instances.
   [INFO RSZ-0038] Inserted 231 buffers in 288 nets.

The repair's estimate was +0.054 ns, but the routed result missed by
0.351 ns, because the nets that the repair touches are timed on placement
estimates, 0.4 ns better than their routed wires. The worst path ran from
``u_sorter_a.g_entry[0].next_key[3]`` to the enable of a clone of
``u_sorter_a.g_entry[23].u_gate``, through an ``sg13g2_nand2_2`` driving
0.163 pF with 0.8 ns of slew. In c5 the closure stage therefore repairs setup
to +0.3 ns on the same estimates. The routed database of c5 is the one that
sign-off runs on.

Fixes at the causes of c5's misses (c6)
---------------------------------------

Run c6 is the whole flow of 34160a6 from synthesis, at eight threads. Each
miss of c5's sign-off has one change at its cause.

* ``rtl``: synthesis now keeps the phase units' CORDIC stage registers. Before
  the generic passes the ``vector_*`` registers of ``u_phase_a`` and
  ``u_phase_b`` become an opaque cell (``flow/kept_dff.v``), so no pass finds
  them constant, and they are turned back into flops before mapping. The
  netlist has 8,604 flops (c5: 8,564), and synthesis stops if none was kept.
* Port buffers: after scan stitching every signal input and output gets an
  ``sg13g2_buf_4`` beside its pin (52 inputs and 75 outputs in c6), and placement stops if a port still meets a
  cell other than a buffer (the check was seen to fail on the floorplan
  database, with 119 ports bare).
* Capacitance: every ``repair_design`` (placement, clock tree, post-route
  and closure) repairs to 80% of each capacitance limit, so that an SRAM data
  output whose routed load exceeds its estimate stays under 64 fF.
* Fanout of clock buffers: after the tree every clock buffer that drives more
  than eight loads gets a twin beside half of its sinks, split along the
  longer side of their box, and the clock stage stops if a clock net still has
  more than eight loads (seen to fail on c5's clock database, 7 nets of 16).
  c6 split 10 buffers.
* Setup: a sizing stage after the closure stage times every net on its
  extracted wires alone and repairs by sizing and pin swaps, which keep each
  net and its route, to +0.1 ns. Hold is repaired after it, the changed cells
  are legalised and their nets routed again, and the stage extracts again
  and repeats, up to three rounds, until setup and hold are met.
* Clock slew: in the same stage the driver of every clock pin over 0.235 ns at
  the slow corner (about 140 ps at the typical one) becomes an
  ``sg13g2_buf_16``.

The DRC of a record run now leaves out the kit's optional extra rules, which
took 3 h 10 min of c5's 3 h 44 min and found nothing. The signed-off database
is checked against the kit's own decks.

In c6 the closure stage ended at -0.116 ns (TNS -0.244 ns) on the extracted
wires. The first sizing round upsized 5 cells, swapped pins on 8, gave the
four clock buffers that drove the 10 slow clock pins an ``sg13g2_buf_16``
(``clkbuf_leaf_0_clk_core``, ``clkbuf_leaf_88_clk_core``,
``clkbuf_6_1_0_clk_core_regs``, ``clkbuf_6_42_0_clk_core_regs``) and added 4
hold cells. The second extraction read +0.021 ns of setup and +0.100 ns of
hold, with no clock pin over 0.235 ns, and the stage stopped there
(``build/rdp/reports/5_4_sizing_round1.rpt`` and ``round2.rpt``). The stages
up to the post-route repair gave the same figures as the first c6 run of the
same commit, which a machine restart stopped in its closure stage.

Before and after
----------------

Setup WNS in ns with TNS in parentheses, then hold WNS in ns. The three-round
database has no closure stage, and its post-route figures are after its third
round. Runs c4 and c5 share c3's stages up to the post-route repair. Run c6
is the whole flow of 34160a6 from synthesis, and its sizing stage took two
rounds.

============================  ======================  ======================  =======================  ======================  ======================  =======================
stage                         three rounds (57e5a0a)  c1 (f9e2b7d)            c3 (8404051)             c4 (no margin)          c5 (c9f0b5e)            c6 (34160a6)
============================  ======================  ======================  =======================  ======================  ======================  =======================
placement, setup              not recorded            +0.06 (0)               as c1                    as c1                   as c1                   -0.01 (-0.02)
clock tree, setup and hold    not recorded            +0.003, +0.09           +0.014, +0.077           as c3                   as c3                   -0.024, +0.099
hold cells after the tree     1,402                   1,427                   1,084                    as c3                   as c3                   1,038
hold cells, final             2,065                   2,038                   not counted              not counted             1,527                   1,465
global route, setup and hold  not recorded            -0.12 (-0.17), -0.49    -0.007 (-0.010), -0.022  as c3                   as c3                   -0.024 (-0.110), -0.218
routed, before repair         -3.28 (-205.7), -0.18   -1.03 (-80.2), -0.16    -1.09 (-124.4), -0.12    as c3                   as c3                   -0.983 (-151.9), -0.127
post-route repair             -1.29 (-9.42), +0.07    -0.81 (-5.35), +0.078   -0.462 (-10.75), +0.074  as c3                   as c3                   -0.465 (-14.04), +0.095
closure stage                 none                    -0.255 (-0.48), +0.100  -0.456 (-2.16), +0.090   -0.351 (-1.63), +0.097  -0.398 (-1.36), +0.088  -0.116 (-0.244), +0.097
sizing stage                  none                    none                    none                     none                    none                    +0.021 (0), +0.100
============================  ======================  ======================  =======================  ======================  ======================  =======================

Sign-off of c5
--------------

Sign-off reads the same setup as the flow on c5, -0.398 ns at the slow corner
on 13 of 18,281 endpoints (TNS -1.36 ns), and hold is met at every corner in
both modes (+0.088 ns at the fast corner). The margin did not help. The worst
path kept the cells it had in c4, so the repair never saw it as critical, and
the touched nets read 0.4 to 0.7 ns better on their estimates than routed.
Every slew limit is now met, the SRAM inputs included. Four misses are new:

* The root buffers of seven clone trees of the detector's line-buffer gate
  drive 16 registers each, against Liberty's fanout limit of 8. A tree of 16
  sinks is left unclustered by the tree builder.
* Four SRAM data outputs drive more than 64 fF at the slow corner (worst
  ``u_group_a.bank0`` ``A_DOUT[11]``, 75.4 fF). The closure stage's repair
  found them under the limit on its estimates.
* 31 ports meet a register with no buffer between. The port registers are
  held at their pins, so placement no longer puts repeaters on those nets.
* ``rtl`` now matches the line buffer, but synthesis removes 12 registers of
  the phase units' CORDIC stages that it finds constant, and the 86 registers
  that read them stay unproved. Listing them as retimed leaves them to random
  cycles, which never reach the phase units.

One clock pin is at 150.07 ps against 150 ps at the typical corner. Each miss
stands in the pending list. Their fixes change the placement or the clock
stage (port buffers before placement repair, clones of at most eight sinks or a
clustered root, registers kept in synthesis, a larger capacitance margin in the
closure stage), so they need a new layout.

Sign-off of c6
--------------

The complete ``signoff run signoff/rdp.toml --record -j 6`` on c6's routed
database, DRC included, ended ``SIGNOFF PASS rdp: 30 passed`` in 23 minutes
(verdict lines in ``runs/signoff_c6.txt``, folder
``/var/cache/navsari-rdp/so_c6``). Every class that c5 missed now passes:

============================  ==========================================  ==========================================
class                         c5 (record run of cf3d733)                  c6 (record run)
============================  ==========================================  ==========================================
setup, ``func``, slow corner  -0.398 ns, 13 endpoints, TNS -1.36 ns       +0.021 ns, TNS 0
setup, typical and fast       +2.33 ns, +2.78 ns                          +2.08 ns, +2.61 ns
hold, fast, typical, slow     +0.088, +0.172, +0.270 ns                   +0.076, +0.145, +0.260 ns
capacitance                   4 SRAM outputs over 64 fF (worst 75.4 fF)   0 over, worst 63.47 fF
fanout                        7 clock buffers drive 16                    0 over, worst 8
port buffers                  31 ports meet a register                    0
clock slew, typical           1 pin at 150.07 ps                          0 over, worst 122.4 ps
``rtl``                       86 registers unproved                       passes
IR drop, worst rail           0.095% (1.14 mV)                            0.071% (0.85 mV)
power on the workload         46.6 mW                                     47.9 mW
hold cells, final             1,527                                       1,465 (40 on SRAM inputs)
============================  ==========================================  ==========================================

The worst setup path at the slow corner runs from ``sorter_a_busy`` to the
enable of ``u_sorter_a.g_entry[34].u_gate.u_cell_clone1``, the kind of path
that c5 missed on, now met by 21 ps. The margin is small: the flow reads the
same +0.021 ns as sign-off, so the two extractions agree, but a change to any
stage that moves these nets needs the sizing stage to run again. The worst
hold path is an output, ``tgt_data[48]``, at the fast corner (+0.076 ns).
The worst clock pin at the typical corner is ``u_ring.in_q`` at 122.4 ps, and
the port registers of ``clk_core`` lie within 0.286 ns at the slow corner.
The ``rtl`` check passes with a note that 129 of 29,164 compare points rest on
20,000 random cycles instead of a proof (``u_sweep.drop_amount`` and others).

Insertion delays of c6 at the typical corner, from
``BUILD_DIR=build/rdp STAGE=6_final openroad ... scripts/clock_report.tcl``,
which times the final database's clock nets on placement estimates, not on
their extracted wires:

::

   clock     sinks           count     min    mean     max  spread
   clk_core  free flops       1474   1.938   2.048   2.376   0.438
   clk_core  gated flops      6926   2.113   2.220   2.327   0.214
   clk_core  SRAM clocks        10   2.159   2.232   2.298   0.138
   clk_core  registers        8410   1.938   2.190   2.376   0.438
   clk_core  gate to flop                            0.567           u_detector.u_line_gate.u_cell_clone6
   clk_ring  registers         204   0.839   0.920   0.995   0.155
   clk_ring  gate to flop                            0.387           u_ring.u_copy_gate.u_cell

Hold cells went from 1,038 after the tree to 1,465 in the final database, 40
of them in the chains that drive SRAM inputs against the budget of about 330
(``make hold-cells`` on ``4_cts`` and ``6_final``).

Not checked
-----------

DRC and the full sign-off were not run on c1 to c4. Their figures are the
flow's own extraction and timing, and every one of them misses setup. Clock
arrivals of the three-round database were read at the slow corner only, and
c3's insertion delays on placement parasitics. Gates that feed only ports have
no unit and are left out of the unit report.
