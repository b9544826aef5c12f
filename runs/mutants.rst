Mutant survivors
================

The record draw of the sign-off run (signoff 1.6d, default seed) leaves three
of its 50 mutants alive. Two are lost resets and one is a read enable held at
1 at a peak-list macro pin. None of them changes a port of ``rdp`` in any run
of the bench, so no port check can catch them. The two lost resets break the
reset rule of Navsari-RDP specification, section Resets ("the own domain
clears at once"), which is now checked by assertions in the RTL. The bench
catches both on copies of the RTL that carry the mutant. The read enable has no
check, and its proof is undecided. Every run below was made from the working
tree on top of commit 7c3e565, in ``build/work_mutants``.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - mutant
     - change
     - why no run fails
   * - 2 (all)
     - ``u_config.active`` is never reset (``rtl/config_sync.sv`` line 108)
     - The sequencer is in IDLE while the core is in reset, so ``apply`` is
       high and ``active`` is loaded from the reset ``pending`` register at
       every clock edge in reset. The stale value lasts only from the reset
       edge to the first clock edge, when every reader is held in reset.
   * - 18 (all)
     - list A's ``A_REN`` stuck at 1 at the macro pin
       (``rtl/sram_256x48.sv`` line 12)
     - ``A_MEN`` is unchanged, so the only effect is that each peak write also
       puts the written word on the list's read data (write-through). The
       bank-address stage takes that data only in the cycle after a list read,
       and no peak is written during the sweep.
   * - 105 (control)
     - ``u_detector.cell_end`` is never reset (``rtl/peak_detector.sv``
       line 36)
     - ``cell_end`` is loaded from ``in_valid & map_end``, which is low in
       reset, so it is cleared at the first clock edge in reset. Its only
       reader, the detector's sequencing register, is held in reset at that
       edge.

How the mutant class runs the bench
-----------------------------------

The mutant class does not simulate the RTL. It reads the RTL with
``read_slang --ignore-assertions``, removes formal cells with ``chformal
-remove``, flattens the design and simulates the written netlist
(``mutants/mutated.v``) under the bench, with the mutant chosen by
``+signoff_mutant=N``. That netlist holds no assertion, so an assertion in the
RTL is never evaluated in a mutant run and cannot catch a mutant there. The
run of this record shows it directly. With the new assertions in the RTL,
mutants 2, 18 and 105 still pass every run, for example::

   test=reset_sweep,seed=12.sh +verilator+seed+1 +verilator+rand+reset+1 +test=reset_sweep
     +seed=12 +period_ns=8.333 +signoff_mutant=2
   ...
   BENCH PASS

The checks below therefore count in the bench and coverage classes, which
simulate the RTL, and not in the mutant score. A mutant that only an internal
check can see stays a survivor of the sign-off run.

Checks added
------------

``rtl/rdp.sv`` has two immediate assertions on every rising ``clk_core`` edge
at which both ``rst_core_n`` and the synchronised core reset are low. The
first requires the active settings to equal ``SETTINGS_RESET``, and the second
requires the detector's input register (``cell_valid``, ``cell_start``,
``cell_end``) to be empty. The pin reset is part of the condition because a
simulation that starts with the synchronised reset low gives no reset edge, so
the flops keep their start values until the first clock edge. The case
comparisons keep the check quiet in the X check (``scripts/xcheck.sh``), where
the synchronised reset starts unknown.

Mutant 2 fails at the first core reset that finds other settings active,
which in eleven runs is the power-up reset. Mutant 105 needs a core reset
in the one cycle in which the detector holds a map's last cell, and no run had
one. ``test_reset_core`` in ``tb/rdp_tb.sv`` now resets the core one, two and
three cycles after map A's last cell is accepted, each at a random phase within
half a period, and then plays one whole frame.

Mutants in copies of the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each mutant was applied to a copy of the RTL (``build/work_mutants/mut_*/rtl``)
and the bench was built with the options of the sign-off bench
(``build/work_mutants/bench.sh``). Mutant 2 removes the reset branch of
``active``, mutant 105 moves ``cell_end`` into a clocked process without reset,
and mutant 18 ties ``A_REN`` of list A's macro to 1 through a parameter that
only ``u_list_a`` sets.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - mutant
     - runs that fail
     - first failure
   * - 2
     - all 12
     - ``[204000] %Error: rdp.sv:586: Assertion failed in rdp_tb.dut: 'assert'
       failed.`` (``reset_both`` at 84,336 ns)
   * - 105
     - ``reset_core``
     - ``[642997000] %Error: rdp.sv:587: Assertion failed in rdp_tb.dut:
       'assert' failed.``
   * - 18
     - none
     - every run passes

With the bench of 7c3e565 and the new assertions, mutant 105 passes every
run, so the added reset points are what catch it. On seeds 21 to 24
of ``reset_core`` it fails in the same way, between 642.5 and 646.5 us.

The reset points rely on the detector taking a cell two cycles after the pins
accept it, which holds with ``map_valid`` held high. A change of that latency
would leave the check passing without testing anything, and the bench does not
detect that.

List A's read enable
~~~~~~~~~~~~~~~~~~~~

No RTL check was found for mutant 18. The macro pins can be named only through
the macro instance, and synthesis rejects that hierarchical reference
(``hierarchical reference across preserved module boundary``). Seen from the
read data, the fault needs the word of the cycle before, and any register or
``if`` added for the check changes the synthesised netlist (below). The
specification states no property about ``A_REN`` of a peak list, and none was
added, because it could not be checked.

Instead, ``tests/formal/list_read.sh`` tries to prove that the bank-address
stage takes the same word from list A with or without the write-through. The
harness ``tests/formal/list_read.sv`` follows one bit of the read data as the
design and as the mutant leave it, and compares them at every cycle in which
the stage takes the data. The ring, the sorters, the pair checker's phase
distance, the detector's magnitudes and threshold, and the macros are cut into
free inputs, which admits more behaviour than the design has. Clock gates are
turned into enable flops by ``tests/formal/gated_flops.py``. The proof is split
into three parts, each with ``abc pdr``:

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - part
     - property
     - result
   * - detector
     - no peak is written while the sequencer is in PAIR
     - undecided after 1,800 s
   * - sweep
     - a list read is in flight only in PAIR
     - undecided after 1,800 s
   * - list
     - the stage takes equal words, assuming the two parts above
     - PASS in 6 s

The planted comparison (``LIST_READ_PLANTED=1``, the two words compared in
every cycle) fails as it must, at step 88 after 23 min. The script also stops
with ``gated_flops: FAIL flops on 2 clocks`` when the ring is not cut. Earlier
models that kept the whole property in one proof did not converge either
(``abc pdr`` stopped after 55 min without a result, ``dprove`` undecided).
The proof is a miss, and the mutant stays a survivor without an answer. The
two undecided parts need their own invariants, such as the sequencer's map
position against the detector's ``active`` flag and the target FIFO's count of
candidates in flight against the pipeline's valid flags, and will likely need
k-induction with these written out.

Command::

   tests/formal/list_read.sh build/formal/list_read
   LIST_READ_PLANTED=1 tests/formal/list_read.sh build/formal/list_read_planted

``LIST_READ_SECONDS`` sets the limit of each part (1,800 s by default). The
script runs all three parts and fails if any is not proved.

Netlist
-------

``make synth BUILD=build/work_mutants/synth THREADS=8`` gives a
``1_synth.v`` with md5 ``fa219904eda88219047d0e71fb198a4e``, the released
netlist. ``flow/synth.tcl`` already reads the RTL with ``--ignore-assertions``
and runs ``chformal -remove``, and no assertion becomes a cell. The code
around an assertion still counts. An ``if`` around the reset assertions, or a
register for the list check, gave another netlist (md5 ``54efa870...`` and
``42804378...``, 46,199 and 46,131 cells against 46,388). That logic is
removed, but it moves the names that later passes and ABC depend on. The
conditions are therefore written inside the assertions, and assertions in this
design must be written that way.

``scripts/xcheck.sh`` (four-state, Icarus) passes with the new assertions and
prints no assertion message. Icarus rejects concurrent assertions and
``$past``, so the assertions are immediate ones.

Bench weakness found
--------------------

``reset_core`` failed on 7 of the seeds 20 to 39 with the unchanged bench, for
example seed 24::

   BENCH FAIL at 156158.910 ns: after core reset 0: staged settings 96b20f8329e605b2,
     expected 96b20f8329e605b3

``power_up`` waited four core cycles after the reset pins rose, but the ring
leaves its reset only at the second ring edge after the pin. Depending on the
ring phase, the first bit of the first ring write was shifted in while the
ring was still in reset and was lost. ``power_up`` now waits three ring cycles.
After that change no seed from 20 to 39 fails in ``reset_core``, ``random``,
``ring``, ``errors``, ``reset_ring`` or ``reset_both``. The runs of
``design.json`` passed before and after.

Sign-off run
------------

``signoff run signoff/rdp.toml -j 6 --only design,bench,coverage,mutants --out
build/work_mutants/signoff`` gave SIGNOFF PARTIAL with the four checks passed.
The draw is the same as in the record run, and every mutant has the same
verdict. The machine was also building the benches of the RTL copies, which
slowed the bench runs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - record run (``build/signoff/rdp``)
     - this run
   * - mutants, all
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
   * - mutants, control
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - survivors
     - 2, 18, 105
     - 2, 18, 105
   * - lines covered
     - 773 of 773
     - 777 of 777
   * - branches covered
     - 372 of 373
     - 372 of 373
   * - bench runs together
     - 16.8 s
     - 26.1 s (18.2 s alone, against 18.6 s for the bench of 7c3e565)
   * - ``reset_core`` simulated
     - 830 us
     - about 1 ms

Review
------

.. list-table::
   :header-rows: 1
   :widths: 10 28 40 22

   * - mutant
     - change
     - check or proof
     - run
   * - 2
     - ``u_config.active`` never reset
     - assertion ``rdp.sv`` line 586, settings equal their reset values in
       reset
     - all 12 runs fail on the RTL copy, survivor in the mutant class
   * - 105
     - ``u_detector.cell_end`` never reset
     - assertion ``rdp.sv`` line 587 and resets after map A's last cell in
       ``reset_core``
     - ``reset_core`` fails on the RTL copy, survivor in the mutant class
   * - 18
     - list A's ``A_REN`` stuck at 1
     - ``tests/formal/list_read.sh``, undecided
     - no run fails, survivor

Open
----

* The three mutants stay survivors of the sign-off mutant class, because it
  runs the bench on a netlist without assertions. The scores are unchanged and
  above both bars.
* Mutant 18 has neither a check nor a finished proof.
* The reset points of ``reset_core`` depend on the map input latency and
  would not show a change of it.
* Gate-level runs, equivalence and the rest of sign-off were not run on this
  tree. The netlist is unchanged, so they are not expected to move.

Clock gate enables (release 1.2)
--------------------------------

Each enable of a clock gate added for release 1.2 (run record Clock gating)
was mutated by hand on its own copy of the RTL of 40a7e85
(``build/mutants/ID/rtl``), stuck at 1, stuck at 0, and for the store columns,
the store read and the divider stages also on the wrong entry. Each copy was
built with the options of the sign-off bench and ran all 12 runs of
``design.json``. The first failure is that of ``workload`` where it fails, and
otherwise that of the first run named.

The rows of D7 and D8 are from 2321a5a, which adds a frame to the ``edges``
case (see Survivors). On 2321a5a every D mutant was applied again to its own
copy of the tree (``build/dseries/ID/src``) and run with ``signoff run
signoff/rdp.toml --only design,bench -j 4``, and the unmutated tree passed all
12 runs with ``signoff run signoff/rdp.toml --only lock,design,bench -j 4``.
Only D7 and D8 changed.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - mutant
     - runs that fail on 40a7e85
     - runs that fail on 2321a5a
   * - D7
     - none
     - ``edges``
   * - D8
     - ``reset_both``
     - ``edges``, ``reset_both``

The others fail the same runs with the same first failure, except that the
copy of D4 (stores read at the write bin + 3) gives record 1 as
04a03704c1410790.

.. list-table::
   :header-rows: 1
   :widths: 7 33 20 40

   * - mutant
     - change
     - runs that fail
     - first failure (``BENCH FAIL at ... ns:``)
   * - D1
     - store column gates stuck at 1
     - all 12
     - record 1 is 12703504811007d0, expected 027315d448fe0140
   * - D2
     - store column gates stuck at 0
     - all 12
     - record 1 is 8000000000000000, expected 027315d448fe0140
   * - D3
     - store column gate on the read bin (wrong column)
     - all 12
     - record 1 is b06000b00000010c, expected 027315d448fe0140
   * - D4
     - stores read at bin + 1 (wrong entry)
     - all 12
     - record 1 is b06000a000000024, expected 027315d448fe0140
   * - D5
     - window gate stuck at 1
     - ``stalls``
     - record 1 is 02a20211c46eff70, expected 0140000140200220
   * - D6
     - window gate stuck at 0
     - all 12
     - record 1 is 8000000000000000, expected 027315d448fe0140
   * - D7
     - ``bin0_above`` gate stuck at 1
     - ``edges``
     - record 18 is 04604607c1f00000, expected 05005007c1f00000
   * - D8
     - ``bin0_above`` gate stuck at 0
     - ``edges``, ``reset_both``
     - record 18 is 04604607c1f00000, expected 05005007c1f00000
   * - D9
     - found stage gate stuck at 1
     - none
     - every run passes
   * - D10
     - found stage gate stuck at 0
     - all 12
     - record 1 is b0603c0000150020, expected 027315d448fe0140
   * - D11
     - peak and overflow count gate stuck at 1
     - all 12
     - record 19 is b0600180090003fc, expected b060018009000020
   * - D12
     - peak and overflow count gate stuck at 0
     - all 12
     - record 1 is 8000018000000000, expected 027315d448fe0140
   * - D13
     - divider stage gates stuck at 1
     - none
     - every run passes
   * - D14
     - divider stage gates stuck at 0
     - all 12
     - record 1 is b0603c0000150020, expected 027315d448fe0140
   * - D15
     - divider stage k gated on ``divide_valid[k]`` (one stage late)
     - all 12
     - record 19 is b060019009000020, expected b060018009000020
   * - D16
     - quotient gate stuck at 1
     - none
     - every run passes
   * - D17
     - quotient gate stuck at 0
     - all 12
     - record 1 is b0603c0000150020, expected 027315d448fe0140
   * - D18
     - output gate stuck at 1
     - none
     - every run passes
   * - D19
     - output gate stuck at 0
     - all 12
     - record 1 is b0603c0000150020, expected 027315d448fe0140
   * - S1
     - sweep visit gate stuck at 1
     - ``stalls``
     - record 18 is af60030008800010, expected 07611cf3892003d0
   * - S2
     - sweep visit gate stuck at 0
     - all 12
     - record 1 is b060000000000020, expected 027315d448fe0140
   * - S3
     - sweep shift gate stuck at 1
     - 10, not ``reset_ring``, ``reset_both``
     - record 54 is 04f02c0240900000, expected 04b03001c0700000
   * - S4
     - sweep shift gate stuck at 0
     - all 12
     - record 1 is b060000000000020, expected 027315d448fe0140
   * - S5
     - sweep pick gate stuck at 1
     - ``stalls``
     - record 93 is 06a1392384e2fe30, expected 04a24c20881f2960
   * - S6
     - sweep pick gate stuck at 0
     - all 12
     - record 1 is b060018000000020, expected 027315d448fe0140
   * - S7
     - sweep count gate stuck at 1
     - none
     - every run passes
   * - S8
     - sweep count gate stuck at 0
     - all 12
     - record 19 is b060000009000020, expected b060018009000020
   * - M1
     - holding register gate stuck at 1
     - ``workload``, ``back_to_back``, ``ring``, ``errors``
     - a second cell was accepted between a frame's last cell and its end-of-frame record
   * - M2
     - holding register gate stuck at 0
     - all 12
     - a second cell was accepted between a frame's last cell and its end-of-frame record
   * - M3
     - holding register gate on the opposite take (wrong load)
     - all 12
     - a second cell was accepted between a frame's last cell and its end-of-frame record
   * - M4
     - map input peak count gate stuck at 1
     - 9, not ``errors``, ``edges``, ``reset_sweep``
     - record 19 is b0600180090003fc, expected b060018009000020
   * - M5
     - map input peak count gate stuck at 0
     - all 12
     - record 19 is 8000018009000000, expected b060018009000020
   * - C1
     - frame count gate stuck at 1
     - all 12
     - record 19 is b060018009000021, expected b060018009000020
   * - C2
     - frame count gate stuck at 0
     - all 12
     - record 35 is b060018007800020, expected b060018007800021
   * - C3
     - error count gate stuck at 1
     - 8, not ``workload``, ``back_to_back``, ``edges``, ``clusters``
     - after random frames: status errors 255, expected 0 (``random``)
   * - C4
     - error count gate stuck at 0
     - ``errors``
     - after frame errors 4 and 1: status errors 0, expected 2
   * - T1
     - targets gate stuck at 1
     - all 12
     - record 19 is b0600180bf800020, expected b060018009000020
   * - T2
     - targets gate stuck at 0
     - all 12
     - record 19 is b060018000000020, expected b060018009000020

Survivors
~~~~~~~~~

Five mutants pass every run, and none of them can fail a functional test.

* D9, D13, D16 and D18 clock a detector stage at every cycle. Each stage's
  registers are read only in the cycle after its valid rises, and they load at
  that edge with or without the gate, which is how 1.1 behaved with the same
  registers as plain flops with a load enable. The detector with each of them
  matches the 1.1 detector on 2 M cycles of random streams, at every output
  in every cycle in which its valid is high.
* S7 clocks the sweep's candidate and drop counts at every cycle, which is the
  register behaviour of 1.1. Beside the RTL of 1.1 it shows no difference at
  any port or count in the 12 runs.

These faults cost power only, and no functional test can see them. Sign-off's
power check has no bar on a single gate, so they are caught by an activity
check of the project's own.

The activity check ``make check-gating`` (commit decc00f) compares every clock
gate's pulses on the workload with the table ``tests/gating/pulses.csv``. It
was run on copies of ``rtl/`` of decc00f with one enable tied to 1, and it
fails on all five. The mutated gate passes 46,712 pulses in 46,712
``clk_core`` cycles against 2,488 recorded for D9 (``u_detector.u_found_gate``),
480 for each of D13 (the four ``u_detector.g_divide[k].u_gate``), D16
(``u_quotient_gate``) and D18 (``u_output_gate``), and 3,659 for S7
(``u_sweep.u_count_gate``). The five stay survivors of the locked bench.

D7 was a miss of the bench until 2321a5a. It loads ``bin0_above`` at every
cycle, so bin 31 of row r compares with (r - 1, 30) instead of (r - 1, 0) as
its upper right neighbour. Against the 1.1 detector on random streams it gives
a different peak count from the first map on. Note that (r - 1, 30) is also
the upper left neighbour of that cell and is compared strictly, so D7 only
drops the comparison with (r - 1, 0) and can only add peaks. A cell in bin 31
that is larger than (r - 1, 0) and at most (r - 1, 30) is never a peak, so the
only test that tells D7 apart is a cell larger than (r - 1, 30) and at most
(r - 1, 0), which must not be a peak. No scene of the bench had one.

The bench is locked, but its ``edges`` run plays ``tests/cases/edges.txt``,
where 2321a5a adds one frame with the cells below. Every other cell is zero,
and the threshold is 2048.

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - cell (range, bin)
     - map A
     - map B
     - peak
   * - 69, 30
     - 1000
     - 1000
     - no, under the threshold
   * - 69, 0
     - 6000
     - 6000
     - yes
   * - 70, 31
     - 6000
     - 5000
     - no, at most (69, 0)
   * - 79, 30
     - 1000
     - 1000
     - no, under the threshold
   * - 79, 0
     - 3000
     - 3000
     - no, under (80, 31)
   * - 80, 31
     - 3001
     - 3001
     - yes, one over (79, 0)

Each map has 2 peaks, and they pair into 2 targets, as the frame's stated
results require of the model before the frame is played. With D7 the cell on
row 70 becomes a peak in both maps and pairs, which gives the first failure
in the table above. D8 keeps 0 in the register in every run but
``reset_both``, so the same cell fails it in ``edges`` too. Row 80 is the
opposite case, a cell just over (r - 1, 0) that must stay a peak, and it
would fail if the register kept the larger bin 0 of row 69.

D5, S1 and S5 change the design only while the output stalls or the stream has
gaps, and only ``stalls`` catches them. C4 is caught only by ``errors``, the
only run that checks a nonzero error count.

Sign-off run
~~~~~~~~~~~~

``signoff run signoff/rdp.toml --only lock,design,bench,coverage,mutants -j 4
--out build/signoff_mut`` on 40a7e85 gave SIGNOFF PARTIAL with the five checks
passed. The draw holds one mutant in the new line buffer (5, ``first_row``
stuck at 1 in the upper left neighbour, caught) and none on a new gate enable.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - record run of 1.1
     - 40a7e85
   * - mutants, all
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
   * - mutants, control
     - 19 of 20 (95%)
     - 19 of 20 (95%)
   * - survivors
     - 2, 18, 105
     - 2, 18, 105
   * - lines covered
     - 773 of 773
     - 780 of 780
   * - branches covered
     - 372 of 373
     - 347 of 348

The branch left uncovered is the saturation of the sweep's dropped count
(``rtl/pair_sweep.sv`` line 446).

Open
~~~~

* The five equivalent mutants are caught only by ``make check-gating``, not
  by the locked bench. That check covers the base RTL, not the Doppler
  revision's patched copy.
* The coverage and mutant classes were run again on b465e59, with the new
  ``edges`` frame, on the base (``signoff run signoff/rdp.toml --only
  lock,design,bench,coverage,mutants -j 4``) and on the Doppler revision
  (``signoff/rdp_eco.toml``, same checks). Both pass with the figures of
  40a7e85: 93.3% and 95% of mutants, 100% of lines and 99.7% of branches on
  the base, and 99.1% of branches on the Doppler revision.
* Gate-level runs were not made on the new RTL.

Status snapshot
---------------

With the status shown three edges after the copy (4e3c9c8), the draw of
``signoff run signoff/rdp.toml --only lock,design,bench,coverage,mutants -j 6``
leaves four survivors: 2, 18 and 109 (the earlier 105, renumbered) and 92,
``u_ring.core_running`` stuck at 1 in ``settle[2] & core_running``. Mutant 92
changes the status only when the ring's synchroniser resolves a core reset one
edge late, which no RTL run does. The late-synchroniser runs of ``make
bench-status`` catch it, as the run record Status snapshot under a core reset
shows, and the fault ``status_commit_unchecked`` keeps that check in sign-off.
It stays a survivor of the mutant class.
