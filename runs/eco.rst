ECO revision on the closed base
===============================

The ECO revision ``rdp_eco`` makes the Doppler neighbour circular (Navsari-RDP
specification, section ECO revision). It is built by ``flow/rdp/eco.tcl`` as a
patch of the routed base database, with macros, pins and the clock tree kept.
The base here is the routed database of the current flow at eight threads,
whose closure stage reads -0.398 ns of setup (TNS -1.36 ns) at the slow corner
and +0.088 ns of hold at the fast one, as run c5 in Timing closure. Every run
below was made from the files of commit fd757ba, e1 and e2 with earlier
versions of ``flow/rdp/eco.tcl``, with
``make eco-source eco-synth eco-route eco-final THREADS=8``. No base stage was
made again. Timing is on extracted wires, setup at the slow corner and hold at
the fast one unless stated.

=====  ==============================================================  =================================
run    ECO script                                                      sign-off folder
=====  ==============================================================  =================================
e1     seam terms beside the lists, one ``sg13g2_or4_1`` between them  not run
e2     seam terms at the list pins, a NAND at the flag, 500 um bound   ``/var/cache/navsari-rdp/h_eco2/so_1``
e3     e2, inner banks decoded from the base's select nets              ``/var/cache/navsari-rdp/h_eco2/so_2``
e4     e3 with shared decode gates split, on the base of run c6        ``/var/cache/navsari-rdp/so_eco_c6``
=====  ==============================================================  =================================

Run e4 is the same patch on the routed base of run c6, with the script of
7fa093c, and is described in section ECO on run c6 (e4). The database of e3
was ``build/rdp_eco/6_final.odb`` on the base of c5, which e4 has replaced. Its flow reports and
route log are also kept as ``e3_eco_timing.rpt`` and ``e3_5_route.log`` in
``/var/cache/navsari-rdp/h_eco2``.

Equivalence
-----------

On the three-round base the ECO netlist differed from the resynthesised ECO
RTL on ``A_ADDR[0]`` and ``[1]`` of banks 1 and 2 in both groups. The patched
RTL gave every bank outside the cell's own the word of the neighbour. On a
wrapped read that is the word of the opposite edge (bin 0 for bin 31), while
the netlist patch, like the base, leaves the banks that are not read on the
clamped neighbour's word, which is the cell's own. Banks 1 and 2 are not
enabled on a wrap, so the gate-level runs passed, but equivalence compares
every macro input. The RTL patch now keeps the cell's word in a bank outside a
wrapped read. Rebuilt on the three-round base, equivalence was proved, and
only the stale pending row failed (``/var/cache/navsari-rdp/h_eco/so_3``).

On the closed base a second difference appeared in e2:

::

   fail registers: 2 of 8565 registers' next states differ from the synthesised
     netlist: u_group_a.read_done[2], u_group_b.read_done[2]
   fail macros: 4 of 2708 macro inputs differ from the synthesised netlist:
     u_group_b.bank2.u_macro/A_MEN, u_group_b.bank2.u_macro/A_REN, ...

Synthesis of the current flow decodes the neighbour term of bank 2's enable
from ``select_a[28]`` and a term of the stage flops for neighbour bit 1
(``_58344_``, ``sg13g2_nand2_1``, into ``read_a[2]``). The patch inverts the
neighbour bank in ``select_a[28:27]``, so on a wrap down (bin 0, neighbour bank
0 clamped, bank 3 wrapped) the corrected bit 28 and the uncorrected bit 1 made
bank 2's neighbour term true, and bank 2 was read for nothing. Banks 1 and 2
are idle on a wrap in both revisions, and elsewhere the corrected and base
select nets agree. In e3 each load of a corrected select net that leads only
to an inner bank's enables and capture flag is moved back to the base net (six
loads, three a map). The script stops if such a load also reaches anything
else. Equivalence of e3 is proved (``so_2``), and its only failure is the
pending row that no longer applies.

Timing of the patch
-------------------

The seam flag is loaded from the lists' read data in the cycle that the stage
flops of ``bank_address`` load it, and it sits on the leaf
``clknet_3_7_0_u_bank_address.stage_clock`` at (1,033, 767). The lists' read
data leave the SRAMs 5.6 ns after their clock edge at the slow corner. In e1
the terms of map A were made beside list A and both maps' terms met in one
``sg13g2_or4`` placed between them at (705, 1,470), so two weak gates drove
the 1.6 mm to the flag:

::

   patch_setup_slow -0.380751 u_bank_address.seam_crossing$_DFF_PN0_/D
   eco_incoming_a_up/Y (sg13g2_nor3_2)    0.102 pF  1.009 ns slew  0.886 ns
   eco_seam_either/X (sg13g2_or4_2)       0.170 pF  0.548 ns slew  0.808 ns

Taking the terms at the stage flops was no better. The base's repeater chains
bring the list data to map A's stage flops at (275 to 403, 778 to 812) between
9.48 and 9.89 ns, 0.6 to 1 ns after the SRAM pins, and 0.7 mm west of the
flag. In e2 and e3 each map's term is made just outside the halo beside its
list's read data pins and leaves on one net, low at the seam. A
``sg13g2_nand2_2`` beside the flag joins the two maps, and the patch repair
bounds wires at 500 um, as the base's stages do. The repair put three
repeaters on map A's net:

::

   u_list_a.ram.u_macro/A_DOUT[7]           8.825
   eco_incoming_a_none/Y (sg13g2_nor2_2)    9.312
   wire18799, wire18798, wire18797         10.043
   u_bank_address.seam_crossing$_DFF_PN0_/D 10.196  required 10.722  slack +0.526

The other patch paths keep the timing structure of the base. The wrap terms
are made from the stage flops beside the base's drivers of ``select_a`` and
``select_b``, two NAND levels correct bits 26 to 28 of each select on the way
to the read mux and the edge banks' enables, and the word bits of banks 0 and
3 are set at their SRAM pins, gated by each bank's write enable. The same
500 um bound puts repeaters on the stage nets that now run to the wrap terms
of map B at (1,915, 650). The worst patch paths of e3 from the flow's
``reports/eco_timing.rpt``:

======  ===================================  ===================================
corner  setup (ns)                           hold (ns)
======  ===================================  ===================================
slow    +0.526, seam flag ``D``              +0.620, ``u_select_b.read_carry[31]``
typ     +3.567, seam flag ``D``              +0.362, ``u_select_b.read_carry[31]``
fast    +5.275, seam flag ``D``              +0.164, group B bank 3 ``A_ADDR[1]``
======  ===================================  ===================================

Both rounds of e3 routed without a router marker or an antenna violation (one
antenna in the first round was repaired with a diode and routed again). The
first round routed 133 nets again and the second 2.

Before and after
----------------

The three-round base is the ECO sign-off run without DRC of 57e5a0a, from Clock
tree, routing and the first sign-off runs, section ECO on the three-round base.
Cell counts are the flow's (added, resized or moved) and sign-off's
(``cells_added + cells_moved`` of ``frozen``).

===================================  ============================  ============================  ============================
figure                               three-round base              e2 (``so_1``)                 e3 (``so_2``)
===================================  ============================  ============================  ============================
setup, slow corner, ``func``         -3.70 ns, 39 endpoints,       -0.398 ns, 13 of 18,283,      -0.398 ns, 13 of 18,283,
                                     TNS -42.9 ns, through the     TNS -1.356 ns, base path      TNS -1.355 ns, base path
                                     patch                         in sorter A                   in sorter A
worst patch path, slow corner        -3.70 ns                      +0.538 ns                     +0.526 ns
hold, fast corner                    +0.07 ns                      +0.088 ns                     +0.088 ns
cells, flow's count                  111                           90                            90
cells, sign-off's count              not recorded                  88                            88
equivalence with the ECO RTL         8 macro inputs differ         4 macro inputs, 2 registers   proved
gate-level runs                      24 of 24 pass                 24 of 24 pass                 24 of 24 pass
frozen                               passes                        passes                        passes
===================================  ============================  ============================  ============================

The setup miss of e2 and e3 is the base's own path from
``u_sorter_a.g_entry[0].next_key[3]`` to a clone of
``u_sorter_a.g_entry[23].u_gate``, the same as in the base's sign-off run.
The e3 figures per corner from ``so_2`` are setup +2.333 ns (typical) and
+2.786 ns (fast), hold +0.272 ns (slow) and +0.172 ns (typical), all in
``func``, and every ``shift`` corner meets both.

Own checks
----------

``make eco-checks THREADS=8`` passes on e3:

::

   PASS leaf     clock clknet_3_7_0_u_bank_address.stage_clock with 7 sinks,
                 recorded leaf clknet_3_7_0_u_bank_address.stage_clock (at most 8)
   PASS chain    flag on chain 2 (clk_core chains 0 to 6), other chains as in the base
   PASS macros   10 macros compared, 0 changed
   scan_shift: all 8 chains passed

In the base, chains 3 and 6 hold 1,195 flops, chains 0, 1, 2, 4 and 5 hold
1,194 and chain 7 holds 204. The flag joins chain 2, which then holds 1,195.

Each planted fault was built on a copy of e3's database in
``/var/cache/navsari-rdp/h_eco2/faults2`` and checked with ``ECO_DB`` pointing
at the copy:

======================  ===============================================================================
fault                   line of the failing check
======================  ===============================================================================
``eco_far_leaf``        ``FAIL leaf clock clknet_3_0_0_u_bank_address.stage_clock with 7 sinks,
                        recorded leaf clknet_3_7_0_u_bank_address.stage_clock``
``eco_flag_off_chain``  ``FAIL chain ... chain 2 forks at u_sorter_a.entry_dbin\[90\], chain 2 has
                        196 flops, 1195 expected``
``eco_moved_bank``      ``FAIL macros ... u_group_b.bank3.u_macro {... 1984320 850500 R0 FIRM}
                        now {... 1984320 854280 R0 FIRM}``
``flip_bank``           ``FAIL macros ... u_group_a.bank1.u_macro {... R0 FIRM} now {... MX FIRM}``
``eco_flag_no_shift``   ``FAIL chain 2: scan_out x after 1195 edges, expected 0``,
                        ``scan_shift: FAIL``
======================  ===============================================================================

The floorplan check judges a placed database and is not part of
``eco-checks``. Run once on e2's routed database it passed macro orientation,
keepouts and pins, failed utilization (56.51%, against the placement band of
48 to 56%), and could not run its routing-layer item, which does not read
drawn wires. The flipped-bank fault is therefore judged by ``eco-check``,
which compares each macro's place and orientation with the base.

``make eco-ci THREADS=8`` passed the design and bench checks on the patched
RTL (16 of 16 bench items) and ended its early run on the synthesised ECO
netlist with ``SIGNOFF PARTIAL rdp_eco (not signed off): 4 passed``. An early
run can give no more. ``make eco-views THREADS=8`` wrote ``rdp_slow.lib``,
``rdp_typ.lib``, ``rdp_fast.lib``, their SPEF files and ``rdp.lef`` to
``build/rdp_eco/views``, and copied beside them the GDS (``rdp.gds``), the
netlist (``rdp.v``) and both mode constraints, as the base's views do.

ECO on run c6 (e4)
------------------

Run e4 is ``make eco-route eco-final THREADS=8`` with the script of commit
7fa093c on the routed base of run c6, whose sign-off passes (Timing closure,
section Fixes at the causes of c5's misses). The script of e3 stopped on the
new base:

::

   inner bank load _59799_/B moved to eco_base_select_a_28_
   FLOW ERROR: select_a[28] reaches an inner bank and u_group_a.bank0.u_macro/A_MEN through one load

c6's synthesis decodes banks 0 and 1 of map A from one inverter of
``select_a[28]`` (``_59719_``, ``sg13g2_inv_1``), which feeds a NAND of each
bank's decode (``_59720_`` to bank 0, ``_59772_`` to bank 1). Moving the
inverter to the base net would leave bank 0 without the correction, and
keeping it would give bank 1 the corrected bit. The script now splits such a
gate: a copy on the base net takes the loads that lead only to an inner bank,
and the gate keeps the corrected net and the edge bank's loads. A load of a
shared gate that is itself shared is split the same way, up to three levels,
and the script stops on a register or a deeper chain. In e4 one gate was
split:

::

   inner bank load _59772_/A moved to eco_split__59719__Y
   shared load _59719_ split: eco_split__59719_ on eco_base_select_a_28_

The patch added 57 cells, and with the repair's buffers, hold cells and
resized cells the flow counts 89 added, resized or moved. The first round
routed 133 nets again, and the router ended with no violation after four
iterations; one antenna was repaired with a diode. The second round routed 2
nets again. The worst patch paths from the flow's ``reports/eco_timing.rpt``:

======  ===================================  ===================================
corner  setup (ns)                           hold (ns)
======  ===================================  ===================================
slow    +0.506, seam flag ``D``              +0.555, group A bank 3 ``A_REN``
typ     +3.557, seam flag ``D``              +0.309, group A bank 3 ``A_REN``
fast    +5.261, seam flag ``D``              +0.163, group A bank 3 ``A_REN``
======  ===================================  ===================================

The whole database reads +0.022 ns of setup at the slow corner and +0.100 ns
of hold at the fast one in the flow. ``make eco-checks THREADS=8`` passes on
e4: the flag is an ``sg13g2_sdfrbpq_1`` on the recorded leaf
``clknet_3_7_0_u_bank_address.stage_clock`` with 7 sinks, on chain 2, which
then holds 1,201 flops (the other ``clk_core`` chains 1,200, chain 7 204), the
10 macros are unmoved, and a 0011 pattern passes every chain. ``make
eco-views THREADS=8`` wrote the full set of views to ``build/rdp_eco/views``.
The planted faults of the own checks were shown failing on e3, above, and
were not built again on e4.

Failed or not checked on e3
---------------------------

``so_2`` ran equiv, frozen, gatesim, slack, electrical, clocks and goals only,
and ended ``SIGNOFF FAIL``. Equivalence fails only on its stale pending row.
The other misses:

* Setup at the slow corner, -0.398 ns on the base's sorter path, as in the
  base.
* Two clock pins at the typical corner over 150 ps, worst
  ``u_group_b.read_done[2]`` at 155.97 ps (150.11 ps in e2, 150.07 ps in the
  base's sign-off run). The wires of its clock net
  ``clknet_6_42_0_clk_core_regs`` are the base's, but its extracted wire
  capacitance rose from 245.6 to 257.3 fF through coupling to the patch wires
  routed beside it near group B's bank 3. The clock tree is frozen, so the
  ECO cannot rebuffer it.
* Capacitance at the slow corner on three SRAM data outputs (worst group A
  bank 0 ``A_DOUT[11]``, 75.39 fF against 64 fF), fanout 16 on seven root
  buffers of the line-buffer clock clones, and 31 ports without a buffer.
  The base's sign-off run has the same fanout and port misses and four SRAM
  outputs over the limit.
* ``goals`` stops on ``bench_pair_cycles`` and ``die_area_um2``, which only
  the checks left out of the run measure. The ECO goal was measured at 88
  cells against 300.

DRC, LVS, routing, antenna, rtl and the sign-off faults check were not run on
the ECO. The router's own checker and ``check_antennas`` are clean. The
floorplan check's routing-layer item does not run on a routed database, as
above.
