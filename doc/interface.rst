Navsari-RDP interface
=====================

The block ``rdp`` has 129 signal pins in four groups. The map stream brings
the two range-Doppler maps of each frame from the FFT, the target stream takes
target and end-of-frame (EOF) records to the CPU, the settings ring carries
settings in and status out, and the scan ports serve test. Every input of the
map, target and ring groups is registered at its pin before any logic, and
every output comes straight from a register. ``tgt_ready``, ``scan_en`` and
``scan_mode`` are the exceptions, and ``scan_out`` is tied low in the RTL. The
function behind the ports, the record formats and the resets are described in
Navsari-RDP specification. Both revisions of the block, the base revision and
the ECO revision ``rdp_eco``, have the interface described here, and the one
difference in their records is given in section ECO revision.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 14 50

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 132 MHz (7.575 ns), or 120 MHz (8.333 ns) in the slower grade
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``map_valid``
     - in
     - 1
     - ``clk_core``
     - a cell is offered
   * - ``map_ready``
     - out
     - 1
     - ``clk_core``
     - the block accepts a cell, from a register
   * - ``map_data``
     - in
     - 32
     - ``clk_core``
     - one cell, I in [15:0], Q in [31:16], two's complement
   * - ``map_slope``
     - in
     - 1
     - ``clk_core``
     - 0 for slope 0 (map A), 1 for slope 1 (map B)
   * - ``map_frame``
     - in
     - 1
     - ``clk_core``
     - first cell of a frame
   * - ``tgt_valid``
     - out
     - 1
     - ``clk_core``
     - a record is offered, from a register
   * - ``tgt_ready``
     - in
     - 1
     - ``clk_core``
     - the CPU takes the record, not registered
   * - ``tgt_data``
     - out
     - 64
     - ``clk_core``
     - target or EOF record, from a register
   * - ``clk_ring``
     - in
     - 1
     -
     - ring clock, 25 MHz (40 ns), asynchronous to ``clk_core``
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in``
     - in
     - 1
     - ``clk_ring``
     - serial data from the previous ring segment
   * - ``ring_out``
     - out
     - 1
     - ``clk_ring``
     - serial data to the next ring segment, from a register
   * - ``ring_shift``
     - in
     - 1
     - ``clk_ring``
     - shift by one bit
   * - ``ring_capture``
     - in
     - 1
     - ``clk_ring``
     - load staged settings and status
   * - ``ring_update``
     - in
     - 1
     - ``clk_ring``
     - stage the setting fields and send them to the core
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, buffered, in no chain
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, buffered, in no chain
   * - ``scan_in``
     - in
     - 8
     -
     - chain inputs, unused in the RTL and connected in the flow
   * - ``scan_out``
     - out
     - 8
     -
     - chain outputs, tied low in the RTL and connected in the flow

Both resets assert asynchronously and release through a synchroniser in their
own domain. Their minimum length is given in Navsari-RDP specification, section
Resets.

Timing at the pins is budgeted at the slow corner with 250 ps uncertainty. The
external delays below are maxima, and the minimum is 0 ns. They are the same at
both grades, and the time left inside is given at 132 MHz and 120 MHz. Inputs are driven by
an ``sg13g2_buf_4``. Outputs are loaded with 10 fF, and ``tgt_*`` outputs with
20 fF.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - ports
     - external delay
     - left inside
     - design
   * - ``map_*``
     - 3.0 ns
     - 4.33 ns, 5.08 ns
     - pin registers beside the notch
   * - ``tgt_valid``, ``tgt_data``
     - 4.5 ns
     - 2.83 ns, 3.58 ns
     - output registers at the south pins
   * - ``tgt_ready``
     - 4.5 ns
     - 2.83 ns, 3.58 ns
     - buffers to about 70 flops at the south pins
   * - ``ring_*``
     - 18 ns
     - 21.75 ns
     - pin registers in the ``clk_ring`` domain

The values of ``scan_en`` and ``scan_mode`` and the clock periods in the
``func`` and ``shift`` modes are given in Navsari-RDP specification, section
Clocking.

Map stream
----------

Transfer
~~~~~~~~

A cell is transferred at every rising edge of ``clk_core`` at which
``map_valid`` and ``map_ready`` are both high. ``map_data``, ``map_slope`` and
``map_frame`` are sampled at that edge. The block places no rule on
``map_valid`` between transfers, so the FFT may leave gaps anywhere.

A frame is 8192 cells, two maps of 4096 cells each. Within a map the cells come
range-major, cell n = 32r + d with range r = 0 to 127 and Doppler d = 0 to 31.
``map_frame`` is 1 on the first cell of the first map and 0 on every other
cell. ``map_slope`` is constant within a map. The first map may have either
slope, and the second map must have the other.

Ready
~~~~~

``map_ready`` is low in the following cases.

* while the core is in reset, and after it until the settings have been
  loaded once
* in IDLE while the active ``enable`` setting is 0
* between the two maps of a frame, while the detector flushes (``map_ready``
  is high again at most 80 cycles after the edge at which the first map's
  last cell is transferred)
* from the frame's last cell until the frame's EOF record has been accepted
* for at most 3 cycles when a frame starts or IDLE drops a cell

``map_ready`` is a register, so it falls one cycle after the condition that
stops the sequencer. One more cell can be transferred at the edge after that
condition. That cell is kept in a holding register and is taken before any
other when the sequencer resumes, so no transferred cell is ever lost. Numbered
by edges, if the last cell of a map is transferred at edge k, one more cell can
be transferred at edge k + 1, and none from edge k + 2 until the sequencer
resumes.

At the end of a frame the cell held in this way is the next frame's first
cell. It waits in the holding register during pairing, and it is taken in IDLE
with the settings that become active after the EOF record, like any first
cell. No cell is transferred from edge k + 2 up to and including the edge e at
which the EOF record is accepted.

Back-to-back frames are allowed. The next frame's first cell can be transferred
at edge e + 1 at the earliest. The edge at which ``map_ready`` rises after e
depends on settings being applied and on a held cell, and is not fixed.

Frame errors
~~~~~~~~~~~~

The sequencer checks every cell that it takes. Each error adds one to the
status field ``errors``. A cell that breaks two rules counts once, as the first
error in the table.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - error
     - cell
     - outcome
   * - 1
     - ``map_frame`` = 1 on any cell of the first map after its first cell,
       or on any cell of the second map
     - The frame is abandoned, and this cell starts a new frame as its first
       cell.
   * - 2
     - ``map_slope`` differs from the earlier cells of the same map
     - The frame is abandoned, and cells are dropped until a cell with
       ``map_frame`` = 1, which starts a new frame.
   * - 3
     - the second map's first cell has the first map's slope
     - as error 2
   * - 4
     - ``map_frame`` = 0 on a cell taken in IDLE
     - The cell is dropped, and cells are dropped until a cell with
       ``map_frame`` = 1, which starts a new frame.

Cells that arrive while the sequencer waits for ``map_frame`` = 1 are
accepted and dropped without being counted again. An abandoned frame gives no
records, leaves the ``frames`` count unchanged and does not apply pending
settings. Cells are never transferred during pairing, so errors arise only
while maps stream. The held cell is checked when it is taken.

Target stream
-------------

A record is transferred at every rising edge of ``clk_core`` at which
``tgt_valid`` and ``tgt_ready`` are both high. ``tgt_ready`` goes from its pin
through buffers to the load enable of the output register and the read side of
the record FIFO, with no register between. The value at an edge therefore acts
at that edge, and a burst moves one record per cycle while ``tgt_ready`` is
held high. Once ``tgt_valid`` is high, ``tgt_valid`` and ``tgt_data`` hold
until the record is transferred. Only a core reset withdraws an offered record.

Every completed frame gives its target records, in candidate order (pass, then
A key order, then B key order), followed by exactly one EOF record. A frame
with no targets gives the EOF record alone. Record formats are given in
Navsari-RDP specification, section Records. ``tgt_ready`` may be low for any
number of cycles. The pairing stalls meanwhile without losing or repeating a
candidate, and ``map_ready`` stays low until the EOF record is accepted.

Settings ring
-------------

Protocol
~~~~~~~~

The ring segment is a 96-bit shift register sr[95:0] between ``ring_in`` and
``ring_out``, one segment of a daisy chain. Every ring pin is sampled at the
rising edge of ``clk_ring``. A control sampled at edge t acts at edge t + 1. If
more than one control is high at one edge, only one acts, in the priority
capture, then shift, then update, and the others are ignored, not deferred.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - control
     - action at the next edge
   * - ``ring_capture``
     - sr = {status[31:0], staged[63:0]}, then ``refused`` is cleared
   * - ``ring_shift``
     - sr = {ring_in, sr[95:1]}, with the ``ring_in`` value sampled at the
       same edge as ``ring_shift``
   * - ``ring_update``
     - staged = sr[63:0] and a request to the core, unless refused

``ring_out`` is sr[0]. Bits therefore leave and enter least significant bit
first, and after 96 shifts the first bit sent is in sr[0]. For a capture
sampled at edge c followed by shifts sampled at edges c + 1 to c + 96, bit i of
the captured word is on ``ring_out`` from edge c + 1 + i, and the ``ring_in``
bit sampled at edge c + 1 + i ends in sr[i]. An update sampled at edge c + 97
then stages the new setting fields.

An update is refused when the ring sees the core in reset or while a request
is pending (status ``pending`` = 1). A refused update sets ``refused`` and
leaves the staged settings unchanged.

Ring register map
~~~~~~~~~~~~~~~~~

Settings occupy sr[63:0]. They are written to the staging registers by an
update and read back from them by a capture, so a capture shows the staged
values, which can differ from the core's active ones. Staged settings reach the
core's pending registers through the handshake and become active at the next
frame that starts from IDLE, after the EOF record of the frame in progress is
accepted. The first load after a core reset becomes active at once.

.. list-table::
   :header-rows: 1
   :widths: 16 12 8 14 10 40

   * - field
     - sr bits
     - width
     - reset
     - access
     - meaning
   * - ``threshold``
     - [15:0]
     - 16
     - 2048
     - RW
     - a peak needs a magnitude above this
   * - ``coupling``
     - [23:16]
     - 8
     - 32 (0.5)
     - RW
     - Q2.6, range bins per Doppler bin
   * - ``fold``
     - [37:24]
     - 14
     - 512
     - RW
     - fold offset F, key units (1/16 range bin)
   * - ``key_tol``
     - [47:38]
     - 10
     - 16
     - RW
     - key tolerance, key units
   * - ``doppler_tol``
     - [51:48]
     - 4
     - 1
     - RW
     - Doppler tolerance, bins
   * - ``phase_tol``
     - [62:52]
     - 11
     - 256
     - RW
     - phase tolerance, 1/4096 turn
   * - ``enable``
     - [63]
     - 1
     - 1
     - RW
     - 0 stops new frames from being accepted

Status occupies sr[95:64] after a capture and is read only. Bits 0 to 26 and
bit 30 of the status come from the core through the status snapshot, whose age
is given in Navsari-RDP specification, section Settings and crossings. They
read 0 after a ring reset until the next snapshot arrives. A core reset leaves
the last snapshot in the ring until the first snapshot after the release, which
shows the core's fields as its reset left them. Bits 27 to 29 belong to the
ring domain. The shift register itself resets to 0.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - field
     - sr bits
     - status bits
     - meaning
   * - ``frames``
     - [79:64]
     - [15:0]
     - EOF records accepted since the core reset, wrapping
   * - ``errors``
     - [87:80]
     - [23:16]
     - frame errors since the core reset, saturating at 255
   * - ``overflow``
     - [88]
     - [24]
     - the last completed frame had peaks over ``PEAKS``
   * - ``dropped``
     - [89]
     - [25]
     - the last completed frame dropped matches
   * - ``loaded``
     - [90]
     - [26]
     - the core has loaded settings since its reset
   * - ``refused``
     - [91]
     - [27]
     - an update was refused since the last capture, sticky, cleared by a
       capture after it has been loaded into sr
   * - ``pending``
     - [92]
     - [28]
     - a settings handshake is in progress
   * - ``core_reset``
     - [93]
     - [29]
     - the core is in reset, as seen by the ring
   * - ``copied``
     - [94]
     - [30]
     - flips at every copy of the staged settings into the core's pending
       registers, 0 after a core reset
   * - (none)
     - [95]
     - [31]
     - 0

Resets at the ports
-------------------

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - ports
     - during reset
     - first cycle after release
   * - ``map_*``
     - ``map_ready`` is low from the assertion of ``rst_core_n``, and a cell in
       the pin stage or holding register is lost.
     - ``map_ready`` is low. It rises only after the settings load, several
       ``clk_ring`` periods later.
   * - ``tgt_*``
     - ``tgt_valid`` is low from the assertion of ``rst_core_n``, and the
       FIFO is empty.
     - ``tgt_valid`` is low until the next frame has records.
   * - ``ring_*``
     - ``ring_out`` is low and every control is ignored while ``rst_ring_n``
       is asserted.
     - Controls sampled at the first two ``clk_ring`` edges after
       ``rst_ring_n`` rises are ignored, one sampled at the third may be
       ignored, and from the fourth on they act.

Concurrent requests
-------------------

The outcome where two requests meet on one resource is given below. Where an
outcome depends on the cycle in which two events meet across the clock
domains, both outcomes are listed and status tells which one occurred.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - case
     - outcome
   * - ``ring_update`` during pairing, no request pending, core running
     - Accepted. The core copies the settings into its pending registers, the
       frame in progress finishes with its active settings, and the new ones
       apply from the next frame that starts from IDLE, including a held
       first cell.
   * - two accepted updates before the core reaches IDLE
     - The later one overwrites the pending settings, and only it is applied.
   * - ``ring_update`` while the ring sees the core in reset
     - Refused. ``refused`` is set and the staged settings stay. After its
       reset the core loads the staged settings as they were before the
       refused update.
   * - ``ring_update`` while a request is pending, including the automatic
       load after a core reset
     - Refused. ``refused`` is set, and the request in progress completes with
       its own values.
   * - ``ring_update`` in the cycle in which the ring first sees the core
       leave reset
     - Either accepted, and the core's first load brings the new values, or
       refused because the automatic load has started, and the core loads the
       earlier values. ``refused`` tells which.
   * - ``ring_update`` with ``ring_shift`` or ``ring_capture``
     - The update is ignored and ``refused`` is not set.
   * - ``ring_shift`` with ``ring_capture``
     - The capture acts and the shift is ignored, with its ``ring_in`` bit.
   * - ``ring_capture`` while a status snapshot arrives
     - The capture returns a whole snapshot, the earlier or the new one, never
       a mix of the two.
   * - ``map_frame`` = 1 in the middle of a map
     - Frame error 1. The frame is abandoned and the cell starts a new frame.
   * - ``map_frame`` = 1 on a cell held during the flush between maps
     - Frame error 1 when the cell is taken as the second map's first cell.
   * - first cell held during pairing, with ``enable`` = 0 in the settings
       applied after the EOF record
     - The cell stays held and ``map_ready`` stays low until settings with
       ``enable`` = 1 become active. The cell is then taken as a first cell.
   * - update accepted while the sequencer discards cells
     - The settings stay pending until the next IDLE, which follows the EOF
       record of the next completed frame.
   * - ``tgt_ready`` low during pairing
     - The pipeline and sweep stall, records keep their order, none is lost or
       repeated, and the pairing time grows by the stall.
   * - ``tgt_ready`` low while the EOF record is offered
     - The sequencer stays in pairing, ``map_ready`` stays low, and pending
       settings are not applied until the record is accepted.
   * - core reset alone while a map streams
     - The frame is lost without records. ``map_ready`` is low until the
       settings load after release.
   * - core reset alone during pairing or with ``tgt_valid`` high
     - ``tgt_valid`` falls without a transfer, and the frame's remaining
       records and its EOF record never come. Target records that are not
       followed by an EOF record belong to an interrupted frame.
   * - core reset alone during a settings handshake
     - The copy may or may not have taken place. After release the core loads
       the current staged settings, so it ends with those in either case.
   * - ring reset alone during traffic
     - The core keeps its settings and its traffic continues. After release a
       capture shows the default settings in sr[63:0], which are not the
       core's active ones, and 0 in status bits 0 to 26 and 30 until the next
       snapshot.
   * - ring reset alone during a settings handshake
     - The core ends with its earlier settings or with the whole new ones,
       never a mix. A reset that asserts before the edge at which the update
       acts leaves the earlier ones, and one that asserts two ``clk_core``
       periods or more after that edge leaves the new ones. In between, either
       can occur. ``copied`` has flipped if the core took the new settings, as
       a capture sampled 20 ``clk_ring`` periods or more after ``rst_ring_n``
       rises shows.
   * - both resets
     - After both are released, in either order, the core loads the default
       settings and ``map_ready`` rises after that load.
   * - core reset released while the ring is still in reset
     - The core waits with ``map_ready`` low until the ring leaves reset and
       sends the load.
   * - any ring control while ``rst_ring_n`` is asserted
     - Ignored. No refusal is recorded.

Pin order
---------

The lists give the order in which the floorplan places the signal pins along
each edge, from the end named first, on a pitch of 8 um. The order is the same
in both revisions. Pin layers and positions are given in Navsari-RDP
integration, section Pins.

Vertical edge of the notch (x = 2W/3), northward from the notch's inner corner
(21 pins):

#. ``clk_core``
#. ``map_valid``
#. ``map_ready``
#. ``map_slope``
#. ``map_frame``
#. ``map_data[0]`` to ``map_data[15]``, ascending

Horizontal edge of the notch (y = 2H/3), eastward from the notch's inner corner
(17 pins):

#. ``rst_core_n``
#. ``map_data[16]`` to ``map_data[31]``, ascending

South edge, centred between the two bank groups, from west to east (66 pins):

#. ``tgt_valid``
#. ``tgt_ready``
#. ``tgt_data[0]`` to ``tgt_data[63]``, ascending

West edge, above group A, from south to north (25 pins):

#. ``clk_ring``
#. ``rst_ring_n``
#. ``ring_in``
#. ``ring_out``
#. ``ring_shift``
#. ``ring_capture``
#. ``ring_update``
#. ``scan_en``
#. ``scan_mode``
#. ``scan_in[0]`` to ``scan_in[7]``, ascending
#. ``scan_out[0]`` to ``scan_out[7]``, ascending

The supply pins ``VDD`` and ``VSS`` are the TopMetal1 stripes of the block's
power grid and have no place in this order.

ECO revision
------------

The ECO revision ``rdp_eco`` has the same ports, pin order, ring register map,
protocols and reset behaviour as the base revision. It differs only in the
Doppler neighbour that the candidate pipeline reads to interpolate the phase of
a peak. For a peak in bin d with offset off_d the neighbour is bin d + 1 when
off_d >= 0 and bin d - 1 otherwise. At the Doppler seam the base revision
replaces a neighbour outside bins 0 to 31 by the edge cell itself, and the ECO
revision wraps it to the opposite edge of the same range row r.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - peak
     - neighbour, base revision
     - neighbour, ECO revision
   * - bin 0, off_d < 0
     - bin 0 itself (bank 0, word {r, 0}, half 0)
     - bin 31 (bank 3, word {r, 3}, half 1)
   * - bin 31, off_d >= 0
     - bin 31 itself (bank 3, word {r, 3}, half 1)
     - bin 0 (bank 0, word {r, 0}, half 0)
   * - every other peak
     - bin d + 1 or d - 1
     - as in the base revision

The rule applies to the peaks of both maps. With the edge cell as its own
neighbour, the base revision returns the phase of the edge cell alone. The ECO
revision interpolates across the seam, as it does between any two bins. At
off_d = 0 the neighbour has no weight (w = 0), so a peak in bin 31 with
off_d = 0 gives the same phase in both revisions.

Only the ``diff`` field of a target record can change, and with it whether the
pair passes ``phase_tol``. For frames with peaks at the seam the two revisions
can therefore send different target records, and a different ``targets`` count
in the EOF record. The fine positions, the pass, the record order, the
candidate count and the ring status are the same in both. The peak test and the
sub-bin offsets treat Doppler as circular in both revisions.
How a revision is chosen for the chip is given in Navsari-RDP integration,
section Revisions.
