Cheaha-NMS design plan
======================

Cheaha-NMS is the detection post-processor of a front-camera SoC. It takes the
NPU's per-anchor logits for one camera frame, keeps the anchors whose best class
clears a threshold, decodes their boxes, sorts them by score and rescores the
best 256 with Gaussian matrix NMS. It runs on the NPU clock at 1.125 GHz
(889 ps) in ASAP7 and serves all eight cameras, one frame at a time.

The block has two levels. The top, ``nms_top``, holds the front end, the stores,
the sorter, the feeder, the spine and the decay and output units. The IoU array
is eight copies of the hardened tile ``iou_tile`` in one row. Each tile owns 32
of the 256 candidates as columns. What is seen at the ports is in
:doc:`interface`, and what the chip team needs to place and close the block is
in :doc:`integration`.

Data flow
---------

A frame passes through five phases. The front end turns anchors into survivors
(a score and a box), the stores keep the first 512, the sorter orders them by
score, and the feeder loads the best 256 into the tiles as columns and then
broadcasts them one by one as rows. For every row the tiles fold the IoU with
each later column into per-column maxima, the owner of the next column returns
it along the spine, and the decay unit rescores that candidate. The output unit
streams the rescored candidates in sorted order.

Only one frame is in the back end at a time. The next frame may enter the front
end, but its records wait at the stores until the output unit has issued the
last box read of the frame before. The front end holds only a few survivors
(two in the buffer and a few in the decoder), so a frame follows the one before
at roughly its ingest time plus its back-end time. That period is an estimate.
The specified throughput is the rescore count (``ARRAY_CYCLES`` in
:doc:`interface`), 8,160 cycles for 256 candidates.

Costs at one lane (``IOU_LANES = 1``) for a frame of ``N`` candidates and
``K`` kept survivors:

.. list-table::
   :header-rows: 1

   * - phase
     - unit
     - cycles
     - 256 candidates
   * - ingest
     - stream input, score filter, sigmoid, box decoder
     - 3 an anchor, 32 a survivor, 62 from push to output
     - 8,192 for 256 survivors
   * - sort
     - radix sorter
     - 4 passes of about K + 21
     - 1,109
   * - load
     - feeder
     - N + 1 (a clear, then one column a cycle)
     - 257
   * - rescore
     - tiles, spine, decay unit
     - (N - 1) slots of 32
     - 8,160
   * - output
     - output unit
     - about 4 a rejected candidate, 6 a detection
     - overlaps the rescore

As an example, a frame of 256 survivors takes 8,192 cycles to decode and then
occupies the back end for at least 9,526 cycles (8.5 us): 1,109 to sort, 257 to
load and 8,160 to rescore.

Lane count
~~~~~~~~~~

``IOU_LANES`` is 1. The flow's synthesis of the tile gave 24,639 cells at one
lane and 38,709 at two. One lane comes nearest the planned 26,000 cells a tile,
and the requirements accept one or two lanes. A slot is then 32 cycles, a
rescore of 256 candidates is 255 slots or 8,160 cycles, and the bench's
``rescore_cycles * iou_lanes`` is 8,160 against the limit of 8,192.

Units and pipelines
-------------------

Front end
~~~~~~~~~

The stream input takes one 256-bit beat a cycle. Its beat registers load on
``s_axis_tvalid`` alone, which keeps ``s_axis_tready`` out of their clock-gate
enables. A beat that is not yet accepted is written again when it is. The score
filter works on the anchor as it is assembled. Its verdict (any logit at or
above ``SCORE_THRESH``) is registered one cycle after beat 0 is held, the class
maximum and its class two cycles after, so the survivor is pushed into the
buffer in the cycle after beat 2.

A buffer entry is 608 bits: the 64 bins, the frame's ``box_k``, ``cls_k`` and
stride, the grid position, class, logit, the largest left and top bins, and two
flags that mark an end marker and whether it closes the current frame. An end
marker carries its fields in the bits of the left bins.

``s_axis_tready`` falls when the buffer's entries, a push under way and a
pending end marker add up to two, so it can fall one cycle before the buffer is
literally full. It is also low from the cycle after a ``tlast`` beat until that
frame's closing end marker has entered the stores, and after a core reset until
the configuration reload has completed.

The decoder runs one survivor at a time through two exponential lanes, left
then right in lane 0 and top then bottom in lane 1, one bin a lane each cycle.
Each finished side and the sigmoid take the shared reciprocal in turn, and a
common quotient pipeline writes them into one of two result slots. A survivor
starts only when its slot is free, and an end marker waits until both slots are
empty, so records leave in arrival order.

.. list-table::
   :header-rows: 1

   * - pipeline
     - stages
     - contents
   * - exponential lane
     - 12
     - distance below the side's largest bin, two product halves with
       ``box_k``, exponent rounding, ``exp2_neg`` (7), sum, weighted sum
   * - sigmoid
     - 10
     - magnitude, two product halves with ``cls_k``, exponent rounding,
       ``exp2_neg`` (7)
   * - ``exp2_neg``
     - 7
     - split of ``-a``, linear term and square of the remainder, rounding of
       both, polynomial and table entry, two partial products, mantissa with the
       rounding bit, shift by ``20 + s``
   * - ``recip``
     - 7
     - coarse normalization (16, 8), fine normalization (4, 2, 1), seed lookup,
       three partial products of ``X * Y0``, Newton term, two partial products
       of ``Y0 * t``, ``Y``
   * - quotient and pixels
     - 7
     - numerator and shift, six partial products, byte products, sum with the
       rounding bit, shift, ``dist * stride`` and score saturation, corner and
       clamp
   * - output register
     - 1
     - record to the stores

``exp2_neg`` and ``recip`` take a new argument every cycle. With the decoder
idle, a survivor reaches the stores 62 cycles after its push. A survivor
occupies the lanes for 32 cycles, so the front end sustains one survivor every
32 cycles and an anchor every 3 cycles while the buffer has room.

Stores and sorter
~~~~~~~~~~~~~~~~~

Store control writes each record one cycle after it accepts it: the box into
the box store at the arrival index (bank ``index[8]``, address ``index[7:0]``),
the key into sort pair A. While keys are written it counts all four digit
histograms, 64 bins of 10 bits with a clock gate each. The end marker's settings
go into the frame registers, and the phase moves from ingest to sort.

Each sorter pass first turns its digit's histogram into running positions,
largest digit first, then reads the source pair in order and writes
every key at its digit's running position, one key a cycle. A pass takes
about ``K + 21`` cycles: 533 for 512 keys, and 1,109 cycles in all for a frame
of 256 keys. The last pass writes only positions below 256.

Feeder and spine
~~~~~~~~~~~~~~~~

The feeder sends a clear op, then the ``N`` load ops one a cycle, then slot ops
0 to ``N - 2`` every 32 cycles, starting the cycle after the last load. Every op
passes through one fetch pipeline, so it reaches the row bus a fixed 8 cycles
after it is issued: key read, key data, box read, box data, width and height,
four partial products of the area, two sums, and the row register with the
area's last add. The feeder has priority on every memory port it uses, so its
schedule never slips.

The spine carries the row bus through a register in the west half and one at
the centre of the tile row, and then one register on each side feeds four tiles,
so every tile sees an op in the same cycle. Returns are ORed tile by tile
toward the centre, with a halfway register for tiles 0, 1, 6 and 7 and the
merge register at the centre. A toggle, restarted by the clear op, gives the
parity of each returned candidate. The merged ``cmax^2`` goes back through one
register on each side to every tile's ``cmax_`` port, and the decay maximum
goes west to the decay unit through two registers.

IoU tile
~~~~~~~~

Every tile input and output is registered at the tile edge, ``tile_id``
included. The column store holds, for each of the 32 columns, the box
(4 x 14 bits), area (28), class (4), valid, ``cmax`` (16) and ``dmax`` (16).
A column's candidate index is ``{tile_id, column}``, so no index is stored.
Each column has three clock gates (data, ``cmax`` and ``dmax``).

In slot ``r`` the lane visits one column a cycle, starting with local column
``(r + 1) mod 32``, so the owner of candidate ``r + 1`` folds it first. A visit
is skipped for an invalid column, for an index not above ``r``, for another
class, and for a zero intersection (which is the model's result too, since an
IoU of 0 changes neither maximum). The lane has 19 register stages:

.. list-table::
   :header-rows: 1

   * - stage
     - contents
   * - 1
     - issue: rotation counter and 32:1 column read
   * - 2
     - column registers, row differences for width and height
   * - 3
     - intersection sides, ``min(x2) - max(x1)``, with all four differences
       formed and clamped at zero during the compares
   * - 4 to 5
     - intersection area from two partial products
   * - 6
     - union
   * - 7
     - leading zeros of the union, reciprocal issued (7 cycles, stages 7 to 13)
   * - 8 to 13
     - intersection shifted by the union's leading zeros, waiting for the
       reciprocal
   * - 14
     - quotient, six partial products of three reciprocal bits each
   * - 15
     - partial products added in pairs to three of six bits
   * - 16 to 17
     - sum of the three products, rounding and saturation to the IoU
   * - 18 to 19
     - square from three partial products, rounded

Shifting the intersection by the union's leading zeros gives the same value as
``rnd(inter * Y, k + 2)`` with a fixed final shift. The fold follows stage 19.
It reads the column's maxima, compares them with the IoU and with
``iou^2 - cmax_r^2``, and writes them back within three cycles. The slot
schedule revisits a column 31 cycles later at the earliest with one lane, and
15 cycles later with two, so every visit sees the last update.

The owner of candidate ``r + 1`` returns it three registers after its fold: the
fold edge captures the finished column, one register squares ``cmax``, and the
``ret_`` register drives the port. A ``cmax_`` broadcast passes the input
register and then the parity register ahead of the fold. Squares need no
saturation, since ``rnd(65535^2, 16)`` is 0xFFFE.

Decay and output
~~~~~~~~~~~~~~~~

The decay unit copies candidate 0 unchanged into pair B the cycle before the
feeder's first key read. For each returned column it forms
``rnd(dmax * decay_k, 18)`` with a serial multiplier (two bits a cycle, eight
steps and a rounding step), waits the 7 cycles of ``exp2_neg``, reads the sorted
score from pair A and forms ``rnd(s * f, 16)`` in the same way. The rescored key
``{s', class, arrival, 000}`` is written to pair B about 30 cycles after the
return, far within the 32-cycle slot. Decay writes are in order, so a ready
count tells the output unit how far it may read.

The output unit reads each candidate's sorted key from pair A and its rescored
key from pair B in the same cycle, keeps those with ``s' >= OUT_THRESH`` and
reads their boxes. A beat waits in a two-entry queue until the next beat or the
end of the scan shows whether it is the last, and ``m_axis_tvalid`` rises only
then. The unit checks a rejected candidate in about 4 cycles and sends a
detection in about 6, well ahead of one candidate a slot. Once it has checked
every candidate and issued every box read, it releases the stores for the next
frame (registered one cycle later), which also clears the histograms.

Port priorities in the run phase, where requests can meet on one memory:

.. list-table::
   :header-rows: 1

   * - memory
     - order
   * - pair A bank 0
     - feeder, decay unit, output unit
   * - pair B bank 0
     - decay write, output read
   * - box store
     - feeder, output unit

A losing request is held until it is granted. The feeder always wins, and the
``cmax`` loop fits in a slot, so a started slot is never held and the back
end's stall count is 0 by construction.

Register block
~~~~~~~~~~~~~~

The register port decodes a transfer in the first ``cfg_clk`` cycle that it
sees ``reg_req`` and answers with a one-cycle ``reg_ack``. A counter read goes
to the core as a request and comes back as a held snapshot (see "Crossings"). An
apply copies the programmed registers into the staging set, and the core derives
``cls_k`` and ``box_k`` with two serial multipliers and ``decay_k`` with a
serial divider in 22 steps. The raw fields and the derived values then enter the
active copy in one cycle.

Numerics
--------

Every step rounds to nearest with ties away from zero. For a non-negative
integer ``v`` and a shift ``n >= 1`` we write

``rnd(v, n) = (v + 2^(n-1)) >> n``, and ``rnd(v, 0) = v``.

A negative ``v`` rounds as ``-rnd(-v, n)``. Every Q0.16 result (score, IoU,
squared IoU and decay maximum) saturates at 0xFFFF. The reference model in
``model/`` fixes every step below bit for bit.

Constants
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``L2E``
     - 94548
     - log2(e) in units of 2^-16
   * - ``C1``
     - 45426
     - ln 2 in units of 2^-16
   * - ``C2``
     - 15743
     - (ln 2)^2 / 2 in units of 2^-16
   * - ``T[j]``
     - rnd(2^16 * 2^(j/64)), j = 0 to 63
     - exponential table, 17 bits
   * - ``SEED[i]``
     - rnd(2^18 / (257 + 2i)), i = 0 to 127
     - reciprocal seed, 10 bits

Both tables are produced by ``model/gen_tables.py``, which also writes their
RTL.

Base-2 exponential
~~~~~~~~~~~~~~~~~~

``exp2neg(a)`` gives 2^(-a) for an integer ``a >= 0`` in units of 2^-14. It
follows the table-driven method of "The Computation of Transcendental Functions
on the IA-64 Architecture" (section on the exponential): the argument is split
into a multiple of 1/64, which becomes a shift and a table entry, and a small
remainder, which a short polynomial covers.

1. ``X = -a``, ``N = floor(X / 256)``, ``rr = X - 256 N`` (0 to 255, so
   ``r = rr / 2^14`` lies in [0, 1/64)).
2. ``j = N mod 64``, ``M = (N - j) / 64`` (M <= 0), ``s = -M``.
3. ``p = 2^20 + rnd(rr * C1, 10) + rnd(rr * rr * C2, 24)`` (2^r in Q1.20).
4. ``m = T[j] * p`` (units 2^-36).
5. Result ``rnd(m, 20 + s)`` in units of 2^-16 (Q1.16, 65536 for a = 0).

In two's complement, ``rr`` is bits 7:0 of ``X``, ``j`` bits 13:8 and ``M`` the
bits above, so the hardware needs no division. Since ``m`` stays below 2^37, the
result is 0 for every ``s >= 18``, that is from ``a = 278,529`` on.

Reciprocal
~~~~~~~~~~

``recip(D)`` for an integer ``D >= 1`` gives a pair ``(Y, k)`` with
1/D close to ``Y * 2^-(18+k)``. It uses a seed table on the leading mantissa
bits and one Newton-Raphson step, in the manner of the frcpa-based division of
the same paper (section on reciprocal and division).

1. ``k`` is the position of the leading one of ``D``.
2. ``X = D << (23 - k)`` for ``k <= 23``, else ``X = D >> (k - 23)``
   (truncating); ``X`` is Q1.23.
3. ``Y0 = SEED[(X >> 16) & 127]`` (Q0.10).
4. ``P = rnd(X * Y0, 13)`` (Q1.20), ``t = 2^21 - P``.
5. ``Y = rnd(Y0 * t, 12)`` (Q1.18).

A quotient ``A / D`` in Q0.F is then ``rnd(A * Y, 18 + k - F)``. ``Y`` stays
below 2^18 for every divisor.

Derived configuration
~~~~~~~~~~~~~~~~~~~~~

When the core loads its active copy it computes, from the register values:

* ``cls_k = rnd(CLS_SCALE * L2E, 16)`` and ``box_k = rnd(BOX_SCALE * L2E, 16)``,
  scale times log2(e) in units of 2^-16 (17 bits);
* ``decay_k = floor((2 * L2E * 4096 + SG) / (2 * SG))`` with
  ``SG = max(SIGMA, 256)``, which is log2(e)/sigma in units of 2^-16, rounded
  (at most 21 bits).

The reset values give ``cls_k = 8864``, ``box_k = 5909`` and
``decay_k = 189096``.

Sigmoid
~~~~~~~

For the largest class logit ``m`` (signed):

1. ``y = m * cls_k`` (signed, units 2^-16), ``a = rnd(|y|, 2)``.
2. ``e = exp2neg(a)``, ``den = 65536 + e``, ``(Y, k) = recip(den)``.
3. ``num = 65536`` if ``m >= 0``, else ``e``.
4. ``s = min(0xFFFF, rnd(num * Y, k + 2))``.

The sigmoid peaks at exactly 65535, because ``recip(65536)`` gives
``Y = 262140``, so its saturation never acts.

Box decoder
~~~~~~~~~~~

For each side (left, top, right, bottom) with bins ``b_0`` to ``b_15``:

1. ``bmax = max b_i``; ``a_i = rnd((bmax - b_i) * box_k, 2)``;
   ``e_i = exp2neg(a_i)``.
2. ``S = sum e_i``, ``W = sum i * e_i``, ``(Y, k) = recip(S)``.
3. ``dist = rnd(W * Y, k + 10)`` (Q4.8, in bins).
4. ``dpx = rnd(dist * stride, 6)`` (Q.2 pixels).

With ``cx = (2 col + 1) * stride * 2`` and ``cy = (2 row + 1) * stride * 2``
(Q.2 pixels, exact), the box is ``x1 = cx - dpx_left``, ``y1 = cy - dpx_top``,
``x2 = cx + dpx_right``, ``y2 = cy + dpx_bottom``, each clamped to 0 to 16383
(Q12.2, 0 to 4095.75 pixels). The stride is ``STRIDES`` byte ``level``.

IoU and fold
~~~~~~~~~~~~

Boxes are 14-bit Q12.2. ``area = (x2 - x1) * (y2 - y1)`` (0 if either
difference is negative, 28 bits). For row ``r`` and column ``j > r``:

1. ``iw = max(0, min(x2r, x2j) - max(x1r, x1j))``, ``ih`` alike,
   ``inter = iw * ih``.
2. ``union = area_r + area_j - inter``.
3. ``iou = 0`` if the classes differ or ``union = 0``; else
   ``(Y, k) = recip(union)`` and ``iou = min(0xFFFF, rnd(inter * Y, k + 2))``.
4. ``sq = rnd(iou * iou, 16)``.
5. ``cmax_j = max(cmax_j, iou)``;
   ``dmax_j = max(dmax_j, sq - csq_r)``, with ``csq_r`` the row's cmax^2.

``cmax`` and ``dmax`` start at zero for every column. The finished column
returns ``csq_j = rnd(cmax_j * cmax_j, 16)`` and ``dmax_j``. Candidate 0 has
``csq_0 = 0``. Two equal boxes give a quotient of 65536, so the IoU saturation
is needed.

Decay
~~~~~

For candidate ``j >= 1``: ``a = rnd(dmax_j * decay_k, 18)``,
``f = exp2neg(a)`` (Q1.16) and ``s'_j = rnd(s_j * f, 16)``. A factor of 1.0
leaves the score unchanged. Candidate 0 keeps ``s'_0 = s_0``.

Keys and sort
~~~~~~~~~~~~~

A key is 32 bits: score (31:16), class (15:12), arrival index (11:3) and zero
(2:0). The sorter makes four LSD passes of radix 16 over the score, descending,
from pair A to B, B to A, A to B and B to A. Each pass reads its source in
order and writes the digit's running prefix, so equal scores keep arrival order.
The last pass writes only positions below 256. A rescored key in pair B has the
same layout with ``s'`` in place of the score.

Accuracy
~~~~~~~~

The model's tests measure these errors against floating point:

.. list-table::
   :header-rows: 1

   * - quantity
     - range tested
     - worst error
   * - ``exp2neg``
     - a = 0 to 315,000
     - 0.78 LSB of Q1.16
   * - ``recip``
     - every 24-bit mantissa and 1M random D up to 2^29
     - relative -2.01e-5 to +4.25e-6 (about 2^-15.6)
   * - sigmoid
     - every logit and scale, against the rounded ``cls_k``
     - 1.88 LSB
   * - sigmoid
     - ``CLS_SCALE >= 0x0400``, against the exact scale
     - 5.8 LSB, mostly the rounding of ``cls_k`` to 2^-16
   * - decoded distance
     - random sides
     - 0.72 LSB of Q4.8
   * - box side
     - strides 8 to 32, and 255
     - 0.15 to 0.21 px, and 0.8 px
   * - rescored score
     - three random frames of 256 candidates, against float matrix NMS
     - 3 LSB

Internal interfaces
-------------------

Front end to stores
~~~~~~~~~~~~~~~~~~~

The front end hands the stores one record a transfer (valid and ready):

.. list-table::
   :header-rows: 1

   * - field
     - width
     - meaning
   * - ``fe_last``
     - 1
     - 1: frame end marker, 0: survivor
   * - ``fe_box``
     - 64
     - x1 (15:0), y1, x2, y2, as in the output beat
   * - ``fe_score``
     - 16
     - sigmoid score
   * - ``fe_class``
     - 4
     - class
   * - ``fe_camera``
     - 3
     - end marker: camera of the frame
   * - ``fe_frame``
     - 16
     - end marker: frame number
   * - ``fe_out_thresh``
     - 16
     - end marker: ``OUT_THRESH`` of the frame's snapshot
   * - ``fe_decay_k``
     - 21
     - end marker: ``decay_k`` of the frame's snapshot

Survivors arrive in arrival order, then one end marker. The stores accept a
frame's first record only once the output unit has released them after the
frame before.

Tile ports
~~~~~~~~~~

Every tile input and output is registered at the tile edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous core reset from the top, active low
   * - ``tile_id``
     - in
     - 3
     - instance number, tied at the top
   * - ``row_op``
     - in
     - 2
     - 0 idle, 1 clear, 2 load column, 3 start slot
   * - ``row_index``
     - in
     - 8
     - candidate index (column at load, row at slot start)
   * - ``row_box``
     - in
     - 56
     - x1 (13:0), y1 (27:14), x2 (41:28), y2 (55:42)
   * - ``row_area``
     - in
     - 28
     - box area
   * - ``row_class``
     - in
     - 4
     - class
   * - ``cmax_valid``
     - in
     - 1
     - a broadcast cmax^2 is present
   * - ``cmax_parity``
     - in
     - 1
     - parity of the candidate whose cmax^2 this is
   * - ``cmax_sq``
     - in
     - 16
     - cmax^2 of that candidate
   * - ``ret_valid``
     - out
     - 1
     - a finished column is returned
   * - ``ret_csq``
     - out
     - 16
     - its cmax^2
   * - ``ret_dmax``
     - out
     - 16
     - its decay maximum
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - scan chains

All ``ret_`` outputs are zero when ``ret_valid`` is low, so the spine can OR the
returns of all tiles.

* Clear (op 1) at the start of a frame's load clears every column's valid bit,
  ``cmax`` and ``dmax``, and both ``cmax^2`` registers. The feeder sends it for
  every frame, including a frame without candidates.
* Load (op 2) writes column ``row_index[4:0]`` in the tile whose ``tile_id``
  equals ``row_index[7:5]``, and sets its valid bit.
* Slot start (op 3) with row ``r``: over the next ``32 / IOU_LANES`` cycles lane
  ``l`` in cycle ``c`` visits local column ``(r + 1 + c * IOU_LANES + l) mod
  32`` and folds it if it is valid and its candidate index is greater than
  ``r``. Slot starts follow each other every ``32 / IOU_LANES`` cycles.
* The feeder runs slots 0 to N-2 for N candidates (none for N below 2). The
  owner of candidate ``r + 1`` returns it on ``ret_`` once its fold in slot
  ``r`` is done, so every slot returns exactly one column.
* The tile takes a ``cmax_`` broadcast into the register of its parity. The fold
  of row ``r`` reads the register of parity ``r & 1``.

Sizes and margins
-----------------

Cells
~~~~~

Every unit came out larger than the architecture's first estimate. The tile at
one lane stays under its planned 26,000 cells only because the estimate was for
two lanes. The top is more than twice its planned 18,000 cells, so the block
comes to about 240,000 cells before placement against the planned 226,000.
The top's figures come from each unit's own synthesis.

.. list-table::
   :header-rows: 1

   * - unit
     - first estimate
     - measured
   * - IoU tile, one lane
     - 26,000 (two lanes)
     - 24,639
   * - IoU tile, two lanes
     - 26,000
     - 38,709
   * - stream input and score filter
     - 2,000
     - 2,751 (788 and 1,963)
   * - sigmoid
     - 1,500
     - 3,301
   * - box decoder (two lanes, reciprocal, survivor buffer)
     - 7,000
     - about 20,200 (lanes 2 x 4,059, reciprocal 2,306, buffer 4,278,
       quotient, pixels and output about 5,500)
   * - store control, sorter, histograms
     - 2,500
     - 4,943 (2,964 and 1,979)
   * - feeder, spine, merge
     - 1,500
     - 2,625 (2,020 and 605)
   * - decay and output units
     - 2,000
     - 4,957 (3,563 with 2,360 in ``exp2_neg``, and 1,394)
   * - configuration snapshot
     - 500
     - 753
   * - register block
     - 1,500
     - 3,568 (839 flops)
   * - top in all
     - 18,500
     - about 43,200
   * - block (eight tiles and the top)
     - 226,000
     - about 240,000

Tile outline
~~~~~~~~~~~~

The tile's outline follows the lane count in the tile's flow settings. Its core
has a 1.08 um margin on every side and is sized for 58% utilization.

.. list-table::
   :header-rows: 1

   * - figure
     - one lane
     - two lanes
   * - cell area (synthesis, with scan flops)
     - 4,048 um2
     - 5,907 um2
   * - cell area placed and repaired, with taps
     - not yet placed
     - 6,690 um2
   * - die
     - 64.152 x 114.21 um
     - 82.944 x 145.26 um
   * - core
     - 61.992 x 112.05 um = 6,946 um2
     - 80.784 x 143.10 um = 11,560 um2
   * - utilization
     - 58.3% from synthesis
     - 58.2% placed

The one-lane figures come from the trial synthesis (run ``tile-01``, 23,990
cells on an earlier RTL), the two-lane ones from the placement runs
``tile-03`` and ``tile-04``. At two lanes, timing-driven placement and repair
added 7,700 cells and 12% of area. The one-lane outline of 68.04 x 121.5 um
was set from a placed run, and run ``tile-06`` placed the one-lane tile at
57.4%.

Top outline
~~~~~~~~~~~

The top's floorplan script derives the outline from the tile and the west
region's measured contents. The height is the tile plus the spine, in whole
rows of 0.27 um, plus the margins. The width follows from the 5:1 outline. The
tiles sit in one row against the east end with 5.4 um channels, and the west
region takes what is left.

The first cut planned a 14.04 um spine and a top of about 18,000 cells. The
measured top is 57,986 cells (7,529 um2) after synthesis (run ``top-04``), so
under a 14.04 um spine the west region would be 91% full. The floorplan script
checks the west region's density and sizes the spine to keep it near 50%,
which gives 21.33 um. Because the width grows five times as fast as the height
at 5:1, the taller outline gives the west region the room it needs. With the
one-lane tile (68.04 x 121.5 um, run ``tile-06``):

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die
     - 724.9 x 145.0 um (5.00:1)
   * - spine height
     - 21.33 um
   * - channels between tiles
     - 5.4 um
   * - west region use after synthesis
     - 49%
   * - SRAM block
     - two tiers of three, south-west corner, pins facing east

These are the figures of runs ``top-04`` and ``top-05``; they are set again
from the routed tile at RTL freeze.

Spine
~~~~~

The spine carries the row bus east with its pipeline registers, the returns to
the centre, the ``cmax^2`` broadcast back and the decay maxima west. In run
``top-04`` global route had no overflow; the busiest cut is the first one east
of the west region (375 nets), not the centre (236 nets on 1,352 tracks beside
it). The long spine nets route best on the upper layers, so the global-route
stage lowers the usable capacity of M2 to M4 in proportion to their resistance
(run ``top-05``).

cmax loop
~~~~~~~~~

A finished column's ``cmax^2`` must reach every tile's fold within 10 cycles.
The loop was measured in simulation:

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - fold edge captures the finished column in its owner
     - 1
   * - squarer register
     - 1
   * - ``ret_`` register at the tile edge
     - 1
   * - halfway register on the spine (tiles 0, 1, 6 and 7 only)
     - 1
   * - merge register at the centre
     - 1
   * - broadcast register, one per side
     - 1
   * - tile ``cmax_`` input register
     - 1
   * - parity register ahead of the fold
     - 1
   * - total (limit 10)
     - 8 (7 for tiles 2 to 5)

Column ``r + 1`` is folded first in slot ``r``, and row ``r + 1`` needs its
``cmax^2`` one slot later. At one lane the loop has 24 cycles of slack, at two
lanes it would have 8.

Tile port budgets
~~~~~~~~~~~~~~~~~

Each tile port has a tile edge register on one side and a spine register on the
other, so one period is shared between them from the mean clock arrival. The
spine side has up to four tiles of wire (about 330 um, 200 to 250 ps) and the
OR taps, so it gets 70% and the tile keeps 30%:

.. list-table::
   :header-rows: 1

   * - ports
     - func
     - shift
   * - ``row_*``, ``cmax_*``, ``rst_n`` in, ``ret_*`` out
     - 622.3 ps
     - 7,000 ps
   * - ``scan_in``, ``scan_out``
     - 355.6 ps
     - 4,000 ps
   * - ``tile_id``
     - 0
     - 0
   * - ``scan_en``
     - held at 0
     - 4,000 ps

The top is closed on the tile's Liberty views, so those views must give the
same slack as flat timing across the hierarchy. On every interface pin, the
worst path through it must agree within 5 ps at SS (setup) and at FF (hold).
``tests/flat_timing/liberty_vs_flat.sh`` measures it on the routed levels.

Floorplan
---------

.. code-block:: text

     north edge: NPU pins over the west third
    +-----------------+--------------------------------------------------------+
    | front end,      | spine: row bus east, returns to the centre, cmax^2     |
    | output and      +--------+ +--------+ +--------+ +--------+ +--------+   |
    | register logic  | tile 0 | | tile 1 | | tile 2 | | tile 3 | | tile 4 |...|
    +--------+        |        | |        | |        | |        | |        |   |
    | SRAMs  | logic  |        | |        | |        | |        | |        |   |
    | 2 x 3  |        |        | |        | |        | |        | |        |   |
    +--------+--------+--------+-+--------+-+--------+-+--------+-+--------+---+
     west edge: m_axis_, reg_, clocks, resets, scan (no pins east or south)

The outline is 5:1, with the north edge against the NPU cluster and the south
edge against the ISP. All eight tiles stand in one row on the south edge of the
core, west to east by index, unrotated, with their pins on the north edge
under the spine. The spine runs along the north edge above the tile row and
holds the spine registers and repeaters in its own rows. M7 is vertical in
ASAP7, so the top cannot run east-west wires over the tiles, and every wire to
the tiles runs in the spine on M4 and M6.

The west region holds the top's logic and the six SRAMs. The SRAMs stand in two
tiers of three on its south edge, each tier west to east: sort pair A (key
store), sort pair B, box store, so the box store is nearest the feeder. All six
are mirrored (MY), so their pins face east into a 7.02 um channel of their
own. The tiers stand 0.48 um apart, because each SRAM's lowest pin lies 48 nm
above its south edge and no wire reaches it beside an abutting macro. The front end sits along the north edge under the NPU pins, and the output
and register logic in the north-west corner. Hard blockages cover the channels
between tiles, and soft ones the SRAM pin channels.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - contents
   * - north, west third
     - 260
     - M5
     - ``s_axis_`` (256 data, valid, ready, last, user)
   * - west, above the SRAMs
     - 229
     - M4
     - from the north-west corner down: ``reg_``, ``cfg_clk`` and
       ``cfg_rst_n`` (77), ``m_axis_`` (132), ``clk`` and ``rst_n`` (2),
       ``scan_`` (18)
   * - east, south
     - 0
     -
     -
   * - tile, north
     - 163
     - M5
     - from the west: ``row_`` (98), ``clk`` and ``rst_n``, ``cmax_`` (18),
       ``ret_`` (33), ``scan_`` and ``tile_id`` (12)

On the one-lane outline the west pins share the 41 um between the SRAM block and
the north-west corner at about 0.18 um, against a minimum spacing of 0.096 um.

Layers and power
~~~~~~~~~~~~~~~~

Tiles route signals on M1 to M6 and the top on M2 to M7, with M1 for cell pins
only. M8 and M9 carry power.

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - use
   * - both
     - M1, M2
     - rails on every row, 0.54 um pitch
   * - tile
     - M5
     - straps 0.12 um wide, 5.4 um pitch
   * - tile
     - M6
     - straps 0.288 um wide, 5.4 um pitch, the tile's supply pins, and
       one more pair along the north edge, where the port registers sit
   * - top
     - M7
     - straps 0.544 um wide, a pair every 5.4 um, joined to the tiles' M6;
       over each SRAM a pair every 2.7 um more, joined to every M4 supply
       pin they cross
   * - top
     - M8
     - straps 2.0 um wide, a pair every 6 um
   * - top
     - M9
     - straps 2.0 um wide, a pair every 40 um, with the bumps

The M7 straps reach the rails through stacks of two cuts a level, whose V2
and V3 cuts sit on M3 tracks, so each stack takes three M3 tracks. The M3 to
M6 tracks in the spine and the west region carry no straps. In run top-08
every one of the route's 26 M3 faults sat on the landing pad of a 7-cut rail
stack, and M8, then 1.6 um wide every 20 um, carried most of the 4.37% static
drop at the sort store's SRAM, 25 um west of the nearest VDD bump column.
Rebuilt on that database, this grid gave an estimated 1.12% (SRAM currents
from their typical-only model).

Power enters at bump sites on M9, 40 um apart in both directions for each rail,
with a 16 um pad. On the one-lane die that is four rows and one column on each
M9 strap of the rail. The static IR-drop limit of 2% is shared as 0.5% inside
the tile and 1.5% at the top, since the drops add. At the SS corner's 0.63 V
that is about 3 mV and 9 mV. For IR each 256x64 SRAM counts 2.0 mW and each
256x32 1.2 mW, active every cycle, 8.8 mW for the six.

SLVT is at most 32% of the cells at each level. Repair keeps it under 28% at
placement, which leaves room for the clock-tree stage.

Bit slices
~~~~~~~~~~

A placement script puts the tile's column store and lane pipeline registers in
bit slices. Slice ``k`` is a band of rows that holds bit ``k`` of every column
field and every lane stage, band 0 at the south edge, each band as tall as its
share of the registers. Inside a band the registers run west to east with the
data. The rest of the logic is placed around them, and after routing every
scripted register of all eight instances must lie within one row and 2 um of
its slot.

Clocks, resets and test
-----------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 0.889 ns
     - core, both levels
   * - ``cfg_clk``
     - 5.0 ns
     - register port, top only, asynchronous to ``clk``

The sign-off modes are ``func`` and ``shift``. In ``shift`` both clocks run at
10 ns, ``scan_mode`` is 1 and ``scan_en`` is free, so the scan-enable tree is
timed there. In ``func`` both test inputs are held at 0. Setup is met at SS
(0.63 V, 100 C) and hold at FF, with 5% OCV, 27 ps of setup and 8 ps of hold
uncertainty.

Clock gates sit behind the ``clock_gate`` wrapper around ICGx1, with SE on
``scan_en``. Every enable ORs in the unit's synchronized reset, so a gated flop
sees clock edges while in reset:

.. list-table::
   :header-rows: 1

   * - unit
     - gates
   * - IoU tile
     - three per column (data, ``cmax``, ``dmax``), the slot row, the lanes,
       the two ``cmax^2`` registers
   * - stream input
     - one per beat register (3)
   * - survivor buffer
     - one per entry (2)
   * - box decoder
     - the exponential lanes
   * - store control
     - the record registers, and one per histogram bin (64)
   * - sorter, decay unit
     - one each

Tile clock tree
~~~~~~~~~~~~~~~

The tile's ``clk`` enters at the middle of the north edge and reaches 5,886
registers, most of them behind clock gates:

.. list-table::
   :header-rows: 1

   * - group
     - gates
     - registers each
   * - lane pipeline
     - 1
     - 1,620
   * - column data, ``cmax``, ``dmax``
     - 32 each
     - 89, 16, 16
   * - slot row
     - 1
     - 96
   * - ``cmax^2`` squarers
     - 2
     - 16
   * - free registers (150 on the row, cmax, rst_n and ret ports; the
       scan chains' ends also sit on port paths)
     - none
     - 266

The budgets come from the interface and from hold inside the tile:

.. list-table::
   :header-rows: 1

   * - figure
     - budget
     - reason
   * - port registers against the mean arrival
     - within 30 ps at every corner
     - the port budgets count from the mean arrival, and sign-off holds
       every register on a port path within 5% of the period or 30 ps of
       it; 30 ps meets either reading
   * - skew over all registers, SS
     - at most 50 ps
     - a register-to-register path with no logic has about 35 ps of clock
       to output at FF against 8 ps of uncertainty and 8 ps of hold time, so
       larger skew turns short paths between leaves into hold buffers
   * - clock slew at TT
     - at most 60 ps
     - sign-off's limit for ASAP7
   * - insertion
     - as built, carried by the tile's Liberty
     - the top times its spine registers from it (see below)

The tree builder puts the gates on a macro tree and the free registers on a
register tree of their own, and delays the latter by a chain of buffers to
the gated branches' latency. We build both with BUFx12 cells, leaves of at
most 30 registers and 20 um, and route every clock net above the leaves on M4
to M6, the layers whose resistance the builder's M5 estimate assumes. The
150 port registers stand in the north rows next to the pin, so they fall on a
few leaves of the register tree near the pin, at the register tree's latency.
Run tile-13 built leaves up to 40 um across. One of them spread over 75 um,
routed on M2 and M3, and arrived 50 ps after the other port registers, which
broke both the port window and the clock slew at its sinks.

Each gate is the ICGx1 of the ``clock_gate`` wrapper and drives a single
BUFx12 at the root of its subtree, with leaves of at most 20 um below it and
the same buffer depth below every gate. The bit slices set the leaves'
shape: a column's 16 ``cmax`` bits lie in bands 0 to 15, about 100 um apart,
so even the 16-register gates need five leaves or more.

Measured on the routed tile of run tile-15 at SS, the registers' late clock
arrivals without derates lie between 289.3 and 346.8 ps, a spread of
57.5 ps against the 50 ps budget. The skew that the latency report gives
(102.2 ps) sets the derated early arrival against the derated late one, so
it also carries about 31 ps of the 5% OCV on the whole insertion and 13.5 ps
between the early and late delays of the same stages. Even a tree balanced
to the picosecond would read about 43 ps on that figure at this insertion.
``check_targets`` prints both and holds the spread of the late arrivals to
the budget. The groups' mean arrivals lie within 16 ps of one another (lane gate 312.0 ps, column data 313.4 ps, free tree
317.9 ps, ``cmax`` and ``dmax`` gates 328.2 and 326.3 ps). The spread comes
from the data gates at the west edge, whose subtrees have one BUFx12 level
fewer, and from the ``cmax`` and ``dmax`` gates west of x = 25 um, which are
clocked about 10 ps late and have long subtrees. It is already there at the
tree stage (47.9 ps), since the builder balances only in whole buffer
stages of about 23 ps.

Since run tile-16 the tree stage balances the builder's tree with a script
of its own (``flow/iou_tile/clock_tree.tcl``): in up to four rounds, a delay
chain goes ahead of each subtree that ends more than 3 ps before the latest
register, and each leaf buffer is sized to its registers' target under a
leaf slew of 50 ps at SS. On run tile-15's placement the spread fell to
15.6 ps at the tree stage and 28.3 ps at global route (53.7 ps in run
tile-15), the mean insertion rose by 11 ps, and setup after repair read
-19.9 ps at global route (-9.1 ps). Routed (run tile-16), the registers'
late arrivals lie between 303.8 and 336.6 ps, a spread of 32.8 ps against
the 50 ps budget (latency report's skew 78.0 ps against 102.2 ps), the swap
ECO meets setup, and the whole sign-off run ends in SIGNOFF PASS. Run
top-16 was still built on run tile-15's views; the next top run takes run
tile-16's.

Top clock tree
~~~~~~~~~~~~~~

Every interface path of the top runs between a tile's port registers and the
spine registers that face that tile, along the spine between neighbouring
stages, or inside the west region. The tree follows those groups
(``flow/nms_top/clock_trunk.tcl``, called by the clock tree stage since run
top-12):

- ``clk`` enters at the west edge and drives two buffers: the root of the
  west region's branch and an unloaded trunk of BUFx12 stations, at most
  75 um apart, in the middle of the spine. The trunk runs to the middle of
  the tile row and then halves the row at each level, so that every tap has
  the same depth and wire length (review finding C-R2).
- Each tap buffer stands above its tile's clock pin and drives two
  buffers: the tile's own BUFx12 (``clock_tile_N``), one row above the tile's
  clock pin, which drives that pin alone, and the root of a spine branch.
  The tile's views are written for that clock driver (doc/integration.rst,
  "Clocks"). Runs top-12 and top-13 had the tap drive the pin and
  the branch root together. The spine branch clocks the registers that face
  the tile through its ports (a register that faces several tiles joins the
  middle one) and the spine unit's other registers nearest the tap.
- Registers that the builder leaves on a tap net go below their branch
  root, onto the leaf of that branch whose buffer stands nearest (since
  commit 15e0746; not yet run). Run top-17 had hung them on the branch
  root's own net, and one of them, 213 um from the root buffer, read
  261.87 ps of clock slew at TT.
- The west region, the spine branches and every gated net below them get
  the tree builder's trees, built with ``clock_tree_synthesis -clk_nets``
  so that the trunk is left alone. The builder's wire repair still buffers
  trunk nets, so those buffers are taken off again, and every tree buffer
  further than 75 um from its driver gets repeaters.
- A leaf buffer whose registers span more than 35 um (half perimeter) is
  split by bisection until each group spans at most that or holds one
  register; each new group's buffer hangs on the old leaf's input net, at
  the same depth (since run top-14). The builder's cluster diameter of 20 um
  does not hold below the gates and on the spine branches: in run top-13
  76 of 504 leaves spanned more than 40 um, up to 157 um below a beat gate,
  and clock slew reached 114.7 ps at TT.
- A leaf buffer that stands more than half that span (17.5 um) from the
  centre of its registers' box moves there (since run top-16). On a spine
  branch the builder puts leaf buffers at its own branch points along the
  long, thin branch: in run top-14 one stood 75 um east of its 15 registers
  (which span 16 um), and those 15 clock pins were the only ones over the
  60 ps limit at TT (99.87 ps).
- The SRAMs' clock pins join the nearest ungated leaf of the west region.
- Inside each branch, subtrees are balanced on the median arrival of their
  sinks, from the leaves up: a subtree whose median lies more than 17 ps
  before the latest median among its siblings gets a BUFx4 chain (33 ps a
  cell, a quarter cell short), and each subtree is measured again after the
  padding inside it. Each branch root is then delayed until the branch's
  median sink reaches its tap's arrival plus the tile's insertion to its
  port registers. Up to run top-19 the padding aimed at the latest sink,
  top down; the west region's register tree (3,463 registers) then spread
  48 ps below its latest sink while a gated net's registers spread 15 ps,
  and the gated registers arrived 25 to 40 ps after most of the registers
  they exchange data with (review item C-R5; run top-20's trials). The
  tile's insertion comes from its SS Liberty: the median clock to output of
  its ``ret_*`` ports less the output stage (clock to QN and the output
  buffers on the routed tile, timed by ``flow/iou_tile/output_stage.tcl``
  under the views' conditions: 137.0 ps on run tile-16, 119 ps on run
  tile-14), which gives 290.7 ps for run tile-16 (inside its Liberty's clock
  tree paths, 257.9 to 303.7 ps). Run top-16 had used 119 ps with run
  tile-15's views (299.6 ps); with run tile-16's views the 119 ps put the
  insertion at 308.7 ps, outside the view's clock tree paths, and the trunk
  script stopped.
- After the route, the skew ECO (``flow/nms_top/skew_eco.tcl``, stage
  ``6_4_skew`` after the swap ECO) swaps clock buffers of the west branch
  between the three threshold-voltage flavours, which share footprint and
  pins, so that no wire moves. The median balance leaves each large
  subtree's own spread: the box decoder lane gate's subtree alone spread
  59.7 ps at run top-22's global route, and the routed west region 64.8 ps
  in run top-23. The ECO aims at the 50 ps budget less 4 ps, in the
  window that holds the most registers, and takes the subtree nearest the
  root that fits. A swap stands only where setup and hold on the cells
  below it keep 5 ps or do not fall, their clock slew stays under 60 ps,
  the port registers stay within 40 ps of their mean and that mean within
  0.5 ps, and the register from which the SDC counts the port budgets does
  not move (sign-off picks that register again on the finished layout).
  In run top-23, 13 swaps took the west region to 44.9 ps on the flow's
  extraction.
- A second phase of the same ECO takes the top registers that face a
  tile, on any branch. The top sees a tile only through its model, so the
  tile's views give the clock insertion of its port registers
  (``flow/common/views.tcl``, 286.78 to 301.41 ps at SS for run tile-19).
  The ECO adds that to the tile's clock pin arrival. Each facing register
  is kept within the facing budget less 4 ps of the port registers of
  every tile it faces. The phase starts at the buffer nearest the
  register and keeps the first phase's guards, and no register may leave
  the spread that its branch (the west region or a spine stage) had before
  the phase, so no branch and no pair of neighbouring stages spreads
  further. In run top-24, two leaf buffers of spine stage 6 went from LVT
  to RVT. That brought its two earliest registers 7.6 ps later, and tile 6
  against its facing registers went from 44.8 to 37.3 ps (flat, routed).

.. list-table::
   :header-rows: 1

   * - figure
     - budget
     - derivation
   * - skew between a tile's port registers and the spine registers facing
       them
     - at most 44.45 ps at SS
     - the tile keeps 30% of the period at its ports from its mean arrival,
       and the spine's 70% must not lose more than the tile's own port window
   * - skew inside the west region, and between neighbouring spine stages
     - at most 50 ps at SS
     - as inside the tile: short paths then need few hold buffers
   * - clock slew at TT
     - at most 60 ps
     - sign-off's limit for ASAP7
   * - insertion
     - the tap's arrival plus the tile's port insertion
     - 568 ps to the taps and 868 ps to the registers at SS in run top-12
       (trunk script's figures, placement parasitics), against the first
       estimate of about 600 ps

The target check judges the three skew budgets on the routed top, flat with
the tiles' netlists and parasitics, on the late arrivals at SS without
derates (``flow/nms_top/check_skew.tcl``). A tile's port registers are the
tile's registers in the fanin and fanout of its signal pins, and the
registers facing them are the top's registers in the same cones. The west
region and each spine stage are the top's registers below the west branch
root and below each tap's spine branch root. The skew inside a group is its
latest arrival less its earliest, and between two groups the larger of
either group's latest arrival less the other's earliest.

The trunk costs more than we first estimated (568 ps to the taps, where we
had assumed one BUFx12 of 25 ps every 70 um), and the tile adds 300 ps, so
every register sits about 860 ps after the root. The common part ends at the
branch roots, so with 5% OCV the divergent part of a path inside the west
region (about 550 ps, mostly the padding chains that bring ungated registers
up to the gated ones) costs 50 to 60 ps of setup and hold (review finding
C-R5).

Runs top-06 to top-11 used the tree builder's own tree, with delay chains
from a balancing script and a guessed tile latency of 220 ps. Measured at the
tree stage at SS, with placement parasitics and no derate:

.. list-table::
   :header-rows: 1

   * - figure
     - budget
     - run top-11, builder's tree
     - run top-12, trunk
   * - arrival at the registers, range (mean)
     -
     - 813 to 1,010 ps (897)
     - 804 to 913 ps (856)
   * - skew between a tile and the registers facing it
     - 44.45 ps
     - 85.0 to 206.1 ps
     - 42.3 to 49.5 ps
   * - west region skew
     - 50 ps
     - 185.2 ps
     - 91.0 ps
   * - neighbouring spine stages, worst
     - 50 ps
     - 167.9 ps
     - 33.6 ps

The trunk meets the stage budget and comes within 5 ps of the facing budget
at this stage, and on the routed run top-13 sign-off's port skew check
passes. The west region stayed over its budget at these runs' tree stage,
since the builder's trees of the gated nets are not balanced against each
other and the padding makes up the rest; the tree stage still leaves it
over (the skew ECO above brings it within on the routed top). At TT on the
tree of run top-13, 128 of 11,699 clock pins read over 60 ps (worst 129.9
ps on the spine's row registers), on leaves of 30 registers.

The tile's views take off the delay that a BUFx12_ASAP7_75t_L tap adds when
the top times the tile's clock pin as one lumped capacitance, which holds
only for a tap that drives the pin alone. In run top-13 the taps also drove
the spine branch's root, and the views read the tile's clock about 10 ps
early at SS against flat timing (12.00 ps at most). Run top-14 gives each
tile pin a buffer of its own at the tap, and the views then agree with flat
timing within 2.94 ps on every interface pin.

On the routed run top-14 the split leaves bring clock slew at TT down to
99.87 ps on 15 of 9,357 pins (114.7 ps on 95 pins in run top-13), and
sign-off's port skew check passes. At SS without derates, 98% of the
registers see their clock between 828.1 and 921.9 ps. The earliest are 33
registers of tap 0's branch, at 724 to 781 ps: the builder left them on the
tap's net, and the leaf split then hung them on buffers fed from the trunk.
The trunk script now moves such sinks back below their branch root.

Resets
~~~~~~

``rst_n`` resets the core and ``cfg_rst_n`` the register domain. Each enters a
``reset_sync``: two synchronizer stages that clear asynchronously and release on
the domain's clock, followed by two plain stages. Every other flop that needs a
reset takes it synchronously from the second plain stage, because ASAP7's scan
flops have no asynchronous reset. The plain stages put both edges of the
internal reset on a clock edge, so no flop or gate enable sees the reset change
in mid-cycle. They
also mean that the logic sees the reset from the second edge of its clock after
the port falls and clears at the third, so a port can still complete a transfer
at any of those first three edges.

The logic leaves reset on the fourth edge of its clock after the port rises
(two synchronizer and two plain stages). In scan mode each ``reset_sync``
passes its port straight through.

The core reset reaches the tile row through registers, so that no reset net
crosses more than about half the die in one cycle. The spine takes it through a
register at the centre of the tile row and then one register per half, so its
centre enters and leaves reset one cycle after the rest of the core and its
halves two cycles after. The tiles take it through two registers in the top and
their own edge register, three cycles after the rest of the core.

The spine enters reset at least one cycle before the tiles. The last return
that a tile sends before its reset takes effect reaches a spine register that
has been in reset for a cycle or more, and is dropped there with the rest of
the frame. A row op or ``cmax^2`` broadcast still on the spine is refused at
the tile port, which samples its reset input with the data, and a decay
maximum still on its way is ignored by the decay unit, whose own reset takes
priority. Nothing is lost at the release, because every stage has left reset
long before the feeder issues its first op, which needs a stored and sorted
frame.

A core reset alone:

* clears the stream framing, so the input discards beats until the next
  ``s_axis_tuser``, and every frame in flight is lost;
* cuts an open output frame without ``m_axis_tlast``;
* clears the counters and restarts the frame number at 0;
* sets the active copy to the reset values (``cls_k`` 8864, ``box_k`` 5909,
  ``decay_k`` 189096) and clears ``cfg_loaded``, which holds ``s_axis_tready``
  low until the reload.

The register domain sees ``cfg_loaded`` low and requests the reload at once,
even while the core is still in reset, so ``APPLY_BUSY`` rises during a core
reset (:doc:`interface`, "Registers"). The reload sends the unchanged staging
set, which holds the last applied set. The programmed registers and the staging
set are kept. ``cfg_loaded`` rises with ``s_axis_tready``, at the time given in
:doc:`interface` ("Resets").

A register-domain reset alone returns the programmed registers, the staging set
and the status bits to their reset values and drops any request in progress.
The core keeps its active copy and its traffic. A load that the reset
interrupts is abandoned by the core when its request falls, so the active copy
is always the old set or the applied one, never a mixture. The staging set is
cleared one cycle after the request has fallen, never in the same cycle, and the
core drops a load within three core cycles of the request falling. An
interrupted reload is followed by a reload of the reset values.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

Each reset must stay low at its port until its own domain has been reset
through every stage without help from the synchronizer's release, and until
the other domain has seen it where it must. Both chains start when the port
falls and run side by side, so the longer one sets the length. One figure of
20 ns covers both resets (:doc:`interface`, "Resets").

For ``cfg_rst_n`` the crossing is the longer chain, at exactly 20 ns:

.. list-table::
   :header-rows: 1

   * - step
     - own domain
     - crossing
   * - synchronizer stages, cleared asynchronously
     - 0
     - 0
   * - two plain stages to the logic (2 ``cfg_clk``)
     - 10 ns
     - 10 ns
   * - first reset edge, gated flops through their enables and the load
       request
     - 5 ns
     - 5 ns
   * - staging set cleared one cycle after the load request falls
     -
     - 5 ns
   * - total
     - 15 ns
     - 20 ns

For ``rst_n`` the crossing is again the longer chain. The deepest stage of the
core is the tile logic behind three reset registers, and the spine's halves are
one register shallower:

.. list-table::
   :header-rows: 1

   * - step
     - own domain
     - crossing
   * - synchronizer stages, cleared asynchronously
     - 0
     - 0
   * - two plain stages to the logic (2 ``clk``)
     - 1.78 ns
     - 1.78 ns
   * - two tile reset registers in the top and the tile edge register
     - 2.67 ns
     -
   * - first reset edge, gated flops through their enables and the
       core-reset status register
     - 0.89 ns
     - 0.89 ns
   * - status held over one whole ``cfg_clk`` period, so one edge samples it
       cleanly
     -
     - 5 ns
   * - two synchronizer stages, so the apply and counter-read checks see it
       while it lasts
     -
     - 10 ns
   * - total
     - 5.33 ns
     - 17.67 ns

The bench applies every reset at exactly 20 ns, alone and together.

Crossings
~~~~~~~~~

Every crossing is a synchronized qualifier in front of a bus that is held
stable, and every qualifier passes a ``sync_2ff``. The synchronizer stages have
no reset, because every reset is longer than the two stages and flushes them
from the source's reset value before anything reads them. The buses are bounded
at one core period (889 ps) across the domains.

.. list-table::
   :header-rows: 1

   * - crossing
     - direction
     - protocol
     - timing
   * - apply and reload
     - ``cfg_clk`` to ``clk``
     - four-phase ``load_req`` and ``load_ack`` around the frozen staging set
     - active copy about 25 ``clk`` cycles after the apply write,
       ``APPLY_BUSY`` clear 10 to 11 ``cfg_clk`` cycles after it
   * - ``cfg_loaded``
     - ``clk`` to ``cfg_clk``
     - level
     - a reload is requested when it is seen low
   * - core-reset status
     - ``clk`` to ``cfg_clk``
     - registered level
     - ``STATUS.CORE_RESET``, the apply and counter-read checks
   * - counter read
     - ``cfg_clk`` to ``clk`` and back
     - four-phase ``count_req`` and ``count_ack`` around a held snapshot, the
       counter selected by a held index
     - 7 to 8 ``cfg_clk`` cycles (other cases in :doc:`interface`,
       "Register port")

An apply is taken only when the staging set is idle (its request and the
returning acknowledge both low) and the core is not seen in reset. Otherwise it
is refused and ``APPLY_REFUSED`` is set. An apply taken in the cycle in which a
reload falls due serves as the reload. The staging set must not change for 5 ns
after its request falls, and the core stops using it within about 3.6 ns.

A counter read is refused with zero if the core-reset status shows reset in any
cycle from the request until three cycles after the snapshot is captured. That
window covers the status's own synchronizer delay, so a core reset that could
have touched the snapshot is always seen. A refused read still completes its
handshake in the background, and the next counter read waits for it.

Frame configuration
~~~~~~~~~~~~~~~~~~~

Each frame carries its own settings, so two frames in flight never share them.
The front end takes a snapshot of the active copy when it accepts a frame's
first beat:

.. list-table::
   :header-rows: 1

   * - setting
     - taken at
     - travels in
   * - ``SCORE_THRESH``
     - first beat
     - stays in the front end for the filter
   * - ``cls_k``, ``box_k``, stride
     - first beat
     - each survivor's buffer entry
   * - ``OUT_THRESH``, ``decay_k``
     - first beat
     - the end marker, into the stores
   * - frame number
     - first beat
     - the end marker
   * - camera
     - first complete anchor (0 if there is none)
     - the end marker

A frame cut by a new ``tuser`` keeps its end-marker fields in a copy, so the new
frame can take its snapshot before the old end marker is pushed.

Rules from the second review
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* After a ``tlast`` beat, ``s_axis_tready`` stays low until that frame's end
  marker has entered the stores, so the next frame's snapshot never replaces
  settings that the last survivors still need.
* After a core reset, ``s_axis_tready`` stays low until the reload has
  completed, so no frame is taken with the reset values.
* Each reset synchronizer is followed by two plain stages, which drive every
  synchronous reset and gate enable.
* A reload restores the last applied set, and an apply that finds the staging
  set busy is refused with ``APPLY_REFUSED``.
* A counter read is checked against the synchronized core-reset status after
  its synchronizer delay, and the minimum reset length includes the crossings.

Scan
~~~~

Scan is full muxed-D scan. The flow swaps every flop for SDFHx1 after the power
grid and stitches the chains after placement, each chain in one clock domain.
The shift path inverts at every stage (SI to QN), which the stitching and the
shift simulation take into account. The four asynchronous synchronizer stages
(two per ``reset_sync``) have no scan twin in the kit and stay out of the
chains.

Each tile has four chains. At the top they run through the eight tiles in order,
from ``scan_in[3:0]`` to ``scan_out[3:0]``. The top's own flops take chains 4 to
7, with the ``cfg_clk`` flops in a chain of their own. ``scan_out`` is 0 in the
RTL until the chains are stitched.

Shift hold is repaired in a session of its own after the tree and the global
route, to three margins (flow/common/shift_hold.tcl, top settings in
flow/nms_top/top.mk): 5 ps on a hop inside one clock net, 20 ps on a hop
between clock nets (the only two misses after run top-16's route were such
hops), and 100 ps on a scan pin driven from a ``scan_in`` port, whose budget
follows the mean clock arrival (in the flow since run top-17, not yet run
through a route; run top-17 missed by 15.4 ps at FF at the tiles'
``scan_in`` pins, which read +64 ps at its global route). The tiles'
``scan_in`` pins count as scan pins; the second and third margins apply to
their own pins only, and the scan enables and output ports keep the first.
At the top, each of these repairs places its delay cells on the scan pins'
own nets only (flow/nms_top/shift_hold.tcl): a scan pin below the margin
that shares its net with other pins first gets a net of its own behind a
delay cell, and every net that feeds anything but scan pins is held for the
repair. In the shift mode every functional path has setup to spare, so the
resizer otherwise buys a scan hop's hold ahead of a buffer that also drives
functional logic (run top-19's first tree: three HB4 cells after
``u_back_end.dmax_valid``, and 23 functional paths at -270.5 ps at global
route).

RTL freeze
----------

The RTL was frozen at commit 688313e, after the first routed tile and the
first placed top called for three changes: the lane's quotient product in two
stages, the spine's reset staged through a centre register and one per half,
and the box decoder's pop decoded a cycle ahead. Since then an RTL change
needs a reason from a report, a review or a failing test, and is recorded
with it in runs/.

One change has been made since. The output unit's two-entry beat queue is
declared as a packed array, because Yosys inferred a memory from the unpacked
one whose entries load on different clocks, and signoff's RTL check could not
map it (run top-07). The queue behaves as before.

A second change keeps the spine's two side registers of the row bus
(``row_west`` and ``row_east``, bits 2 and up) apart, with the same
``(* keep *)`` as the reset halves. Their inputs are equal, so synthesis had
merged them into 96 registers at the centre that drove all eight tiles. In
run top-13 the worst setup paths (-66.4 ps at SS, 53 endpoints in sign-off)
ran from these registers (``tile_row[24]`` and its neighbours) to tiles 6
and 7. The RTL always meant one register a side ("Spine"); the function is
unchanged, and run top-14 is the first built with it.
