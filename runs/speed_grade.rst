Speed grade
===========

The 132 MHz grade runs ``clk_core`` at 7.575 ns on the implementation that
also serves 120 MHz. Every table below is setup in ``func`` at the slow corner
with 5% derates and 0.25 ns of uncertainty, as ``make path-classes`` reports it
(``scripts/path_classes.tcl``). A path's class is taken from its end, or from
its start for the SRAM reads, and the worst path of each class is written out
in full beside the table.

Baseline
--------

Release 1.3's routed base (record run r13d) was timed with the constraints at
7.575 ns on its own extracted parasitics, before any change.

::

   clk_core period 7.575000 ns, slow corner, extracted (build/rdp/views/rdp_slow.spef), propagated clocks
   worst slack -0.621 ns, total negative slack -195.9 ns

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 36

   * - class
     - endpoints
     - failing
     - worst (ns)
     - cause of the worst path
   * - sorter insertion loop
     - 5,384
     - 687
     - -0.621
     - fanout: one broadcast register (``sorter_a_busy``) through 0.9 ns of
       buffers to the bound multiplexer, 2.5 ns of buffers to 48 compares, and
       1.8 ns of ``buf_1`` chains from the compare to the next entry's selects
   * - sweep step loop
     - 1,209
     - 68
     - -0.576
     - wire and hold: one window register (``win_hi``) behind a 1.1 ns hold
       delay cell to 48 entries, then the census tree
   * - bank and list inputs
     - 704
     - 41
     - -0.487
     - fanout: one ``stall`` register to every stage and SRAM enable on the
       die, 6.6 ns to group B's ``A_MEN``
   * - bank capture and address
     - 2,166
     - 20
     - -0.456
     - hold cells on a shared wire: synthesis had merged the two groups' write
       words into one register set, and the SRAM data inputs' hold delays
       (four ``dlygate4sd3``, 1.1 ns each) lay on the wire to group A's even
       cell register
   * - detector
     - 5,025
     - 3
     - -0.395
     - clock gate enable: 12 levels to ``u_found_gate``, whose clock arrives
       0.6 ns ahead of the launching register's
   * - pair checker and target output
     - 1,743
     - 5
     - -0.317
     - fanout of ``stall``, as above
   * - phase units and CORDIC
     - 2,177
     - 73
     - -0.301
     - logic depth: two dependent 18-bit additions per stage, and 0.4 ns of
       clock skew between stage clock gates
   * - target port
     - 273
     - 5
     - -0.121
     - clock arrival: ``eof_accepted`` clocked 0.66 ns before the mean that
       the 4.5 ns budget counts from, and a hold delay cell on ``tgt_ready``
   * - map port
     - 40
     - 1
     - -0.030
     - ``map_ready`` from the pin register, 0.66 ns of skew
   * - bank read
     - 512
     - 0
     - +0.114
     - SRAM clock-to-output, the macros clocked ahead of their capture
       registers
   * - list read, projection, map input and writer, settings, crossings
     - 1,229
     - 0
     - +0.436 or more
     -

The Doppler revision's patch (record run r13e28) on the same constraints:
group A bank 0 ``A_MEN`` -0.553 ns and ``A_ADDR[1]`` -0.447 ns, both from
``u_bank_address.g_map[0].offset[4]``; group B bank 0 ``A_MEN`` -0.470 ns
from ``stall``.

The base was repaired for 8.333 ns, so much of this is repair that never ran.
The same RTL placed with the flow at 7.575 ns (run g0) reached -0.077 ns at
placement with ideal clocks, where 1.3 had +0.03 ns at 8.333 ns:

::

   worst slack -0.077 ns, total negative slack -1.3 ns
   bank read                 512    42   -0.077  u_group_b.bank1.u_macro/A_DOUT[34] -> data_b[98]$_DFF_PN0_/D
   phase units and CORDIC   2177     1   -0.031  u_phase_a.folded[15]$_DFF_P_/Q -> u_phase_a.vector_1[23]$_DFF_P_/D
   sorter insertion loop    5384     4   -0.007  sorter_b_busy$_DFF_PN0_/Q -> u_sorter_b.entry_idx[242]$_DFF_P_/D

What placement cannot show is fanout across the die and the clock tree, which
together cost the base 0.6 ns, so the RTL changes below go at their source.

Runs
----

Each run is the whole flow at 7.575 ns, eight threads unless stated, from
synthesis through the clock tree. Placement is timed with ideal clocks, the
tree with propagated clocks, both on placement parasitics.

.. list-table::
   :header-rows: 1
   :widths: 10 42 12 12 12 12

   * - run
     - change
     - placed WNS (ns)
     - placed TNS (ns)
     - tree WNS (ns)
     - tree TNS (ns)
   * - g0
     - none (release 1.3's RTL and flow at 7.575 ns)
     - -0.077
     - -1.3
     - not kept
     - not kept
   * - g1
     - copies of the sorters' broadcast registers, the window registers and
       the stall register
     - -0.091
     - -1.8
     - -0.237
     - -89.8
   * - g2c
     - g1, copies of each group's write word and of the sweep start, at most
       eight registers on a clock gate
     - -0.090
     - -2.1
     - -0.206
     - -80.6
   * - g2d
     - g2c with the clock gates as before (4 threads at the tree)
     - -0.090
     - -2.1
     - -0.338
     - -93.3
   * - g3
     - g2d, one clock gate on each group of eight sorter entries, enabled by
       registered terms
     - -0.090
     - -2.5
     - -0.013
     - -0.03

The tree figures are the flow's own report (``cts_timing.rpt``). g0's tree
stage was built again from the changed RTL by mistake, so only its placement
belongs to 1.3's RTL.

g1. Synthesis had merged equal registers: the sorters' key broadcast served
both sorters from one register set, and the two groups' write words came from
one register set as well. With the copies kept (``flow/synth.tcl`` stops when
fewer than the RTL's 712 copies reach the netlist), the placed sorter loop
went from -0.007 ns (g0) to +0.056 ns and the stall-driven SRAM enables from
+0.462 ns to +1.215 ns at placement. After the tree every class but the
SRAM paths still missed by 0.1 to 0.2 ns:

::

   sorter insertion loop   6795   195   -0.205  sorter_b_busy$_DFF_PN0_/Q -> u_sorter_b.g_entry[0].u_gate.u_cell/GATE
   phase units and CORDIC  2177    63   -0.200  u_phase_b.point_y[2]$_DFF_P_/Q -> u_phase_b.vector_1[30]$_DFF_P_/D
   detector                5025     9   -0.183  u_detector.cell_start$_DFF_PN0_/Q -> u_detector.g_column[12].u_gate.u_cell/GATE
   sweep step loop         1227    18   -0.154  sweep_start$_DFF_PN0_/Q -> a_select[36]$_DFFE_PN0P_/D
   bank capture and address 2181    6   -0.144  cell_data[20]$_DFF_PN0_/Q -> u_group_a.bank0.din[20]$_DFF_PN0_/D

The sorter's worst path ended at an entry's clock gate, whose clock arrived at
1.93 ns against 2.49 ns at the launching register: the gate sits ahead of the
two buffer levels of its gated subtree, so an enable taken from the compares
had 0.56 ns less than a register's data input. The write-word path still
carried four hold delay cells of the SRAM data inputs (1.2 ns each) on the
wire to group A's even cell register.

g2c and g2d. Copies of the write word and the sweep start cleared the write
path (bank capture +0.648 ns in g3). Limiting each clock gate to eight
registers (g2c) was meant to remove the gated subtree, but the tree builder
still put two buffer levels behind every one of the 1,182 clones. The area
rose by 72,000 um2 and the gates' clocks came no closer to their launching
registers, so the limit was taken out again (453e4b9).

g3. Each group of eight sorter entries has one clock gate, enabled by the
group's registered insert flag or ``clear``, and each entry's load became a
register enable. The compares now end at data inputs, timed against the
registers' own clock. The change adds about 2,600 multiplexers (42,000 um2 at
synthesis), and the tree stage met the period within 13 ps:

::

   bank and list inputs       704     0    0.018  select_b[29]$_DFF_PN0_/Q -> u_group_b.bank0.u_macro/A_MEN
   bank read                  512     0    0.215  u_group_a.bank0.u_macro/A_DOUT[29] -> data_a[29]$_DFF_PN0_/D
   detector                  5025     1   -0.013  u_detector.cell_start$_DFF_PN0_/Q -> u_detector.window[0][36]$_DFF_P_/D
   phase units and CORDIC    2177     0    0.002  u_phase_a.vector_5[17]$_DFF_P_/Q -> u_phase_a.vector_7[50]$_DFF_P_/D
   sorter insertion loop     6711     3   -0.008  u_sorter_b.g_group[2].valid_copy$_DFF_PN0_/Q -> u_sorter_b.entry_dbin[159]$_DFFE_PP_/D
   sweep step loop           1224     0    0.049  u_map_input.g_start[1].start_copy$_DFF_PN0_/Q -> u_sweep.g_census[0].queued_some[23]$_DFFE_PN0P_/D

Every RTL change of the grade keeps the locked bench passing (16 of 16, 2,600
pairing cycles at 7.575 ns) and is proved equivalent to release 1.3's RTL by
``make rtl-equiv``: registers are matched by name, each copy with the register
that it copies, and flops behind clock gates are taken as enable flops, so
that the sorters' new gating compares with the old. The proof fails on a copy
that differs (fault ``sorter_copy_differs``) and on a group gate that leaves
out ``clear``.

Synthesis maps for area (``map -B 0.9`` with area recovery), so carry chains
that are not on the mapper's longest path come out as ripple chains. A delay
target (``map -D``) changed nothing, because the mapper's own longest path is
longer than any useful target, and mapping without area recovery cost 28% of
the cell area (89,378 cells). Neither was taken.

Routing and closure of g3
-------------------------

g3 went on through routing and the closure stages at 7.575 ns. Global routing
first stopped after 100 rounds with three gcells one track over, all at group
A's channel mouths:

::

   Metal3          687558        285709           41.55%             1 /  0 /  1
   Metal5          849835        103672           12.20%             1 /  0 /  2
   [ERROR GRT-0116] Global routing finished with congestion.

With Metal3 and Metal5 at 42% and 12% overall, less of them is kept back
(0.2 and 0.1 instead of 0.3 and 0.15, d91b24c), and the route from the saved
tree stage ended with no overflow. Detailed routing took four rounds
(6,469, 6,050, 115, 0 violations).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage (slow corner setup, fast corner hold)
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
   * - tree
     - -0.013
     - -0.03
     - +0.098
   * - global route, after repair
     - -0.545
     - -10.85
     - -0.382 (repaired later)
   * - routed, extracted
     - -0.881
     - -62.75
     - -0.073
   * - repair on extracted wires
     - -0.353
     - -10.17
     - +0.039
   * - closure
     - -0.226
     - -0.31
     - +0.042
   * - sizing, rounds 1 to 4
     - -0.226, -0.147, -0.224, -0.130
     - -0.31 to -0.13
     - +0.042

Release 1.3 took the same stages from -1.50 ns to +0.137 ns at 8.333 ns. After
sizing one endpoint was left, a CORDIC stage of phase unit B:

::

   -0.130 u_phase_b.vector_5[35]$_DFF_P_/Q u_phase_b.vector_7[32]$_DFF_P_/D
    0.003 u_phase_b.vector_5[35]$_DFF_P_/Q u_phase_b.vector_7[31]$_DFF_P_/D

The path is 35 cells of two dependent 18-bit additions, launched at 2.63 ns
and captured at 2.33 ns of clock latency. The register's own paths have
2.311 ns of setup slack and its input 0.642 ns of hold slack at the fast
corner, so the new skew stage (``flow/rdp/skew.tcl``, 95f92da) puts its clock
pin behind ``sg13g2_buf_1`` delays, enough to cover twice what a register
lacks against the 0.05 ns setup margin. Its first version, which counted from
zero slack, gave +0.001 ns with three buffers on g3's sized base. With the
margin (48d40b3) three registers moved:

::

   skew: u_phase_b.vector_7[32]$_DFF_P_ lacks 0.180 ns, clock behind 4 buffers (launch 2.311 ns, hold 0.642 ns)
   skew: u_phase_b.vector_7[31]$_DFF_P_ lacks 0.047 ns, clock behind 1 buffers (launch 1.838 ns, hold 0.558 ns)
   skew: u_phase_b.vector_7[33]$_DFF_P_ lacks 0.044 ns, clock behind 1 buffers (launch 1.465 ns, hold 0.595 ns)

and the stage ended at +0.085 ns of setup with hold at +0.012 ns at the fast
corner. The hold that it lost is on the scan input of ``vector_7[32]``, whose
chain neighbour ``vector_7[41]`` is clocked on time, and the stage had
checked hold at the data input only. The stage now repairs hold after its
insertions (8ff799f). On the same sized base that version ended at +0.085 ns
of setup and +0.099 ns of hold, with six hold buffers. The record run g3s
below was built at 48d40b3 and carries the first version's +0.012 ns.

Run g3s is g3 from its sized base through the skew stage, the final stage,
the views, the Doppler revision and both sign-off runs (``make signoff``).

Sign-off of g3s
---------------

The base ended ``SIGNOFF PASS rdp: 30 passed`` with ``--record``, lock
included. Against release 1.3's record run r13d:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - r13d, 8.333 ns
     - g3s, 7.575 ns
   * - setup, slow / typical / fast
     - +0.137 / +1.779 / +2.444 ns
     - +0.085 / +1.223 / +1.815 ns
   * - hold, fast
     - +0.076 ns
     - +0.012 ns
   * - power on the workload, clock network
     - 15.23 mW, 3.69 mW
     - 20.30 mW, 5.45 mW
   * - clock slew, typical; port-register skew
     - 135.2 ps; 0.455 ns
     - 146.4 ps; 0.472 ns
   * - cells at synthesis; cell area; utilization
     - 46,667; 1.114 mm2; 48.7%
     - 54,230; 1.230 mm2; 51.0%

The hold figure is the scan input of ``vector_7[32]`` behind the skew stage's
buffers, which the stage now repairs. The power scales with the clock to
16.75 mW, and the rest comes with the 7,563 more cells and their clock. The
clock slew is over the 140 ps that the grade keeps as a margin for the
Doppler revision's added sink, within sign-off's 150 ps.

Worst path of each class at the end
-----------------------------------

Run g3s, final database on the slow corner of its views:

::

   clk_core period 7.575000 ns, slow corner, extracted (build/rdp/views/rdp_slow.spef), propagated clocks

   class                           endpoints   failing   worst ns  worst path
   bank and list inputs                  704         0      0.251  slope$_DFFE_PN0P_/Q -> u_group_b.bank0.u_macro/A_MEN
   bank capture and address             2277         0      0.315  cell_copies[33]$_DFF_PN0_/Q -> u_group_b.bank0.din[1]$_DFF_PN0_/D
   bank read                             512         0      0.219  u_group_b.bank1.u_macro/A_DOUT[35] -> data_b[99]$_DFF_PN0_/D
   crossings                              99         0      4.597  u_reset_core.released$_DFF_PN0_/Q -> u_ring.u_core_reset.meta$_DFF_PN0_/D
   detector                             5025         0      0.227  u_detector.cell_start$_DFF_PN0_/Q -> u_detector.window[0][45]$_DFF_P_/D
   list read                              44         0      0.450  u_list_a.ram.u_macro/A_DOUT[11] -> u_bank_address.g_map[0].bin[4]$_DFF_PN0_/D
   map port                               40         0      0.226  u_map_input.hold_valid$_DFF_PN0_/Q -> map_ready$_DFF_PN0_/D
   pair checker and target output       1746         0      0.670  cand_valid$_DFF_PN0_/Q -> u_target.entry[500]$_DFF_PN0_/D
   phase units and CORDIC               2177         0      0.099  u_phase_b.vector_5[35]$_DFF_P_/Q -> u_phase_b.vector_7[33]$_DFF_P_/D
   projection                            147         0      0.719  fine_doppler[3]$_DFF_P_/Q -> u_projector.product[16]$_DFF_P_/D
   sorter insertion loop                6711         0      0.085  u_sorter_b.g_group[4].valid_copy$_DFF_PN0_/Q -> u_sorter_b.entry_idx[77]$_DFFE_PP_/D
   sweep step loop                      1224         0      0.251  a_select[41]$_DFFE_PN0P_/Q -> u_sweep.read_key[13]$_DFFE_PN0P_/D
   target port                           273         0      0.230  tgt_ready -> u_target.count[2]$_DFFE_PN0P_/D

The bank read keeps +0.219 ns. Its worst path has the macro's clock at
1.87 ns and the capture register's at 2.44 ns (slow corner, derated), 0.57 ns
later, because the tree builder balances the SRAM clock pins as registers
while the capture registers sit behind the gated subtree of their capture
gate. The SRAM's 6.82 ns to ``A_DOUT`` and two wire buffers (0.72 ns) to its
register fit in what the later clock leaves.

Doppler revision on the 1.4 base
--------------------------------

The metal-only ECO ran on g3s's routed base (``make eco-final``). Its first
run stopped on a full stage net, ``u_bank_address.g_map[0].bin[3]`` with eight
loads and no repeater with room, so a full net now hands one gate load to a
spare buffer, which then also feeds the revision (208057e). The revision then
routed, but it does not sign off:

::

   FAIL  slack        fail setup/func/slow_1p08V_125C: -0.64463 ns (at least 0), select_a[29]$_DFF_PN0_/Q to u_group_a.bank0.u_macro/A_MEN
   FAIL  electrical   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_list_b.ram.u_macro/A_DOUT[7] 71.7 fF (at most 64)
   FAIL  equiv        fail macros: 2 of 2708 macro inputs differ from the synthesised netlist: u_group_a.bank0.u_macro/A_MEN, u_group_a.bank0.u_macro/A_REN
   FAIL  gatesim      fail final/test=edges,seed=7: ... record 3 is 01e01e07c9f0fa30, expected 01e01e07c9f00220

The setup miss is finding 22 of the design review seen on a new base. The
patch found 202 spares whose pins the router cannot reach under the base's
wiring, among them both NAND3 spares of stage site A, so ``stage_a_ones_low``
took ``spare_ring_0_10`` from the ring cluster and drives 125 fF through a
1.7 ns slew. The capacitance miss on list B's read data is a tap of the same
kind. The equivalence miss is of another cause: the patch script decodes the
enables of banks 0 and 3 from ``select_a`` as release 1.3's synthesis built
them, and on the 1.4 netlist group A bank 0's read enable comes out wrong, which
the bench's edge test sees as a wrong neighbour at bin 0. Every item stands in
``signoff/pending`` with its figure, and ``signoff/base_layers.txt`` keeps
release 1.3's hashes, since the plan writes it again only once the revision
passes on the record base.

Run g4: spare outputs kept clear
--------------------------------

Run g4 builds g3's base again from its clock tree database (unchanged, so the
stages up to the tree were taken as they were) at f92cea5, and was signed off
at 3dd8d5d, whose base flow is the same. From the route stage on, every spare
output keeps a Metal2 routing blockage over the longest part of its Metal1
shape that stands 0.3 um clear of the cell's other pins, and the spares are
fixed, until the finish stage removes the 920 blockages. Pin access on the tree database found an access point for every
pin with them in place (``#stdCellPinNoAp = 0``). Global routing ended with
no overflow, Metal2 at 45.9% and Metal3 at 38.1%, and detailed routing took
six rounds and four more after the antenna repair (23,751, 6,513, 5,818, 137,
4, 0, then 1,296, 80, 48, 0 violations).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage (slow corner setup, fast corner hold)
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
   * - global route, after repair
     - -0.545
     - -11.86
     - -0.370 (repaired later)
   * - routed, extracted
     - -0.755
     - -62.74
     - -0.024
   * - repair on extracted wires
     - -0.278
     - -3.61
     - +0.034
   * - closure
     - -0.223
     - -2.58
     - +0.038
   * - sizing, rounds 1 to 4
     - -0.223, -0.155, -0.264, -0.162
     - -0.32 at the end
     - +0.045
   * - skew
     - +0.051
     - 0
     - +0.100

The skew stage moved 22 registers behind 30 ``sg13g2_buf_1`` in all (15 of
the detector's line entries, the rest CORDIC stages) and then repaired hold
with 11 buffers, which it had not done in g3s. The base signed off:

::

   SIGNOFF PASS rdp: 30 passed; not applicable: frozen, rebuilt, levels, record
   figures: bench_pair_cycles=2600 synth_cells=54230 cell_area_um2=1.2311e+06 power_mw=20.315
            period_ns=7.575 setup_slack_ns=0.051373 hold_slack_ns=0.057099

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - g3s
     - g4
   * - setup, slow / typical / fast
     - +0.085 / +1.223 / +1.815 ns
     - +0.051 / +1.241 / +1.825 ns
   * - hold, fast
     - +0.012 ns
     - +0.057 ns
   * - power on the workload, clock network
     - 20.30 mW, 5.45 mW
     - 20.32 mW, 5.47 mW
   * - clock slew, typical; port-register skew
     - 146.4 ps; 0.472 ns
     - 145.2 ps; 0.464 ns
   * - IR drop, worst rail
     - 0.078%
     - 0.083%
   * - cell area; utilization
     - 1.230 mm2; 51.0%
     - 1.231 mm2; 51.0%

The worst path of each class on g4's final database (``make path-classes
CLASS_STAGE=6_final``):

::

   clk_core period 7.575000 ns, slow corner, extracted (build/rdp/views/rdp_slow.spef), propagated clocks
   worst slack 0.051 ns, total negative slack 0.0 ns

   class                           endpoints   failing   worst ns  worst path
   bank and list inputs                  704         0      0.115  u_bank_address.g_map[0].offset[4]$_DFF_PN0_/Q -> u_group_a.bank0.u_macro/A_MEN
   bank capture and address             2277         0      0.249  cell_copies[33]$_DFF_PN0_/Q -> u_group_b.bank0.din[1]$_DFF_PN0_/D
   bank read                             512         0      0.210  u_group_a.bank2.u_macro/A_DOUT[28] -> data_a[156]$_DFF_PN0_/D
   crossings                              99         0      4.549  u_reset_core.released$_DFF_PN0_/Q -> u_ring.u_core_reset.meta$_DFF_PN0_/D
   detector                             5025         0      0.051  u_detector.cell_data[31]$_DFFE_PP_/Q -> u_detector.g_column[29].entry[0][14]$_DFF_P_/D
   list read                              44         0      0.423  u_list_a.ram.u_macro/A_DOUT[9] -> select_a[31]$_DFF_PN0_/D
   map input and writer                  357         0      0.919  u_map_input.hold_valid$_DFF_PN0_/Q -> u_map_input.u_count_gate.u_cell/GATE
   map port                               40         0      0.586  u_map_input.hold_valid$_DFF_PN0_/Q -> map_ready$_DFF_PN0_/D
   other                                 240         0      0.884  phase_b[0]$_DFF_P_/Q -> rec_valid$_DFF_PN0_/D
   pair checker and target output       1746         0      0.696  cand_valid$_DFF_PN0_/Q -> u_target.entry[306]$_DFF_PN0_/D
   phase units and CORDIC               2177         0      0.087  u_phase_a.point_y[1]$_DFF_P_/Q -> u_phase_a.vector_1[49]$_DFF_P_/D
   projection                            147         0      0.783  fine_doppler[3]$_DFF_P_/Q -> u_projector.product[16]$_DFF_P_/D
   settings and status                   498         0      2.595  frame_count[1]$_DFF_PN0_/Q -> u_config.frames[15]$_DFF_PN0_/D
   sorter insertion loop                6711         0      0.099  u_sorter_b.g_group[1].valid_copy$_DFF_PN0_/Q -> u_sorter_b.entry_key[494]$_DFFE_PP_/D
   sweep step loop                      1224         0      0.349  a_select[40]$_DFFE_PN0P_/Q -> u_sweep.read_key[4]$_DFFE_PN0P_/D
   target port                           273         0      0.229  tgt_ready -> u_target.count[2]$_DFFE_PN0P_/D

The hold figure is the output hold of the ring's port ``ring_out``
(+0.057 ns). Between registers the worst hold is +0.100 ns, a scan input in
``u_select_a``.

The clock slew is still over the grade's 140 ps margin. Its worst pins are
the sinks of the settings ring's staged clock, a ``clk_ring`` tree behind one
gate whose leaf buffers the tree builder left 300 to 750 um from their four
sinks each (``clkbuf_4_0_0_u_ring.staged_clock`` at x 767 um for sinks at x 22
to 377 um), so those leaves drive up to 650 um of wire. Moving such a leaf to
its sinks after the tree is the next change of the clock stage. The ring runs
at 40 ns, so the late, slow edges cost no setup there.

Doppler revision on g4
~~~~~~~~~~~~~~~~~~~~~~

The patch's access check found 56 spares with a pin that the router cannot
reach, against 202 on g3s's base, and none at the stage sites, so the wrap
terms now take their NAND3 spares there. The first run stopped in the timing
of the patch (``STA-1670``, a syntax error in the revision's own SPEF): the cut
of ``spare_list_a_11_low``, a tie net whose spare inputs had all left, kept a
loop of 35 nm Metal2 jogs with no pin, because their nodes lie inside each
other's shapes and the dead-end walk took them for junctions. The cut now also
removes every piece that reaches neither a kept pin nor held wiring
(3dd8d5d).

The equivalence miss of g3s had a cause of its own. On the 1.4 netlist,
synthesis decodes group A bank 0's neighbour term from the corrected select
bit 27 and from its own terms of the stage flops for bit 28, so on a wrap up
the corrected select never enabled bank 0. The patch now evaluates each edge
bank's enable from the cells' Liberty functions on a wrap, against the
opposite edge bank's (3b77a4a). Only ``read_a[0]`` disagrees, and it is taken
over by a mux of spare NAND gates beside its decode. On g3s's base that patch
was proved equivalent to its synthesis (``signoff run --only equiv``: the one
failing item was the pending row that nothing failed under). On g4 its mux
first read the opposite bank's enable, whose decode reads the corrected select,
and missed at ``A_MEN`` by 0.595 ns. It now takes the decodes' read strobe
(``_22027_``, valid and no stall), which the patch finds as the net that equals
the opposite enable on every wrap and reads no select bit (2c81d9e).

The revision's sign-off run on g4 (``build/signoff/rdp_eco``, 2c81d9e) ended:

::

   SIGNOFF FAIL rdp_eco (not signed off): 25 passed; failed: gatesim, equiv, rtl; open: slack, electrical, faults, record
   FAIL  equiv        6 of 7 items passed: nothing fails under the pending row rdp_eco:equiv: remove the row
   OPEN  slack        fail setup/func/slow_1p08V_125C: -0.66424 ns, u_list_b.ram.u_macro/A_DOUT[21] to spare_stage_a_0/D; 1 of 19631 endpoints miss
   OPEN  electrical   fail capacitance/func/slow_1p08V_125C: u_list_b.ram.u_macro/A_DOUT[7] 78.38 fF (at most 64)

``equiv``, ``rtl`` and ``gatesim`` failed only on their pending rows, which
nothing failed under, and the rows are gone. ``faults`` and ``record`` stay
open because ``signoff/base_layers.txt`` and ``runs/signoff.csv`` keep
release 1.3's Doppler figures. No cell was added or moved, 110 spares were
used, and hold met with +0.057 ns. The capacitance miss is list B's bit 7:
the tap's branch added 51 fF of wire to the pin's 26 fF net, although the
tap's spare stands 70 um from the pin.

The patch misses setup at one endpoint, the seam flag's data input:

::

   u_list_b.ram.u_macro/A_DOUT[21]        5.685    7.641   list B clock at 1.956 ns
   wire6185/X (sg13g2_buf_1, 95 fF)         0.569    8.210   base's first repeater
   spare_grid_5_19/X (sg13g2_buf_2)         0.437    8.647   tap, back up to the list site
   spare_list_b_5/Y, spare_list_b_11/Y      0.337    8.984   up, none
   spare_list_b_14/X (sg13g2_buf_8)         0.197    9.181   send
   four spare buf_8 repeaters               1.015   10.195   1,650 um to stage site A
   spare_stage_a_11/Y (sg13g2_nand2_1)      0.119   10.314
   spare_stage_a_0/D                                 10.314   required 9.650, slack -0.664

Map A's term reaches the same input with +0.695 ns, because list A lies
900 um above the flag and the base drives its sign bit with a ``buf_4``. List
B lies 1,650 um from the flag, on the other side of the die, and its sign bit
leaves the SRAM through a ``buf_1`` 180 um below the list site. The SRAM's
clock-to-output (5.69 ns) leaves 2.0 ns for the tap, four levels and the wire.
A trial of the patch on g4's base with the last levels made at the base's
repeater instead of at the site (not committed) made it worse: the ``and3``
spare nearest that point is at the site, the ``buf_1`` then drove 145 fF, and
the miss grew to 0.681 ns. A metal-only patch cannot make the base's repeater stronger or move
the flag, so the base must change. In the timer on the patched database, with
``wire6185`` taken as an ``sg13g2_buf_8`` (``replace_cell``, parasitics as
extracted), the miss fell to 0.149 ns. The rest is the repeater chain, which
zigzags between clusters: its third repeater drives 1,000 um from
``spare_list_b_stage_b_1_1`` to ``spare_list_a_stage_a_2_1`` in 0.405 ns, and
the tap buffer that a strong base repeater makes needless takes 0.27 ns more.

Run g5: list pin buffers and the status fix
-------------------------------------------

Run g5 is the first full build on this machine from an empty build folder:
synthesis and floorplan at 4e3c9c8, which carries the ring segment's status
fix (run record Status snapshot under a core reset), and every later stage at
8f59589, whose place stage puts one ``sg13g2_buf_8`` at each SRAM pin of list
bits 7 to 11 and 21. The later commits change only the Doppler patch, tests and
documents, so the base's stage hashes hold for the commit that signed it off.
Synthesis gave 54,269 cells (g4: 54,230), 39 more for the ring segment's 31
flops and its clock gate. The floorplan check on the placement read 55.87%
utilization of the notched core (1,156,947 um2 of cells, 1,342,519 um2 of
macros over 4,473,425 um2). Global routing ended without overflow (Metal2
45.8%, Metal3 38.2%), and detailed routing took eight rounds and four more
after the antenna repair (24,709, 6,665, 6,123, 98, 6, 1, 1, 0, then 1,766,
96, 66, 0 violations).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - stage (slow corner setup, fast corner hold)
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
   * - placement
     - -0.09
     - -2.28
     - not repaired
   * - clock tree
     - +0.01
     - 0
     - +0.10 (1,213 hold buffers)
   * - global route, after repair
     - -0.206
     - -1.3
     - repaired later
   * - routed, extracted
     - -1.191
     - -65.84
     - -0.009
   * - repair on extracted wires
     - -0.283
     - -3.96
     - +0.063
   * - closure
     - -0.028
     - -0.03
     - +0.063
   * - sizing, rounds 1 to 4
     - -0.028, +0.022, +0.037, +0.022
     - 0 at the end
     - +0.101
   * - skew
     - +0.056
     - 0
     - +0.101

The skew stage gave one register (``u_sorter_a.entry_key[178]``) a later
clock. Four clock sinks stayed over the sizing stage's 0.235 ns at the slow
corner through all four rounds, since their leaf buffers were already the
strongest; the tree builder leaves those leaves long.

Both sign-off runs of the base, at 6ea4456 and at b31843d (``--record``),
ended with the same figures and one failing check:

::

   SIGNOFF FAIL rdp (not signed off): 29 passed; failed: faults; not applicable: frozen, rebuilt, levels, record
   figures: bench_pair_cycles=2600 synth_cells=54259 cell_area_um2=1.2368e+06 power_mw=20.357
            period_ns=7.575 setup_slack_ns=0.056181 hold_slack_ns=0.10055

The fault ``sorter_copy_differs`` runs ``make rtl-equiv``, which without the
fault compared the RTL with release 1.3's, and the status fix makes the ring
segment differ (56 unproven equivalence cells). The second run compared with
4e3c9c8, the fix's own commit, and the comparison then stopped on its sorter
register correspondence (``u_sorter_a.new_key_gold``), because that commit
already holds the register copies that the proof matches with release 1.3's
registers. ``make rtl-equiv`` now takes ``rtl/ring_segment.sv`` at 4e3c9c8
and every other RTL file at release 1.3 (c0434a7). The clean run passes with
90 register copies matched, and with the fault applied it leaves 2 unproven
cells. The ring segment's change is covered by ``make bench-status``. A third
sign-off run of the same base at decbbf4 with ``--record`` passed:

::

   PASS  faults       10 of 10 items passed, 381 s
   SIGNOFF PASS rdp: 30 passed; not applicable: frozen, rebuilt, levels, record

Its figures equal those of the two earlier runs, so ``runs/signoff.csv`` did
not change.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - g4
     - g5
   * - setup, slow / typical / fast
     - +0.051 / +1.241 / +1.825 ns
     - +0.056 / +1.306 / +1.858 ns
   * - hold, fast
     - +0.057 ns
     - +0.101 ns
   * - power on the workload, clock network
     - 20.32 mW, 5.47 mW
     - 20.36 mW, 5.49 mW
   * - clock slew, typical; port-register skew
     - 145.2 ps; 0.464 ns
     - 134.2 ps; 0.443 ns
   * - IR drop, worst rail
     - 0.083%
     - 0.039%
   * - worst SRAM output load, slow
     - 78.4 fF in the Doppler revision (list B ``A_DOUT[7]``)
     - 55.9 fF in the base (group A bank 0 ``A_DOUT[13]``)
   * - cell area; sign-off's utilization of the core box
     - 1.231 mm2; 51.0%
     - 1.237 mm2; 51.1%

The worst setup path ends at a sorter entry key, and the worst hold is the
write data of list A at the fast corner.

Doppler revision on g5
----------------------

The patch was tried on g5's repaired route (``5_2_repair.odb``, with the spare
output blockages removed as the finish stage removes them) before the base
was finished, and then run on the final base. The trial found three faults of
the patch script, each fixed before the final run (51c6aa9):

* the clock pin of the recorded flag spare ``spare_stage_a_0`` lies under the
  base's wiring, so the nearest free spare flop, ``spare_stage_a_1`` 7.6 um
  away, takes its place on the recorded leaf;
* synthesis decoded group B bank 0's enable from the stage flops without the
  select bits, which the script took as an error, while the enable check
  further on gives such an enable its mux;
* the router can reach none of the six ``nand2_2`` that the select corrections
  leave, so a ``nand2_1`` drives that mux.

With the list pin buffers and the way over the stage sites, the seam flag met
setup in the trial with +0.343 ns, against -0.664 ns on g4:

::

   u_list_b.ram.u_macro/A_DOUT[9]          5.602    7.569   list B clock at 1.968 ns
   list_b_pin_buffer9/X (sg13g2_buf_8)      0.153    7.722   base's pin buffer
   spare_list_b_0, _4, _11 (nand3, nor3, nor2)  0.571    8.293
   spare_list_b_14/X (sg13g2_buf_8)         0.178    8.471   send
   four spare buf_8 repeaters               0.819    9.290   list B to stage site B to stage site A
   spare_stage_a_10/Y (sg13g2_nand2_1)      0.160    9.450
   spare_stage_a_1/D                                 9.451   required 9.793, slack +0.343

On the final base the patch (6ea4456, 97 spares, no cell added or moved)
routed in metal alone with no DRC marker and no antenna violation, and its own
timing on its extracted wires missed setup at group A bank 0:

::

   setup_wns_slow -1.0378    patch_setup_slow -1.037798 u_group_a.bank0.u_macro/A_MEN
   hold_wns_fast   0.1003    patch_hold_fast   0.223292 u_group_a.bank3.u_macro/A_ADDR[1]

In g4 that bank's enable missed the wrap in its decode and took the mux on
the decodes' read strobe. In g5's netlist it follows the wrap, so it kept
the path from the sign bit's stage flop through the base's select logic, the
wrap term gate (``spare_bank_address_0_2``, 0.70 ns into a long wire) and the
select correction (``spare_select_a_7``, 0.50 ns) to the decode, 6.1 ns in
all. Its A_REN missed by 0.506 ns, bank 3's A_MEN by 0.112 ns and bank 1's
by 0.079 ns on the same path. A second run (c381270) put every edge enable
that has a read strobe on the mux and moved the select loads that reach only
muxed and inner banks back to the base's select. The nearest free NAND gates
for bank 0's mux stood at stage site A and the select site, so the base's own
decode path gained 2.3 ns, and the patch missed by 3.012 ns (group B bank 3's
A_MEN by 0.963 ns). That change was taken back (e321824).

Two more runs on the same base moved the wrap off the decodes' select path:

* 7884705 took over the decode's own output, found from the enable back
  through its five buffers, with the NAND mux. With placement estimates for
  the patch's nets group A bank 0 kept +0.583 ns, but on the drawn wires it
  missed by 1.495 ns. The decode sits at the select site and kept only
  0.56 ns in the base, and the nearest free NAND gates stood 130 um from it,
  so the two mux levels took 1.21 ns where the estimate gave 0.16 ns.
* 52efb64 leaves each edge bank's decode on the base's select and holds one
  of its stage inputs on a wrap with a spare AND, at the value with which the
  decode passes the read strobe. For group A bank 0 that is the cell-bank term
  at ``_63553_/B1``, so the decode's select inputs keep the base's timing.
  The input is found by evaluating the decode on every wrap. Its first run
  stopped on an antenna ratio of 254 on the 276 um branch to group B bank 0's
  AND, which now gets repeaters. The second run missed by 0.168 ns at group A
  bank 1: the select drivers now fed the decodes and the 117 um branch to the
  correction, and ``_54863_`` (``nand3_1``) took 0.94 ns in place of 0.42 ns.
  The correction of ``select_a[27]`` and ``[28]`` now goes behind the buffer
  that leads from the decodes to the select registers, so the decodes keep
  the base's driver and wiring.

The third run met timing, with 101 spares, no DRC marker and no antenna
violation:

::

   setup_wns_slow 0.0562   setup_tns_slow 0.0   hold_wns_fast 0.0998
   patch_setup_slow 0.262833 u_select_a.read_carry[28]$_DFF_PN0_/D
   patch_hold_fast  0.224251 u_group_a.bank3.u_macro/A_ADDR[1]

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - patch, slow corner
     - WNS
     - group A bank 0 ``A_MEN``
     - patch's own worst
   * - 6ea4456, enables on the corrected select
     - -1.038 ns
     - -1.038 ns
     - -1.038 ns
   * - 7884705, NAND mux at the decode's end
     - -1.495 ns
     - -1.495 ns
     - -1.495 ns
   * - 52efb64, held stage input, correction behind the buffer
     - +0.056 ns
     - +0.238 ns
     - +0.263 ns

The Doppler revision's sign-off run on that patch, at 597a603 with
``--record``, passed every check:

::

   PASS  slack        39 of 39 items passed, 382 s
   PASS  frozen       15 of 15 items passed, 609 s
   PASS  faults       7 of 7 items passed, 300 s
   SIGNOFF PASS rdp_eco: 31 passed; not applicable: rebuilt, levels, record
   figures: synth_cells=54303 power_mw=20.366 period_ns=7.575 setup_slack_ns=0.05618
            hold_slack_ns=0.099812 eco_cells_added_or_moved=0

``make eco-checks check-masks check-base-layers`` passed on it, with
``signoff/base_layers.txt`` written from g5's base GDS: the base matches on all
34 layers, and the Doppler GDS differs on Metal1, Via1, Metal2, Via2 and Metal3
alone. ``make checks`` passed on the base.

The 120 MHz grade
-----------------

``make views-120`` wrote both revisions' constraints again with the core
period at 8.333 ns into ``views_120``, and ``make timing-120`` timed g3s's
routed base on them in a sign-off run of its own
(``build/signoff/rdp_120``):

::

   PASS  slack        39 of 39 items passed, 187 s
   PASS  clocks       16 of 16 items passed, 279 s
   FAIL  sdc          20 of 21 items passed, 279 s
           fail target/clk_core: 8.333 ns (at most 7.575), the shortest period of any mode, against the design's target_ns

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (g3s base)
     - 132 MHz
     - 120 MHz
   * - setup, ``func``, slow / typical / fast
     - +0.085 / +1.223 / +1.815 ns
     - +0.843 / +1.981 / +2.573 ns
   * - hold, fast
     - +0.012 ns
     - +0.012 ns
   * - port-register skew, ``clk_core``
     - 0.472 ns
     - 0.472 ns

The one failing item is the design's own target of 7.575 ns, which a set at
8.333 ns cannot meet by construction. The Doppler revision's run on its own
120 MHz set (``build/signoff/rdp_eco_120``) met setup at every corner, so at
8.333 ns the patch's far spare fits, and its only other failing item was the
pending row for the 132 MHz setup miss, which matched nothing at that period.
Its equivalence miss does not depend on the period.

On g4's base (``make timing-120`` at 2c81d9e) the same set gave +0.809 /
+1.999 / +2.583 ns of setup and +0.057 ns of hold, with port-register skew
0.464 ns, and again failed only the design's target. The Doppler revision on
g4 met setup at 8.333 ns with +0.094 ns, at the seam flag's data input, so
at 120 MHz only its capacitance miss on list B's bit 7 remains, which does not
depend on the period.

On g5's base the same steps ran by hand at 5bb0597, with the base's own
commands of ``make views-120`` and the base's sign-off run of ``make
timing-120``, since the Doppler revision of g5 had no views yet. They gave
+0.814 ns of setup and +0.101 ns of hold, and failed only the design's
target again. The Doppler revision's half of the same steps, run by hand at
ca4e1a6 on its signed-off views, gave +0.814 ns of setup and +0.100 ns of hold
with the same single failure:

::

   FAIL  sdc          20 of 21 items passed, 558 s
           fail target/clk_core: 8.333 ns (at most 7.575), the shortest period of any mode, against the design's target_ns
   figures: period_ns=8.333 setup_slack_ns=0.81418 hold_slack_ns=0.10055

``make bench-120`` ran the bench's ring
and reset tests at 8.333 ns, where the ratio of the clocks moves the phases
at which the crossings are hit: 5 of 5 passed (``ring``, ``reset_core``,
``reset_ring``, ``reset_both``, ``reset_sweep``). On g5's RTL, with the
status fix, it passed 5 of 5 again at decbbf4.

What would be tried next
------------------------

- Make the release run of 1.4 from a clean clone (``make signoff THREADS=8
  SIGNOFF_FLAGS=--release``). It rebuilds g5 from an empty build folder and
  compares the base GDS with the layer hashes that 52efb64 wrote from g5.
- Keep the recorded flag spare's pins clear of the base's wiring, so that the
  flag is the recorded spare.
- Move each clock leaf buffer that the tree builder left far from its sinks to
  their middle after the tree. Four clock sinks stayed over the sizing stage's
  bound on g5 (run record Speed grade, Run g5).
