Power estimate
==============

Sign-off measures power once, on the final netlist with extracted wires. The
project's own estimate gives the workload power of a placed and clocked
database, so that a change can be judged before routing. ``make
power-estimate`` runs ``scripts/power_estimate.sh`` on
``$(BUILD)/$(POWER_STAGE).odb`` (default ``build/rdp/4_cts.odb``) and writes
``reports/power_estimate_<stage>.txt`` with the groups and
``reports/power_estimate_<stage>.tsv`` with every instance, largest first.
The database is taken as it is, and the stage is not made first.

Method
------

OpenROAD writes the database's netlist with its clock tree and repair buffers
and without fillers, decaps and antenna diodes. Yosys derives a model of every
standard cell from the functions of the typical Liberty. The clock gate
``sg13g2_slgcp_1``, whose latch the Liberty gives as a statetable, has a model
written from that table (``scripts/power_clock_gate.v``). The SRAMs use the
kit's functional models. Verilator 5.046 builds the locked bench ``rdp_tb``
around the netlist without cell delays and runs ``+test=workload +seed=1``
with ``clk_core`` at the bench's 8.333 ns. The bench must print ``BENCH
PASS``. The activity of every net over the whole run (389.298 us) goes to a
SAIF file.

Two settings of the simulation are needed for a complete file. Most cells are
named ``_NNNNN_``, and Verilator leaves such names out of a trace unless
``--trace-underscore`` is given. Verilator 5.046 also marks a variable of a
``forever`` loop as changed only after the loop ends. The bench's clocks and
the whole clock tree then read as never toggling, and the first trial gave
``clk_core`` a toggle count of 0. The C++ main of the bench
(``scripts/power_bench.cpp``) therefore marks every trace group as changed
before each sample.

OpenROAD then reads the same database with the typical views, the flow's
layer RC and ``constraints/rdp_func.sdc`` as the flow reads it, with
propagated clocks. Wires are placement estimates, or the SPEF named by
``POWER_SPEF``. The SAIF is read at the scope ``TOP/rdp_tb/dut``. The script
fails if the simulation stops, if the bench fails or prints no pass line, or
if under 90% of the pins have activity from the simulation.

One estimate took about 8 min at four threads: 5 min for the netlist and the
Verilator build, 2.5 min of simulation and 0.5 to 1 min in OpenROAD.

Calibration on release 1.1
--------------------------

The reference is sign-off's figure of the release 1.1 record run of the base
revision (``signoff run signoff/rdp.toml -j 7 --record`` on a checkout of
e9b7009, folder ``/var/cache/navsari-rdp/so_11/rdp``). It measured the routed
database of run c6f (``build/rdp_fix/6_final.odb``, SHA-256
``3488d0bd...``) with its own typical SPEF. The estimate was run three times:

* (a) on the same routed database, with sign-off's typical SPEF of that run.
* (b) on the same routed database, with placement estimates.
* (c) on the clock-tree database of run c6, with placement estimates. It is
  ``build/rdp/4_cts.odb`` of the build folder whose routed database the record
  run read as the base (SHA-256 ``2c4b4306...``). This is the RTL of release
  1.0.1, before every stage after the tree and before the settings copy fix.
  The workload passes on it.

Figures in mW at the typical corner, with the difference from sign-off.

=================  ========  =================  =================  =====================
group              sign-off  (a) c6f, SPEF      (b) c6f, estimate  (c) c6 tree, estimate
=================  ========  =================  =================  =====================
clock              25.478    25.480 (+0.0%)     25.265 (-0.8%)     25.223 (-1.0%)
sequential         16.625    16.625 (0.0%)      16.639 (+0.1%)     16.647 (+0.1%)
combinational      3.219     3.216 (-0.1%)      3.205 (-0.4%)      2.699 (-16.2%)
macro              2.564     2.564 (0.0%)       2.564 (0.0%)       2.564 (0.0%)
internal           36.632    36.632 (0.0%)      36.623 (0.0%)      36.366 (-0.7%)
switching          11.233    11.232 (0.0%)      11.028 (-1.8%)     10.746 (-4.3%)
leakage            0.021     0.021              0.021              0.021
total              47.887    47.885 (-0.0%)     47.672 (-0.4%)     47.132 (-1.6%)
=================  ========  =================  =================  =====================

With the same wires (a) is within 0.003 mW of sign-off in every group, so the
activity of this simulation gives sign-off's figure on sign-off's wires. Only the 189 pins of
the antenna diodes have no activity in the routed database (99.91% annotated),
and none lacks it in the clock-tree database. The 783 drivers that the SPEF
leaves without parasitics drive no load (the tree's dummy loads and unused
SRAM outputs).

Placement estimates (b) lose 0.21 mW, almost all of it switching power of the
clock nets (8.595 mW against 8.806 mW with the SPEF), whose routed wires are
longer than their estimates.

The clock-tree database (c) is 0.75 mW low. Besides the 0.21 mW of (b), the
stages after the tree and the fix add 1,384 cells, which draw 0.64 mW in (a).
They are 947 buffers (0.58 mW, 888 of them repeaters named ``wire*``), 427
hold cells (0.06 mW) and the ten cells of the settings copy fix. The 882
cells resized since the tree draw another 0.09 mW. The combinational group
therefore reads 16% low before routing.

::

   Power estimate of build/c6/4_cts.odb
   workload    +test=workload +seed=1 (test workload, seed 1, period 8.333 ns, ring phase 30.031 ns), 389.298 us simulated
   corner      typ_1p20V_25C, constraints rdp_func.sdc with propagated clocks
   parasitics  placement estimates
   activity    217156 of 217156 pins annotated from the simulation (100.00%)

   group (mW)         internal   switching     leakage       total
   clock                16.631       8.588       0.004      25.223
   sequential           16.213       0.429       0.006      16.647
   combinational         0.963       1.729       0.007       2.699
   macro                 2.560       0.000       0.003       2.564
   total                36.366      10.746       0.021      47.132
   run time   netlist and build 309 s, simulation 155 s, power 28 s

Commands, with ``build/c6f/6_final.odb`` and ``build/c6/4_cts.odb`` links to
the two databases:

::

   make power-estimate BUILD=build/c6f POWER_STAGE=6_final THREADS=4 \
     POWER_SPEF=/var/cache/navsari-rdp/so_11/rdp/parasitics/typ_1p20V_25C.spef   # (a)
   make power-estimate BUILD=build/c6f POWER_STAGE=6_final THREADS=4            # (b)
   make power-estimate BUILD=build/c6 POWER_STAGE=4_cts THREADS=4               # (c)

Runs (b) and (c) were each made twice and gave the same figures, and the
second run of (b) took 8 min 15 s. With
``POWER_PLUSARGS="+test=workload +seed=1 +watchdog_us=50"`` the bench stops on
its watchdog, and the script ends with ``power_estimate: FAIL the bench
failed``. Read at the wrong scope (``TOP/rdp_tb``), the activity covers 129 of
217,156 pins, and OpenROAD stops with ``only 129 of 217156 pins (0.1%) have
activity from the simulation``.

Not checked
-----------

* The simulation has no cell delays, so glitch power is left out, as it is
  in sign-off's figure.
* One workload and one seed at the typical corner. The slow and fast corners
  were not estimated.
* The error of (c) is that of one run. A database whose later stages add more
  or fewer repeaters and hold cells will differ by another amount.
* The Doppler revision (e4f) was not estimated.
* The marking of trace groups reads a member of the model that Verilator
  generates. Another Verilator version may rename it, and the build then
  fails.
