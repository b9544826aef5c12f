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
