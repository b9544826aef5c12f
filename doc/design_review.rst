Navsari-RDP design review
=========================

The plan was reviewed against the requirements by working concrete cases
through it. Every row below is a fault shown by such a case, with the fix now
in Navsari-RDP specification and the bench run (``+test=NAME``) or flow run
that covers it. Rows 1 to 9 come from the review of the first plan, rows 10
to 14 from a second review of the detector, the sweep and the map input,
row 15 from a reset sweep over the settings handshake, row 16 from the
power report of release 1.1, rows 17 to 21 from the review of the plan
for release 1.3 (spare cells and a metal-only Doppler ECO), rows 22 to 26
from the review of the plan for release 1.4 (the 132 MHz grade), rows 27
and 28 from that grade's baseline timing, rows 29 and 30 from the Doppler
revision on that grade's bases (run record Speed grade), and row 31 from a
core reset swept over the status snapshot.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 32 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A merge with one pointer per sorted array is too slow and loses pairs.
       With a coupling of 2 range bins per Doppler bin, a key tolerance of 5
       bins and two crossing lines of 64 peaks per map, every A window holds
       all 64 B entries but only about 6 agree in Doppler, so pass 0 alone
       takes 4,096 steps. With forward-only pointers, A = {40.0 at bin 5,
       40.1 at bin 12} against B = {40.1 at bin 12, 40.2 at bin 5} loses one
       target whatever the step rule.
     - high
     - Only sorter A is walked. Each A window, offset by the pass, is
       broadcast into sorter B, every entry compares at once, the match
       vector is registered and a priority encoder emits the matches one per
       cycle. The sweep is bounded by 57 * ``PEAKS`` cycles (row 14).
     - ``+test=clusters``, ``+test=workload``
   * - 2
     - A registered ``tgt_ready`` cannot serve a valid/ready sink. When ready
       is high at one edge, the output register still holds the same record
       at the next edge and the CPU takes it twice. Popping on the previous
       cycle's ready loses a record when the CPU stalls, and dropping valid
       every other cycle halves the rate.
     - high
     - ``tgt_ready`` goes from the pin through buffers to the output
       register's load enable and the FIFO read side. Outputs stay
       registered.
     - ``+test=stalls``, ``+test=workload``
   * - 3
     - The settings crossing gave undefined settings under single-domain
       resets and mid-frame updates. With a toggle crossing, a core reset
       after two writes ran on defaults and after one write reloaded, writes
       during a core reset were lost, and a ring reset looked like an update.
       An update in the middle of a frame gave map A keys with c = 2.00 and
       map B keys with c = 2.10, which moves a target at Doppler 20 by 2 bins.
     - high
     - Four-phase handshake, each domain seeing the other's reset, refusal of
       updates during a core reset or a pending request with a sticky status
       bit, settings active only between frames, a load after every core
       reset before ``map_ready`` rises, and a minimum reset length of 3
       ``clk_ring`` periods.
     - ``+test=ring``, ``+test=reset_core``, ``+test=reset_ring``,
       ``+test=reset_both``, ``+test=reset_sweep``
   * - 4
     - The ECO wrap changed only bank and half. Bin 0 with a negative offset
       needs bin 31 (bank 3, word {r, 3}, half 1), but bank 3, word {r, 0},
       half 1 is bin 7. Bin 31 with a positive offset read bin 24 instead of
       bin 0.
     - high
     - The neighbour bin is taken modulo 32 and bank, word address and half
       are all derived from it. The ECO then reaches ``MEN`` and
       ``A_ADDR[1:0]`` of banks 0 and 3 in both groups, and their hold cells
       count against the 300-cell limit.
     - ``+test=edges`` on the ECO revision, ECO sign-off
   * - 5
     - A scan flop on ``scan_en`` loads chain data at the second shift edge.
       A 0 there stops the gated clocks of the sorters, and a toggling
       ``scan_mode`` switches the resets to random synchroniser outputs.
     - medium
     - ``scan_en`` and ``scan_mode`` are buffered from their pins and kept out
       of every chain.
     - scan shift simulation
   * - 6
     - With one ``bank_address`` per map the ECO needs two flops and about
       120 gates at two sites. With leaves built to the fanout limit of 8 the
       new flop makes 9 sinks on a frozen leaf, or lands on another gate's
       leaf and loads a select during a stall.
     - medium
     - One ``bank_address`` serves both maps. Its stage has its own gate,
       ``u_bank_address.u_gate``, with one leaf of at most 7 sinks and free
       sites around it. With both maps in one stage the single new flop
       (``seam_crossing``) is implied by the stage registers, so a fault that
       holds it at 1 is not visible at the ports.
     - post-CTS report, ECO sign-off, ``+test=stalls`` on the ECO revision
   * - 7
     - Pairing could start before sorter B had settled. A map B peak on range
       line 127 leaves the detector in the last flush cycles and is still in
       the projector when the sweep reads sorter B.
     - low
     - Pairing starts when the detector, the projector and both sorters are
       idle.
     - ``+test=edges``
   * - 8
     - The SRAM figures were too low. The kit's models give DIN and BM hold of
       about 1.0 ns at the slow corner for the 512x64 (up to 1.22 ns), ADDR
       hold up to 1.38 ns for the 256x48, up to 0.64 ns at the fast corner,
       and positive setup of 0.3 to 1.0 ns on ``MEN`` and ``WEN``.
     - low
     - The memory figures are corrected, about 330 hold cells are budgeted in
       the channels, and the enables' setup is counted on the path from the
       stall.
     - placed timing, post-CTS report
   * - 9
     - The 3:2 ratio and the one-third notch were applied to the core. With a
       17.5 um margin the die became 2,655 x 1,782 um (1.490:1) with a notch
       890 um wide, against 885 um for a third of the die.
     - low
     - The die is W x 2W/3 with a notch of exactly W/3 x H/3, and the core is
       the die inset on every edge.
     - floorplan check
   * - 10
     - A target on the Doppler seam is seen in bin 31 of one map and bin 0 of
       the other. Its fold counts differ by one, so its keys differ by F/2
       (256 at the reset settings). None of the windows at 0, -F and +F
       covers that within the key tolerance, and a linear Doppler distance of
       31 bins rejects the pair as well.
     - high
     - Passes 3 and 4 at -(F >> 1) and +(F >> 1), whose Doppler test accepts
       only pairs that are close across the seam.
     - ``+test=edges``, ``+test=random``
   * - 11
     - With Doppler edges padded with zeros like the range edges, one target
       with magnitude 900 in bin 31 and 1000 in bin 0 gives two peaks, and the
       offset of the bin 0 peak ignores bin 31.
     - medium
     - Doppler is circular in the peak test and in the offsets. Range edges
       stay padded with zeros.
     - ``+test=edges``
   * - 12
     - Two neighbouring cells of equal magnitude are both peaks if every
       comparison allows equality, and neither is if none does. Either way a
       target is duplicated or lost.
     - medium
     - Strict comparison with the four earlier neighbours and equality allowed
       with the four later ones, so exactly one of the two is a peak.
     - ``+test=edges``, ``+test=random``
   * - 13
     - ``map_ready`` is a register and is still high in the cycle after the
       sequencer stops. The cell transferred then, for example the second
       map's first cell, was dropped and the map came in one cell short.
     - high
     - A one-cell holding register after the pin stage keeps that cell, and
       the sequencer takes from it first.
     - ``+test=back_to_back``, ``+test=random``
   * - 14
     - A cap of 8 candidates per A entry and pass drops true pairs. Twelve B
       peaks within both tolerances of one A peak lose four targets even in a
       frame that has few other candidates.
     - medium
     - A frame budget of 52 * ``PEAKS`` candidates, with 8 held back for each
       later visit, replaces the cap. No visit gets less than the cap gave,
       and the budget keeps the pairing time bounded.
     - ``+test=clusters``, ``+test=workload``
   * - 15
     - A ring reset during a settings handshake could leave the core with
       settings that were neither the earlier nor the new ones. The reset
       cleared the staged settings at once, but the core still copied them
       for up to three ``clk_core`` cycles, until its synchronisers showed req
       low. A reset in the two cycles after the core first sampled req high
       gave default pending settings, and a metastable sample could give some
       bits new and some default. The host was told not to reset the ring while ``pending`` was
       set, which it cannot ensure, because the ring's reset comes from the
       CPU side at any time.
     - high
     - The staged settings take their defaults two to three ``clk_ring`` edges
       after the ring's reset asserts, through a ``sync_2ff`` without reset
       (bypassed in scan mode), while req still falls at once. A copy then
       reads the whole new word or does not happen. Status bit ``copied``
       flips at every copy and tells the host which, and the host restriction
       is lifted.
     - ``+test=reset_sweep``
   * - 16
     - Sign-off of release 1.1 gave 47.9 mW on the workload at the typical
       corner. A flop whose clock runs at every cycle costs about 5.3 uW there,
       and a gated idle one almost nothing. The detector's 2,202 flops took
       11.7 mW, because its line buffer of 97 magnitudes (1,552 flops) is a
       shift register clocked at every step while a map streams, and 1,475
       flops had the free-running clock, among them 650 of the detector, 281
       of the sweep, which is idle outside pairing, and 90 of the map input.
     - low
     - The line buffer is three row stores of 32 magnitudes, written by bin
       with a clock gate for each column, and a window of 3 by 3 registers,
       so a step clocks 192 flops. The detector's stages, the sweep, the map
       input's holding register and peak counts, the status counters and the
       count of targets load through clock gates on their load conditions,
       which leaves 266 flops on the free-running clock after synthesis.
       Function and latency are unchanged.
     - every bench run, ``+test=workload`` for the figure, a mutant of each
       enable applied by hand, power at the next sign-off
   * - 17
     - The Doppler ECO changes existing nets (the seam flag's clock leaf, the
       tapped list read-data and stage nets, ``select_a`` and ``select_b``
       bits 26 to 28, the write enables and word address bits of banks 0 and
       3). The flow destroys and reroutes every changed net, and the clock
       and many of these nets use Metal4 and Metal5, so a frozen upper mask
       fails, while holding Metal4 as an obstruction leaves the clock leaf no
       vertical layer.
     - high
     - Every touched net is listed with the layers of its base wiring before
       the routing, keeps that wiring and is cut only where a pin leaves it.
       New branches and new nets are routed on the planned layers while every
       other net is held as special wiring. Every layer outside the plan is
       frozen.
     - touched-net table of the run record Spare cells and the metal-only
       ECO (r13e28: 46 touched nets, 26 of them with Metal4 kept),
       ``[frozen] layers`` of ``rdp_eco`` (passed in the record run r13e28)
   * - 18
     - The release 1.2 rebuild from an empty build folder differed from its
       record at the first iteration of detailed routing and in two excepted
       endpoints. A mask list made against such a rebuild names only the
       layers that differ from it, while the masks already made come from
       another layout.
     - high
     - The per-layer shape hashes of the released base GDS are committed
       (``signoff/base_layers.txt``). Every rebuilt base must match them on
       every layer, and the Doppler GDS may differ only on planned layers.
       The cause of the 1.2 difference is in the run record Repeatability of the
       release 1.2 rebuild.
     - ``make check-base-layers`` and ``make check-masks`` in ``make
       signoff``, each seen to fail on a bad GDS (faults ``base_gds_differs``
       and ``mask_outside_plan``, passed in r13e28); the release run of 1.3,
       whose rebuilt base matched all 34 layers and whose Doppler GDS
       differed on the five planned masks alone
   * - 19
     - The project's scan shift and floorplan checks count every scan flop as
       a chain flop, so spare flops make them fail ("on no chain", "not
       enabled by scan_en"), and a rule that leaves spares out could also
       hide a real flop that is off its chain.
     - medium
     - Spares are created after the chains are stitched and are named
       ``spare_*``. Both checks leave them out by name.
     - both checks on the base with spares (r13d), and fault
       ``flop_off_chain`` (floorplan and scan shift) with a real flop off
       chain 3
   * - 20
     - The repair fills the core reset and ``scan_en`` nets up to the fanout
       limit of 8. The seam flag makes a ninth load, and a metal-only change
       can add no buffer.
     - medium
     - Spare flops' reset and scan enable are connected in the base, so its
       repair counts them, and the flag uses a spare whose two connections
       are already made. The clock leaf keeps at most 7 sinks, and the scan
       data net ahead of the flag keeps its load count.
     - fanout, capacitance and slew of those nets in the record runs r13d
       and r13e28 (section Spare cells, Room for the seam flag)
   * - 21
     - A planned mask that the ECO does not change: signals route on Metal2
       to Metal5, so Metal1 was expected to carry no ECO shape, and a mask
       list that must equal the planned set would fail.
     - low
     - The mask list must be a subset of the planned set, and a planned
       layer that is not changed is held as well. The first routed runs
       showed Via1 landing plates that stick out of narrow cell pins, so
       Metal1 joined the planned set with that reason alone.
     - mask list and ``[frozen] layers`` of the Doppler revision (r13e28:
       Metal1, Via1, Metal2, Via2, Metal3 changed, the rest held)
   * - 22
     - Spare sites of the Doppler patch judged at placement miss what the
       routed base hides. In 1.3 the group A bank 0 ``A_ADDR[1]`` correction
       took a spare 550 um away because the nearer spares' outputs lay under
       the base's Metal2. It kept 0.2 ns at 8.333 ns and misses by 0.447 ns
       at 7.575 ns (r13e28 timed at 7.575 ns).
     - high
     - A placed mapping is a first screen only. The metal-only ECO runs on
       the routed and repaired base at 7.575 ns before
       ``signoff/base_layers.txt`` is written, and a failing site is moved or
       its pins are kept clear before the base is built again.
     - the ECO revision on the routed bases of runs g3s (-0.645 ns, 202
       spares unreachable) and g4 (spare outputs kept clear, 56 unreachable,
       none at the stage sites; open at the seam flag, row 30), with the
       patch's worst paths in the run record Speed grade
   * - 23
     - The bench runs at the first clock's period in ``design.json``, so a
       period option on the workload alone leaves the crossing tests at
       120 MHz, and five more runs at 8.333 ns would exceed sign-off's twelve.
     - high
     - ``clk_core`` is at 7.575 ns in ``design.json``, so every sign-off run
       is at 132 MHz. The crossing tests also run at 8.333 ns as the project's
       ``make bench-120``, outside sign-off's runs.
     - ``bench`` at 7.575 ns (16 of 16), ``make bench-120`` (5 of 5 at
       8.333 ns), fault ``crossing_test_missing``
   * - 24
     - A bank read over two cycles as a fallback halves the candidate rate,
       and the workload's 2,600 cycles become about 4,800, over the 3,072 that
       the specification gives at ``PEAKS`` = 48.
     - high
     - Dropped. The banks are read in every cycle at both grades. If a
       single-cycle read cannot close, the grade goes to the pending list
       with its best period.
     - ``FIGURE pair_cycles`` 2,600 at 7.575 ns (``bench``); bank read class
       of the path-class reports
   * - 25
     - Copied key registers are merged back by the flattening synthesis, so
       the broadcast returns and a closure attempt is spent for nothing.
     - medium
     - Copies are kept by a keep attribute on their flops, and synthesis stops
       when fewer than the RTL's 712 copies reach the netlist.
     - the count check of ``flow/synth.tcl`` in every synthesis; sorter
       insertion loop at placement in runs g1 to g3
   * - 26
     - One resolved hand-off SDC serves one grade only: a 120 MHz run reads
       the 132 MHz numbers, or rebuilds the views and overwrites them.
     - medium
     - A second resolved set is written at 8.333 ns into ``views_120``
       (``make views-120``) and timed by a sign-off run of its own
       (``make timing-120``). Both sets are handed over, each named by grade.
     - ``make timing-120`` on the routed bases of runs g3s and g4 (setup
       +0.843 and +0.809 ns at the slow corner at 8.333 ns)
   * - 27
     - Synthesis merged registers with equal inputs across units. One key
       broadcast register set served both sorters, and one write-word set
       fed both bank groups, whose SRAM data-input hold delays (1.1 ns each)
       then lay on the wire to group A's even cell register. At 7.575 ns the
       write path missed by 0.456 ns on the 1.3 base.
     - high
     - Each group of sorter entries, each bank group, each stall region and
       each group of sweep registers has its own kept copy (row 25).
     - bank capture class at +0.648 ns after the tree in run g3; ``make
       rtl-equiv`` with each copy matched to its original
   * - 28
     - A clock gate's enable taken from a compare tree: the gate's clock
       arrives 0.56 ns ahead of its registers', so the sorter entries' loads
       missed by 0.205 ns after the tree at 7.575 ns although they met the
       period at placement.
     - high
     - One gate for each group of eight sorter entries, enabled by the
       group's registered insert flag or ``clear``, with each entry's load as
       a register enable.
     - sorter insertion loop at -0.008 ns after the tree in run g3 (from
       -0.205 ns in g1); ``make rtl-equiv`` with gated flops as enable flops
   * - 29
     - The Doppler patch corrects the select's neighbour bank and half and
       counts on the edge banks' enables being decoded from them. On the 1.4
       netlist group A bank 0's neighbour term reads select bit 27 and the
       stage flops for bit 28, so a wrap up never enabled bank 0 (equivalence
       miss on ``A_MEN``, ``A_REN`` and ``read_done[0]``, run g3s).
     - high
     - Each edge bank's decode reads the base's select, and the wrap enters
       it at an input that the stage flops drive: on a wrap a spare AND holds
       that input at the value with which the decode passes the read strobe.
       The input is found by evaluating the decode from the Liberty functions
       on every wrap against the opposite edge bank's enable. A decode without
       such an input gets a mux of spare NAND gates that passes the decodes'
       read strobe on a wrap.
     - ``signoff run --only equiv`` of the patch on g3s's base; the Doppler
       revision's ``equiv``, ``rtl`` and ``gatesim`` on g4 and g5
   * - 30
     - The seam flag's data input at 7.575 ns: list B's seam term travels
       1,650 um to the flag at stage site A after the SRAM's 5.69 ns
       clock-to-output, the base's ``buf_1`` on the sign bit and a tap, and
       misses by 0.664 ns (run g4). A metal-only patch can neither strengthen
       the base's repeater nor move the flag.
     - high
     - The base drives each list bit of the seam term with a ``buf_8`` at its
       SRAM pin, and each seam term goes over the list-to-stage and
       stage-to-stage repeater sites. The seam flag then met setup with
       +0.343 ns on g5's repaired route.
     - the patch's trial on g5's repaired route (run record Speed grade);
       the Doppler revision's ``slack`` on g5 (+0.056 ns, record run at
       597a603)
   * - 31
     - A core reset in the ``clk_ring`` period before the ring copies the
       status snapshot clears ``status_hold`` while the ring copies it, and
       the ring sees the reset only two edges later. A capture then showed
       0 (``loaded`` = 0, ``frames`` = 0, core running) in 16 to 18 of 60
       swept resets, and on silicon a mix of the snapshot and zero.
     - high
     - The ring shows a copy to captures only after three more edges at
       which it sees the core running (section Settings and crossings), so
       it keeps the last whole snapshot until the first one after the
       release.
     - ``make bench-status`` (extra bench of both sign-off configurations),
       fault ``status_shown_at_copy``
