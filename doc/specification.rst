Navsari-RDP specification
=========================

Navsari-RDP pairs the peaks of the two chirp-slope range-Doppler maps of a
radar frame and sends every accepted pair to the tracking CPU as a 64-bit
target record. It sits between the Doppler FFT and the CPU and is built as one
flat block, ``rdp``, on IHP SG13G2. The core runs on ``clk_core`` at 120 MHz.
The settings ring runs on ``clk_ring`` at 25 MHz, asynchronous to the core.
The ECO revision ``rdp_eco`` differs from the base revision only in the Doppler
neighbour addressing (section ECO revision). Ports, protocols and the ring's
register map are given in Navsari-RDP interface.

The RTL of the base revision is frozen at commit dca9c4a. A later change to it
needs a reason from a report, a review or a failing test, and is listed in the
run records. Release 1.1 changes the settings crossing (section Resets, row 15
of the design review), and the change is laid into the routed databases of
both revisions as an ECO. Release 1.2 rebuilds the detector's line buffer and
gates the clocks of more registers for workload power, at unchanged function
and latency (sections Line buffer and Clock gates, row 16 of the design
review).

A frame holds two maps of 128 range by 32 Doppler cells, one per chirp slope.
Map A is always the slope 0 map and map B the slope 1 map, whichever of the two
arrives first, and the same holds for group A, list A and sorter A. While a map
streams in, it is stored in its bank group, and a streaming detector finds its
peaks, writes them to the map's peak list and inserts their projected keys into
the map's sorter. When both maps are in and the detector, the projector and
both sorters are idle, the sweep forms candidate pairs. The candidate pipeline
reads each peak cell and its Doppler neighbour from both maps, interpolates
the phase of each map, and the pair checker turns every pair whose phases agree
into a target record. An end-of-frame (EOF) record closes the frame.

Sizes
-----

The shared sizes are localparams of the package ``rdp_pkg``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - name
     - value
     - use
   * - ``PEAKS``
     - 48
     - peak capacity per map, allowed 48 to 96, set from the first synthesis (section Size)
   * - ``IDX_W``
     - 7
     - list index and peak count fields in records, fixed for every ``PEAKS``
   * - ``KEY_W``
     - 14
     - signed key, 1/16 range bin
   * - ``MAG_W``
     - 16
     - magnitude
   * - ``CAND_BUDGET``
     - 52 * ``PEAKS``
     - candidates per frame
   * - ``CAND_RESERVE``
     - 8
     - candidates held back for every later visit
   * - ``PASSES``
     - 5
     - sweep passes

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 18 8 56

   * - unit
     - module
     - count
     - function
   * - map input
     - ``map_input``
     - 1
     - pin registers, holding register, frame sequencer, error handling,
       ``map_ready``
   * - map writer
     - ``map_writer``
     - 1
     - packs two cells into a 64-bit word for the slope's bank group
   * - bank group
     - ``bank_group``
     - 2
     - four ``sram_512x64`` banks, write and read port muxes, a clock-gated
       read-data register at each bank's output
   * - detector
     - ``peak_detector``
     - 1
     - magnitude, thresholded 3x3 local maxima, sub-bin offsets, peak records
   * - peak list
     - ``peak_list``
     - 2
     - one ``sram_256x48`` per slope, words 0 to ``PEAKS`` - 1 in use
   * - projection
     - ``projector``
     - 1
     - one key per cycle along the coupling line
   * - sorter
     - ``key_sorter``
     - 2
     - ``PEAKS`` sorted entries, insertion by broadcast, window compare
       (sorter B)
   * - sweep
     - ``pair_sweep``
     - 1
     - five passes over sorter A, candidate budget
   * - bank address
     - ``bank_address``
     - 1
     - cell and neighbour bank, word and half for both maps (the ECO site)
   * - read select
     - ``read_select``
     - 2
     - one map's selects beside the bank read and the capture, read mux
   * - phase unit
     - ``phase_unit``
     - 2
     - interpolation, CORDIC phase
   * - pair checker
     - ``pair_checker``
     - 1
     - phase difference against the tolerance, target record
   * - target output
     - ``target_output``
     - 1
     - record FIFO, EOF record, ``tgt_*`` handshake
   * - ring segment
     - ``ring_segment``
     - 1
     - ``clk_ring`` shift register, staging, status capture
   * - settings
     - ``config_sync``
     - 1
     - ``clk_core`` side of both crossings, pending and active settings
   * - wrappers
     - ``clock_gate``, ``sync_2ff``, ``reset_sync``, ``sram_512x64``,
       ``sram_256x48``
     -
     - the only modules that name kit cells or macros

Sequencing
----------

The sequencer in ``map_input`` takes one cell per cycle while a map streams.
Cells are counted as the sequencer takes them, so gaps in ``map_valid`` are
allowed anywhere. A cell is taken from the holding register if it holds one,
otherwise from the pin stage.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - state
     - cells taken
     - next state
   * - IDLE
     - the first cell of a frame, once settings are loaded and ``enable`` = 1
     - MAP1 on a cell with ``map_frame`` = 1, DISCARD on one with
       ``map_frame`` = 0
   * - MAP1
     - cells 0 to 4095 of the first map
     - FLUSH1 after cell 4095
   * - FLUSH1
     - none, the detector runs its 64 flush steps
     - MAP2
   * - MAP2
     - cells 0 to 4095 of the second map
     - FLUSH2 after cell 4095
   * - FLUSH2
     - none, the detector flushes
     - PAIR
   * - PAIR
     - none, pairing starts when the detector, projector and both sorters
       are idle
     - IDLE when the EOF record has been accepted
   * - DISCARD
     - every cell, dropped
     - MAP1 on a cell with ``map_frame`` = 1

The first map of a frame may have either slope, and the second map must have
the other. Pending settings become active in IDLE only, after the previous EOF
record was accepted and before the next frame's first cell is taken, so that
both maps and all passes of a frame use one set. IDLE applies them before it
judges a cell, so a frame that starts from the DISCARD that follows frame
error 4 uses them. A frame that starts from
DISCARD or from a misplaced ``map_frame`` does not pass through IDLE, so it
keeps the active settings. Frame errors are described in section Frame errors.

Map storage
-----------

Cell (r, d) of a map is stored as follows, with r = 0 to 127 and d = 0 to 31.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - bank
     - d[2:1]
   * - word address (9 bits)
     - {r[6:0], d[4:3]}
   * - half
     - d[0] (half 0 is bits [31:0], half 1 is bits [63:32])
   * - group
     - A for slope 0, B for slope 1

For example bin 0 is bank 0, word {r, 0}, half 0, bin 7 is bank 3, word
{r, 0}, half 1, bin 24 is bank 0, word {r, 3}, half 0, and bin 31 is bank 3,
word {r, 3}, half 1. Two Doppler neighbours therefore lie either in one word or
in two different banks. The writer holds the even cell and writes the whole
word, with every bit-mask bit set, when the odd cell is taken. Each group
writes from its own copy of the cell register and of the even cell register,
so that the SRAM data inputs' hold delays lie on wires that reach those pins
alone. Map contents stay until the next frame's map of the same slope
overwrites them.

Each bank has a read-data register at its output pins, 256 flops per group,
loaded in the cycle after a read. ``A_DLY`` is tied to 1 and every BIST input is
inactive.

Peak detector
-------------

Magnitude and threshold
~~~~~~~~~~~~~~~~~~~~~~~

The magnitude of a cell is m = min(\|I\| + \|Q\|, 65535), where \|-32768\| =
32768, so m is 16-bit unsigned. A peak must have m > threshold.

Peak test
~~~~~~~~~

The neighbourhood is rows r - 1 to r + 1 and Doppler bins d - 1 to d + 1.
Doppler is circular, so bin 31 and bin 0 are neighbours. Rows -1 and 128 lie
outside the map and have m = 0. The centre cell must compare with its
neighbours as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * -
     - d - 1 (mod 32)
     - d
     - d + 1 (mod 32)
   * - r - 1
     - m >
     - m >
     - m >
   * - r
     - m >
     - (centre)
     - m >=
   * - r + 1
     - m >=
     - m >=
     - m >=

Of two equal neighbouring top cells exactly one is a peak. In different rows it
is the one of lower range. In one row it is the one of lower Doppler in the
circular sense, so bin 31 wins over bin 0. A run of equal cells around a whole
row has no peak, because every cell of it must exceed the cell before it.

Sub-bin offsets
~~~~~~~~~~~~~~~

Each offset is an integer in sixteenths of a bin, computed from the centre m
and its two neighbours mm and mp on one axis.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - axis
     - mm
     - mp
   * - Doppler
     - m(r, d - 1 mod 32)
     - m(r, d + 1 mod 32)
   * - range
     - m(r - 1, d), 0 on row 0
     - m(r + 1, d), 0 on row 127

With den = 2m - mm - mp and num = mp - mm, the offset is
off = sign(num) * floor(8 * \|num\| / den). The peak test makes mm < m and
mp <= m, so den is at least 1 and the offset lies in -7 to 8. The fine range is
fr = 16r + off_r (12-bit signed) and the fine Doppler is fd = 16d + off_d
(10-bit signed).

Order and capacity
~~~~~~~~~~~~~~~~~~

Peaks are produced in cell order, range first, then Doppler. The first
``PEAKS`` peaks of a map are kept. They are written to the map's peak list at
words 0, 1, 2 and so on, and passed to the projector. Later peaks of that map
are dropped and counted as overflow, which reaches the EOF record and the
status.

The detector keeps the last 97 magnitudes in its line buffer, advanced once per
taken cell. Cell (r, d) is evaluated when cell (r + 2, d) enters, 64 cells after
its own arrival, so after a map's last cell the detector advances 64 more steps
without input to evaluate rows 126 and 127. It evaluates at most one cell, and
so produces at most one peak, per cycle.

Line buffer
~~~~~~~~~~~

The line buffer has three row stores of 32 magnitudes and a window of three
registers for each store. The stores are addressed by the Doppler bin of the
newest cell. A step writes the entries of that bin in all three stores, so only
that column is clocked, through its own clock gate. Store 0 takes the new
magnitude (0 in a flush step). Store 1 takes the magnitude 32 steps older, from
the middle window register of store 0, and store 2 the one 64 steps older, from
the middle window register of store 1. Each store is read at bin + 2
(modulo 32) by one 32-way mux, which returns the magnitude written 30 steps
earlier, into the first window register of its row. The window registers shift
at every step, so window register j of store k holds the magnitude 32k + 30 + j
steps behind the newest. A step clocks 192 flops, the 144 of the window and the
48 of one column.

The centre cell is 63 steps behind the newest. Its neighbours are taken as
follows, in steps behind the newest.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - neighbour
     - bins 1 to 30
     - bin 0
     - bin 31
   * - (r - 1, d - 1)
     - 96
     - 64
     - 96
   * - (r - 1, d)
     - 95
     - 95
     - 95
   * - (r - 1, d + 1)
     - 94
     - 94
     - ``bin0_above``
   * - (r, d - 1)
     - 64
     - 32
     - 64
   * - (r, d + 1)
     - 62
     - 62
     - 94
   * - (r + 1, d - 1)
     - 32
     - 0, entry 31 of store 0
     - 32
   * - (r + 1, d)
     - 31
     - 31
     - 31
   * - (r + 1, d + 1)
     - 30
     - 30
     - 62

Row r - 1 is replaced by 0 on row 0 and row r + 1 on row 127. Bin 0 of the row
above has left the buffer when bin 31 needs it, so ``bin0_above`` takes it
(95 steps behind) when bin 0 of the same row is evaluated, through its own
clock gate.

A map's first cell sets the bin to 0 wherever the previous map stopped, so after
an aborted map the stores hold older cells out of order. Those cells are read
only as the upper neighbours of row 0, which are replaced by 0.

Peak record
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [6:0]
     - r
   * - [11:7]
     - d
   * - [16:12]
     - off_r, 5-bit two's complement
   * - [21:17]
     - off_d, 5-bit two's complement
   * - [37:22]
     - m(r, d)
   * - [47:38]
     - 0

Projection and keys
-------------------

The coupling c is 8-bit unsigned in Q2.6, range bins per Doppler bin. With
prod = c * fd (signed), slope 0 uses t = 64 * fr - prod and slope 1 uses
t = 64 * fr + prod. The key is floor((t + 32) / 64), which is an arithmetic
shift right by 6 after adding 32. Keys are signed 14-bit in 1/16 range bin and
lie in -2016 to 4048, so they never overflow. The projector is pipelined for
one key per cycle and passes {key, list index, d} to the sorter of the peak's
map. The list index is the peak's word in its list.

Sorters
-------

Each sorter holds ``PEAKS`` entries {valid, key[13:0], idx[6:0], dbin[4:0]}.
Entry 0 holds the lowest key and an invalid entry counts as plus infinity. A new
key k moves every valid entry with key > k (strictly) up by one and takes the
lowest index whose old entry moved, or else the first invalid entry. Equal keys
therefore stay in arrival order, with the new one after them. The detector
passes at most ``PEAKS`` peaks per map, so no entry is ever pushed out of the
array. Both sorters are cleared at frame start and on abandon. The count of
valid entries, nA and nB, is available to the sweep.

The entries form groups of eight (``SORT_GROUP``), six at ``PEAKS`` = 48. Each
group has its own copy of the broadcast registers (valid, key, index, bin), of
the window registers of sorter B, and one clock gate. The gate is enabled by
the group's copy of the insert flag or by ``clear``, both registers, and every
entry of the group keeps its value unless it loads. The copies are equal in
every cycle. They exist so that each register drives the compares and selects
of eight entries beside it instead of the whole array.

Sorter B also compares every entry with a window. For inputs lo and hi (signed
16-bit), Doppler bin dA and Doppler tolerance tolD, match bit i is set when
entry i is valid, lo <= key_i <= hi, and the pass's Doppler test holds for
lin = \|dA - dbin_i\|. Regular passes require lin <= tolD. Half passes require
lin > tolD and 32 - lin <= tolD, so they accept only pairs that are close
across the Doppler seam and not in linear distance.

Sweep
-----

Passes
~~~~~~

The sweep uses the fold offset F (14-bit unsigned, key units), the key
tolerance tolK (10-bit unsigned, key units) and tolD. It makes five passes, in
this order.

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - pass
     - offset off_p
     - Doppler test
   * - 0
     - 0
     - regular
   * - 1
     - -F
     - regular
   * - 2
     - +F
     - regular
   * - 3
     - -(F >> 1)
     - half
   * - 4
     - +(F >> 1)
     - half

The offsets follow from the folding of Doppler. Take a target at range R and
unfolded Doppler D, both in sixteenths of a bin, and the coupling b = c / 64.
Slope 0 places it at fr_A = R + bD and slope 1 at fr_B = R - bD. Each map
measures the folded Doppler fd = D - 512q with its own fold count q. The keys
are k_A = fr_A - b * fd_A and k_B = fr_B + b * fd_B, so
k_A - k_B = 512b(q_A + q_B) = 8c(q_A + q_B). When both maps fold alike the
difference is 16cq, and F is set to 16c (512 at the reset coupling of 32), so
passes 0 to 2 take q = 0, -1 and +1. A target whose Doppler lies on the seam
can be seen in bin 31 of one map and bin 0 of the other. Its fold counts then
differ by one, q_A + q_B is odd, and its keys differ by an odd multiple of F/2.
Passes 3 and 4 take the differences of -F/2 and +F/2, and their Doppler test
accepts only such straddling pairs. Because the regular and half Doppler tests
exclude each other, no pair of entries is emitted by both kinds of pass.

Visits and candidates
~~~~~~~~~~~~~~~~~~~~~

A visit is one A entry in one pass. Visits run pass by pass, and within a pass
over the A entries in sorter order 0 to nA - 1, so a frame has V = 5 * nA visits.
A visit on the A entry with key kA and Doppler bin dA sets
lo = kA - off_p - tolK and hi = kA - off_p + tolK in full precision. Its
matches are the B entries that pass the window compare, in index order, which
is key order. Each emitted candidate carries the pass, the A list index and the
B list index. With nA = 0 or nB = 0 there are no candidates and the EOF record
follows directly.

A visit with k emitted candidates takes max(1, k) cycles. The next window is
prefetched into registers and the match vector of sorter B is registered, so
the loop closed in one cycle is the priority encoder on the match vector and
the step to the next match or visit. The sweep holds while the candidate
pipeline stalls.

Candidate budget
~~~~~~~~~~~~~~~~

A frame may emit at most ``CAND_BUDGET`` candidates. Before visit v (counted
from 0 over the whole frame) the visit may emit

   allowed(v) = budget_left - ``CAND_RESERVE`` * (V - 1 - v)

where budget_left is ``CAND_BUDGET`` minus the candidates emitted so far. The
visit emits its first min(matches, allowed(v)) matches. The rest are dropped
and added to the dropped count (13 bits, saturating at 8191). The candidate and
dropped counts are kept per frame.

Every visit is allowed at least 8 candidates, because the first has
52 * ``PEAKS`` - 8 * (5 * ``PEAKS`` - 1) = 12 * ``PEAKS`` + 8 (776 at 64) and
every visit leaves at least the reserve of the visits after it. The budget
replaces an earlier cap of 8 candidates per visit. That cap dropped true pairs
whenever one A window held more than 8 B entries within both tolerances, even
in frames that were otherwise almost empty. A visit now takes what the frame
budget can spare, while the reserve still gives every later visit at least
what the cap gave, and the total stays within the pairing time.

Candidate pipeline
------------------

Every candidate passes the following stages in this order. Their depths are
free within the pairing-time bound.

#. list read (list A at the A index and list B at the B index)
#. bank address
#. bank read and capture at the bank outputs
#. read mux, one ``read_select`` per map at its bank group's channel mouths
#. interpolation
#. CORDIC, one per map
#. phase compare
#. record
#. target FIFO

Bank address
~~~~~~~~~~~~

One ``bank_address`` unit serves both maps. From the peak record's d and off_d
it takes the neighbour bin n = d + 1 if off_d >= 0, else d - 1. In the base
revision a neighbour below 0 or above 31 is replaced by d, so the edge cell is
read twice. The cell is read from bank d[2:1], word {r, d[4:3]}, half d[0] and
the neighbour from bank n[2:1], word {r, n[4:3]}, half n[0]. The two share a
bank only when n = d or when they are the two halves of one word, so one read
per bank always suffices. Banks that hold neither get ``MEN`` = 0.

Interpolation
~~~~~~~~~~~~~

For each map, with the cell (I_c, Q_c), the neighbour (I_n, Q_n) and
w = \|off_d\| (0 to 8), the phase unit forms

   xs = (16 - w) * I_c + w * I_n,   ys = (16 - w) * Q_c + w * Q_n

exactly, then x = xs >>> 4 and y = ys >>> 4 (arithmetic shift, rounding toward
minus infinity). xs and ys fit in 20 bits signed.

CORDIC
~~~~~~

The phase is found by a vectoring CORDIC with exact integer semantics. If
x < 0, then x and y are negated and z starts at 32768, otherwise z starts at 0.
Then for i = 0 to 11, using the old x and y on both lines:

* if y >= 0: x = x + (y >>> i), y = y - (x >>> i), z = z + T[i]
* otherwise: x = x - (y >>> i), y = y + (x >>> i), z = z - T[i]

T[i] = round(65536 * atan(2^-i) / (2 pi)), in 1/65536 of a turn.

.. list-table::
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - T[i]
     - 8192
     - 4836
     - 2555
     - 1297
     - 651
     - 326
     - 163
     - 81
     - 41
     - 20
     - 10
     - 5

z is then taken modulo 65536 and the phase is ((z + 8) >> 4) modulo 4096, in
1/4096 of a turn. Signed x and y of 20 bits never overflow.

Pair check
~~~~~~~~~~

The pair checker forms diff = (phase_A - phase_B) modulo 4096 and reads it as a
signed 12-bit value (-2048 to 2047). The pair is accepted when
\|diff\| <= phase_tol (11-bit unsigned), so a difference of -2048 is never
accepted. An accepted pair becomes a target record.

Records
~~~~~~~

A target record is built from both peak records and the phase difference.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [63]
     - 0
   * - [62:60]
     - pass p
   * - [59:48]
     - fr_A, signed
   * - [47:36]
     - fr_B, signed
   * - [35:26]
     - fd_A, signed
   * - [25:16]
     - fd_B, signed
   * - [15:4]
     - diff, signed
   * - [3:0]
     - 0

The EOF record is pushed after the last candidate has left the pipeline.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [63]
     - 1
   * - [62:56]
     - peaks kept in map A
   * - [55:49]
     - peaks kept in map B
   * - [48:36]
     - candidates
   * - [35:23]
     - targets
   * - [22:10]
     - dropped matches, saturating at 8191
   * - [9:2]
     - peaks over ``PEAKS`` in map A plus map B, saturating at 255
   * - [1:0]
     - frames completed before this one, modulo 4 (0 for the first frame
       after a core reset)

Records leave in candidate order (pass, then A order, then B order), and the
EOF record is last.

Stalls
~~~~~~

``target_output`` holds a FIFO of 8 records ahead of the output register. The
whole candidate pipeline and the sweep stall on a registered FIFO level,
through the clock gates of the pipeline stages. The level threshold leaves
room for every record already past the stall point, so that no record is lost.
While stalled the pipeline issues no SRAM read and the read-data registers keep
their words. No candidate is lost or repeated, and the order of records does not
change. With ``tgt_ready`` held high the FIFO drains one record per cycle and
the pipeline does not stall.

The stall register has four equal copies, one for each region that it stops:
the target output and pair checker, group A's banks with its read select and
phase unit, the same for group B, and the sweep with ``bank_address`` and the
list reads. The sweep's start has four copies likewise, for its control,
visit stages, budget and counts.

Pairing time
------------

Pairing time is counted in ``clk_core`` cycles from the edge at which the
frame's last map cell is accepted at the pins to the edge at which its EOF
record is accepted, with ``tgt_ready`` held high. It must not exceed 4096 at
``PEAKS`` = 64, and 64 * ``PEAKS`` at other sizes. The sweep part grows with
``PEAKS``. Each of its 5 * ``PEAKS`` visits takes one cycle, or one per
candidate when it has candidates, and the budget limits the candidates to
52 * ``PEAKS``, so the sweep takes at most 57 * ``PEAKS`` cycles. Every other
part is a fixed latency.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - part
     - allowance
     - ``PEAKS`` = 48
     - ``PEAKS`` = 96
   * - pin stage and sequencer
     - 2
     - 2
     - 2
   * - detector flush
     - 64
     - 64
     - 64
   * - detector, projector and sorter latency
     - 16
     - 16
     - 16
   * - first window and registered compare
     - 2
     - 2
     - 2
   * - visits and candidates
     - 57 * ``PEAKS``
     - 2736
     - 5472
   * - candidate pipeline
     - 40
     - 40
     - 40
   * - EOF record through FIFO and output register
     - 2
     - 2
     - 2
   * - total
     -
     - 2862
     - 5598
   * - bound
     -
     - 3072
     - 6144

The design is built at ``PEAKS`` = 48 (section Size), where the bound is
3072 cycles and the fixed latencies may take up to 3072 - 2736 = 336 cycles in
all, of which the allowances above use 126. The same design at ``PEAKS`` = 64
would need 3774 of 4096. The testbench reports the largest pairing time over the frames of
``+test=workload`` as ``FIGURE pair_cycles N``.

Frame errors
------------

The cells that count as frame errors, and what the host sees, are listed in
Navsari-RDP interface, section Frame errors. An abandoned frame clears the
detector, the projector, both sorters and the peak counts, and emits no
records. Bank and list contents are left as they are, because the next frame
overwrites them before they are read. The error count is cleared only by a core
reset.

Settings and crossings
----------------------

The ring segment is a 96-bit shift register in the ``clk_ring`` domain, with
64 bits of staged settings and the status beside it. ``ring_update`` copies
the setting fields into the staging registers and raises a request, and
``ring_capture`` loads the staged settings and the status into the shift
register. Control timing, field positions and reset values are given in
Navsari-RDP interface, sections Settings ring and Ring register map.

Settings cross to the core by a four-phase handshake. The ring raises req with
the staged settings stable. The core synchronises req with ``sync_2ff``, copies
the staged settings into its pending registers on the rising edge it sees and
raises ack. The ring sees ack through its own ``sync_2ff`` and lowers req, the
core then lowers ack, and the ring returns to idle when it sees ack low. The
staged settings never change while req or the synchronised ack is high.

Every copy flips the core's status bit ``copied``, which a core reset clears.
The host compares ``copied`` before and after an update to learn whether the
core has taken it, which matters after a ring reset (section Resets).

The ring refuses an update while it sees the core in reset or while a request
is pending (req or synchronised ack high). A refused update sets the sticky
``refused`` bit and leaves the staging unchanged.

After its own reset the core drives ``core_wants_load`` until its first copy.
The ring raises req when it sees ``core_wants_load`` through its synchroniser
and no handshake is pending. The first copy after a core reset becomes active
at once, since the core is idle, and sets ``loaded``. ``map_ready`` can rise
only after that. Later copies wait in the pending registers and become active
in IDLE, as set out in section Sequencing.

Status crosses the other way as a held snapshot. The core loads a hold register
from its live status and raises sreq. The ring synchronises sreq, copies the
hold register into its status copy and raises sack. The core sees sack and
lowers sreq, the ring then lowers sack, and the core starts the next snapshot.
Captures read the status shown, which takes the copy three ``clk_ring`` edges
later, and only when the ring sees the core running at each of those edges.
A core reset clears the hold register at once, while the ring sees it two
edges later, so a copy taken as the reset asserts can hold a cleared or torn
word. The three edges always include one at which the ring sees that reset,
so such a copy is dropped, and the status shown stays the last whole snapshot
until the first snapshot after the release. The snapshot that was copied
just before the reset can be dropped too, so the one shown may be a round
older than the core's last.

Each of the four steps of either handshake takes at most 4 cycles of the
receiving clock, so a status round takes at most 8 ``clk_ring`` and 8
``clk_core`` cycles, about 10 ``clk_ring`` periods. A core event reaches the
hold register at the next load, within one round, the status copy at most 4
``clk_ring`` cycles after that and the status shown 3 cycles later, so a
capture shows it within 20 ``clk_ring`` periods.

Resets
------

Each domain has its own ``reset_sync``, which asserts asynchronously and
releases through two flops of its own clock. Each domain sees a synchronised copy of the other's internal
reset through ``sync_2ff``.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - reset
     - ``clk_core`` domain
     - ``clk_ring`` domain
   * - ``rst_core_n`` alone
     - All state returns to reset. A frame in progress is lost without records,
       the FIFO and output register empty, the counters clear, and the active
       and pending settings take their reset values until the load. The core
       then loads the ring's current staged settings.
     - Keeps the shift register and the staged settings. Refuses updates and
       shows ``core_reset`` while it sees the core in reset. Keeps the last
       status snapshot until the first snapshot after the release.
   * - ``rst_ring_n`` alone
     - Keeps its pending and active settings, and its traffic continues. It
       ignores req while it sees the ring in reset. A copy that it makes
       meanwhile takes the whole staged settings.
     - Shift register, req, ``refused``, the status copy and the status shown
       take their reset values at once, and ``ring_out`` is low. The staged
       settings take theirs two to three ``clk_ring`` edges later.
   * - both
     - As for a core reset alone, then loads the default settings.
     - As for a ring reset alone.

A ring reset during a settings handshake leaves the core with either its
earlier settings or the whole new ones. req falls as the ring's reset asserts,
but the staged settings keep their value until the reset has been sampled at
two ``clk_ring`` edges, which takes at least 40 ns. Their registers are reset
only while both the ring's internal reset and a copy of it through a
``sync_2ff`` without reset are asserted, so their reset asserts late and
releases with the ring's. The core stops copying
within three ``clk_core`` cycles (25 ns) of req falling, so a copy that it still
makes reads the whole staged word. The outcome depends on when the reset
asserts, counted from the ``clk_ring`` edge at which the ring raises req.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - ring reset asserts
     - core's settings
     - ``copied``
   * - before req rises (the update is then ignored)
     - earlier
     - unchanged
   * - less than two ``clk_core`` periods after req rises
     - earlier or new, as the core's synchroniser samples req
     - flipped if new
   * - two ``clk_core`` periods or more after req rises
     - new
     - flipped

The automatic load after a core reset follows the same table, with the
defaults that the core loads after the ring's release in place of the earlier
settings. A capture sampled 20 ``clk_ring`` periods or more after
``rst_ring_n`` rises shows ``copied`` as it is after the handshake.

Each reset must be asserted for at least 3 ``clk_ring`` periods (120 ns) with
both clocks running. The own domain clears at once, but the other domain sees
the reset only through a two-flop synchroniser on its own clock. Three
``clk_ring`` periods let the ring sample the core reset on at least two edges
whatever the phase, so that it refuses updates and restarts its handshake. They
also let the staged settings take their defaults before the ring's reset
releases. The core sees a ring reset within three ``clk_core`` cycles (25 ns).
No port accepts a transfer while the logic behind it is in reset.

Test structure
--------------

Every flop becomes a scan flop in the flow, stitched by location into eight
chains. No chain crosses a clock domain.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - chains
     - clock
     - contents
   * - 0 to 6
     - ``clk_core``
     - every ``clk_core`` flop, balanced in length
   * - 7
     - ``clk_ring``
     - every ``clk_ring`` flop

``scan_en`` and ``scan_mode`` are buffered from their pins and are in no chain,
because a scan flop on either would load chain data during shift. In
``scan_mode`` the reset synchronisers and the late reset of the staged settings
are bypassed, so the pin resets act directly, and every SRAM has ``MEN`` = 0.

Clock gates
-----------

Clock gates are ``sg13g2_slgcp_1`` cells inside ``clock_gate`` (GATE = enable,
SCE = ``scan_en``). A group of registers has a gate when it has about 8 flops or
more and loads only under a condition. Most enables come from registers
through a few gates, because an enable is timed against the gate's clock,
which arrives ahead of the flops' clock by the gated subtree, about 0.55 ns.
One passes a compare tree, the found stage's ``is_peak``. The sorter entries
had one gate each on their own load until release 1.3, and that enable was
the critical path of the 132 MHz grade, so each group of eight entries now has
one gate on a registered enable and the loads are register enables. The ``bank_address`` stage register has its own gate, ``u_bank_address.u_gate``,
with one leaf of at most 7 sinks kept for the ECO.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - unit
     - registers
     - enable
   * - map input
     - holding register
     - a pin-stage cell arrives and is not taken while the register is empty,
       or is taken while it is full
   * - map input
     - ``peaks_a``, ``peaks_b``, ``overflow_total``
     - end of a flush
   * - map writer
     - even cell
     - an even cell is taken
   * - bank group
     - read-data register of each bank
     - its read has finished, no stall
   * - detector
     - each column of the row stores
     - a step writes that bin
   * - detector
     - window
     - a step
   * - detector
     - ``bin0_above``
     - bin 0 is evaluated
   * - detector
     - found stage
     - ``is_peak``
   * - detector
     - peak and overflow counts
     - ``clear``, a map's first cell or a found peak
   * - detector
     - each of the four divider stages, quotient, output
     - a peak moves into the stage
   * - projector
     - product, key
     - a peak, a product
   * - sorter
     - each group of eight entries
     - an insert is in flight or ``clear``
   * - sweep
     - visit stages, ``last_cycle``, allowance
     - start or a step
   * - sweep
     - read and window registers, index and pass stages
     - the last cycle of a visit
   * - sweep
     - pick and candidate registers
     - running, draining or flushing, no stall
   * - sweep
     - candidate and drop counts
     - start, running, draining or flushing
   * - bank address
     - stage register
     - a list read is in flight, no stall
   * - read select
     - read, capture and select stages
     - a valid input, no stall
   * - phase unit
     - each stage
     - a valid input or a held output, no stall
   * - pair checker
     - record register
     - a valid input or a held record, no stall
   * - target output
     - each FIFO entry, output register
     - a push to that entry, a pop
   * - target output
     - count of targets
     - ``clear`` or a pushed record
   * - settings
     - pending, active and status hold
     - a copy, apply, a refresh
   * - settings
     - frame count with its overflow and dropped flags, error count
     - an accepted EOF record, a frame error
   * - ring segment
     - staged settings, status copy, status shown (``clk_ring``)
     - an accepted update, a copy, the third edge after a copy

The sweep is idle outside pairing, and its pending vector is then empty. Its
pick and count registers settle while it drains and flushes, each of which
takes at least one unstalled edge, so they need no clock until the next start.

Synchronisers, reset synchronisers, the pin registers, the sequencer and the
registers that load at nearly every cycle of a streaming map (the cell stage,
the detector's input register and step counters, the sorters' key broadcast)
keep the free-running clock.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 24 30 14 6 12 14

   * - instances
     - macro
     - size (um)
     - count
     - clock to output, slow
     - use
   * - ``u_group_a.bank0..3``, ``u_group_b.bank0..3``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - 8
     - 6.42 to 6.66 ns
     - map cells
   * - ``u_list_a.ram``, ``u_list_b.ram``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 596.48 x 118.78
     - 2
     - 5.26 to 5.40 ns
     - peak records

The figures are from the kit's Liberty models. The macros block Metal1 to
Metal4 and have every signal pin on their bottom edge, on Metal2. Their input
hold requirement is large. DIN and BM of the 512x64 need about 1.0 ns at the
slow corner (up to 1.22 ns with slow slews), ADDR of the 256x48 up to 1.38 ns,
and every input up to 0.64 ns at the fast corner. Setup is negative on address
and data but 0.3 to 1.0 ns on ``MEN`` and ``WEN`` at the slow corner, which
counts on the path from the stall to the SRAMs. About 330 SRAM input nets are
expected to need hold delay cells, placed in the channels.

Timing plan
-----------

Timing is closed at the slow corner (1.08 V, 125 C) with 5% OCV, 250 ps setup
and 50 ps hold uncertainty, and hold is also met at the fast corner. One
implementation serves two grades, closed at the faster one.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - grade
     - ``clk_core``
     - placed timing
     - constraints
   * - 132 MHz
     - 7.575 ns
     - within 0.379 ns
     - ``constraints/rdp_func.sdc`` as it stands, the hand-off views
   * - 120 MHz
     - 8.333 ns
     - within 0.417 ns
     - the same file with ``RDP_CORE_PERIOD`` = 8.333, hand-off set
       ``views_120`` (``make views-120``)

The period is one variable of the functional constraints, and the crossing
and reset bounds (one core period) follow it. Placed timing with scan flops
and clock gates must be within 5% of the period before routing starts. Long
paths are fixed in the RTL. Port budgets are given in nanoseconds in
Navsari-RDP interface, section Ports, and do not scale with the period, so the
map stream keeps 4.33 ns inside the block at 132 MHz and the target stream
2.83 ns.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - path
     - budget at the slow corner
     - design
   * - bank read
     - 7.575 - 0.25 - 6.74 to 7.07 (6.42 to 6.73 ns before the 5% derate) leaves
       0.26 to 0.59 ns for wire, setup and the clock difference between the
       macro and its register
     - a register at each output pin, nothing in between, clocked after the
       macro (section Clocking)
   * - bank and list inputs
     - several ns of setup slack, less on ``MEN`` and ``WEN``, hold as in
       section Memories
     - address logic between its register and the pins, hold cells in the
       channels
   * - sorter insertion
     - one cycle by architecture, 7.575 - 0.25 less the register's
       clock-to-output and setup leaves about 6.4 ns
     - key broadcast from a copy of the register beside each group of eight
       entries, ``PEAKS`` compares, every entry selects keep, shift or insert
       from its own and its neighbour's compare as a register enable
   * - sweep step
     - one cycle by architecture, about 6.4 ns as above
     - prefetched window with fold offset added, one copy beside each group
       of sorter B's entries, registered match vector, priority encoder and
       step
   * - ``tgt_ready``
     - the port budget, for about 70 loads
     - buffers to the output register's load enable and the FIFO read side,
       placed at the south pins

Size
----

``PEAKS`` was set from the first synthesis. At ``PEAKS`` = 64 the design came
to 41,738 cells in flat synthesis, above the planned 32,000, because the two
sorters alone took 27,700. The sorters scale with ``PEAKS``, so the smallest
allowed capacity, 48, comes nearest the plan at 36,302 cells. The table is
from a synthesis with the hierarchy kept at ``PEAKS`` = 48 (Yosys and ABC on
the slow Liberty, before scan insertion). Flat synthesis removes the unused
window compare of sorter A, which is why the flat total is lower. The runs
record Synthesis and sizing has both syntheses.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - unit
     - cells
     - flops
   * - two sorters (each with its window compare)
     - 20,888
     - 2,660
   * - detector
     - 4,968
     - 2,011
   * - two phase units with CORDIC
     - 8,778
     - 1,082
   * - bank groups, bank address, read select, writer
     - 1,586
     - 924
   * - projection, sweep, pair checker, target output
     - 4,030
     - 1,012
   * - map input, ring, settings, resets
     - 1,236
     - 542
   * - clock gates
     - 143
     -
   * - sum of the rows, hierarchy kept
     - 41,629
     - 8,231
   * - total, flat
     - 36,302
     - 8,110

The phase units are larger than first estimated (about 4,400 cells each
against 2,500) because the interpolation needs four 16 by 5 bit products and
the CORDIC carries 20-bit words through twelve iterations. The detector held
a line buffer of 97 magnitudes rather than two rows of 32, because the circular
Doppler test needs the whole row below the evaluated cell. Its row stores and
window now have 105 registers of 16 bits (section Line buffer).

Floorplan
---------

Outline
~~~~~~~

The die is a 3:2 rectangle, W wide and H = 2W/3 tall, with its northeast corner
notched out, W/3 wide and H/3 tall, for the FFT's buffer memory. The core is the
die inset on every edge, the notch's edges included, by 10.08 um on the west
and east edges and 11.34 um on the south and north edges, which keeps the site
grid (0.48 um) and the row grid (3.78 um) on the die origin. W is a multiple of
0.045 um, so that H, W/3 and H/3 all lie on the 0.005 um manufacturing grid.

Utilization is the area of standard cells and macros over the notched core
area, and it is 52%. The notched die has an area of 16W^2/27. The first
estimate (0.80 mm2 of standard cells with scan flops and 1.34 mm2 of macros)
gave W of about 2,640 um. Placed at that width, the design reached 56.35%,
because the tie cells of the flops without reset, the fanout buffers and the
repair add about 0.13 mm2 to the synthesised area. W was then set to
2,748.375 um, at which the placed design measured 52.09%.

At RTL freeze (commit dca9c4a) the placed design measured 53.17% at that width
(981,855 um2 of standard cells and 1,342,519 um2 of macros over 4,371,409 um2
of notched core), so the outline was reset to W = 2,779.2 um, H = 1,852.8 um,
with a notch of 926.4 x 617.6 um. The die's bounding box is 5.149 mm2 and the
notched die 4.577 mm2.

Placement
~~~~~~~~~

Coordinates are in the core and assume the estimate.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - object
     - place (um)
     - orientation
   * - group A banks 0 to 3
     - x 0 to 784, stacked from y = 0 as two facing pairs: bank0, channel 120,
       bank1, gap 20, bank2, channel 120, bank3 (top near y = 1,025)
     - bank0 and bank2 MX, bank1 and bank3 R0
   * - group B banks 0 to 3
     - the same stack at the east edge, below the notch
     - as group A
   * - lists A and B
     - along the north edge, x 150 to 746 and 900 to 1,496
     - R0, pins facing south
   * - ``bank_address``, phase units
     - middle region, each phase unit at its group's channel mouths,
       ``bank_address`` between them
     -
   * - pair checker, target output
     - middle region near the south edge
     -
   * - sorters, sweep, projection
     - top-left region below the lists
     -
   * - map input, writer, detector
     - around the notch's inner corner
     -
   * - ring segment, ``config_sync``
     - west edge above group A
     -

Each bank stack is 4 x 191.34 + 260 = 1,025 um tall. Below the notch the core
offers 2H/3 - 2m, about 1,138 um. Each channel carries its two banks' 128
captured read bits, addresses, enables and the shared write word to its mouth,
about 216 nets against about 500 horizontal tracks on Metal3 and Metal5. No
vertical wire can cross a bank, and only Metal5 runs over one.
``bank_address`` keeps free room around it (placement density near 50%) so
that the ECO can add its cells without moving many others.

The placement follows the data flow rather than fences. Fences for the read
selects and phase units made the global placer diverge, so placement is timing
driven, and the registers of the map, target and ring ports are set beside
their pins and held there while the rest is placed. The placed position of each
unit is reported by the flow (``reports/place_units.rpt``) and compared with
the table above in the run records.

Long wires get repeaters before the clock tree. For a repeater with output
resistance R_0, input capacitance C_0 and intrinsic delay t_0 driving a wire of
r and c per unit length, the delay per unit length is least at a spacing of
L = sqrt(2 (t_0 + R_0 C_0) / (r c)). For ``sg13g2_buf_4`` at the slow corner
(R_0 about 1.09 kOhm from its delay table, t_0 about 0.11 ns, C_0 a few fF) on
Metal2 (2.54 Ohm/um, 0.169 fF/um, the slowest signal layer of the kit's RC
table) L is about 725 um. The resizer bounds unbuffered wires at 500 um. At
that spacing a wire is about 7% slower than at the optimum, and a net that the
router takes round a bank channel at up to 1.45 times its Steiner length still
stays within the optimum.

Each SRAM input must stay within the slew range of the macro's timing tables,
0.5952 ns at the slow corner, 0.476 ns at the typical and 0.38 ns at the fast
one. The flow repairs slew at the slow corner only, so it gives every SRAM
input the limit of 0.38 ns there.

The map stream enters on the notch's inner edges (38 pins), the target stream
leaves on the south edge between the two bank groups (66 pins), and the ring
and scan ports sit on the west edge above group A (25 pins). The order of pins
on each edge is given in Navsari-RDP interface, section Pin order.

Power grid
----------

The grid uses Metal1 rails, horizontal Metal5 stripes and vertical TopMetal1
stripes. The TopMetal1 stripes are the block's supply pins (VDD, VSS).
Metal5 stripes cross the macros and connect to their Metal4 supply pins
(VDD! and VDDARRAY! to VDD, VSS! to VSS). Nothing is drawn on TopMetal2, which
is left to the top level. Signals are routed on Metal2 to Metal5, with Metal1
used inside the cells. Static IR drop must stay within 3% of the supply on each
rail, from the chip's bumps to every cell and macro. The drops of the top and
the block add, so the block takes 1% (12 mV) of it, from the points where the
top's TopMetal2 straps cross its TopMetal1 stripes to every cell and macro,
and leaves 2% to the top. The straps that the top must provide are given in
Navsari-RDP integration, section Supply. Stripe width and pitch are set by the
power grid script and held to the block's share by the IR-drop analysis.

Clocking
--------

.. list-table::
   :header-rows: 1
   :widths: 16 18 18 48

   * - clock
     - ``func``
     - ``shift``
     - source and loads
   * - ``clk_core``
     - 7.575 ns (8.333 ns at 120 MHz)
     - 40 ns
     - pin at the notch's inner corner, every flop outside the ring domain,
       the SRAMs
   * - ``clk_ring``
     - 40 ns
     - 40 ns
     - pin on the west edge, ring segment and its synchronisers

In ``func`` both clocks run at speed with ``scan_en`` = 0 and ``scan_mode`` = 0.
In ``shift`` both run at 40 ns with ``scan_en`` = 1 and ``scan_mode`` = 1. The
clocks are asynchronous to each other. Every clock net, like every signal,
drives at most 8 loads, so every leaf of the tree has at most 8 sinks. The leaf
of ``u_bank_address.u_gate`` keeps at most 7.

Each bank's capture registers are clocked after the bank itself: the SRAM
clock pins are balanced as registers, and the capture registers sit behind
the gated subtree of their group's capture gate. In the 1.4 record run (g3s)
the worst bank read had the macro's clock at 1.87 ns and its register's at
2.44 ns at the slow corner, which gives the read 0.57 ns more than the
0.26 to 0.59 ns of section Timing plan.

The domains meet only through the two handshakes of section Settings and
crossings and the reset views. Single-bit signals (req, ack, sreq, sack,
``core_wants_load`` and the reset views) pass through ``sync_2ff``. The
multi-bit data (staged settings into pending, status hold into the status
copy) is held stable by its handshake and is bounded in delay to one period of
the receiving clock, so it settles before the synchronised request is seen. The
staged settings also stay whole for two ``clk_ring`` edges after the ring's
reset asserts (section Resets), and a status copy that a core reset may have
cleared or torn is never shown (section Settings and crossings).

``clk_ring`` may stop while neither reset is asserted. The core's traffic
continues, the settings and status handshakes wait for it, and status ages
count ``clk_ring`` periods that run.

Spare cells
-----------

From release 1.3 the base carries spare cells, so that a late logic change,
the Doppler revision first, is made in metal alone: the base masks are made
once, and a respin changes only some metal and via masks. A spare is a
standard cell whose inputs are held low by a tie cell of its own and whose
output is left open. Spare gates and their tie cells are ``dont_touch``. Spare
flops are left free, because the tree builder stops on a ``dont_touch`` flop,
and their clock, data and scan data are tied, so that the tree takes them as
no sink. They join no scan chain.

The clusters are placed by ``flow/rdp/spares.tcl`` after global placement
and the scan stitching, ahead of the first repair, and legalised with the rest.
Every place is found by query in the placed design, and the flow reports each
cluster with its count and place (``reports/spares.rpt``). Every spare and
its tie cell are named ``spare_SITE_N`` and ``spare_SITE_N_tie``, so that the
revision, the reports and the project's own scan and floorplan checks find
them by name. Those checks leave spare flops out of the chain count and still
fail on a real flop that is off its chain.

The base router takes the space over an open output as free, and on the first
1.4 base (run g3s) it ran Metal2 over the outputs of 202 spares, so that no later
change could reach them. From the route stage on, each spare output therefore
keeps a Metal2 routing blockage over the longest part of its Metal1 shape that
stands 0.3 um clear of the cell's other pins, and every spare and tie cell is
fixed in place so that no later legalisation moves a cell out from under its
blockage. The finish stage removes the blockages, one for each spare output,
so that the final database, the hand-off views and the GDS carry none.

A spare flop takes the reset and the scan enable of the flops around it
(``clk_ring`` flops' reset in the ring cluster, the core reset elsewhere) in the
base. The base's own repair then buffers those nets with the spares counted,
and a flop that a revision uses keeps both connections, so neither net gains a
load in a metal-only change.

Mix
~~~

A general cluster is the mix that covers a small logic change of unknown
shape without a new cell.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - cell
     - count
     - use
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 3 each
     - two-input logic of either sense
   * - ``sg13g2_inv_1``
     - 2
     - inversion
   * - ``sg13g2_and2_1``, ``sg13g2_or2_1``
     - 1 each
     - non-inverting two-input logic
   * - ``sg13g2_nand3_1``, ``sg13g2_nor3_1``
     - 1 each
     - three-input terms
   * - ``sg13g2_xor2_1``, ``sg13g2_xnor2_1``
     - 1 each
     - compares and parity
   * - ``sg13g2_mux2_1``
     - 1
     - two-input select
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 2 each
     - AND-OR and OR-AND terms
   * - ``sg13g2_buf_2``, ``sg13g2_buf_8``
     - 1 each
     - repeaters and fanout, weak and strong
   * - ``sg13g2_dlygate4sd3_1``
     - 1
     - hold delay, the cell of the base's hold repair
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - scan flop with reset, the design's own flop
   * - total
     - 24
     - each with one ``sg13g2_tielo``

Sites of the Doppler revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Doppler revision's patch (section ECO revision) is mapped onto the spare
cells by hand, since its cones are small. The seam terms are made beside the
lists' read-data pins, each map's wrap terms at the ``bank_address`` stage
flops of that map that capture the peak record's Doppler bin and offset sign,
the select corrections at the drivers of ``select_a`` and ``select_b`` bits 26
to 28, and the word corrections at the pins of banks 0 and 3. Each site holds
twice the cells that the mapped patch takes there.

Each list's read-data bits 7 to 11 and 21 drive one ``sg13g2_buf_8`` at the
SRAM pin, which the place stage inserts and keeps from sizing and removal. The
seam gates read the six bits on those buffers' nets, so the patch puts no load
on an SRAM output (64 fF) and needs no buffer of its own to read them.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - site
     - place
     - mapped patch (spares are twice this)
   * - ``list_a``, ``list_b``
     - outside the list's halo, facing read-data bits 7 to 11 and 21
     - 1 ``nand3``, 1 ``nand2``, 2 ``nor3``, 2 ``nor2``, 1 ``and3`` and one
       ``buf_8`` to drive the seam term to the flag (the site also keeps the
       12 ``buf_2`` that read the bits before the pin buffers, which are now
       free)
   * - ``stage_a``, ``stage_b``
     - the median of the map's six stage flops of those bits
     - the flag (``sdfrbpq_1``) and its ``nand2``, 1 ``nand3``, 1 ``and2``,
       1 ``nor3``, 3 ``nor2``, 4 ``nand2``, 2 ``inv_1``, 2 ``buf_8`` to send
       the wrap terms and 6 ``buf_2`` to tap stage flops that lie away from
       the terms
   * - ``select_a``, ``select_b``
     - middle of the drivers of bits 26 to 28
     - 3 ``nand2_1`` and 3 ``nand2_2`` for the corrections, 2 ``inv_1`` for
       the inner-bank splits, 2 ``buf_8`` toward the edge banks
   * - ``bank0_a``, ``bank0_b``
     - outside the bank's halo, facing ``A_ADDR[1:0]``, ``A_WEN`` and ``A_MEN``
     - 1 ``or2``, 2 ``and2``, 2 ``dlygate4sd3_1``
   * - ``bank3_a``, ``bank3_b``
     - as bank 0
     - 1 ``nor2``, 2 ``or2``, 2 ``dlygate4sd3_1``
   * - repeater sites
     - every 400 um on the line between two of the sites above (list to
       stage, stage to stage, stage to select, select to each edge bank)
     - one ``buf_8`` for each net of the patch between those sites, and
       2 ``buf_2`` more at each site

The wrap terms are made of NAND, NOR and inverters, which every cluster has.
A map's stage flops follow their loads and spread over up to 500 um, so the
terms sit at the median flop, and a flop more than 60 um from the gate that
it feeds is read through a ``buf_2`` beside it. A stage flop's output that
already has 8 loads is read behind one of its buffers, or through a spare
inverter behind one of its inverters.

The repeater spacing follows section Placement: an unbuffered wire of the
patch stays within the 500 um that the base's repair allows, with room for a
detour. The long nets are the two seam terms and the wrap terms toward
``select_b`` and the edge banks, where the Doppler revision of release 1.2
needed repeaters (run record ECO revision). Each seam term goes from its list
site to its stage site and, if the flag lies at the other stage site, on to
it over the stage-to-stage repeater sites, with one repeater at the stage site
that it passes. With the flag at stage site A that is about 0.9 mm from list A
and 1.75 mm from list B.

General allowance
~~~~~~~~~~~~~~~~~

Beyond the revision's sites, general clusters of 24 cells are spread where
late changes are likeliest and over the rest of the standard-cell area.

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - unit
     - clusters
     - reason
   * - ``bank_address``
     - 3
     - neighbour and bank arithmetic, the site of the known change
   * - ``select_a``, ``select_b``
     - 2 each
     - read mux and enables beside the banks
   * - ``phase_a``, ``phase_b``, pair checker
     - 2 each
     - tolerance and phase compares
   * - sweep
     - 3
     - window compare and step
   * - ring segment
     - 2
     - settings fields and status
   * - target output
     - 2
     - record format and handshake
   * - grid of 4 by 3 over the core, points without rows left out
     - up to 12
     - anything else

A unit's clusters are set at the middles of its named cells split by x into
as many groups. A point inside a macro or its halo moves to the nearest point
outside. Seven of the twelve grid points fall in the rows (the others lie in
the bank stacks or the notch), so the general allowance is 27 clusters, 648
cells, 1.4% of the 46,608 logic cells of the synthesised netlist. That is
within the 1 to 2% that covers a small change without new cells at under a
point of utilization. With the 272 cells at the revision's sites, 920 spares
and as many tie cells are placed.

Room for the seam flag
~~~~~~~~~~~~~~~~~~~~~~

A metal-only change can add no buffer, so every net that the seam flag joins
keeps room for one load within the fanout limit of 8 and the capacitance and
slew limits in the base:

* the clock leaf of ``u_bank_address.u_gate`` with at most 7 sinks that lies
  nearest a spare flop of the stage sites or of a ``bank_address`` cluster
  (``reports/eco_leaf.rpt``),
* the core reset and ``scan_en``, which the flag's spare already loads in the
  base,
* the scan data net ahead of the flag, which keeps its load count because the
  next flop's scan input leaves it when the flag joins.

The clock leaf drivers are sized for 85% of the flow's leaf slew bound
(0.2 ns at the slow corner on placement estimates), so that the worst clock
pin stays under 140 ps at the typical corner and one more sink leaves it under
the limit of 150 ps. The run record Spare cells and the metal-only ECO names
these nets in the build r13d.

ECO revision
------------

The ECO revision takes the Doppler neighbour as n = (d + 1) mod 32 or
(d - 1) mod 32 instead of replacing it by the edge cell, and derives its bank,
word address and half select from n. Bin 0 with a negative offset therefore
reads bin 31 (bank 3, word {r, 3}, half 1), and bin 31 with a positive offset
reads bin 0 (bank 0, word {r, 0}, half 0). The change lies in
``bank_address`` on the path into the SRAMs. It is about 60 gates and one flop,
and it reaches ``MEN`` and ``A_ADDR[1:0]`` of banks 0 and 3 in both groups.

The ECO is a script on the routed base database, which may add or move at
most 300 cells, the hold cells on the changed SRAM inputs included. From
release 1.3 it is a metal-only change that keeps this count at zero: no cell
is added, removed, moved or resized, and fill stays.
The patch is mapped by hand onto the base's spare cells (section Spare cells),
each taken by kind as the nearest free spare to its place. A spare with a pin
that the base's Metal2 leaves no Via1 landing on is left out. The new flop is the
spare flop recorded with the leaf of ``u_bank_address.u_gate``, which then has
at most 8 sinks, and it joins an existing ``clk_core`` scan chain ahead of
the leaf's scan flop whose chain predecessor lies nearest to it, so that the
scan data net gains only a short branch. Its reset and scan enable are
connected in the base. The RTL change is kept as a patch
that the build applies to a copy of the RTL, so that the base revision still
builds as frozen. The ECO netlist is proved equivalent to the patched RTL and
signed off under its own configuration, ``rdp_eco``, with the same limits.

The nets whose pins change keep their base wiring. Where a pin leaves a net,
the wiring on that pin is cut back to the rest of the net, and each new
branch and new net is routed on Metal2 and Metal3 with Via1 and Via2 while
every other net is held (``flow/rdp/metal_eco.tcl``). Every other layer is
held and frozen, so a respin of the revision orders at most the Metal1,
Via1, Metal2, Via2 and Metal3 masks. Metal1 changes only by the bottom plates
of new Via1 cuts on cell pins. A branch on a net that the base wired through
Metal4 connects its new load to the driver only once Metal4 is made, so a
long branch breaks the antenna rule and no jump on Metal2 and Metal3 can
mend it. Such a load is fed instead by a spare buffer beside the driver.
Repeaters are spare ``buf_8`` every 400 um (a ``buf_2`` where no free
``buf_8`` lies within 50 um more), every 250 um on the detour of a word
correction whose spare lies far from its pin, every 200 um to and from a
gate that holds a decode input or forms an enable mux, and hold is mended with spare
delay cells. The masks that a respin changes are found by comparing the
revision's GDS layer by layer with the shape hashes of the released base GDS
(``signoff/base_layers.txt``), which a rebuilt base must match on every layer.

The added register is ``seam_crossing`` of ``bank_address``. It is loaded with
the stage from the list read data and is set when the peak of either map lies
at the seam (bin 31 with a positive offset or bin 0 with a negative one). It
lifts the edge clamp of the base revision, so that the patch is a small
correction of existing nets instead of a new neighbour adder. Because the
stage registers already hold both peaks, the flag is implied by them, and a
fault that holds it at 1 cannot be seen at the ports. The specification's
single flop is kept in this form.

On the routed database the patch is applied to nets that synthesis keeps for
it: the bank enables ``read_a``/``read_b``, the word addresses
``addr_a``/``addr_b`` and the read selects ``select_a``/``select_b``. Each
map's seam term is built beside its list's read-data pins and reaches the flag
on one net. Where the flag is set, the patch inverts the two low word address
bits and the neighbour bank and half of the select, close to the macro pins,
and the corrected select feeds the read mux. Each edge bank's decode reads the
base's select instead. Where every load of a select bit but one buffer leads
only to bank enables and read captures, the correction goes behind that
buffer, so that the decodes keep the base's driver and wiring. Other decode
loads of the corrected select go back to the base's select. The wrap enters
each edge bank's decode at an input that the stage flops drive without the
select: on a wrap a spare AND (an OR where the value is 1) holds that input at
the value with which the decode passes the read strobe. The input is found by
evaluating the decode from the cells' Liberty functions on every wrap (stage
flops at the seam bin, both selects set, every other register of its logic at
each value) against the opposite edge bank's enable, which holds the peak's
own cell, and among the inputs that serve, the one with the most slack is
taken. The decode is evaluated once more with the seam flag set. A decode
without such an input is taken over by a mux of spare NAND gates beside it,
which passes the opposite bank's enable on a wrap and the base's otherwise. On
the 1.4 netlist every edge bank has such an input. Banks 1 and 2
are never read on a wrap and keep the base's nets, as does a bank outside a
wrapped read, which keeps the cell's own word address in both revisions. Each
map's wrap terms are made at the median of its stage flops, and the word
corrections at the edge banks' pins. Where an SRAM pin is the only load of its
net, that net keeps its wiring down to the pin and its driver moves to a new
net into the correction gate, so that the crowded approach to the bank pins is
not drawn again. The run record Spare cells and the metal-only ECO gives the
spares that the patch takes.
