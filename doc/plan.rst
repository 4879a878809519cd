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
:doc:`interface`.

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
bits above, so the hardware needs no division. For ``s >= 19`` the result is 0.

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

A quotient ``A / D`` in Q0.F is then ``rnd(A * Y, 18 + k - F)``.

Derived configuration
~~~~~~~~~~~~~~~~~~~~~

When the core loads its active copy it computes, from the register values:

* ``cls_k = rnd(CLS_SCALE * L2E, 16)`` and ``box_k = rnd(BOX_SCALE * L2E, 16)``,
  scale times log2(e) in units of 2^-16 (17 bits);
* ``decay_k = floor((2 * L2E * 4096 + SG) / (2 * SG))`` with
  ``SG = max(SIGMA, 256)``, which is log2(e)/sigma in units of 2^-16, rounded
  (at most 21 bits).

Sigmoid
~~~~~~~

For the largest class logit ``m`` (signed):

1. ``y = m * cls_k`` (signed, units 2^-16), ``a = rnd(|y|, 2)``.
2. ``e = exp2neg(a)``, ``den = 65536 + e``, ``(Y, k) = recip(den)``.
3. ``num = 65536`` if ``m >= 0``, else ``e``.
4. ``s = min(0xFFFF, rnd(num * Y, k + 2))``.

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
``csq_0 = 0``.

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
The last pass writes only positions below 256.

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
frame's first record only once the output unit has read the last box of the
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
  ``cmax`` and ``dmax``, and both ``cmax^2`` registers.
* Load (op 2) writes column ``row_index[4:0]`` in the tile whose ``tile_id``
  equals ``row_index[7:5]``, and sets its valid bit.
* Slot start (op 3) with row ``r``: over the next ``32 / IOU_LANES`` cycles lane
  ``l`` in cycle ``c`` visits local column ``(r + 1 + c * IOU_LANES + l) mod 32``
  and folds it if it is valid and its candidate index is greater than ``r``.
  Slot starts follow each other every ``32 / IOU_LANES`` cycles.
* The feeder runs slots 0 to N-2 for N candidates (none for N below 2). The
  owner of candidate ``r + 1`` returns it on ``ret_`` once its fold in slot
  ``r`` is done, so every slot returns exactly one column.
* The tile takes a ``cmax_`` broadcast into the register of its parity. The fold
  of row ``r`` reads the register of parity ``r & 1``.
