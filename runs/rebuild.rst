Repeatability of the release 1.2 rebuild
========================================

The release build r12 was made from an empty build folder, and its stage
hashes agreed with those of the earlier build p2 up to placement. It
did not repeat p2 exactly. Detailed routing found 6,413 violations at 60% of
its first iteration against 6,412 in p2, and sign-off counted 5,758 excepted
endpoints against 5,756. The difference comes from the placement stage, which
numbers eight port buffers in an order that changes from run to run. The detailed
router follows that order, and it repeats itself exactly at eight threads on
the same database.

Cause
-----

The scan chain step of the placement stage removes the eight ``sg13g2_buf_1``
tie-off buffers that drove ``scan_out[0]`` to ``scan_out[7]`` (``_72196_`` to
``_72203_``, instance numbers 37727 to 37734 in the floorplan database). It
removes them in the order of ``lsort -unique`` over their Tcl handles. A
handle is a string that holds the object's memory address, so this order
changes with the heap layout of each run. OpenDB hands the freed numbers to
the next instances created, and ``buffer_ports`` creates ``input1`` to
``input8`` (the buffers of eight ``map_data`` ports) right after. A run
therefore gives these eight buffers the same numbers in an order of its own,
and three orders were seen in four placement runs.

DEF lists components by name, so the DEF of the placement was the same byte
for byte in every run and the stage log is the same apart from run times. The
numbering is seen only in the database and in the order of the supply pins,
since ``global_connect`` connects pins in instance order. The DEF of the
clock and global route databases of p2 and r12 differ in two lines of the
``VDD`` connections and two of ``VSS``, where these buffers are listed.

.. list-table::
   :header-rows: 1
   :widths: 28 9 9 9 9 9 9 9 9

   * - placement run
     - 37727
     - 37728
     - 37729
     - 37730
     - 37731
     - 37732
     - 37733
     - 37734
   * - p2
     - input1
     - input5
     - input2
     - input6
     - input3
     - input7
     - input4
     - input8
   * - r12
     - input3
     - input7
     - input4
     - input8
     - input5
     - input1
     - input6
     - input2
   * - a third run from r12's floorplan database
     - input6
     - input2
     - input7
     - input3
     - input8
     - input4
     - input1
     - input5
   * - two runs with the removal sorted by name
     - input8
     - input7
     - input6
     - input5
     - input4
     - input3
     - input2
     - input1

The detailed router takes the instances in the order of their numbers, and
its first iteration already ends differently. Every later figure of the routed
database follows from there. Between p2 and r12, 531 of 67,684 nets are
routed differently and one more antenna diode is placed.

Evidence
--------

Each database was written out as DEF with ``write_def``, and the global route
guides, the supply pin lists and the instance, pin and net numbers were
listed from the database in Tcl. Routing logs were compared with run times and
memory figures taken out. The routes below ran ``flow/rdp/route.tcl`` at
eight threads on a copy of the named clock database.

A second route of r12's clock database gave the same global route database
(DEF and all 569,373 guides), the same routed DEF byte for byte and the same
log as r12. A route of p2's clock database did the same against p2. To rule
out the supply pin order, r12's clock database was given p2's order of the
``VDD`` and ``VSS`` pins, which made its DEF equal to p2's byte for byte. Its
route still followed r12 line for line and was stopped during the second
iteration of detailed routing.

.. list-table::
   :header-rows: 1
   :widths: 34 13 13 13 14 13

   * - figure
     - p2
     - r12
     - r12's clock database again
     - r12's with p2's supply order
     - p2's clock database again
   * - global route and repair
     - reference
     - as p2
     - as r12
     - as r12
     - as p2
   * - iteration 0, violations at 60%
     - 6,412
     - 6,413
     - 6,413
     - 6,413
     - 6,412
   * - iteration 0, violations at the end
     - 19,732
     - 19,735
     - 19,735
     - 19,735
     - 19,732
   * - iterations of the first detailed route
     - 8
     - 6
     - 6
     - stopped
     - 8
   * - nets over the antenna ratio after it
     - 79
     - 80
     - 80
     - stopped
     - 79
   * - antenna diodes
     - 176
     - 177
     - 177
     - stopped
     - 176
   * - wire length (um)
     - 4,351,621
     - 4,351,569
     - 4,351,569
     - stopped
     - 4,351,621
   * - vias
     - 467,895
     - 467,913
     - 467,913
     - stopped
     - 467,895
   * - routed DEF
     - reference
     - 531 nets differ from p2
     - equal to r12
     - stopped
     - equal to p2

The logs agree line for line up to the middle of the first iteration. p2
reads::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 50% with 3254 violations.
       Completing 60% with 6412 violations.
   [INFO DRT-0199]   Number of violations = 19732.

and r12 reads::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 50% with 3254 violations.
       Completing 60% with 6413 violations.
   [INFO DRT-0199]   Number of violations = 19735.

The earlier build's clock database
----------------------------------

p2's clock database (17:07) is older than its placement (19:25) and has no
stamp. The floorplan and placement of that folder were made again at 19:21
and 19:25, and the clock stage that followed was stopped after about five
minutes. Its log ends at line 8,427 (``clock buffers added for fanout: 13``)
of r12's 8,619. ``flow/stage.sh`` removes a stamp before it runs the stage,
so the stopped stage left the 17:07 database without one. p2's route (17:48
to 18:14) had been made from that database. This did not change the content. That database
numbers ``input1`` to ``input8`` as p2's later placement does, and apart from
that numbering its DEF equals r12's.

Fix
---

The tie-off buffers should be removed in the order of their names. In
``flow/rdp/scan_chains.tcl`` the loop becomes::

   foreach name [lsort -unique [lmap inst $tie_drivers {$inst getName}]] {
     remove_unloaded [$block findInst $name]
   }

Two placement runs from r12's floorplan database with this change numbered
every instance, pin and net alike. ``input1`` to ``input8`` took 37734 down to
37727, and the DEF and the stage log equalled r12's. No other step of the flow
sorts database handles. A build with the change will repeat itself, but its
route will match neither p2 nor r12, since its numbering differs from both.

``flow/stage.sh`` could also remove the stage's output together with its
stamp before it runs the stage, so that a stopped stage leaves no database
for a later step to take.

Not compared
------------

The database listings cover DEF, guides, supply pins, numbering and
placement status. Other database content, such as access points and
properties below the block, was not listed. The stages after routing were not
run again, and sign-off was not repeated. The fix was tried on the placement
stage only, not through routing. Thread counts other than eight were not
tried. p2's first placement no longer exists, and its numbering is taken from
p2's clock database. A first attempt at the second route of r12 was ended by
a signal during repair after 24 minutes. It was started again, and its log
had matched r12's up to the stop.

Release 1.3 rebuild
-------------------

The release run of 1.3 rebuilt every stage of d952223 from an empty build
folder in a clean clone, at eight threads, and its outputs were compared with
the build folder of the record runs r13d and r13e28. Every stage stamp of the
base revision from synthesis to the final database equalled the record
folder's, and so did every database and netlist that the stages hand on.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - output
     - release build against the record runs' folder
   * - synthesised netlist, floorplan, placement and clock databases
     - equal byte for byte
   * - global route database (``5_1_grt.odb``)
     - 28 bytes longer, with its DEF and all 577,620 route guides equal
   * - routed database of r13d (``5_route.odb``)
     - equal byte for byte
   * - repair, closure, sizing and final databases, final DEF and netlist
     - equal byte for byte
   * - base GDS
     - the file differs in its header date, and all 34 layers match the
       hashes of ``signoff/base_layers.txt``
   * - Doppler revision's final database, DEF and netlist (r13e28)
     - equal byte for byte
   * - Doppler GDS
     - 29 layers match the base hashes, and Metal1, Via1, Metal2, Via2 and
       Metal3 differ, as planned

The stamps of the Doppler revision's routing stage and of the timing views
and hand-off constraints differ from the record folder's, because they hash
SPEF files whose ``*DATE`` line holds the time of extraction. Apart from that
line the base's SPEF files are equal, and the ECO stage gave the same
database. The sign-off runs of the release build
gave all 87 figures of the base's report and all 93 of the Doppler
revision's as the record runs did, apart from the run time of the RTL
simulation, and ``record`` passed in both.

So the fix of the removal order made the rebuild repeat, and the Doppler ECO
starts from a base that is the released one. The comparison was made at
eight threads on one machine. Other thread counts and other machines were not
tried.
