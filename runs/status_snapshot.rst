Status snapshot under a core reset
==================================

A core reset that asserts in the ``clk_ring`` period before the ring copies
the status snapshot clears ``status_hold`` while the copy is taken. The ring
sees the core's reset only through its synchroniser, two edges later, so the
copy at that edge or the next takes the cleared word, and a capture during the
reset showed ``loaded`` = 0, ``frames`` = 0 and the core running. On silicon
the 28 hold flops clear with the reset tree's skew, and a copy at that edge can
also mix the snapshot and zero. The word stayed in the status copy until the
first snapshot after the release.

Fix
---

``ring_segment`` keeps the copy in ``status_copy`` and moves it to
``status_shown``, which captures read, at the third edge after the copy, and
only if the ring has seen the core running at each of those three edges
(4e3c9c8). With the minimum reset of 3 ``clk_ring`` periods, a reset that
asserts before the copy edge is still seen at the third edge even when the
synchroniser resolves one edge late, so a cleared or torn copy is never
shown. The copy taken just before a reset can be dropped as well, and the
status shown then stays one round older. The status age grows by 3
``clk_ring`` periods, to at most 17 of the specification's 20. The change adds
31 flops and one clock gate to the ring segment.

Test
----

``tb/rdp_status_tb.sv`` (``make bench-status``, and an extra bench of both
sign-off configurations) loads the settings, sends a frame of empty maps in
every fourth trial and one cell that IDLE drops, waits 30 ``clk_ring``
periods, then asserts ``rst_core_n`` for 3 ``clk_ring`` periods in one of 12
ring periods, at a random phase or within 4.5 ns before a ring edge. A
capture is sampled at the first to the fourth ring edge after the assertion,
and the status read out must be the snapshot published before the reset
(``frames``, ``errors`` = 1, ``loaded`` = 1, ``copied`` = 1). There are 192
trials a run.

An RTL synchroniser never resolves late, so half of the runs replace
``sync_2ff`` with ``tests/cdc/sync_2ff_late.sv``, whose first stage takes a
change within 5 ns before an edge at random as the new value or the one
before it.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ring segment
     - RTL synchronisers
     - late synchronisers
   * - release 1.3 (copy shown at once), first bench of 60 trials
     - fails 16 to 18 of 60 at seeds 1 to 4
     - not run
   * - release 1.3, bench of 192 trials
     - fails 61 to 64 of 192 at seeds 1 to 3
     - not run
   * - fixed, third-edge sample removed (mutant 92)
     - passes
     - fails 2 to 6 trials at every seed of both grades
   * - fixed, first and second samples removed
     - passes
     - passes
   * - fixed (4e3c9c8)
     - passes at seeds 1 to 3, 7.575 and 8.333 ns
     - passes at seeds 1 to 3, 7.575 and 8.333 ns

The failing word of release 1.3 was 0x20000000 (``core_reset`` alone) or 0.
Mutant 92 of sign-off's draw, ``u_ring.core_running`` stuck at 1 in the show
enable, survives the mutant class, which simulates the RTL's own
synchronisers, and is caught by the late runs of ``make bench-status``. The
fault ``status_commit_unchecked`` plants it there and ``status_shown_at_copy``
plants release 1.3's behaviour. The samples at the first and second edges are
not needed while resets keep their minimum length: a reset that asserts early
enough to be missed at the third edge has also stopped the copy through the
request's synchroniser. No test can show them, and a mutant that removes them
would survive.

Other registers read across the crossing
----------------------------------------

Every register that one domain's reset clears or sets while the other domain
may sample it was read from the RTL.

.. list-table::
   :header-rows: 1
   :widths: 26 22 52

   * - register
     - cleared or set by
     - outcome
   * - ``staged`` (64 bits)
     - ``rst_ring_n``
     - held whole for two ``clk_ring`` edges after the reset asserts, by the
       late staged reset (design review row 15), while the core stops copying
       within three ``clk_core`` cycles of req falling
   * - ``status_hold`` (28 bits)
     - ``rst_core_n``
     - mended here
   * - req, sack
     - ``rst_ring_n``
     - single bits through ``sync_2ff``; the core reads their fall as the end
       of the handshake, and a copy that it still makes reads whole settings
   * - ack, sreq, ``core_wants_load``
     - ``rst_core_n``
     - single bits through ``sync_2ff``; the ring may raise req on
       ``core_wants_load`` before it sees the core in reset, and the core then
       copies the staged settings after its release, which is its load
   * - each domain's internal reset
     - its own pin
     - read as a level through ``sync_2ff``

No other multi-bit register crosses.
