Spare cells and the metal-only ECO
==================================

Release 1.3 puts spare cells into the base and makes the Doppler ECO a
metal-only change on it (Navsari-RDP specification, sections Spare cells and
ECO revision). This record covers the base builds with spares, r13a to r13d,
and the runs of the metal-only ECO, r13e1 to r13e28, all at eight threads on
this machine unless a section says otherwise. The record runs of 1.3 are r13d
(``SIGNOFF PASS rdp: 30 passed``) and r13e28 (``SIGNOFF PASS rdp_eco: 31
passed``). The release runs of 1.3 were not made.

Base with spares
----------------

``flow/rdp/spares.tcl`` places the clusters after the scan stitching. The
placement stage of r13a reported::

   spares: 850 cells in 48 clusters, 202 at the revision's sites

Of the 12 grid points, 7 fall in the rows, so the general allowance is 27
clusters of 24 cells (648, 1.4% of the 46,608 logic cells). The floorplan check
on the placed design read 53.42% utilization against 53.01% for r12, and
``8737 scan flops and 56 spare flops, 8737 on 8 chains``. The scan shift
simulation of the placed design passed on all 8 chains with the 56 spare
flops left out by name, and failed on chain 3 with a real flop taken off it
(``tests/faults/flop_off_chain.tcl``), as the floorplan check did
(``1 scan flops on no chain``).

r13a failed sign-off on the supply grid and IR drop::

   FAIL  grid  fail pins: 3288 supply pins are on no net of their kind
         (global_connect ties cells that were added late): spare_bank0_a_0/VSS, ...

``global_connect`` passes over a ``dont_touch`` cell, and the spare gates and
tie cells were set ``dont_touch`` as they were made. The spare flops, which
are left free, were connected. ``spares.tcl`` now connects the supplies first
and stops on a spare without them (ec416ef), and r13b is the base built again
from placement with that fix. A sign-off run of r13b with the flow's
constraints (``--only`` grid, power, ir, placement, routing, slack, clocks,
electrical, ``build/signoff/rdp_r13b``) passed all eight checks, among them
grid and IR. Its other checks were not run on r13b.

Later, a ``make views`` and a ``make eco-final`` started after the placement
fix of 10f4524 found the placement stage changed, placed and built the clock
tree again into ``build/rdp`` and were stopped in routing. The final
database, DEF, GDS and parasitics of r13b, its leaf and chain reports and its
later stages stayed as r13b made them (the leaf and chain reports equal
r13a's), but its own placement and clock databases were overwritten, so a
``make`` in that folder builds again from routing.

The spares and their tie cells take 12,205.5 and 6,169.0 um2 (1.7% of the
cell area of r13b), and leak 0.24 uW at the typical corner by the Liberty
tables, against 17.9 uW for the whole block in the sign-off power run. Every other check of r13a passed, among them
timing, slew, capacitance, fanout, equivalence with the synthesised netlist
and with the RTL, the 24 gate-level runs, DRC on the main decks, LVS, and the
planted faults (``flop_off_chain`` among them). The goals check could not run
without the IR figure.

Clock slew
----------

The worst clock pins of r12 at the typical corner were sorter and detector
flops at 141 to 143 ps, on leaves whose drivers the clock stage had sized
down to ``sg13g2_buf_2`` for power: 6 or 7 sinks over 100 to 200 um, or an
``sg13g2_buf_4`` over a leaf of up to 450 um. Each leaf driver had been given
the smallest buffer whose output slew met 0.2 ns at the slow corner on
placement estimates, and the routed leaves came out about 7% slower. The
drivers are now sized to 85% of that bound. 1,596 of 1,695 leaf drivers were
sized down, against 1,639 in r12.

================================  ==========  ==========  ==========
figure                            r12         r13a        r13b
================================  ==========  ==========  ==========
cells placed                      67,649      69,335      69,336
spare cells and tie cells         0           1,700       1,700
cell area                         1.095 mm2   1.113 mm2   1.113 mm2
worst clock slew, typical         143.2 ps    135.7 ps    136.3 ps
port-register skew, ``clk_core``  0.473 ns    0.464 ns    0.465 ns
clock network power               3.68 mW     3.70 mW     3.70 mW
power on the workload             15.22 mW    15.25 mW    15.25 mW
setup, slow corner                +0.134 ns   +0.118 ns   +0.107 ns
hold, fast corner                 +0.076 ns   +0.089 ns   +0.100 ns
IR drop, worst rail               0.100%      not run     0.119%
================================  ==========  ==========  ==========

Leaf of the seam flag
---------------------

The leaves of the ``bank_address`` stage gate span up to 500 um, because the
stage flops follow their loads across the middle region. The first choice,
the leaf nearest the stage site's spare flops, was 95 um from them. The
clock stage now records the pair of a leaf with room for one sink and the
spare flop, of the stage site or of a ``bank_address`` cluster, nearest one
of its sinks::

   leaf clknet_3_1_0_u_bank_address.stage_clock
   sinks 6
   spare spare_bank_address_0_22
   distance_um 7.1

The nets that the seam flag joins in r13b: the leaf above with 6 sinks, the
core reset ``net4786`` (4 loads, the flag's among them) and ``scan_en``
``net6754`` (6 loads, the flag's among them), both connected in the base, and
the scan data net ``data_a[224]`` (2 loads), which keeps its count when the
flag takes the next flop's place on it. With the flag on the leaf, sign-off
of the revision r13e9 read 135.7 ps of worst clock slew, the base's own.

Metal-only ECO
--------------

``flow/rdp/eco.tcl`` maps the patch by hand onto the spares, each the nearest
free spare of its kind, and ``flow/rdp/metal_eco.tcl`` routes the changed nets
on Metal2 and Metal3 in a scratch design read from DEF, in which every other
net is held as special wiring. The wiring of a net is cut where a pin leaves
it, and a touched net gains a branch that ends on its own wiring. The result
is checked shape by shape against the base DEF, with the router's checker
around each change and ``check_antennas`` on each rewired net.

The development runs r13e1 to r13e12 were made on the database of r13a,
whose supply pins do not bear on the routing, and r13e13 on r13b.

======  ==========================================================  ==============================
run     change                                                      result
======  ==========================================================  ==============================
r13e1   both maps' wrap terms at the stage site                     13 router markers, 8 antennas
r13e2   each map's terms at the mean of its stage flops, stage      12 markers, 2 antennas
        nets tapped beyond 150 um, 6 spares blocked
r13e3   spares of the pin gates and select corrections taken        10 markers, no antenna
        first, terms at the median of the stage flops, taps
        beyond 60 um, 3 more blocked
r13e4   a single-load SRAM pin net keeps its wiring and its         2 markers, 1 antenna
        driver moves to a new net, 4 more blocked
r13e5   term gates taken first, a tap judged from the gate that     2 markers, 5 antennas
        it feeds, 1 more blocked
r13e6   a tap takes the nearest buffer or delay cell, 1 more        3 markers, 1 antenna
        blocked
r13e7   the offset sign tapped for each gate that it feeds,         routed, 48 Metal1 via plates
        1 more blocked                                              outside their pins
r13e8   Metal1 in the planned masks                                 routed and checked, patch
                                                                    setup -3.585 ns
r13e9   a pin gate far from its pin reaches it through repeaters    setup -1.944 ns, see below
r13e10  the blocked list replaced by a check of every spare's pin   setup -0.338 ns, 1 endpoint
        access on the base DEF (``flow/rdp/spare_access.py``), 70
        spares left out
r13e11  a tap takes a buffer where one lies within 60 um, a delay   as r13e10 (the delay cells
        cell only where it is nearer                                were nearer)
r13e12  a tap takes a buffer within 200 um before a delay cell      setup -0.167 ns, 1 endpoint
r13e13  on r13b: wrap terms of NAND, NOR and inverters that every   1 Metal2 spacing marker in
        cluster has                                                 the spliced wiring, stopped
r13e14  r13e13 with the pin access check at 0.25 um (not kept)      the same marker
======  ==========================================================  ==============================

Three findings shaped the mapping:

* A branch on a net that the base wired through Metal4 connects its new gate
  to the driver only once Metal4 is made, so a branch of 250 um or more broke
  the antenna ratio of 200 (``u_bank_address.g_map[1].bin[4]`` and seven more
  stage nets in r13e1). No jump on Metal2 and Metal3 mends it. The wrap terms
  therefore sit at each map's stage flops, and a stage net whose flop is more
  than 60 um from the gate that it feeds reaches it through the spare buffer
  nearest the flop. The stage site of the spare plan, between both maps' flops
  (856, 776), is 450 to 550 um from either map's flops, so its cells were
  little used. The next base should place a stage site at each map's flops.
* The base's router runs Metal2 over the pins of spare cells, whose outputs
  are open. For 16 of the spares taken in r13e1 to r13e6 it left no access on
  Metal2 and Metal3 (``Short`` markers against nets such as ``net6158`` or
  against the tie net of the next spare), and a hand-kept list of them left
  the revision with the farther spares of each kind. From r13e10 the revision
  leaves out every spare with a pin on which no Via1 can stand with its
  Metal2 plate at the Metal2 spacing from another net (``spare_access.py`` on
  the base DEF). On r13a that marks 70 of the 850 spares, among them 15 of
  the 16 found by the router (the 16th was crowded at an SRAM pin, not at its
  own), and 1 of the 92 spares that r13e9 had routed cleanly.
* Via1 landing plates stick out of narrow cell pins on Metal1 (48 in r13e7),
  so a new connection to a cell pin changes the Metal1 mask. Metal1 joined the
  planned masks, with that reason alone, and the check still fails on any
  Metal1 shape that is not such a plate.

Run r13e9
---------

r13e9 took 92 spares and rewired 230 nets: 92 new nets, 92 tie nets of the
spares taken, each cut at the pins that left it, and 46 nets of the base
touched by the patch. Its check against the base DEF::

   layer           base     final   added removed
   Metal1        218098    218109     133     122
   Via1          218098    218109     133     122
   Metal2        773291    775019    2385     657
   Via2          209259    210147    1066     178
   Metal3        422253    424100    2132     285
   Via3           37510     37510       0       0
   Metal4         82219     82219       0       0
   Via4           12266     12266       0       0
   Metal5         21630     21630       0       0
   nets changed: 230, faults: 0

The router's checker found no marker around the changes and
``check_antennas`` no violation on the rewired nets. The touched nets of the
base, with the pins that they gained and lost and the layers of their base
wiring (``reports/eco_nets.rpt``), are below. 22 rewired nets had Metal4 in
their base wiring (13 of the touched nets and 9 tie nets) and kept it as it
was. The clock leaf gained the seam flag by a branch on Metal2 and Metal3::

   clknet_3_1_0_u_bank_address.stage_clock   +1 -0  Metal1,Metal2,Metal3,Via1,Via2
   data_a\[224\]                              +1 -1  Metal1,Metal2,Metal3,Via1,Via2
   list_a\[7\] to list_a\[11\], list_a\[21\]    +2 -0  Metal1,Metal2(,Metal3),Via1(,Via2)
   list_b\[21\]                               +2 -0  Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3
   select_a\[27\]                             +1 -1  Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3
   select_a\[28\]                             +1 -2  Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3
   select_b\[28\]                             +1 -3  Metal1,Metal2,Metal3,Via1,Via2
   net1283, net1372 (bank 0 of group A,
     A_ADDR[0] and [1])                      +1 -1  Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3
   u_group_a.addr\[27\], u_group_a.addr\[28\]   +1 -1  Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3
   u_group_a.bank0.wen                        +1 -0  Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3
   u_bank_address.g_map\[1\].offset\[4\]      +1 -0  Metal1,Metal2,Metal3,Metal4,Via1,Via2,Via3

A sign-off run of the revision on r13a (``--only`` frozen, equiv, structure,
routing, antenna, slack, electrical, clocks, grid, with the flow's
constraints, ``build/signoff/rdp_eco_e9``) gave:

=============  ======  ===============================================================
check          result  detail
=============  ======  ===============================================================
frozen         pass    15 of 15 items: ports, pins, pin order, outline, clock tree
                       (the seam flag ``spare_bank_address_0_22`` its one change),
                       base layers, and Via3 to TopMetal2 unchanged; cells
                       added, removed, resized and moved 0, nets rerouted 230
equiv          pass    the netlist equals the resynthesised Doppler RTL
clocks         pass    worst clock slew 135.7 ps at the typical corner with the
                       seam flag on its leaf, port-register skew 0.463 ns
routing        pass    no open or short
antenna        pass
structure      pass
slack          fail    setup -1.944 ns at the slow corner,
                       ``u_bank_address.g_map[0].bin[4]`` to bank 0 of group A,
                       ``A_ADDR[1]``, 6 endpoints
electrical     fail    ``u_list_b.ram.u_macro/A_DOUT[21]`` 81.2 fF against its
                       64 fF, ``select_a[29]`` fanout 9, ``spare_bank0_a_1/X``
                       301.9 fF against 300 fF
grid           fail    the supply pins of r13a's spares
=============  ======  ===============================================================

The failing path runs through a tap on an ``sg13g2_dlygate4sd3_1`` (1.31 ns),
gates taken from clusters up to 600 um apart because the nearer ones of their
kind were used or blocked, and an ``sg13g2_and2_1`` 600 um from the bank pin
that it drives. The electrical misses are loads that the patch adds to nets
that the base had filled: the list data pins, whose SRAM output allows 64 fF
and which the base repair leaves at 80% of it, and a stage net with 8 loads.

Runs r13e10 to r13e13
---------------------

With the pin access check (r13e10), the patch took spares nearer its places
and setup of the patch rose to -0.338 ns, at ``A_MEN`` of bank 0 of group A,
and to -0.167 ns once the taps took buffers instead of delay cells (r13e12).
The rest of that path is a ``sg13g2_nand3_1`` of map A's terms driving 0.13 pF
to the only ``sg13g2_or2_1`` left near the flops, 560 um away, because the
other ones of the map A side were the edge bank gates' or lay under the
base's wiring. r13e13 builds the terms from NAND, NOR and inverters alone. It
routed with no marker in the scratch design, but the router's checker on the
spliced wiring found one Metal2 spacing marker between ``net4341`` and the
new net at (409.3, 802.3), near an inverter's pin, and the script stopped
there. The same marker came back with the access check at 0.25 um instead of
0.21 (r13e14), so it lies on the new route where it passes the end of
``net4341``'s held wire, not on the spare's pin. The scratch design holds that
wire as special wiring, and its router did not flag the spacing there.

Runs r13e15 to r13e18 on r13b
-----------------------------

These runs tried the mapping of the second spare plan on the database of
r13b, before the base with that plan existed. r13b has no buffers at its list
sites, so from r13e16 the list bits were read directly, as before, in a copy
of the flow outside the repository. They were judged by their logs only.

======  =================================================  ==================================
run     change                                             result
======  =================================================  ==================================
r13e15  each list bit read through one spare buffer        4 antenna violations: the nearest
                                                           free buffers were 300 um from the
                                                           list pins on r13b
r13e16  spliced markers routed again around keepouts       the same Metal2 marker after two
                                                           rounds
r13e17  a spare under a marker of the scratch routing      2 spares swapped, then an antenna
        swapped for the next free one of its kind          on ``offset[4]``: the next free
                                                           inverter was 300 um away
r13e18  pin access judged at track points, with a way on   routed and checked in the first
        on Metal2 or through Via2 (172 spares left out)    round, patch setup -1.753 ns
======  =================================================  ==================================

The marker of r13e13 was not a spacing of the new route alone. The scratch
router's own report of r13e16 showed a short of ``eco_stage_a_sign_low``
with ``net4341`` at the output pin of ``spare_bank_address_0_7``::

   violation type: Short
           srcs: net:net4341 net:eco_stage_a_sign_low
           bbox = (409.3400, 804.1550) - (409.5400, 804.4450) on Layer Metal2

``net4341`` runs on the only Metal2 track over that pin, from its lower end
upward. A Via1 plate below the line end is clear of it, which passed the old
access check, but no wire can leave that plate. The check now takes only the
points on a routing track (the middle of the pin where none crosses it) and
asks for a way on from the plate, by a Via2 with its Metal3 clear or along
the Metal2 track for one pitch. On r13b it leaves out 172 spares, among them
both that the router had found. A spare that the scratch router still marks
is swapped for the next free one of its kind, and the design is routed again.

r13e18 misses setup by 1.753 ns at ``A_MEN`` of bank 1 of group A. The path
runs through a base gate of the read decode, split for the inner banks onto a
spare inverter 300 um away, since the wrap terms had taken the inverters of
the select site. The second plan gives each map's stage site its own
inverters.

Base r13c with the second spare plan
------------------------------------

r13c is the base built from placement with the second spare plan (a641271):
a stage site at the median of each map's six stage flops with the wrap terms'
NAND, NOR and inverter mix and six tap buffers, and six buffers at each list
site, one for each read-data bit that the seam term reads. The placement
stage reported::

   spares: 920 cells in 49 clusters, 272 at the revision's sites

The pair checker's two clusters stand at one point, side by side, because
synthesis left it a single named cell to split (``reports/spares.rpt``), so
the 49 clusters lie at 48 places. The clock stage chose the leaf of the seam
flag at map B's stage site::

   leaf clknet_3_5_0_u_bank_address.stage_clock
   sinks 6
   spare spare_stage_b_1
   distance_um 7.1

The record run of r13c (``build/signoff/rdp``, 29 checks passed) failed one
check::

   FAIL  electrical   17 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over;
         worst u_group_a.bank0.u_macro/A_DOUT[2] 64.83 fF (at most 64)

The capture register of that bit lies 230 um from its pin, and the flow's
sizing stage had read the net just under the limit on its own extraction.
Sizing now buffers every SRAM data output above 95% of its 64 fF as well as
those over it (14e4e31). It buffered seven in its first round, and the base
was built again from sizing as r13d.

ECO development on r13c
-----------------------

=======  =================================================  ==================================
run      change                                             result
=======  =================================================  ==================================
r13e19   the mapping of r13e18 with list buffers, on r13c   antenna ratio 226 on the scan data
                                                            net ahead of the flag
r13e20   the flag goes ahead of the leaf flop whose chain   stopped at a Min Width marker of a
         predecessor is nearest to it                       tie net that the patch leaves alone
r13e21   markers counted only on rewired nets               routed and checked in one round,
                                                            patch setup -1.416 ns
r13e22   repeaters on a far pin gate's way in               -1.457 ns
r13e23   repeaters of buf_8 or buf_2 by distance, 250 um    routed and checked in one round,
         apart on a pin gate's detour                       patch setup +0.208 ns
=======  =================================================  ==================================

In r13e19 the flag joined the chain ahead of the first scan flop on its leaf,
whose chain predecessor is a sorter flop 324 um away, so the scan data net
gained a branch of that length on Metal3 before its Metal4 reached the
driver. The flag now goes ahead of ``u_bank_address.g_map[1].bin[4]``, whose
predecessor lies 11 um from it.

The marker of r13e20 was the router checker's view of the base wiring of a
spare's tie net (a via's end patch 0.195 um long), which sign-off had passed
in the base and which the patch did not touch. Markers between nets of the
base alone are now listed in the log and not counted.

The setup miss of r13e21 and r13e22 came from bank 0 of group A. Four of its
site's ten spares have an output that the base's Metal2 covers (the same four
under either pin access check), so the gate of ``A_ADDR[1]`` is the next free
``and2`` at the ``bank_address`` cluster, 550 um away. The base's last
repeater, an ``sg13g2_buf_1``, then drove 0.267 pF to it::

   1    0.267    1.689    1.251    9.719 ^ wire1380/X (sg13g2_buf_1)
   1    0.013    0.097    0.682   10.401 ^ spare_select_a_18/X (sg13g2_buf_8)
   1    0.225    1.421    1.100   11.501 ^ spare_bank_address_0_8/X (sg13g2_and2_1)

In r13e22 the one repeater of the way in was the buf_8 nearest its point,
which lay at the far end, because the repeater site's buf_8 were taken. From
r13e23 each repeater is the nearest buffer (a buf_8 unless a buf_2 is more
than 50 um nearer), and a pin gate's detour has one every 250 um.

Base r13d
---------

r13d is r13c built again from the sizing stage with the margin on the SRAM
data outputs (14e4e31), so its placement, clock tree and routing are
r13c's::

   sizing round 1: setup 0.041 ns, hold 0.074 ns, 12 clock sinks over 0.235 ns,
     7 pins over their capacitance limit or the SRAM outputs' margin
   sizing round 4: setup 0.136 ns, hold 0.101 ns, 4 clock sinks over 0.235 ns,
     0 pins over their capacitance limit or the SRAM outputs' margin

Its record run (``signoff run signoff/rdp.toml --record``, ``build/signoff/rdp``)
ended ``SIGNOFF PASS rdp: 30 passed``, DRC on the main decks and LVS among
them. The spares and their tie cells take 12,764 and 6,677 um2, 1.7% of the
cell area, and leak 0.25 uW at the typical corner by the Liberty tables.

==================================  ==========  ==========  ==========
figure                              r12         r13b        r13d
==================================  ==========  ==========  ==========
cells placed                        67,649      69,336      69,472
spare cells and tie cells           0           1,700       1,840
cell area                           1.095 mm2   1.113 mm2   1.114 mm2
utilization (sign-off, core box)    48.3%       48.65%      48.67%
worst clock slew, typical           143.2 ps    136.3 ps    135.2 ps
port-register skew, ``clk_core``    0.473 ns    0.465 ns    0.455 ns
clock network power                 3.68 mW     3.70 mW     3.69 mW
power on the workload               15.22 mW    15.25 mW    15.23 mW
setup, slow / typical / fast        +0.134 ns   +0.107 ns   +0.137 / +1.779 / +2.444 ns
hold, fast corner                   +0.076 ns   +0.100 ns   +0.076 ns
IR drop, worst rail                 0.100%      0.119%      0.107%
==================================  ==========  ==========  ==========

The nets that the seam flag joins in r13d are the leaf
``clknet_3_5_0_u_bank_address.stage_clock`` (6 sinks), the core reset and
``scan_en`` branches that already load ``spare_stage_b_1`` in the base, and
the scan data net ``u_bank_address.g_map[1].bin[3]``, which keeps its load
count because the next flop's scan input leaves it when the flag joins.

A ``make eco-checks`` given ``THREADS=4`` by mistake found every stage from
the floorplan out of date, since each stage's stamp holds its command, and
built the floorplan, placement and clock tree of ``build/rdp`` again at four
threads before it was stopped in routing. The later stages of r13d and its
record run were untouched. The placement and clock stages were then built
again at eight threads: the placed database equalled, byte for byte, the one
that CI had built from the same inputs on a clean clone, and the clock
stage's leaf report equalled r13c's. The routing stage's stamp was written
again from those inputs and its command. The release run from an empty build
folder is the check of this rebuild.

Doppler revision on r13d
------------------------

=======  =================================================  ==================================
run      change                                             result
=======  =================================================  ==================================
r13e24   the mapping of r13e23 on r13d                      routed in one round, patch setup
                                                            +0.208 ns; record run failed
                                                            parasitics, electrical and frozen
r13e25   branch ends on base patches carried on to the      antenna ratio 288 on the branch
         patch's point, list bits read behind the base's    from bit 21's repeater to the
         first repeater, the frozen exception renamed       list site
r13e26   the list buffer nearest that repeater              stopped: the wiring of the repeater
                                                            output near the buffer is on Metal4
r13e27   such a piece joined at its free metal              antenna ratio 211 on bit 7 of
                                                            list A, whose repeater lies 150 um
                                                            below its pin
r13e28   only a pin 80 um or more from its site read        routed and checked in one round,
         behind its repeater                                patch setup +0.205 ns
=======  =================================================  ==================================

The record run of r13e24 (``build/signoff/rdp_eco``) failed three checks.
Seven touched nets had partial parasitics, because their new branch ended on
a base patch (a ``RECT`` beside a via), which the extractor does not take as
a join, although the routing and LVS checks saw the nets whole::

   fail slow_1p08V_125C: 7 of 68917 loaded nets have no or partial parasitics
     (unrouted or open?): select_b\[29\], u_bank_address.g_map\[0\].bin\[4\], ...

The splice now carries such an end on to the patch's own point. List B's
bit 21 reached 75.52 fF against 64 fF, since its pin lies 110 um from the
list site and its DOUT net was at about 55 fF in the base. ``[frozen]`` listed
the flag of r13b, ``spare_bank_address_0_22``, while r13d's is
``spare_stage_b_1``.

Record run r13e28
-----------------

r13e28 took 110 spares (of 920, 174 of them left out by the pin access
check) and rewired 266 nets: 110 new nets, 110 tie nets of the spares taken,
each cut at the pins that left it, and 46 nets of the base touched by the
patch. 26 of the touched nets have Metal4 in their base wiring and one
(``select_b[31]``) Metal5; each kept its base wiring, and every new branch is
on Metal2 and Metal3. The routed patch was checked in the first round, with
no marker of the router's checker on a rewired net and no antenna violation.
Timing of the patch on the flow's extraction (``reports/eco_timing.rpt``)::

   patch_setup_slow 0.205375 u_group_a.bank0.u_macro/A_MEN
   patch_hold_slow  0.811419 u_bank_address.g_map[1].bin[4]$_DFF_PN0_/SCD
   patch_hold_fast  0.274625 u_bank_address.g_map[1].bin[4]$_DFF_PN0_/SCD

The seam flag ``spare_stage_b_1`` joined its leaf, which then has 7 sinks,
and chain 2 ahead of ``u_bank_address.g_map[1].bin[4]``, and ``make
eco-checks`` shifted a 0011 pattern through all eight chains (chain 2 with
1,219 flops). ``make check-masks`` compared the Doppler GDS with the layer
hashes of r13d::

   layer_hashes: PASS 29 of 34 layers match, 5 differ as allowed
     (Metal1, Metal2, Metal3, Via1, Via2)

The record run (``signoff run signoff/rdp_eco.toml --record``,
``build/signoff/rdp_eco``) ended ``SIGNOFF PASS rdp_eco: 31 passed``, with
``frozen`` 15 of 15 (cells added, removed, resized and moved 0, nets rerouted
266, the clock tree changed only by the listed flag, base layers and Via3 to
TopMetal2 unchanged), DRC on the main decks, LVS, and the faults
``base_gds_differs`` and ``mask_outside_plan`` among the passed checks.

===================================  ==================  ==================  ==================  ==================
figure                               ``rdp`` 1.2         ``rdp_eco`` 1.2     ``rdp`` r13d        ``rdp_eco`` r13e28
===================================  ==================  ==================  ==================  ==================
cells placed                         67,649              not recorded        69,472              69,472
spare cells (and as many ties)       0                   0                   920                 920, 110 used
cells added or moved by the ECO      -                   76                  -                   0
masks changed by the ECO             -                   all                 -                   5 (Metal1, Via1,
                                                                                                 Metal2, Via2,
                                                                                                 Metal3)
utilization (sign-off, core box)     48.3%               48.3%               48.7%               48.7%
power on the workload                15.22 mW            15.23 mW            15.23 mW            15.24 mW
worst clock slew, typical            143.2 ps            143.2 ps            135.2 ps            135.3 ps
port-register skew, ``clk_core``     0.473 ns            0.474 ns            0.455 ns            0.455 ns
setup WNS, slow corner               +0.134 ns           +0.134 ns           +0.137 ns           +0.137 ns
hold WNS, fast corner                +0.076 ns           +0.075 ns           +0.076 ns           +0.075 ns
===================================  ==================  ==================  ==================  ==================

Open
----

* The release run of 1.3 repeated r13d and r13e28 byte for byte from an
  empty build folder at eight threads (run record Releases, section Release
  1.3). The floorplan, placement and clock databases that were built again
  in r13d's folder after the accidental four-thread make (section Base r13d)
  equal the release build's too. Other thread counts and machines were not
  tried.
* The pin access check is a rule of thumb: a Via1 at a track point with a
  way on. It is judged by the router's markers of each run, not proved, and
  a spare that the scratch router still marks is swapped. Four of the ten
  spares at bank 0 of group A are under the base's Metal2, so that site's
  word correction of ``A_ADDR[1]`` takes a spare 550 um away through
  repeaters, with 0.2 ns of setup left on the patch.
* The router checker's view of a base via patch below the minimum width
  (``spare_stage_b_23_low``) is listed in the ECO log and not counted, since
  it lies in the base wiring and sign-off's DRC passes it.
