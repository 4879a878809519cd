Cheaha-NMS interface
====================

This document gives everything that can be seen at the ports and registers of
``nms_top``. It is written so that a testbench can be built from it and from the
reference model alone. Number formats and every rounding step are given in
:doc:`plan` (section "Numerics"); this document uses the same names.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 889 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     - 
     - register-port clock, 5 ns, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register-domain reset, active low
   * - ``s_axis_tdata``
     - in
     - 256
     - clk
     - NPU stream beat
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - in, out
     - 1, 1
     - clk
     - AXI4-Stream handshake
   * - ``s_axis_tuser``
     - in
     - 1
     - clk
     - first beat of a frame
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - last beat of a frame
   * - ``m_axis_tdata``
     - out
     - 128
     - clk
     - detection beat
   * - ``m_axis_tvalid``, ``m_axis_tready``
     - out, in
     - 1, 1
     - clk
     - AXI4-Stream handshake
   * - ``m_axis_tuser``
     - out
     - 1
     - clk
     - first beat of an output frame
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - last beat of an output frame
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - cfg_clk
     - register-port handshake
   * - ``reg_we``
     - in
     - 1
     - cfg_clk
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - cfg_clk
     - byte address, bits 1:0 ignored
   * - ``reg_wdata``, ``reg_rdata``
     - in, out
     - 32, 32
     - cfg_clk
     - write and read data
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, 0 in functional mode
   * - ``scan_mode``
     - in
     - 1
     - 
     - scan test mode, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - 
     - scan chains

Both streams follow AXI4-Stream: a beat is transferred in a cycle where
``tvalid`` and ``tready`` are both high, and a source holds ``tdata``, ``tuser``
and ``tlast`` stable while ``tvalid`` is high and ``tready`` is low.

Input stream
------------

Each anchor is three beats. Logits and bins are signed 8-bit integers (INT8).

.. list-table::
   :header-rows: 1

   * - beat
     - bits
     - field
   * - 0
     - ``8c+7 : 8c``
     - class logit ``c``, c = 0 to 15
   * - 0
     - ``128+8i+7 : 128+8i``
     - left-distance bin ``i``, i = 0 to 15
   * - 1
     - ``8i+7 : 8i``
     - top-distance bin ``i``
   * - 1
     - ``128+8i+7 : 128+8i``
     - right-distance bin ``i``
   * - 2
     - ``8i+7 : 8i``
     - bottom-distance bin ``i``
   * - 2
     - ``139:128``
     - grid column (unsigned)
   * - 2
     - ``155:144``
     - grid row (unsigned)
   * - 2
     - ``161:160``
     - pyramid level, selects the stride
   * - 2
     - ``170:168``
     - camera
   * - 2
     - others above 127
     - reserved, ignored

``s_axis_tuser`` is high on beat 0 of a frame's first anchor and
``s_axis_tlast`` on beat 2 of its last anchor. The input counts beats from the
``tuser`` beat, so beat positions are 0, 1, 2, 0, 1, 2 and so on.

Framing rules, in order of precedence:

* A beat with ``tuser`` high always starts a new frame at beat 0. If a frame was
  still open (its ``tlast`` never came), that frame ends at the last complete
  anchor, and the beats of its incomplete anchor count as dropped beats.
* A ``tlast`` on beat 0 or 1 ends the frame at the last complete anchor; the
  beats of the incomplete anchor count as dropped beats.
* Outside a frame (after reset, or between ``tlast`` and the next ``tuser``),
  every accepted beat is discarded and counted as a dropped beat.

The camera of a frame is the camera field of its first anchor.

``s_axis_tready`` is low:

* while the core is in reset, and after it until the core has reloaded its
  configuration from the register domain (see "Resets");
* from the cycle after a ``tlast`` beat is accepted until that frame's last
  survivor, its end marker and its back-end settings have entered the stores
  (so the next frame never shares the front end with the previous one);
* while the two-entry survivor buffer in front of the decoder is full.

Score filter and survivors
--------------------------

For each complete anchor, the largest class logit ``m`` and its class (the
lowest class index wins a tie) are found. The anchor survives if ``m`` is at
least ``SCORE_THRESH`` (signed compare). The first 512 survivors of a frame are
kept. Later survivors are dropped at the filter, are never decoded, and count as
dropped survivors.

A kept survivor gets a score ``s`` (unsigned Q0.16) from the sigmoid and a box
from the decoder, both computed with the frame's configuration snapshot.

The kept survivors are sorted by score, descending, with ties kept in arrival
order, and the first ``N = min(kept, 256)`` are the frame's candidates. Candidate
``j`` (0 to N-1) is rescored by Gaussian matrix NMS to ``s'``. Candidate 0 keeps
its score. The exact arithmetic is in :doc:`plan`.

Output stream
-------------

A frame produces one output beat for each candidate with ``s' >= OUT_THRESH``,
in candidate order (sorted pre-decay score, ties in arrival order). A frame with
no such candidate, including a frame with no survivors, produces one beat with
the empty flag set and all other fields but camera and frame number zero.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``15:0``
     - x1, Q12.2 pixels (bits 15:14 zero)
   * - ``31:16``
     - y1
   * - ``47:32``
     - x2
   * - ``63:48``
     - y2
   * - ``79:64``
     - rescored score ``s'``, Q0.16
   * - ``95:80``
     - sorted score ``s``, Q0.16
   * - ``99:96``
     - class
   * - ``102:100``
     - camera
   * - ``103``
     - empty flag
   * - ``111:104``
     - rank ``j`` (candidate index)
   * - ``127:112``
     - frame number (frames started since core reset, first frame 0, wraps)

``m_axis_tuser`` is high on the first beat of each output frame and
``m_axis_tlast`` on its last. ``m_axis_tready`` low stalls only the output unit.
A core reset cuts an output frame without ``m_axis_tlast``; the next output
frame's ``m_axis_tuser`` marks where the cut frame ended. ``m_axis_tvalid`` is
low while the core is in reset.

The frame number counts frames started at the input (beats with ``tuser`` that
start a frame), from 0 after each core reset.

Register port
-------------

The register port runs on ``cfg_clk``. A transfer starts when ``reg_req`` is
high; ``reg_we``, ``reg_addr`` and ``reg_wdata`` are held stable until the block
answers with ``reg_ack`` high for exactly one ``cfg_clk`` cycle. The transfer
completes in that cycle, and for a read ``reg_rdata`` is valid in it (zero
otherwise). If ``reg_req`` is still high in the next cycle, that is a new
transfer with the values then present.

Configuration registers answer in at most 3 cycles. A read of a core counter
crosses to the core and back and answers in at most 16 cycles. While the
register domain is in reset, ``reg_ack`` stays low and requests wait. While the
core is in reset, a read of a core counter answers at once with zero and sets
``STATUS.READ_REFUSED``.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - description
   * - 0x00
     - ``CTRL``
     - W
     - 0
     - bit 0 ``APPLY``: write 1 to apply the programmed configuration. Reads 0.
   * - 0x04
     - ``STATUS``
     - R, W1C
     - 0
     - bit 0 ``APPLY_BUSY`` (R): the staging set is frozen for an apply or a
       reload. Bit 1 ``CORE_RESET`` (R): the core is in reset. Bit 2
       ``APPLY_REFUSED`` (W1C): an apply was refused. Bit 3 ``READ_REFUSED``
       (W1C): a core counter read was answered with zero because the core was
       in reset.
   * - 0x08
     - ``SCORE_THRESH``
     - RW
     - 0x00
     - bits 7:0, signed logit threshold
   * - 0x0C
     - ``OUT_THRESH``
     - RW
     - 0x0000
     - bits 15:0, output threshold on ``s'``, Q0.16
   * - 0x10
     - ``CLS_SCALE``
     - RW
     - 0x1800
     - bits 15:0, class logit dequantization scale, Q0.16
   * - 0x14
     - ``BOX_SCALE``
     - RW
     - 0x1000
     - bits 15:0, distance bin dequantization scale, Q0.16
   * - 0x18
     - ``SIGMA``
     - RW
     - 0x0800
     - bits 15:0, Gaussian sigma, Q4.12. Values below 0x0100 act as 0x0100.
   * - 0x1C
     - ``STRIDES``
     - RW
     - 0x40201008
     - stride in pixels of level 0 (bits 7:0) to level 3 (bits 31:24)
   * - 0x20
     - ``LANES``
     - R
     - ``IOU_LANES``
     - IoU lanes per tile
   * - 0x40
     - ``FRAMES``
     - R, core
     - 0
     - output frames completed (``m_axis_tlast`` sent)
   * - 0x44
     - ``ANCHORS``
     - R, core
     - 0
     - complete anchors accepted
   * - 0x48
     - ``SURVIVORS``
     - R, core
     - 0
     - survivors kept
   * - 0x4C
     - ``DROPPED_SURVIVORS``
     - R, core
     - 0
     - survivors dropped beyond 512 in a frame
   * - 0x50
     - ``DROPPED_BEATS``
     - R, core
     - 0
     - beats discarded by the framing rules
   * - 0x54
     - ``ARRAY_CYCLES``
     - R, core
     - 0
     - rescore cycles of the last frame: from the first cycle of slot 0 to
       the last cycle of the last slot, inclusive, stalls included
   * - 0x58
     - ``ARRAY_CYCLES_MAX``
     - R, core
     - 0
     - largest ``ARRAY_CYCLES`` since core reset
   * - 0x5C
     - ``STALL_CYCLES``
     - R, core
     - 0
     - cycles in which a started slot was held
   * - 0x60
     - ``DETECTIONS``
     - R, core
     - 0
     - output beats that carry a detection (empty beats not counted)

Other addresses read as zero and ignore writes. Counters are 32 bits and wrap.
They are cleared by a core reset only.

Configuration apply
-------------------

Software writes the configuration registers and then writes ``CTRL.APPLY``.
The apply copies the programmed registers into a staging set, sets
``APPLY_BUSY`` and requests the core to load it. The core loads its active copy
from the staging set and acknowledges; ``APPLY_BUSY`` falls when the four-phase
handshake has completed. Writes to the registers while ``APPLY_BUSY`` is set
change the programmed registers only.

An apply is refused, and ``APPLY_REFUSED`` is set, when ``APPLY_BUSY`` is set
(an apply or a reload is in progress) or when the core is in reset.

A frame uses the active copy that is in force when its first beat is accepted.
Changing the active copy never affects a frame already started.

Resets
------

``rst_n`` resets the core and ``cfg_rst_n`` the register domain. Each is
asserted asynchronously and released synchronously to its own clock.

* Core reset alone: the stream input discards beats until the next ``tuser``,
  an open output frame is cut, counters clear, and every frame in flight is
  lost. The programmed registers and the staging set are kept. On leaving
  reset the core requests a reload, which restores the last applied set (or
  the reset values if nothing was applied since the register-domain reset).
  ``s_axis_tready`` stays low until the reload has completed.
* Register-domain reset alone: the registers, the staging set and the status
  bits return to their reset values. The core's active copy and all traffic
  are unaffected.
* Both together: everything returns to reset values; after both are released,
  the core reloads the reset values.

Minimum reset length: each reset must be held low for at least 20 ns, which is
four ``cfg_clk`` cycles or 23 ``clk`` cycles at the nominal clocks. This covers
the reset synchronizers of both domains, the clock-gate enables, the port
registers and the handshakes between the domains.

No port accepts a transfer while the logic behind it is in reset:
``s_axis_tready``, ``m_axis_tvalid`` and ``reg_ack`` are low during the
respective reset.

Scan
----

In functional mode ``scan_en`` and ``scan_mode`` are 0. With ``scan_mode`` high
the reset synchronizers are bypassed from the reset ports. With ``scan_en`` high
every clock gate is open and the scan flops shift from ``scan_in`` to
``scan_out``. ``scan_out`` is 0 in the RTL; the chains are stitched after
placement.
