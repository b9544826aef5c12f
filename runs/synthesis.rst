Synthesis and sizing
====================

The first synthesis was run on the complete RTL at ``PEAKS`` = 64, with
Yosys (read_slang, synth, dfflibmap, abc on the slow Liberty), once flat and
once with the hierarchy kept so that each unit could be counted. The second
run repeated the flat synthesis at ``PEAKS`` = 48. Neither run had scan flops.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - run
     - cells
     - flops
     - standard cell area (um2)
   * - flat, ``PEAKS`` = 64
     - 41,738
     - 8,974
     - not recorded
   * - flat, ``PEAKS`` = 48
     - 36,302
     - 8,110
     - 700,467

At ``PEAKS`` = 64 the units came to the following, with the hierarchy kept.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - instance
     - cells
     - flops
   * - ``u_sorter_a``, ``u_sorter_b`` (each)
     - 13,841
     - 1,762
   * - ``u_detector``
     - 4,965
     - 2,011
   * - ``u_phase_a``, ``u_phase_b`` (each)
     - 4,469 and 4,445
     - 553 and 529
   * - ``u_sweep``
     - 2,270
     - 305
   * - ``u_target``
     - 1,398
     - 608
   * - ``u_select``
     - 713
     - 320
   * - ``u_projector``
     - 633
     - 71
   * - ``u_ring``
     - 510
     - 202
   * - ``u_map_input``
     - 473
     - 163
   * - ``u_group_a``, ``u_group_b`` (each)
     - 320
     - 260
   * - ``u_config``
     - 285
     - 191
   * - ``u_bank_address``
     - 215
     - 52
   * - ``u_checker``
     - 186
     - 60
   * - ``u_writer``
     - 47
     - 32

The two sorters take two thirds of the logic, and they are the only units
that scale with ``PEAKS``. Each entry holds 26 bits with its own clock gate,
two 16-bit comparators, a Doppler window test and the keep, shift or insert
multiplexer. At 64 entries the design is 30% above the planned 32,000 cells,
and no capacity within the allowed 48 to 96 reaches the plan. ``PEAKS`` = 48
comes nearest, at 36,302 cells (13% above), so the package was set to 48 and
the size table of the specification was corrected from the second run. The
pairing-time bound then becomes 64 x 48 = 3,072 cycles.

The flow's own synthesis (area script ``dch; map``) at ``PEAKS`` = 48 gives
43,411 cells, of which 4,313 are inverters that ABC keeps for speed. Its
standard cell area, 0.714 mm2 before scan, is what sizes the outline.
